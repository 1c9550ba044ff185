# Physical checks of both levels against the plan
# They build nothing. Each reads what the flow and the sign-off runs left,
# and a missing input fails it.

CHECKS_DIR := $(BUILD)/checks
SIGNOFF_CHANNEL ?= $(BUILD)/signoff/tullow_channel
SIGNOFF_TOP ?= $(BUILD)/signoff/tullow_exc
STA := sta -no_init -no_splash -threads $(THREADS) -exit
CHECK_TIMEOUT ?= 1800

.PHONY: flat-timing check-layout check-ir check-antenna check-timing-bars checks-selftest checks-selftest-flat checks-selftest-layout \
    checks-selftest-ir checks-selftest-antenna checks-selftest-timing-bars

# Flat timing
# Both levels' final netlists, linked as the top with four channels, and
# one flat SPEF for each corner joined from the levels' extractions. Leave
# FLAT_TOP_SPEF_* empty to time a top that has no extraction yet: the run
# then reports its slack but fails on the bare nets. FLAT_CLOCKS=ideal
# suits a top netlist without a clock tree.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_MODES := func standby shift
FLAT_CLOCKS ?= propagated
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP)/layout/final.v
FLAT_CHANNEL_NETLIST ?= $(SIGNOFF_CHANNEL)/layout/final.v
FLAT_TOP_SPEF_SLOW ?= $(SIGNOFF_TOP)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_FAST ?= $(SIGNOFF_TOP)/parasitics/fast_1p32V_m40C.spef
FLAT_CHANNEL_SPEF_SLOW ?= $(SIGNOFF_CHANNEL)/parasitics/slow_1p08V_125C.spef
FLAT_CHANNEL_SPEF_FAST ?= $(SIGNOFF_CHANNEL)/parasitics/fast_1p32V_m40C.spef
FLAT_CHANNELS := u_ch0 u_ch1 u_ch2 u_ch3

# Flat SPEF of one corner: $(1) output, $(2) top SPEF or nothing, $(3) channel SPEF
flat_spef = $(PYTHON) flow/flat_spef.py $(if $(2),--top $(2)) $(foreach channel,$(FLAT_CHANNELS),--block $(channel)=$(3)) --out $(1)

# One mode in its own session: $(1) mode, $(2) output folder, $(3) top
# netlist, $(4) channel netlist, $(5) SPEF folder
flat_mode = MODE=$(1) OUT=$(2) CLOCKS=$(FLAT_CLOCKS) TOP_NETLIST=$(3) CHANNEL_NETLIST=$(4) SPEF_SLOW=$(5)/slow.spef SPEF_FAST=$(5)/fast.spef timeout $(CHECK_TIMEOUT) $(STA) flow/flat_timing.tcl

flat-timing:
	@mkdir -p $(FLAT_DIR)
	$(call flat_spef,$(FLAT_DIR)/slow.spef,$(FLAT_TOP_SPEF_SLOW),$(FLAT_CHANNEL_SPEF_SLOW))
	$(call flat_spef,$(FLAT_DIR)/fast.spef,$(FLAT_TOP_SPEF_FAST),$(FLAT_CHANNEL_SPEF_FAST))
	@status=0; for mode in $(FLAT_MODES); do \
	     log=$(FLAT_DIR)/$$mode.log; \
	     start=$$(date +%s); \
	     $(call flat_mode,$$mode,$(FLAT_DIR),$(FLAT_TOP_NETLIST),$(FLAT_CHANNEL_NETLIST),$(FLAT_DIR)) > $$log 2>&1; \
	     code=$$?; \
	     grep "^FAIL\|^PASS setup\|^PASS hold\|^NOTE" $$log; \
	     if [ $$code -eq 0 ] && grep -q "^FLAT TIMING PASS $$mode$$" $$log; then \
	         echo "flat-timing: $$mode passed in $$(( $$(date +%s) - start )) s"; \
	     else \
	         echo "flat-timing: $$mode FAILED (exit $$code, see $$log)"; status=1; \
	     fi; \
	 done; exit $$status

# Final layout
# Either database may be named by hand, a placed one while the final one is
# missing.
LAYOUT_CHANNEL_DB ?= $(CHANNEL)/8_final.odb
LAYOUT_TOP_DB ?= $(TOP)/8_final.odb

