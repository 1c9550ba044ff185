# Power tables from the sign-off power results, and the top's own power in
# standby from a window of the standby bench on the final netlists

POWER_DIR := $(BUILD)/power

.PHONY: power-tables power-compare power-table-selftest power-standby power-standby-selftest

# Tables by kind and unit of both levels
# POWER_SIGNOFF is the folder of a make signoff run (one folder for each
# level), POWER_LABEL names the run in the file, for example its commit,
# and POWER_NAME is how the file names the folder.
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_LABEL ?=
POWER_NAME ?= $(POWER_SIGNOFF)
POWER_OUT ?= runs/power/power_$(POWER_LABEL).rst

power-tables:
	@test -n "$(POWER_LABEL)" || { echo "power-tables: POWER_LABEL is not set, for example POWER_LABEL=\$$(git rev-parse --short HEAD)"; exit 1; }
	@mkdir -p $(dir $(POWER_OUT))
	$(PYTHON) flow/power_table.py --signoff $(POWER_SIGNOFF) --label $(POWER_LABEL) --name "$(POWER_NAME)" --out $(POWER_OUT)

# Two runs side by side: make power-compare POWER_BEFORE=... POWER_AFTER=...
POWER_BEFORE ?=
POWER_AFTER ?=
POWER_BEFORE_LABEL ?= before
POWER_AFTER_LABEL ?= after
POWER_BEFORE_NAME ?= $(POWER_BEFORE)
POWER_AFTER_NAME ?= $(POWER_AFTER)
POWER_COMPARE_OUT ?= $(POWER_DIR)/compare_$(POWER_BEFORE_LABEL)_$(POWER_AFTER_LABEL).rst

power-compare:
	@test -n "$(POWER_BEFORE)" -a -n "$(POWER_AFTER)" || { echo "power-compare: set POWER_BEFORE and POWER_AFTER"; exit 1; }
	@mkdir -p $(dir $(POWER_COMPARE_OUT))
	$(PYTHON) flow/power_table.py --before $(POWER_BEFORE) --after $(POWER_AFTER) \
	    --before-label $(POWER_BEFORE_LABEL) --after-label $(POWER_AFTER_LABEL) \
	    --before-name "$(POWER_BEFORE_NAME)" --after-name "$(POWER_AFTER_NAME)" --out $(POWER_COMPARE_OUT)

# Self-test: the small case in good/ must pass, and each other case, good/
# with the case's files laid over it and the files named in its remove
# file deleted, must fail with the line in its expected.txt.
POWER_TABLE_CASES := tests/cases/power_table_bad
POWER_TABLE_SELFTEST := $(POWER_DIR)/selftest

