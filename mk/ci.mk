# What CI runs on every landing, in about 30 minutes on four threads.
# Each step runs even when an earlier one failed, and the last line counts
# them.

CI_DIR := $(BUILD)/ci
CI_STEPS := ci-model ci-vectors bench-random ci-function-channel ci-function-top ci-coverage eco-bench-format ci-flow \
            ci-early-channel ci-early-top ci-floorplan check-floorplan-selftest checks-selftest \
            sim-four-state sim-four-state-selftest sim-scan-selftest check-upf-selftest \
            clock-report-selftest handoff-selftest synth-names-selftest scan-gates-selftest power-table-selftest \
            eco-sim-scan-selftest spare-report-selftest spare-power-selftest unit mutant-proofs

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

# Function and coverage of release 1.3: the channel's RTL and bench as
# released, the top's patched copies from eco-rtl and eco-bench
ci-function-channel:
	signoff run signoff/tullow_channel_eco.toml --only lock,design,bench,mutants --out $(CI_DIR)/channel_eco_function

ci-function-top: eco-rtl eco-bench
	signoff run signoff/tullow_exc_eco.toml --only lock,design,bench,mutants --out $(CI_DIR)/top_eco_function

# Both levels run, also when the channel fails
ci-coverage: eco-rtl eco-bench
	status=0; \
	 signoff run signoff/tullow_channel_eco.toml --only coverage --out $(CI_DIR)/channel_eco_coverage || status=1; \
	 signoff run signoff/tullow_exc_eco.toml --only coverage --out $(CI_DIR)/top_eco_coverage || status=1; \
	 exit $$status

# The pilot-cycle run must fail on a case whose station 0 never clips. It is
# left out of CI because it needs the bench built outside the sign-off tool.
BENCH_BAD_DIR := $(CI_DIR)/bench_bad

.PHONY: bench-selftest

bench-selftest: $(BENCH_BIN)
	rm -rf $(BENCH_BAD_DIR) && mkdir -p $(BENCH_BAD_DIR)/tb/vectors
	$(MODEL_RUN) model/scenario.py --out $(BENCH_BAD_DIR)/tb/vectors tests/cases/bench_bad/pilot_cycle.json
	@cd $(BENCH_BAD_DIR) && timeout $(BENCH_TIMEOUT) $(abspath $(BENCH_BIN)) +test=pilot_cycle \
	     +period_ns=$(BENCH_PERIOD) > run.log 2>&1; \
	 grep -q "station 0 shows limiting 0 and composite clip 0" run.log && grep -q "^BENCH FAIL" run.log || \
	 { cat run.log; echo "bench-selftest: the bad case did not fail on the clip flags"; exit 1; }
	@echo "bench-selftest: the bad case failed as expected"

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
