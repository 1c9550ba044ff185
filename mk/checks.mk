# Physical checks of both levels against the plan
# They build nothing. Each reads what the flow and the sign-off runs left,
# and a missing input fails it.

CHECKS_DIR := $(BUILD)/checks
SIGNOFF_CHANNEL ?= $(BUILD)/signoff/tullow_channel
SIGNOFF_TOP ?= $(BUILD)/signoff/tullow_exc
STA := sta -no_init -no_splash -threads $(THREADS) -exit
CHECK_TIMEOUT ?= 1800

.PHONY: flat-timing check-layout check-ir checks-selftest checks-selftest-flat checks-selftest-layout checks-selftest-ir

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

# Each check on its bad case under tests/cases, which must fail with the
# findings that the case's expected.txt lists
SELFTEST_DIR := $(CHECKS_DIR)/selftest

# $(1) log, $(2) expected.txt, $(3) name
define expect_failures
	@for finding in $$(cat $(2)); do \
	     grep -q "^FAIL $$finding" $(1) || { cat $(1); echo "$(3): no FAIL $$finding"; exit 1; }; \
	 done
endef

checks-selftest: checks-selftest-flat checks-selftest-layout checks-selftest-ir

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
