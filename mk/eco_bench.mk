# Release 1.3 bench and netlist simulations for the DAC format change. The
# locked bench is patched in a copy beside the patched RTL, as eco-rtl does.

ECO_BENCH_COPY := $(ECO_DIR)/tb
ECO_BENCH_DIR := $(BUILD)/eco_bench
ECO_BENCH_BIN := $(ECO_BENCH_DIR)/obj/Vtullow_tb
ECO_BENCH_RTL := $(patsubst %,$(ECO_DIR)/%,$(BENCH_RTL))
ECO_BENCH_TESTS := $(BENCH_TESTS) dac_format format_reset

# The workload again in offset binary, for test=dac_format
ECO_OFFSET_CASES := tests/cases/workload.json

.PHONY: eco-bench eco-bench-build eco-bench-rtl eco-bench-format eco-bench-selftest eco-bench-format-selftest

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

# Verilator build of the patched bench, with the options of bench-build:
# $(1) folder, $(2) RTL
define eco_bench_build
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set" >&2; exit 1; }
	@mkdir -p $(1)
	verilator --binary --timing -j $(THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --timescale 1ns/1ps --top-module tullow_tb -I$(ECO_BENCH_COPY) --Mdir $(1)/obj -o Vtullow_tb \
	    $(ECO_BENCH_COPY)/tullow_tb.sv $(2) $(BENCH_KIT) > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
endef

$(ECO_BENCH_BIN): $(ECO_BENCH_COPY)/stamp $(ECO_DIR)/rtl/stamp
	$(call eco_bench_build,$(ECO_BENCH_DIR),$(ECO_BENCH_RTL))

eco-bench-build: $(ECO_BENCH_BIN)

# Every run, release 1.2's and the two of the format, side by side on
# $(THREADS) threads. The count of passed runs is checked, so a run that
# never starts fails too.
eco-bench-rtl: $(ECO_BENCH_BIN)
	@rm -rf $(ECO_BENCH_DIR)/logs && mkdir -p $(ECO_BENCH_DIR)/logs
	@for test in $(ECO_BENCH_TESTS); do \
	     echo "$(ECO_BENCH_DIR)/logs/$$test.log $$test $(BENCH_TIMEOUT) +test=$$test +period_ns=$(BENCH_PERIOD)"; \
	 done | xargs -L 1 -P $(THREADS) sh $(ECO_BENCH_COPY)/bench_run.sh $< | tee $(ECO_BENCH_DIR)/summary.txt
	@passed=$$(grep -c " pass " $(ECO_BENCH_DIR)/summary.txt); \
	 echo "eco-bench-rtl: $$passed of $(words $(ECO_BENCH_TESTS)) runs passed"; \
	 test $$passed -eq $(words $(ECO_BENCH_TESTS))

# test=format_reset alone
eco-bench-format: $(ECO_BENCH_BIN)
	@mkdir -p $(ECO_BENCH_DIR)/logs
	@sh $(ECO_BENCH_COPY)/bench_run.sh $< $(ECO_BENCH_DIR)/logs/format_reset.log format_reset $(BENCH_TIMEOUT) \
	     +test=format_reset +period_ns=$(BENCH_PERIOD) || \
	 { grep "^ERROR" $(ECO_BENCH_DIR)/logs/format_reset.log | head -5; grep "^format_reset" $(ECO_BENCH_DIR)/logs/format_reset.log; exit 1; }
	@grep "^format_reset: " $(ECO_BENCH_DIR)/logs/format_reset.log

# Self-tests. Each builds the bench on the patched RTL with a bad case's
# patch over it, and the run must fail with the line in the case's
# expected.txt. They need a second Verilator build, so CI leaves them out.
# $(1) case folder, $(2) build folder
define eco_bench_bad_build
	@rm -rf $(2) && mkdir -p $(2)
	@cp -r $(ECO_DIR)/rtl $(2)/rtl
	@patch -s -d $(2) -p1 < $(1)/rtl.patch
	$(call eco_bench_build,$(2),$(patsubst %,$(2)/%,$(BENCH_RTL)))
endef

# $(1) case folder, $(2) build folder, $(3) test, $(4) what it must fail on
define eco_bench_bad_run
	@if sh $(ECO_BENCH_COPY)/bench_run.sh $< $(2)/$(3).log $(3) $(BENCH_TIMEOUT) \
	     +test=$(3) +period_ns=$(BENCH_PERIOD); then echo "$@: the bad case passed"; exit 1; fi
	@grep -q -F "$$(cat $(1)/expected.txt)" $(2)/$(3).log && grep -q "^BENCH FAIL" $(2)/$(3).log || \
	 { grep ERROR $(2)/$(3).log | head; echo "$@: the bad case did not fail on $(4)"; exit 1; }
	@grep ERROR $(2)/$(3).log | head -5
	@echo "$@: the bad case failed as expected"
endef

# test=dac_format on a top whose clk-side format is cleared by rst_n, as a
# plain reset of the shadow would do, must fail on the bus during rst_n
ECO_BENCH_BAD := tests/cases/eco_bench_bad
ECO_BENCH_BAD_DIR := $(ECO_BENCH_DIR)/bad

$(ECO_BENCH_BAD_DIR)/obj/Vtullow_tb: $(ECO_BENCH_COPY)/stamp $(ECO_DIR)/rtl/stamp $(ECO_BENCH_BAD)/rtl.patch
	$(call eco_bench_bad_build,$(ECO_BENCH_BAD),$(ECO_BENCH_BAD_DIR))

eco-bench-selftest: $(ECO_BENCH_BAD_DIR)/obj/Vtullow_tb
	$(call eco_bench_bad_run,$(ECO_BENCH_BAD),$(ECO_BENCH_BAD_DIR),dac_format,mid-scale)

# test=format_reset on a top whose clk-side format loads on the CTRL strobe
# alone must fail on offset binary after presetn
ECO_FORMAT_BAD := tests/cases/eco_format_bad
ECO_FORMAT_BAD_DIR := $(ECO_BENCH_DIR)/format_bad

$(ECO_FORMAT_BAD_DIR)/obj/Vtullow_tb: $(ECO_BENCH_COPY)/stamp $(ECO_DIR)/rtl/stamp $(ECO_FORMAT_BAD)/rtl.patch
	$(call eco_bench_bad_build,$(ECO_FORMAT_BAD),$(ECO_FORMAT_BAD_DIR))

eco-bench-format-selftest: $(ECO_FORMAT_BAD_DIR)/obj/Vtullow_tb
	$(call eco_bench_bad_run,$(ECO_FORMAT_BAD),$(ECO_FORMAT_BAD_DIR),format_reset,offset binary after presetn)

# Netlist simulations of the ECO netlists, through the machinery of sim.mk
# with its folders and netlists given on the command line of a sub-make.
# The netlists are copied first, so that the sub-make never sees the flow's
# rules for them and cannot start a build. Release 1.2 netlists can stand in
# for a trial of the plumbing, for example
# make eco-sim-standby ECO_TOP_NETLIST=build/flow/tullow_exc/8_final.v ECO_CHANNEL_NETLIST=build/flow/tullow_channel/8_final.v
# where the run at DAC_FORMAT 1 must fail, because that RTL has no format.
ECO_SIM_DIR := $(BUILD)/eco_sim
ECO_TOP_NETLIST ?= $(ECO_TOP)/8_final.v
ECO_CHANNEL_NETLIST ?= $(ECO_CHANNEL)/8_final.v
ECO_SIM_TOP := $(ECO_SIM_DIR)/netlists/tullow_exc.v
ECO_SIM_CHANNEL := $(ECO_SIM_DIR)/netlists/tullow_channel.v
ECO_STANDBY_VECTORS := $(ECO_SIM_DIR)/vectors/restart_offset

.PHONY: eco-sim-netlists eco-sim-standby eco-sim-standby-twos eco-sim-standby-offset eco-sim-scan \
        eco-sim-scan-selftest

eco-sim-netlists:
	@for netlist in $(ECO_TOP_NETLIST) $(ECO_CHANNEL_NETLIST); do \
	     test -f $$netlist || { echo "eco-sim: missing $$netlist"; exit 1; }; done
	@mkdir -p $(dir $(ECO_SIM_TOP))
	@cmp -s $(ECO_TOP_NETLIST) $(ECO_SIM_TOP) || cp $(ECO_TOP_NETLIST) $(ECO_SIM_TOP)
	@cmp -s $(ECO_CHANNEL_NETLIST) $(ECO_SIM_CHANNEL) || cp $(ECO_CHANNEL_NETLIST) $(ECO_SIM_CHANNEL)
	@echo "eco-sim: netlists $(ECO_TOP_NETLIST) and $(ECO_CHANNEL_NETLIST)"

$(ECO_STANDBY_VECTORS)_dac.hex: tests/cases/restart.json $(wildcard model/*.py)
	@mkdir -p $(dir $@)
	$(MODEL_RUN) model/scenario.py --out $(dir $@) --dac-format 1 --suffix _offset $< > $(dir $@)scenario.log

# Standby at DAC_FORMAT 0 and then 1, each with its own folder
eco-sim-standby: eco-sim-standby-twos eco-sim-standby-offset

# The model's lanes do not depend on the format, and each folder holds its
# own trace of them (sim.mk makes it under the folder given).
eco-sim-standby-twos: eco-sim-netlists
	$(MAKE) --no-print-directory sim-standby STANDBY_DIR=$(ECO_SIM_DIR)/standby_twos \
	    STANDBY_TOP_NETLIST=$(ECO_SIM_TOP) STANDBY_CHANNEL_NETLIST=$(ECO_SIM_CHANNEL)

eco-sim-standby-offset: eco-sim-netlists $(ECO_STANDBY_VECTORS)_dac.hex
	$(MAKE) --no-print-directory sim-standby STANDBY_DIR=$(ECO_SIM_DIR)/standby_offset \
	    STANDBY_TOP_NETLIST=$(ECO_SIM_TOP) STANDBY_CHANNEL_NETLIST=$(ECO_SIM_CHANNEL) STANDBY_ARGS="+vectors=$(ECO_STANDBY_VECTORS) \
	    +trace=$(ECO_SIM_DIR)/standby_offset/model/trace/restart_cycles.txt +dac_format=1"

# Scan shift on the ECO netlists. The chain lengths are traced through the
# netlists themselves (tests/sim/scan_chains.py), so every chain is held to
# the length that the ECO left it.
eco-sim-scan: eco-sim-netlists
	$(MAKE) --no-print-directory sim-scan SCAN_DIR=$(ECO_SIM_DIR)/scan \
	    SCAN_TOP_NETLIST=$(ECO_SIM_TOP) SCAN_CHANNEL_NETLIST=$(ECO_SIM_CHANNEL) \
	    SCAN_TOP_REPORT=$(ECO_SIM_TOP) SCAN_CHANNEL_REPORT=$(ECO_SIM_CHANNEL)

# Self-test of the netlist trace: chains 1 and 2 of the stand-in cross over
ECO_SCAN_BAD := tests/cases/eco_scan_bad

eco-sim-scan-selftest:
	@mkdir -p $(ECO_SIM_DIR)/scan_selftest
	@if $(PYTHON) tests/sim/scan_chains.py --channel $(ECO_SCAN_BAD)/tullow_channel.v \
	     --out $(ECO_SIM_DIR)/scan_selftest/scan_chains.vh > $(ECO_SIM_DIR)/scan_selftest/trace.log 2>&1; then \
	     echo "eco-sim-scan-selftest: the crossed chains were traced"; exit 1; fi
	@grep -q -F "$$(cat $(ECO_SCAN_BAD)/expected.txt)" $(ECO_SIM_DIR)/scan_selftest/trace.log || \
	 { cat $(ECO_SIM_DIR)/scan_selftest/trace.log; echo "eco-sim-scan-selftest: wrong failure"; exit 1; }
	@cat $(ECO_SIM_DIR)/scan_selftest/trace.log
	@echo "eco-sim-scan-selftest: the crossed chains failed as expected"
