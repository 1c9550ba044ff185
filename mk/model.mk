# Reference model, constant tables and bench vectors

MODEL_DIR := $(BUILD)/model
VECTOR_DIR := tb/vectors
CASES := $(wildcard tests/cases/*.json)
COEF_FILES := $(addprefix rtl/channel/,tullow_sine_coef.v tullow_interp_coef.v tullow_tone_table.v tullow_droop_coef.v)

# make vectors TRACE=DIR also writes the model's internals for debugging.
# The model is single-threaded. One BLAS thread also keeps the table design
# bit-identical from run to run, which the check relies on.
MODEL_RUN := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 MKL_NUM_THREADS=1 $(PYTHON)

.PHONY: coefficients coefficients-check coefficients-lint model model-selftest vectors

coefficients:
	$(MODEL_RUN) model/coefficients.py
	$(MAKE) --no-print-directory coefficients-lint

coefficients-check:
	$(MODEL_RUN) model/coefficients.py --check

coefficients-lint:
	set -e; for file in $(COEF_FILES); do verilator --lint-only -Wall $$file; done
	set -e; for segments in 4 16; do \
	    verilator --lint-only -Wall -GSEGMENTS=$$segments rtl/channel/tullow_sine_coef.v; \
	done

model-selftest:
	$(MODEL_RUN) model/selftest.py

model: coefficients-check coefficients-lint model-selftest
	mkdir -p $(MODEL_DIR)
	$(MODEL_RUN) model/measure.py --out $(MODEL_DIR)/figures.txt

vectors:
	@test -n "$(CASES)" || { echo "no cases in tests/cases" >&2; exit 1; }
	rm -f $(VECTOR_DIR)/*.hex
	$(MODEL_RUN) model/scenario.py --out $(VECTOR_DIR) $(if $(TRACE),--trace $(TRACE)) $(CASES)
