# What CI runs on every landing, in about 30 minutes on four threads.
# Each step runs even when an earlier one failed, and the last line counts
# them.

CI_DIR := $(BUILD)/ci
CI_STEPS := ci-model ci-vectors ci-function-channel ci-function-top ci-flow ci-early-channel \
            ci-early-top ci-floorplan check-floorplan-selftest checks-selftest unit

.PHONY: ci $(filter ci-%,$(CI_STEPS))

ci:
	@passed=0; failed=0; \
	 for step in $(CI_STEPS); do \
	     echo "ci: $$step"; \
	     if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	     else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	 done; \
	 echo "ci: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0

ci-model: coefficients-check model-selftest

# The committed vectors are what the model makes of the committed cases
ci-vectors:
	rm -rf $(CI_DIR)/vectors && mkdir -p $(CI_DIR)/vectors
	$(MODEL_RUN) model/scenario.py --out $(CI_DIR)/vectors $(CASES)
	diff -r -x README $(CI_DIR)/vectors tb/vectors

ci-function-channel:
	signoff run signoff/tullow_channel.toml --only lock,design,bench,mutants --out $(CI_DIR)/channel_function

ci-function-top:
	signoff run signoff/tullow_exc.toml --only lock,design,bench,mutants --out $(CI_DIR)/top_function

ci-early-channel: $(CHANNEL)/4_place.odb
	signoff run signoff/tullow_channel.toml --early $(CHANNEL)/4_place.odb --out $(CI_DIR)/channel_early

ci-early-top: $(TOP)/1_synth.v
	signoff run signoff/tullow_exc.toml --early $(TOP)/1_synth.v --out $(CI_DIR)/top_early

# The placed channel, and the top's floorplan and grid on the channel's
# placed abstract
ci-floorplan: $(CHANNEL)/4_place.odb $(TOP)/3_pdn.odb
	$(call run,tullow_channel,ci_check_floorplan,env DB=$(CHANNEL)/4_place.odb $(OPENROAD) flow/check_floorplan.tcl)
	$(call run,tullow_exc,ci_check_floorplan,env DB=$(TOP)/3_pdn.odb $(OPENROAD) flow/check_floorplan.tcl)
	@echo "ci-floorplan: both levels follow the plan"
