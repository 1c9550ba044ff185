# Release 1.3 bench and netlist simulations for the DAC format change. The
# locked bench is patched in a copy beside the patched RTL, as eco-rtl does.

ECO_BENCH_COPY := $(ECO_DIR)/tb
ECO_BENCH_DIR := $(BUILD)/eco_bench
ECO_BENCH_BIN := $(ECO_BENCH_DIR)/obj/Vtullow_tb
ECO_BENCH_RTL := $(patsubst %,$(ECO_DIR)/%,$(BENCH_RTL))
ECO_BENCH_TESTS := $(BENCH_TESTS) dac_format

# The workload again in offset binary, for test=dac_format
ECO_OFFSET_CASES := tests/cases/workload.json

.PHONY: eco-bench eco-bench-build eco-bench-rtl

eco-bench: $(ECO_BENCH_COPY)/stamp

# Patched bench copy and its vectors
$(ECO_DIR)/stamps/tb.sha: FORCE
	$(call stamp,$(sort $(wildcard tb/*.* tb/vectors/*)) $(ECO_PATCHES)/tb.patch $(ECO_OFFSET_CASES) $(wildcard model/*.py))
$(ECO_BENCH_COPY)/stamp: $(ECO_DIR)/stamps/tb.sha
	@rm -rf $(ECO_BENCH_COPY) && mkdir -p $(ECO_DIR)
	@cp -r tb $(ECO_BENCH_COPY)
	@patch -s -d $(ECO_DIR) -p1 < $(ECO_PATCHES)/tb.patch
	@$(MODEL_RUN) model/scenario.py --out $(ECO_BENCH_COPY)/vectors --dac-format 1 --suffix _offset \
	    $(ECO_OFFSET_CASES) > $(ECO_BENCH_COPY)/vectors.log
	@cp $< $@
	@echo "eco: bench patched in $(ECO_BENCH_COPY), offset-binary vectors added"

# Verilator build of the patched bench on the patched RTL, with the options
# of bench-build
$(ECO_BENCH_BIN): $(ECO_BENCH_COPY)/stamp $(ECO_DIR)/rtl/stamp
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set" >&2; exit 1; }
	@mkdir -p $(ECO_BENCH_DIR)
	verilator --binary --timing -j $(THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --timescale 1ns/1ps --top-module tullow_tb -I$(ECO_BENCH_COPY) --Mdir $(ECO_BENCH_DIR)/obj -o Vtullow_tb \
	    $(ECO_BENCH_COPY)/tullow_tb.sv $(ECO_BENCH_RTL) $(BENCH_KIT) > $(ECO_BENCH_DIR)/build.log 2>&1 \
	    || { tail -40 $(ECO_BENCH_DIR)/build.log; exit 1; }

eco-bench-build: $(ECO_BENCH_BIN)

# Every run, release 1.2's and test=dac_format, side by side on $(THREADS)
# threads. The count of passed runs is checked, so a run that never starts
# fails too.
eco-bench-rtl: $(ECO_BENCH_BIN)
	@rm -rf $(ECO_BENCH_DIR)/logs && mkdir -p $(ECO_BENCH_DIR)/logs
	@for test in $(ECO_BENCH_TESTS); do \
	     echo "$(ECO_BENCH_DIR)/logs/$$test.log $$test $(BENCH_TIMEOUT) +test=$$test +period_ns=$(BENCH_PERIOD)"; \
	 done | xargs -L 1 -P $(THREADS) sh $(ECO_BENCH_COPY)/bench_run.sh $< | tee $(ECO_BENCH_DIR)/summary.txt
	@passed=$$(grep -c " pass " $(ECO_BENCH_DIR)/summary.txt); \
	 echo "eco-bench-rtl: $$passed of $(words $(ECO_BENCH_TESTS)) runs passed"; \
	 test $$passed -eq $(words $(ECO_BENCH_TESTS))
