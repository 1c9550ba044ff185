# Physical flow through placement, both levels

FLOW := $(BUILD)/flow
CHANNEL := $(FLOW)/tullow_channel
TOP := $(FLOW)/tullow_exc
OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS := yosys -c
STAGE_TIMEOUT ?= 3600

CHANNEL_RTL ?= $(sort $(wildcard rtl/channel/*.v)) $(sort $(wildcard rtl/lib/*.v))
TOP_RTL ?= $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/lib/*.v))
CHANNEL_BOX ?= rtl/channel/tullow_channel.v

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELLS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)
SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
KIT_SRAMS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef \
    $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(KIT)/sg13g2_sram/lib/$(sram)_$(corner).lib))
SESSION := flow/kit.tcl flow/load.tcl
CHANNEL_SDC := constraints/tullow_channel.sdc constraints/tullow_channel_common.sdc /opt/signoff/sdc.tcl
TOP_SDC := constraints/tullow_exc.sdc constraints/tullow_exc_common.sdc /opt/signoff/sdc.tcl
CHANNEL_VIEWS := $(CHANNEL)/tullow_channel.lef $(foreach corner,slow typ fast,$(CHANNEL)/tullow_channel_$(corner).lib)

# Stamp of the files given
# Each stage depends on a stamp that holds the sha256 of its inputs and is
# rewritten only when that sum changes, so a stage runs again when the
# content of its inputs changes but not when a fresh checkout moves their
# dates.
define stamp
	@mkdir -p $(dir $@)
	@set -o pipefail; sum=$$(sha256sum $(1) | sha256sum | cut -d" " -f1) || exit 1; \
	 if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi
endef

# One tool run of a level: $(1) level, $(2) log name, $(3) command
define run
	@mkdir -p $(FLOW)/$(1)/logs $(FLOW)/$(1)/reports
	@echo "flow: $(1) $(2)"
	@start=$$(date +%s); \
	 if ! LEVEL=$(1) OUT=$(FLOW)/$(1) THREADS=$(THREADS) timeout $(STAGE_TIMEOUT) $(3) > $(FLOW)/$(1)/logs/$(2).log 2>&1; then \
	     tail -n 20 $(FLOW)/$(1)/logs/$(2).log; rm -f $@; \
	     echo "flow: $(1) $(2) failed, see $(FLOW)/$(1)/logs/$(2).log"; exit 1; \
	 fi; \
	 echo "$(2) $$(( $$(date +%s) - start )) s" > $(FLOW)/$(1)/logs/$(2).time
endef

.PHONY: synth place flow flow-abstract flow-pictures flow-timing ci-flow check-floorplan check-floorplan-selftest \
        synth-names-selftest scan-gates-selftest
FORCE:

synth: $(CHANNEL)/1_synth.v $(TOP)/1_synth.v
place: $(CHANNEL)/4_place.odb $(TOP)/4_place.odb
flow-abstract: $(CHANNEL_VIEWS)
flow: place flow-abstract flow-timing flow-pictures check-floorplan

# Channel partition
$(CHANNEL)/stamps/1_synth.sha: FORCE
	$(call stamp,$(CHANNEL_RTL) flow/synth.tcl flow/kit.tcl flow/tullow_channel_settings.tcl $(KIT_CELLS) $(KIT_SRAMS))
$(CHANNEL)/1_synth.v: $(CHANNEL)/stamps/1_synth.sha
	$(call run,tullow_channel,1_synth,env RTL_FILES="$(CHANNEL_RTL)" BLACKBOX_FILES="" $(YOSYS) flow/synth.tcl)

$(CHANNEL)/stamps/2_floorplan.sha: $(CHANNEL)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan_tullow_channel.tcl flow/tullow_channel_settings.tcl $(SESSION) $(CHANNEL_SDC) $(KIT_CELLS) $(KIT_SRAMS))
$(CHANNEL)/2_floorplan.odb: $(CHANNEL)/stamps/2_floorplan.sha
	$(call run,tullow_channel,2_floorplan,$(OPENROAD) flow/floorplan_tullow_channel.tcl)

$(CHANNEL)/stamps/3_pdn.sha: $(CHANNEL)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn_tullow_channel.tcl flow/tullow_channel_settings.tcl $(SESSION))
$(CHANNEL)/3_pdn.odb: $(CHANNEL)/stamps/3_pdn.sha
	$(call run,tullow_channel,3_pdn,$(OPENROAD) flow/pdn_tullow_channel.tcl)

$(CHANNEL)/stamps/4_place.sha: $(CHANNEL)/3_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/tullow_channel_settings.tcl $(SESSION) $(CHANNEL_SDC))
$(CHANNEL)/4_place.odb: $(CHANNEL)/stamps/4_place.sha
	$(call run,tullow_channel,4_place,$(OPENROAD) flow/place.tcl)

# Abstract for the top: one session for each corner
$(CHANNEL)/stamps/5_abstract.sha: $(CHANNEL)/4_place.odb FORCE
	$(call stamp,$< flow/abstract.tcl flow/tullow_channel_settings.tcl $(SESSION))
$(CHANNEL_VIEWS) &: $(CHANNEL)/stamps/5_abstract.sha
	$(call run,tullow_channel,5_abstract_slow,env CORNER=slow $(OPENROAD) flow/abstract.tcl)
	$(call run,tullow_channel,5_abstract_typ,env CORNER=typ $(OPENROAD) flow/abstract.tcl)
	$(call run,tullow_channel,5_abstract_fast,env CORNER=fast $(OPENROAD) flow/abstract.tcl)

# Top level
$(TOP)/stamps/1_synth.sha: FORCE
	$(call stamp,$(TOP_RTL) $(CHANNEL_BOX) flow/synth.tcl flow/kit.tcl flow/tullow_exc_settings.tcl $(KIT_CELLS))
$(TOP)/1_synth.v: $(TOP)/stamps/1_synth.sha
	$(call run,tullow_exc,1_synth,env RTL_FILES="$(TOP_RTL)" BLACKBOX_FILES="$(CHANNEL_BOX)" $(YOSYS) flow/synth.tcl)

$(TOP)/stamps/2_floorplan.sha: $(TOP)/1_synth.v $(CHANNEL_VIEWS) FORCE
	$(call stamp,$< $(CHANNEL_VIEWS) flow/floorplan_tullow_exc.tcl flow/tullow_exc_settings.tcl $(SESSION) $(TOP_SDC) $(KIT_CELLS))
$(TOP)/2_floorplan.odb: $(TOP)/stamps/2_floorplan.sha
	$(call run,tullow_exc,2_floorplan,$(OPENROAD) flow/floorplan_tullow_exc.tcl)

$(TOP)/stamps/3_pdn.sha: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn_tullow_exc.tcl flow/tullow_exc_settings.tcl $(SESSION))
$(TOP)/3_pdn.odb: $(TOP)/stamps/3_pdn.sha
	$(call run,tullow_exc,3_pdn,$(OPENROAD) flow/pdn_tullow_exc.tcl)

$(TOP)/stamps/4_place.sha: $(TOP)/3_pdn.odb FORCE
	$(call stamp,$< $(CHANNEL_VIEWS) flow/place.tcl flow/tullow_exc_settings.tcl $(SESSION) $(TOP_SDC))
$(TOP)/4_place.odb: $(TOP)/stamps/4_place.sha
	$(call run,tullow_exc,4_place,$(OPENROAD) flow/place.tcl)

# Placed timing in the functional mode, from the sign-off SDC
flow-timing: $(CHANNEL)/reports/tullow_channel_func_summary.txt $(TOP)/reports/tullow_exc_func_summary.txt
	@cat $^

$(CHANNEL)/stamps/func_timing.sha: $(CHANNEL)/4_place.odb FORCE
	$(call stamp,$< flow/report_timing.tcl constraints/tullow_channel_func.sdc $(CHANNEL_SDC) $(SESSION))
$(CHANNEL)/reports/tullow_channel_func_summary.txt: $(CHANNEL)/stamps/func_timing.sha
	$(call run,tullow_channel,func_timing,env DB=$(CHANNEL)/4_place.odb SDC=constraints/tullow_channel_func.sdc $(OPENROAD) flow/report_timing.tcl)

$(TOP)/stamps/func_timing.sha: $(TOP)/4_place.odb FORCE
	$(call stamp,$< $(CHANNEL_VIEWS) flow/report_timing.tcl constraints/tullow_exc_func.sdc $(TOP_SDC) $(SESSION))
$(TOP)/reports/tullow_exc_func_summary.txt: $(TOP)/stamps/func_timing.sha
	$(call run,tullow_exc,func_timing,env DB=$(TOP)/4_place.odb SDC=constraints/tullow_exc_func.sdc $(OPENROAD) flow/report_timing.tcl)

# Pictures of the placed levels
flow-pictures: $(FLOW)/pictures/tullow_channel.png $(FLOW)/pictures/tullow_exc.png
$(FLOW)/pictures/tullow_channel.png: $(CHANNEL)/4_place.odb
	$(call run,tullow_channel,picture,env DB=$< IMAGE=$@ MICRONS_PER_PIXEL=1.0 $(OPENROAD) flow/picture.tcl)
$(FLOW)/pictures/tullow_exc.png: $(TOP)/4_place.odb
	$(call run,tullow_exc,picture,env DB=$< IMAGE=$@ MICRONS_PER_PIXEL=2.0 $(OPENROAD) flow/picture.tcl)

# Floorplan against the plan, and the check's own test on a bad floorplan
check-floorplan: $(CHANNEL)/4_place.odb $(TOP)/4_place.odb
	$(call run,tullow_channel,check_floorplan,env DB=$(CHANNEL)/4_place.odb $(OPENROAD) flow/check_floorplan.tcl)
	$(call run,tullow_exc,check_floorplan,env DB=$(TOP)/4_place.odb $(OPENROAD) flow/check_floorplan.tcl)
	@echo "check-floorplan: both levels follow the plan"

check-floorplan-selftest:
	@mkdir -p $(FLOW)/selftest
	@if LEVEL=tullow_channel OUT=$(FLOW)/selftest THREADS=$(THREADS) DB=tests/cases/floorplan_bad/tullow_channel.def \
	     SETTINGS=tests/cases/floorplan_bad/tullow_channel_settings.tcl \
	     timeout 300 $(OPENROAD) flow/check_floorplan.tcl > $(FLOW)/selftest/check_floorplan.log 2>&1; then \
	     echo "check-floorplan-selftest: the bad floorplan passed"; exit 1; \
	 fi
	@for finding in $$(cat tests/cases/floorplan_bad/expected.txt); do \
	     grep -q "^FAIL $$finding" $(FLOW)/selftest/check_floorplan.log || \
	     { cat $(FLOW)/selftest/check_floorplan.log; echo "check-floorplan-selftest: no FAIL $$finding"; exit 1; }; \
	 done
	@echo "check-floorplan-selftest: the bad floorplan failed as expected"

# Name check of synthesis on a netlist with names that are not plain
synth-names-selftest:
	@mkdir -p $(FLOW)/selftest
	@if LEVEL=tullow_channel OUT=$(FLOW)/selftest THREADS=$(THREADS) CHECK_NAMES=tests/cases/synth_names_bad/tullow_channel.v \
	     timeout 300 $(YOSYS) flow/synth.tcl > $(FLOW)/selftest/synth_names.log 2>&1; then \
	     echo "synth-names-selftest: the bad names passed"; exit 1; \
	 fi
	@while read -r name; do \
	     grep -qxF "name check: $$name" $(FLOW)/selftest/synth_names.log || \
	     { tail -n 30 $(FLOW)/selftest/synth_names.log; echo "synth-names-selftest: $$name not reported"; exit 1; }; \
	 done < tests/cases/synth_names_bad/expected.txt
	@if grep -q "name check: .*\(plain_buffer\|sum_low\|u_cell\|_DFF_PN0_\)$$" $(FLOW)/selftest/synth_names.log; then \
	     echo "synth-names-selftest: an allowed name was reported"; exit 1; \
	 fi
	@echo "synth-names-selftest: the bad names failed as expected"

# Scan stage on the placed channel with one clock gate left on its tie: the
# gate trace must stop it
SCAN_SELFTEST_GATE := comp_start_clock_gate
scan-gates-selftest: $(CHANNEL)/4_place.odb
	@rm -rf $(FLOW)/selftest_scan && mkdir -p $(FLOW)/selftest_scan/reports
	@cp $< $(FLOW)/selftest_scan/4_place.odb
	@if LEVEL=tullow_channel OUT=$(FLOW)/selftest_scan THREADS=$(THREADS) SCAN_SKIP_GATE=$(SCAN_SELFTEST_GATE) \
	     timeout 600 $(OPENROAD) flow/scan.tcl > $(FLOW)/selftest_scan/scan.log 2>&1; then \
	     echo "scan-gates-selftest: the scan stage passed a gate left off the scan enable"; exit 1; \
	 fi
	@grep -q "clock gate $(SCAN_SELFTEST_GATE): SCE does not follow scan_en" $(FLOW)/selftest_scan/scan.log || \
	 { tail -n 20 $(FLOW)/selftest_scan/scan.log; echo "scan-gates-selftest: no finding for $(SCAN_SELFTEST_GATE)"; exit 1; }
	@echo "scan-gates-selftest: the gate left on its tie failed the scan stage as expected"

# CI: the channel through global placement, held to its constraints in
# every mode, to legal macro placement and to connected supplies
ci-flow: $(CHANNEL)/3_pdn.odb
	$(call run,tullow_channel,ci_sdc_flow,env DB=$< SDC=constraints/tullow_channel.sdc $(OPENROAD) flow/check_constraints.tcl)
	$(call run,tullow_channel,ci_sdc_func,env DB=$< SDC=constraints/tullow_channel_func.sdc $(OPENROAD) flow/check_constraints.tcl)
	$(call run,tullow_channel,ci_sdc_shift,env DB=$< SDC=constraints/tullow_channel_shift.sdc $(OPENROAD) flow/check_constraints.tcl)
	$(call run,tullow_channel,ci_place,$(OPENROAD) flow/ci_checks.tcl)
	@if grep -H "STA-[0-9]*.*not found" $(CHANNEL)/logs/2_floorplan.log $(CHANNEL)/logs/ci_*.log; then \
	     echo "ci-flow: the constraints name objects that do not exist"; exit 1; \
	 fi
	@echo "ci-flow: passed"
