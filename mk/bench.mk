# Top-level bench under Verilator at RTL

BENCH_DIR := $(BUILD)/bench
BENCH_TESTS := workload traffic apb buffers standby power_fault reset_clk reset_apb backoff pilot_cycle
BENCH_PERIOD := 7.2338
BENCH_TIMEOUT := 120
BENCH_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT := $(foreach size,48 16 32,$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x$(size)_c2_bm_bist.v) \
             $(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(BENCH_CELL_MODELS)/sg13g2_stdcell.v $(BENCH_CELL_MODELS)/sg13g2_udp.v
BENCH_RTL := $(sort $(wildcard rtl/top/*.v rtl/channel/*.v rtl/lib/*.v))
BENCH_BIN := $(BENCH_DIR)/obj/Vtullow_tb

.PHONY: bench bench-rtl bench-build

$(BENCH_BIN): tb/tullow_tb.sv $(BENCH_RTL)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set" >&2; exit 1; }
	@for file in $(BENCH_KIT); do test -f $$file || { echo "missing kit model $$file" >&2; exit 1; }; done
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	    -DFUNCTIONAL --timescale 1ns/1ps --top-module tullow_tb -Irtl/top -Irtl/channel -Irtl/lib \
	    --Mdir $(BENCH_DIR)/obj -o Vtullow_tb tb/tullow_tb.sv $(BENCH_RTL) $(BENCH_KIT) \
	    > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

# Every run must end with BENCH PASS and print no failure. The lines that
# start with "- " are Verilator's own report after $finish.
bench-rtl: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; for test in $(BENCH_TESTS); do \
	    log=$(BENCH_DIR)/logs/$$test.log; \
	    start=$$(date +%s%N); \
	    timeout $(BENCH_TIMEOUT) $(BENCH_BIN) +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    code=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	        && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	        printf "%-12s pass  %6d ms\n" $$test $$ms; \
	    else \
	        printf "%-12s FAIL  %6d ms (exit %s, see %s)\n" $$test $$ms $$code $$log; \
	        status=1; \
	    fi; \
	done; exit $$status

# The sign-off tool's own build and runs of both levels' benches
bench: bench-rtl
	signoff run signoff/tullow_exc.toml --only design,bench --out $(BENCH_DIR)/signoff_tullow_exc
	signoff run signoff/tullow_channel.toml --only design,bench --out $(BENCH_DIR)/signoff_tullow_channel