power-table-selftest:
	@rm -rf $(POWER_TABLE_SELFTEST) && mkdir -p $(POWER_TABLE_SELFTEST)
	@$(PYTHON) flow/power_table.py --signoff $(POWER_TABLE_CASES)/good --label good \
	     --out $(POWER_TABLE_SELFTEST)/good.rst > $(POWER_TABLE_SELFTEST)/good.log 2>&1 || \
	 { cat $(POWER_TABLE_SELFTEST)/good.log; echo "power-table-selftest: the good case failed"; exit 1; }
	@$(PYTHON) flow/power_table.py --before $(POWER_TABLE_CASES)/good --after $(POWER_TABLE_CASES)/good \
	     --out $(POWER_TABLE_SELFTEST)/good_compare.rst > $(POWER_TABLE_SELFTEST)/good_compare.log 2>&1 || \
	 { cat $(POWER_TABLE_SELFTEST)/good_compare.log; echo "power-table-selftest: the good case failed to compare"; exit 1; }
	@echo "power-table-selftest: good passed"
	@cases=0; for case in $(POWER_TABLE_CASES)/*/; do \
	     name=$$(basename $$case); test $$name = good && continue; \
	     test -f $$case/expected.txt || { echo "power-table-selftest: $$case has no expected.txt"; exit 1; }; \
	     work=$(POWER_TABLE_SELFTEST)/$$name; rm -rf $$work; cp -r $(POWER_TABLE_CASES)/good $$work; \
	     (cd $$case && find . -type f ! -name expected.txt ! -name remove) | while read -r file; do cp $$case/$$file $$work/$$file; done; \
	     if [ -f $$case/remove ]; then while read -r file; do rm -f $$work/$$file; done < $$case/remove; fi; \
	     if $(PYTHON) flow/power_table.py --signoff $$work --label $$name --out $$work.rst > $$work.log 2>&1; then \
	         echo "power-table-selftest: $$name passed, expected to fail"; exit 1; fi; \
	     grep -q -F -f $$case/expected.txt $$work.log || \
	         { cat $$work.log; echo "power-table-selftest: $$name failed without '$$(cat $$case/expected.txt)'"; exit 1; }; \
	     echo "power-table-selftest: $$name failed as expected: $$(grep -F -f $$case/expected.txt $$work.log | head -1)"; \
	     cases=$$((cases + 1)); \
	 done; test $$cases -gt 0 || { echo "power-table-selftest: no bad cases"; exit 1; }

# The top's own power in standby
# The standby bench, compiled with STANDBY_POWER, runs the restart case to
# the standby and dumps the top's own cells for STANDBY_POWER_CYCLES cycles
# from STANDBY_POWER_START cycles after the supply enable drops; the bench
# fails if a cycle of the window is outside the off period. The comparison
# of the first stream stops after STANDBY_POWER_SAMPLES samples, which
# brings the standby earlier. flow/standby_power.tcl then sums the power of
# the top's cells at the typical corner from that activity, and fails when
# more than STANDBY_POWER_UNANNOTATED (a fraction, 0.001 is 0.1 %) of their
# pins have none. The parasitics and the port loads and drivers are the
# sign-off power run's, and so is the cell Liberty (the flow platform's
# revision 0.1.3), so that the figure sits beside the workload's.
STANDBY_POWER_DIR := $(POWER_DIR)/standby
STANDBY_POWER_DB ?= $(TOP)/8_final.odb
STANDBY_POWER_SPEF ?= $(SIGNOFF_TOP)/parasitics/typ_1p20V_25C.spef
STANDBY_POWER_PORTS ?= $(SIGNOFF_TOP)/power/ports.sdc
STANDBY_POWER_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(CHANNEL)/views/tullow_channel_typ.lib
STANDBY_POWER_START ?= 500
STANDBY_POWER_CYCLES ?= 1000
STANDBY_POWER_SAMPLES ?= 1000
STANDBY_POWER_UNANNOTATED ?= 0.001
STANDBY_POWER_VCD := $(STANDBY_POWER_DIR)/standby_top.vcd
STANDBY_POWER_TIMEOUT ?= 3600

# Image: $(1) folder
define standby_power_image
	@mkdir -p $(1)
	$(PYTHON) tests/sim/power_probes.py --top $(STANDBY_TOP_NETLIST) --channel $(STANDBY_CHANNEL_NETLIST) --out $(1)/power_probes.vh
	$(PYTHON) tests/sim/power_dump.py --top $(STANDBY_TOP_NETLIST) --out $(1)/power_dump.vh
	$(call sim_compile,$(1)/standby_tb.vvp,standby_tb,$(1),tests/sim/standby_tb.sv $(STANDBY_TOP_NETLIST) $(STANDBY_CHANNEL_NETLIST) $(SIM_GATE_MODELS),-DSTANDBY_POWER)
endef

# Power: $(1) VCD, $(2) report, $(3) file of unannotated pins, $(4) log
define standby_power_run
	LIBS="$(STANDBY_POWER_LIBS)" DB=$(STANDBY_POWER_DB) SPEF=$(STANDBY_POWER_SPEF) PORTS=$(STANDBY_POWER_PORTS) \
	VCD=$(1) SCOPE=standby_tb/dut OUT=$(2) UNANNOTATED=$(3) UNANNOTATED_LIMIT=$(STANDBY_POWER_UNANNOTATED) \
	CLK_PERIOD=7.2338 PCLK_PERIOD=20.0 \
	timeout $(STANDBY_POWER_TIMEOUT) openroad -no_init -no_splash -threads $(THREADS) -exit flow/standby_power.tcl > $(4) 2>&1
endef

power-standby:
	@$(MAKE) --no-print-directory $(SIM_DELAYED_CELLS) $(STANDBY_TRACE)
	$(call standby_power_image,$(STANDBY_POWER_DIR))
	@rm -f $(STANDBY_POWER_VCD) $(STANDBY_POWER_DIR)/standby_power.txt
	$(call sim_run,$(STANDBY_POWER_DIR)/standby_tb.vvp,$(STANDBY_POWER_DIR)/window.log,$(STANDBY_ARGS) \
	    +samples=$(STANDBY_POWER_SAMPLES) +power_vcd=$(STANDBY_POWER_VCD) +power_start=$(STANDBY_POWER_START) \
	    +power_cycles=$(STANDBY_POWER_CYCLES),STANDBY POWER WINDOW PASS)
	@test -s $(STANDBY_POWER_VCD) || { echo "power-standby: no VCD at $(STANDBY_POWER_VCD)"; exit 1; }
	@grep -q "^standby power: window of $(STANDBY_POWER_CYCLES) cycles" $(STANDBY_POWER_DIR)/window.log || \
	 { echo "power-standby: no window of $(STANDBY_POWER_CYCLES) cycles in $(STANDBY_POWER_DIR)/window.log"; exit 1; }
	@echo "power-standby: power of the top's own cells"
	@start=$$(date +%s); \
	 $(call standby_power_run,$(STANDBY_POWER_VCD),$(STANDBY_POWER_DIR)/power.txt,$(STANDBY_POWER_DIR)/unannotated.txt,$(STANDBY_POWER_DIR)/power.log) \
	 || { tail -20 $(STANDBY_POWER_DIR)/power.log; echo "power-standby: flow/standby_power.tcl failed, see $(STANDBY_POWER_DIR)/power.log"; exit 1; }; \
	 grep -q "^STANDBY POWER DONE" $(STANDBY_POWER_DIR)/power.log || { echo "power-standby: flow/standby_power.tcl did not end"; exit 1; }; \
	 echo "$$(( $$(date +%s) - start )) s" > $(STANDBY_POWER_DIR)/power.time
	@{ cat $(STANDBY_POWER_DIR)/power.txt; echo; \
	   echo "scripts at checkout: $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; \
	   echo "netlists: $(STANDBY_TOP_NETLIST) $(STANDBY_CHANNEL_NETLIST)"; \
	   grep "^standby power:" $(STANDBY_POWER_DIR)/window.log; \
	   echo "simulation run time: $$(cat $(STANDBY_POWER_DIR)/window.time), power run time: $$(cat $(STANDBY_POWER_DIR)/power.time)"; \
	 } > $(STANDBY_POWER_DIR)/standby_power.txt
	@cat $(STANDBY_POWER_DIR)/standby_power.txt

# Self-test: a missing VCD must fail the power script, a VCD that holds
# only the clock ports must fail the limit of
# unannotated pins, and a window that starts after the off period has ended
# must fail the bench. The off period lasts until power-good has fallen,
# 3000 cycles after the enable drops, and the bench's own run ends about
# 1500 cycles later, so the late window starts 3200 cycles after the drop
# and lasts 200.
STANDBY_POWER_SELFTEST := $(POWER_DIR)/standby_selftest

power-standby-selftest:
	@$(MAKE) --no-print-directory $(SIM_DELAYED_CELLS) $(STANDBY_TRACE)
	@rm -rf $(STANDBY_POWER_SELFTEST) && mkdir -p $(STANDBY_POWER_SELFTEST)
	@if $(call standby_power_run,$(STANDBY_POWER_SELFTEST)/none.vcd,$(STANDBY_POWER_SELFTEST)/none.txt,$(STANDBY_POWER_SELFTEST)/none_unannotated.txt,$(STANDBY_POWER_SELFTEST)/none.log); then \
	     echo "power-standby-selftest: a missing VCD passed"; exit 1; fi
	@grep "missing or empty $(STANDBY_POWER_SELFTEST)/none.vcd" $(STANDBY_POWER_SELFTEST)/none.log || \
	 { tail -20 $(STANDBY_POWER_SELFTEST)/none.log; echo "power-standby-selftest: a missing VCD failed otherwise"; exit 1; }
	@echo "power-standby-selftest: the missing VCD failed as expected"
	@if $(call standby_power_run,tests/cases/power_standby_bad/ports_only.vcd,$(STANDBY_POWER_SELFTEST)/ports_only.txt,$(STANDBY_POWER_SELFTEST)/ports_only_unannotated.txt,$(STANDBY_POWER_SELFTEST)/ports_only.log); then \
	     echo "power-standby-selftest: the VCD of the clock ports passed"; exit 1; fi
	@grep -q "have no activity from the VCD, above the limit" $(STANDBY_POWER_SELFTEST)/ports_only.log || \
	 { tail -20 $(STANDBY_POWER_SELFTEST)/ports_only.log; echo "power-standby-selftest: the VCD of the clock ports failed otherwise"; exit 1; }
	@grep "above the limit" $(STANDBY_POWER_SELFTEST)/ports_only.log
	@echo "power-standby-selftest: the VCD of the clock ports failed as expected"
	$(call standby_power_image,$(STANDBY_POWER_SELFTEST))
	$(call sim_expect_fail,$(STANDBY_POWER_SELFTEST)/standby_tb.vvp,$(STANDBY_POWER_SELFTEST)/window.log,$(STANDBY_ARGS) \
	    +samples=$(STANDBY_POWER_SAMPLES) +power_vcd=$(STANDBY_POWER_SELFTEST)/late.vcd +power_start=3200 \
	    +power_cycles=200,tests/cases/power_standby_bad/expected.txt)