check-layout:
	@status=0; for entry in tullow_channel:$(LAYOUT_CHANNEL_DB) tullow_exc:$(LAYOUT_TOP_DB); do \
	     level=$${entry%%:*}; db=$${entry#*:}; \
	     mkdir -p $(CHECKS_DIR)/layout; log=$(CHECKS_DIR)/layout/$$level.log; \
	     if LEVEL=$$level OUT=$(CHECKS_DIR)/layout THREADS=$(THREADS) DB=$$db \
	         timeout $(CHECK_TIMEOUT) $(OPENROAD) flow/check_layout.tcl > $$log 2>&1 \
	         && grep -q "^check_layout $$level: 0 failures" $$log; then \
	         echo "check-layout: $$level follows the plan ($$db)"; \
	     else \
	         grep "^FAIL" $$log || tail -n 5 $$log; \
	         echo "check-layout: $$level FAILED ($$db, see $$log)"; status=1; \
	     fi; \
	 done; exit $$status

# IR drop
# The static limit is 2% at 1.25 times full-load power, so the whole path
# may drop 1.6% at the full-load workload that sign-off runs. Each level's
# share is its own limit in its limits file.
IR_CHANNEL_REPORT ?= $(SIGNOFF_CHANNEL)/report.json
IR_TOP_REPORT ?= $(SIGNOFF_TOP)/report.json
IR_PATH_PCT := 1.6
IR_CHANNEL_RAILS := VDD_CH,VSS
IR_TOP_RAILS := VDD,VDD_CH,VSS

# $(1) channel report, $(2) top report
check_ir = $(PYTHON) flow/check_ir.py --path-pct $(IR_PATH_PCT) --level tullow_channel $(1) signoff/tullow_channel.limits.toml $(IR_CHANNEL_RAILS) --level tullow_exc $(2) signoff/tullow_exc.limits.toml $(IR_TOP_RAILS)

check-ir:
	$(call check_ir,$(IR_CHANNEL_REPORT),$(IR_TOP_REPORT))

# Timing against release 1.2
# Setup and hold of both levels at both Liberty revisions may lie at most
# 50 ps below release 1.2's recorded figures: sign-off's (0.1.3), the
# channel's final reports and flat timing (0.1.4). Run it after sign-off
# and flat timing.
TIMING_BARS_RECORDED := runs/signoff.csv
TIMING_BARS_RECORDED_KIT := runs/release_1_2_kit_timing.csv

# $(1) channel sign-off report, $(2) top sign-off report, $(3) channel
# reports folder, $(4) flat timing logs
check_timing_bars = $(PYTHON) flow/check_timing_bars.py --recorded $(TIMING_BARS_RECORDED) \
    --recorded-kit $(TIMING_BARS_RECORDED_KIT) --signoff-channel $(1) --signoff-top $(2) \
    --channel-reports $(3) --flat-logs $(4)

check-timing-bars:
	$(call check_timing_bars,$(SIGNOFF_CHANNEL)/report.json,$(SIGNOFF_TOP)/report.json,$(CHANNEL)/reports,$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode).log))

# Antenna ratios on the GDS, blocks and SRAMs included
# check_antennas sees no metal or gate inside a block or an SRAM, and the
# kit's antenna deck takes a net as protected once any diffusion joins it,
# through whatever metal. The copy of the deck made here counts a driver or
# diode at a layer only when the metal up to that layer joins it, and holds
# every gate to the limit without a diode. It takes about half an hour on
# the top.
ANTENNA_DIR := $(CHECKS_DIR)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
# Every gate over the kit's metal ratio of 200 is listed. The kit's own deck
# passes them, so this stricter count fails a gate only above 220, or on
# any other rule.
ANTENNA_STAND := 220
ANTENNA_TIMEOUT ?= 7200
ANTENNA_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef) \
    $(CHANNEL)/tullow_channel.lef

# $(1) folder for the deck
define antenna_deck
	@mkdir -p $(1)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	     -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(1)/strict.drc
	@for change in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$(ANTENNA_DECKS)'"; do \
	     [ "$$(grep -cF "$$change" $(1)/strict.drc)" = 1 ] || { echo "check-antenna: the kit's deck no longer takes the change $$change"; exit 1; }; \
	 done
endef

# $(1) level, $(2) GDS, $(3) folder
# The deck takes a report path from its own folder.
antenna_run = timeout $(ANTENNA_TIMEOUT) klayout -b -r $(3)/strict.drc -rd input=$(abspath $(2)) -rd topcell=$(1) \
    -rd report=$(abspath $(3))/$(1).lyrdb -rd threads=$(ANTENNA_THREADS) > $(3)/$(1).log 2>&1

