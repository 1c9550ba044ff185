# Top-level bench under Verilator at RTL

BENCH_DIR := $(BUILD)/bench
BENCH_TESTS := workload traffic apb buffers standby power_fault reset_clk reset_apb backoff pilot_cycle requests test_mode
BENCH_PERIOD := 7.2338
BENCH_TIMEOUT := 120
BENCH_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT := $(foreach size,48 16 32,$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x$(size)_c2_bm_bist.v) \
             $(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(BENCH_CELL_MODELS)/sg13g2_stdcell.v $(BENCH_CELL_MODELS)/sg13g2_udp.v
BENCH_RTL := $(sort $(wildcard rtl/top/*.v rtl/channel/*.v rtl/lib/*.v))
BENCH_BIN := $(BENCH_DIR)/obj/Vtullow_tb

.PHONY: bench bench-rtl bench-build bench-random bench-random-selftest

# Build: $(1) folder, $(2) RTL, $(3) include folders
define bench_build
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set" >&2; exit 1; }
	@for file in $(BENCH_KIT); do test -f $$file || { echo "missing kit model $$file" >&2; exit 1; }; done
	mkdir -p $(1)
	verilator --binary --timing -j $(THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	    -DFUNCTIONAL --timescale 1ns/1ps --top-module tullow_tb $(addprefix -I,$(3)) \
	    --Mdir $(1)/obj -o Vtullow_tb tb/tullow_tb.sv $(2) $(BENCH_KIT) \
	    > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
endef

$(BENCH_BIN): tb/tullow_tb.sv tb/tullow_exc_hookup.svh $(BENCH_RTL)
	$(call bench_build,$(BENCH_DIR),$(BENCH_RTL),tb rtl/top rtl/channel rtl/lib)

bench-build: $(BENCH_BIN)

# Every run must end with BENCH PASS and print no failure. The lines that
# start with "- " are Verilator's own report after $finish.
bench-rtl: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; for test in $(BENCH_TESTS); do \
	    sh tb/bench_run.sh $(BENCH_BIN) $(BENCH_DIR)/logs/$$test.log $$test $(BENCH_TIMEOUT) \
	        +test=$$test +period_ns=$(BENCH_PERIOD) || status=1; \
	done; exit $$status

# Every run from all ones and from random starts, which fill each register,
# memory and bench variable that has no initial value. Runs go side by side
# on $(THREADS) threads, and the count of runs is checked as well.
BENCH_SEEDS := 1 2 3
BENCH_RANDOM_DIR := $(BENCH_DIR)/random
BENCH_RANDOM_RUNS := $(words $(BENCH_TESTS) $(foreach seed,$(BENCH_SEEDS),$(BENCH_TESTS)))

bench-random: $(BENCH_BIN)
	@rm -rf $(BENCH_RANDOM_DIR) && mkdir -p $(BENCH_RANDOM_DIR)
	@for test in $(BENCH_TESTS); do \
	    echo "$(BENCH_RANDOM_DIR)/$$test-ones.log $$test,ones $(BENCH_TIMEOUT) +test=$$test +verilator+rand+reset+1 +period_ns=$(BENCH_PERIOD)"; \
	    for seed in $(BENCH_SEEDS); do \
	        echo "$(BENCH_RANDOM_DIR)/$$test-seed$$seed.log $$test,seed=$$seed $(BENCH_TIMEOUT) +test=$$test +verilator+rand+reset+2 +verilator+seed+$$seed +period_ns=$(BENCH_PERIOD)"; \
	    done; \
	done | xargs -L 1 -P $(THREADS) sh tb/bench_run.sh $(BENCH_BIN) \
	    | tee $(BENCH_RANDOM_DIR)/summary.txt; \
	passed=$$(grep -c " pass " $(BENCH_RANDOM_DIR)/summary.txt); \
	failed=$$(( $(BENCH_RANDOM_RUNS) - passed )); \
	echo "bench-random: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Self-test: the bench on the top RTL of tests/cases/bench_random_bad, from
# the start that the case names, must fail on the disabled-station check
BENCH_BAD_RTL_DIR := tests/cases/bench_random_bad
BENCH_BAD_TOP := $(wildcard $(BENCH_BAD_RTL_DIR)/*.v)
BENCH_BAD_SOURCES := $(BENCH_BAD_TOP) $(filter-out $(addprefix rtl/top/,$(notdir $(BENCH_BAD_TOP))),$(BENCH_RTL))
BENCH_RANDOM_BAD_DIR := $(BENCH_DIR)/random_bad

$(BENCH_RANDOM_BAD_DIR)/obj/Vtullow_tb: tb/tullow_tb.sv tb/tullow_exc_hookup.svh $(BENCH_BAD_SOURCES)
	@test -n "$(BENCH_BAD_TOP)" || { echo "bench-random-selftest: no RTL in $(BENCH_BAD_RTL_DIR)"; exit 1; }
	$(call bench_build,$(BENCH_RANDOM_BAD_DIR),$(BENCH_BAD_SOURCES),tb $(BENCH_BAD_RTL_DIR) rtl/top rtl/channel rtl/lib)

bench-random-selftest: $(BENCH_RANDOM_BAD_DIR)/obj/Vtullow_tb
	@log=$(BENCH_RANDOM_BAD_DIR)/apb-seed1.log; \
	 if sh tb/bench_run.sh $< $$log apb,seed=1 $(BENCH_TIMEOUT) +test=apb +verilator+rand+reset+2 \
	     +verilator+seed+1 +period_ns=$(BENCH_PERIOD); then \
	     echo "bench-random-selftest: the bad case passed"; exit 1; fi; \
	 grep -q "with every station disabled" $$log && grep -q "^BENCH FAIL" $$log || \
	 { cat $$log; echo "bench-random-selftest: the bad case did not fail on the disabled-station check"; exit 1; }
	@echo "bench-random-selftest: the bad case failed as expected"

# Proofs in SymbiYosys that the mutants which sign-off leaves alive change
# no output. The entries that are real changes must fail.
FORMAL_DIR := $(BUILD)/formal

.PHONY: mutant-proofs

mutant-proofs:
	$(PYTHON) tests/formal/mutant_proofs.py --out $(FORMAL_DIR)

# The sign-off tool's own build and runs of both levels' benches
bench: bench-rtl
	signoff run signoff/tullow_exc.toml --only design,bench --out $(BENCH_DIR)/signoff_tullow_exc
	signoff run signoff/tullow_channel.toml --only design,bench --out $(BENCH_DIR)/signoff_tullow_channel