check-antenna:
	$(call antenna_deck,$(ANTENNA_DIR))
	@for file in $(CHANNEL)/8_final.gds $(TOP)/8_final.gds $(CHANNEL)/8_final.def $(TOP)/8_final.def $(ANTENNA_LEFS); do \
	     [ -f $$file ] || { echo "check-antenna: $$file is missing"; exit 1; }; \
	 done
	@rm -f $(ANTENNA_DIR)/*.lyrdb
	@start=$$(date +%s); \
	 $(call antenna_run,tullow_channel,$(CHANNEL)/8_final.gds,$(ANTENNA_DIR)) & channel=$$!; \
	 $(call antenna_run,tullow_exc,$(TOP)/8_final.gds,$(ANTENNA_DIR)) & top=$$!; \
	 wait $$channel; channel_code=$$?; wait $$top; top_code=$$?; \
	 echo "check-antenna: deck runs ended with $$channel_code and $$top_code in $$(( $$(date +%s) - start )) s"; \
	 [ $$channel_code = 0 ] && [ $$top_code = 0 ] || exit 1
	@status=0; \
	 $(PYTHON) flow/check_antenna.py --level tullow_channel --report $(ANTENNA_DIR)/tullow_channel.lyrdb \
	     --log $(ANTENNA_DIR)/tullow_channel.log --def $(CHANNEL)/8_final.def --lef $(ANTENNA_LEFS) --stand $(ANTENNA_STAND) \
	     > $(ANTENNA_DIR)/tullow_channel.txt || status=1; \
	 $(PYTHON) flow/check_antenna.py --level tullow_exc --report $(ANTENNA_DIR)/tullow_exc.lyrdb \
	     --log $(ANTENNA_DIR)/tullow_exc.log --def $(TOP)/8_final.def --block tullow_channel $(CHANNEL)/8_final.def \
	     --lef $(ANTENNA_LEFS) --stand $(ANTENNA_STAND) > $(ANTENNA_DIR)/tullow_exc.txt || status=1; \
	 cat $(ANTENNA_DIR)/tullow_channel.txt $(ANTENNA_DIR)/tullow_exc.txt; exit $$status

# Each check on its bad case under tests/cases, which must fail with the
# findings that the case's expected.txt lists
SELFTEST_DIR := $(CHECKS_DIR)/selftest

# $(1) log, $(2) expected.txt, $(3) name
define expect_failures
	@for finding in $$(cat $(2)); do \
	     grep -q "^FAIL $$finding" $(1) || { cat $(1); echo "$(3): no FAIL $$finding"; exit 1; }; \
	 done
endef

checks-selftest: checks-selftest-flat checks-selftest-layout checks-selftest-ir checks-selftest-antenna checks-selftest-timing-bars

checks-selftest-flat:
	@mkdir -p $(SELFTEST_DIR)/flat
	@$(call flat_spef,$(SELFTEST_DIR)/flat/slow.spef,tests/cases/checks_flat_bad/tullow_exc.spef,tests/cases/checks_flat_bad/tullow_channel.spef) > /dev/null
	@cp $(SELFTEST_DIR)/flat/slow.spef $(SELFTEST_DIR)/flat/fast.spef
	@if $(call flat_mode,func,$(SELFTEST_DIR)/flat,tests/cases/checks_flat_bad/tullow_exc.v,tests/cases/checks_flat_bad/tullow_channel.v,$(SELFTEST_DIR)/flat) \
	     > $(SELFTEST_DIR)/flat/slack.log 2>&1; then \
	     echo "checks-selftest-flat: the slow crossing passed"; exit 1; \
	 fi
	$(call expect_failures,$(SELFTEST_DIR)/flat/slack.log,tests/cases/checks_flat_bad/expected.txt,checks-selftest-flat)
	@if $(call flat_mode,func,$(SELFTEST_DIR)/flat,tests/cases/checks_flat_bad/tullow_exc.v,tests/cases/checks_flat_bad/tullow_exc.v,$(SELFTEST_DIR)/flat) \
	     > $(SELFTEST_DIR)/flat/link.log 2>&1 || grep -q "^FLAT TIMING PASS" $(SELFTEST_DIR)/flat/link.log; then \
	     echo "checks-selftest-flat: a top without its channels passed"; exit 1; \
	 fi
	@echo "checks-selftest-flat: the bad netlists failed as expected"

checks-selftest-layout:
	@mkdir -p $(SELFTEST_DIR)/layout
	@if LEVEL=tullow_exc OUT=$(SELFTEST_DIR)/layout THREADS=$(THREADS) DB=tests/cases/checks_layout_bad/tullow_exc.def \
	     timeout 300 $(OPENROAD) flow/check_layout.tcl > $(SELFTEST_DIR)/layout/check_layout.log 2>&1; then \
	     echo "checks-selftest-layout: the bad top passed"; exit 1; \
	 fi
	$(call expect_failures,$(SELFTEST_DIR)/layout/check_layout.log,tests/cases/checks_layout_bad/expected.txt,checks-selftest-layout)
	@echo "checks-selftest-layout: the bad top failed as expected"

checks-selftest-ir:
	@mkdir -p $(SELFTEST_DIR)/ir
	@if $(call check_ir,tests/cases/checks_ir_bad/tullow_channel.json,tests/cases/checks_ir_bad/tullow_exc.json) \
	     > $(SELFTEST_DIR)/ir/check_ir.log 2>&1; then \
	     echo "checks-selftest-ir: the bad reports passed"; exit 1; \
	 fi
	$(call expect_failures,$(SELFTEST_DIR)/ir/check_ir.log,tests/cases/checks_ir_bad/expected.txt,checks-selftest-ir)
	@echo "checks-selftest-ir: the bad reports failed as expected"

# Three inverters on long Metal2, one with a diode beside it and one with a
# diode that only Metal3 joins: the bare one and the far diode's must fail
checks-selftest-antenna:
	$(call antenna_deck,$(SELFTEST_DIR)/antenna)
	@klayout -b -r tests/cases/antenna_bad/layout.py -rd cells=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	     -rd output=$(SELFTEST_DIR)/antenna/antenna_case.gds > $(SELFTEST_DIR)/antenna/layout.log 2>&1 \
	 || { cat $(SELFTEST_DIR)/antenna/layout.log; echo "checks-selftest-antenna: the case was not drawn"; exit 1; }
	@$(call antenna_run,antenna_case,$(SELFTEST_DIR)/antenna/antenna_case.gds,$(SELFTEST_DIR)/antenna) \
	 || { tail -5 $(SELFTEST_DIR)/antenna/antenna_case.log; echo "checks-selftest-antenna: the deck did not run"; exit 1; }
	@if $(PYTHON) flow/check_antenna.py --level antenna_case --report $(SELFTEST_DIR)/antenna/antenna_case.lyrdb \
	     --log $(SELFTEST_DIR)/antenna/antenna_case.log --stand $(ANTENNA_STAND) > $(SELFTEST_DIR)/antenna/check.log 2>&1; then \
	     echo "checks-selftest-antenna: the bad case passed"; exit 1; \
	 fi
	@while read verdict gate; do \
	     grep -qF "$$verdict antenna antenna_case: gate at ($$gate)" $(SELFTEST_DIR)/antenna/check.log || \
	     { cat $(SELFTEST_DIR)/antenna/check.log; echo "checks-selftest-antenna: no $$verdict at $$gate"; exit 1; }; \
	 done < tests/cases/antenna_bad/expected.txt
	@[ "$$(grep -c '^FAIL\|^OVER' $(SELFTEST_DIR)/antenna/check.log)" = "$$(wc -l < tests/cases/antenna_bad/expected.txt)" ] || \
	 { cat $(SELFTEST_DIR)/antenna/check.log; echo "checks-selftest-antenna: the protected gate was listed too"; exit 1; }
	@echo "checks-selftest-antenna: the bare gate and the gate whose diode only Metal3 joins failed, and the gate at 210 was listed, as expected"

# A channel 51 ps below release 1.2 at 0.1.4, a top hold 60 ps below at
# 0.1.3 and a flat log without its hold lines must each fail
TIMING_BARS_CASE := tests/cases/timing_bars_bad
checks-selftest-timing-bars:
	@mkdir -p $(SELFTEST_DIR)/timing_bars
	@if $(call check_timing_bars,$(TIMING_BARS_CASE)/tullow_channel.json,$(TIMING_BARS_CASE)/tullow_exc.json,$(TIMING_BARS_CASE)/reports,$(foreach mode,$(FLAT_MODES),$(TIMING_BARS_CASE)/flat/$(mode).txt)) \
	     > $(SELFTEST_DIR)/timing_bars/check.log 2>&1; then \
	     cat $(SELFTEST_DIR)/timing_bars/check.log; echo "checks-selftest-timing-bars: the bad figures passed"; exit 1; \
	 fi
	@while read finding; do \
	     grep -qF "FAIL timing-bars: $$finding" $(SELFTEST_DIR)/timing_bars/check.log || \
	     { cat $(SELFTEST_DIR)/timing_bars/check.log; echo "checks-selftest-timing-bars: no FAIL $$finding"; exit 1; }; \
	 done < $(TIMING_BARS_CASE)/expected.txt
	@[ "$$(grep -c '^FAIL' $(SELFTEST_DIR)/timing_bars/check.log)" = "$$(wc -l < $(TIMING_BARS_CASE)/expected.txt)" ] || \
	 { cat $(SELFTEST_DIR)/timing_bars/check.log; echo "checks-selftest-timing-bars: a figure within its bar failed too"; exit 1; }
	@echo "checks-selftest-timing-bars: the figures past their bars and the log without hold failed, as expected"
