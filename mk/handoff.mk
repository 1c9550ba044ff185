# Clock report of both levels, and the hand-off folder

CLOCK_DIR := $(BUILD)/clock
CLOCK_CORNERS := slow typ fast
CLOCK_CHANNEL_DB ?= $(CHANNEL)/8_final.odb
CLOCK_TOP_DB ?= $(TOP)/8_final.odb
CLOCK_TOP_SPEF_slow ?= $(SIGNOFF_TOP)/parasitics/slow_1p08V_125C.spef
CLOCK_TOP_SPEF_typ ?= $(SIGNOFF_TOP)/parasitics/typ_1p20V_25C.spef
CLOCK_TOP_SPEF_fast ?= $(SIGNOFF_TOP)/parasitics/fast_1p32V_m40C.spef

.PHONY: clock-report clock-report-selftest

# One level at one corner: $(1) level, $(2) corner, $(3) database, $(4)
# SPEF, $(5) channel view, $(6) report
clock_level = LEVEL=$(1) CORNER=$(2) DB=$(3) SPEF=$(4) CHANNEL_VIEW=$(5) REPORT=$(6) THREADS=$(THREADS) \
    timeout $(CHECK_TIMEOUT) $(OPENROAD) flow/clock_report.tcl

# The same, appended to the report: $(1) level, $(2) corner, $(3) database, $(4) SPEF
define clock_step
	@log=$(CLOCK_DIR)/$(1)_$(2).log; \
	 if $(call clock_level,$(1),$(2),$(3),$(4),$(CHANNEL)/views/tullow_channel_$(2).lib,$(CLOCK_DIR)/$(1)_$(2).txt) > $$log 2>&1 \
	     && grep -q "^clock report $(1) $(2): done" $$log; then \
	     { cat $(CLOCK_DIR)/$(1)_$(2).txt; echo; } >> $(CLOCK_DIR)/clock_report.txt; \
	 else \
	     grep -i "error" $$log | head -5; echo "clock-report: $(1) $(2) FAILED, see $$log"; exit 1; \
	 fi

endef

clock-report:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/clock_report.txt
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_step,tullow_channel,$(corner),$(CLOCK_CHANNEL_DB),$(CHANNEL)/8_final_$(corner).spef)$(call clock_step,tullow_exc,$(corner),$(CLOCK_TOP_DB),$(CLOCK_TOP_SPEF_$(corner))))
	@cat $(CLOCK_DIR)/clock_report.txt
	@echo "clock-report: written to $(CLOCK_DIR)/clock_report.txt"

# A view without clock tree paths, and a database that is not there
clock-report-selftest:
	@mkdir -p $(CLOCK_DIR)/selftest
	@if $(call clock_level,tullow_channel,slow,tests/cases/clock_bad/tullow_channel_slow.lib,tests/cases/clock_bad/tullow_channel_slow.lib,tests/cases/clock_bad/tullow_channel_slow.lib,$(CLOCK_DIR)/selftest/view.txt) \
	     > $(CLOCK_DIR)/selftest/view.log 2>&1; then \
	     echo "clock-report-selftest: a view without clock tree paths passed"; exit 1; \
	 fi
	@grep -q "has no clock tree table" $(CLOCK_DIR)/selftest/view.log || \
	 { cat $(CLOCK_DIR)/selftest/view.log; echo "clock-report-selftest: the view failed for another reason"; exit 1; }
	@if $(call clock_level,tullow_exc,slow,tests/cases/clock_bad/missing.odb,tests/cases/clock_bad/tullow_channel_slow.lib,tests/cases/clock_bad/tullow_channel_slow.lib,$(CLOCK_DIR)/selftest/missing.txt) \
	     > $(CLOCK_DIR)/selftest/missing.log 2>&1; then \
	     echo "clock-report-selftest: a missing database passed"; exit 1; \
	 fi
	@grep -q "missing input file tests/cases/clock_bad/missing.odb" $(CLOCK_DIR)/selftest/missing.log || \
	 { cat $(CLOCK_DIR)/selftest/missing.log; echo "clock-report-selftest: the missing database failed for another reason"; exit 1; }
	@echo "clock-report-selftest: the bad inputs failed as expected"

# Hand-off
# Every view of both levels in one folder, from the final databases and
# reports of a make signoff run. It builds only the top's views, the
# netlists and the SDC of each mode, and a missing input stops it.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
BUILD_COMMIT ?= not recorded by the flow
HANDOFF_INPUTS = $(CHANNEL)/8_final.odb $(CHANNEL)/8_final.gds $(CHANNEL)/views/tullow_channel.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(CHANNEL)/views/tullow_channel_$(corner).lib $(CHANNEL)/8_final_$(corner).spef) \
    $(TOP)/8_final.odb $(TOP)/8_final.gds \
    $(SIGNOFF_CHANNEL)/report.json $(foreach rail,VDD_CH VSS,$(SIGNOFF_CHANNEL)/ir/$(rail).voltage.csv) \
    $(SIGNOFF_TOP)/report.json $(foreach rail,VDD VDD_CH VSS,$(SIGNOFF_TOP)/ir/$(rail).voltage.csv) \
    $(STANDBY_LOG) $(STANDBY_PROBES)

# One hand-off session: $(1) level, $(2) netlist or a mode
handoff_session = LEVEL=$(1) OUT=$(FLOW)/$(1) HANDOFF=$(HANDOFF_DIR)/$(1) MODE=$(2) THREADS=$(THREADS) \
    timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/handoff.tcl

.PHONY: handoff handoff-inputs handoff-selftest

handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	     test -f $$file || { echo "handoff: missing input $$file"; missing=1; }; \
	 done; \
	 if [ $$missing -ne 0 ]; then \
	     echo "handoff: run make signoff (or make channel-views, signoff-channel, signoff-top and sim-standby) first"; exit 1; \
	 fi

handoff: handoff-inputs
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/ir $(HANDOFF_DIR)/tullow_channel $(HANDOFF_DIR)/tullow_exc

	@# Views of the top, one session a corner
	$(call run,tullow_exc,8_views_slow,env CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call run,tullow_exc,8_views_typ,env CORNER=typ $(OPENROAD) flow/views.tcl)
	$(call run,tullow_exc,8_views_fast,env CORNER=fast $(OPENROAD) flow/views.tcl)

	@# Layouts, abstracts, timing models and parasitics, each with its origin
	@set -e; origins=$(HANDOFF_DIR)/origins.txt; : > $$origins; \
	 take() { test -f "$$1" || { echo "handoff: no $$1"; exit 1; }; cp "$$1" $(HANDOFF_DIR)/$$2; echo "$$2|$$3" >> $$origins; }; \
	 take $(CHANNEL)/8_final.gds tullow_channel/tullow_channel.gds "make backend, 8_final_gds"; \
	 take $(TOP)/8_final.gds tullow_exc/tullow_exc.gds "make backend-top, 8_final_gds"; \
	 take $(CHANNEL)/views/tullow_channel.lef tullow_channel/tullow_channel.lef "flow/views.tcl, make channel-views"; \
	 take $(TOP)/views/tullow_exc.lef tullow_exc/tullow_exc.lef "flow/views.tcl, make handoff"; \
	 for corner in $(HANDOFF_CORNERS); do \
	     take $(CHANNEL)/views/tullow_channel_$$corner.lib tullow_channel/tullow_channel_$$corner.lib "flow/views.tcl, make channel-views"; \
	     take $(TOP)/views/tullow_exc_$$corner.lib tullow_exc/tullow_exc_$$corner.lib "flow/views.tcl, make handoff"; \
	     take $(CHANNEL)/8_final_$$corner.spef tullow_channel/tullow_channel_$$corner.spef "flow/views.tcl, make channel-views"; \
	     take $(TOP)/8_final_$$corner.spef tullow_exc/tullow_exc_$$corner.spef "flow/views.tcl, make handoff"; \
	 done; \
	 take upf/tullow_exc.upf tullow_exc/tullow_exc.upf "upf/tullow_exc.upf as committed"

	@# Netlists and the constraints of each mode
	@set -e; for job in tullow_channel:netlist tullow_exc:netlist tullow_channel:func tullow_channel:shift \
	                    tullow_exc:func tullow_exc:standby tullow_exc:shift; do \
	     level=$${job%%:*}; mode=$${job#*:}; log=$(HANDOFF_DIR)/logs/$${level}_$$mode.log; \
	     echo "handoff: $$level $$mode"; \
	     $(call handoff_session,$$level,$$mode) > $$log 2>&1 || { tail -n 5 $$log; echo "handoff: $$level $$mode failed, see $$log"; exit 1; }; \
	     if [ $$mode = netlist ]; then \
	         echo "$$level/$$level.v|flow/handoff.tcl from $$level 8_final.odb" >> $(HANDOFF_DIR)/origins.txt; \
	         echo "$$level/$${level}_supplies.v|flow/handoff.tcl from $$level 8_final.odb" >> $(HANDOFF_DIR)/origins.txt; \
	     else \
	         echo "$$level/$${level}_$$mode.sdc|flow/handoff.tcl from constraints/$${level}_$$mode.sdc" >> $(HANDOFF_DIR)/origins.txt; \
	     fi; \
	 done

	@# IR drop of each rail, and the verdict of make check-ir on the same reports
	@$(PYTHON) flow/handoff_ir.py --out $(HANDOFF_DIR)/ir \
	     --level tullow_channel $(SIGNOFF_CHANNEL)/report.json $(SIGNOFF_CHANNEL)/ir $(IR_CHANNEL_RAILS) \
	     --level tullow_exc $(SIGNOFF_TOP)/report.json $(SIGNOFF_TOP)/ir $(IR_TOP_RAILS) \
	     > $(HANDOFF_DIR)/logs/ir.log || { cat $(HANDOFF_DIR)/logs/ir.log; echo "handoff: the IR reports failed"; exit 1; }
	@cd $(HANDOFF_DIR) && ls ir/* | sed 's/$$/|flow\/handoff_ir.py from the sign-off runs/' >> origins.txt
	@{ echo "make check-ir on $(SIGNOFF_CHANNEL)/report.json and $(SIGNOFF_TOP)/report.json"; \
	   $(call check_ir,$(SIGNOFF_CHANNEL)/report.json,$(SIGNOFF_TOP)/report.json) 2>&1; } > $(HANDOFF_DIR)/ir/check_ir.txt || true
	@echo "ir/check_ir.txt|make check-ir, flow/check_ir.py" >> $(HANDOFF_DIR)/origins.txt

	@# Standby simulation
	@$(MAKE) --no-print-directory sim-standby-summary STANDBY_SUMMARY=$(HANDOFF_DIR)/standby_summary.txt > /dev/null
	@echo "standby_summary.txt|make sim-standby, summarized by mk/sim.mk" >> $(HANDOFF_DIR)/origins.txt

	@# Manifest
	@set -o pipefail; { echo "Hand-off of tullow_channel and tullow_exc, listed by mk/handoff.mk"; \
	   echo "checkout: $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow mk constraints upf || echo ', with uncommitted changes to the flow')"; \
	   echo "build commit: $(BUILD_COMMIT)"; \
	   echo "written: $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	   echo; \
	   printf '%-40s %12s  %s\n' file bytes "made by"; \
	   sort $(HANDOFF_DIR)/origins.txt | while IFS='|' read -r file origin; do \
	       test -f $(HANDOFF_DIR)/$$file || { echo "handoff: $$file is not in the folder" >&2; exit 1; }; \
	       printf '%-40s %12s  %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) "$$origin"; \
	   done; } > $(HANDOFF_DIR)/MANIFEST.txt
	@rm $(HANDOFF_DIR)/origins.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt
	@echo "handoff: written to $(HANDOFF_DIR)"

# A sign-off folder that is not there, and an IR figure that cannot be read
handoff-selftest:
	@mkdir -p $(HANDOFF_DIR)-selftest
	@if $(MAKE) --no-print-directory handoff-inputs SIGNOFF_TOP=tests/cases/handoff_bad/missing \
	     > $(HANDOFF_DIR)-selftest/inputs.log 2>&1; then \
	     echo "handoff-selftest: a missing sign-off folder passed"; exit 1; \
	 fi
	@grep -q "^handoff: missing input tests/cases/handoff_bad/missing/report.json" $(HANDOFF_DIR)-selftest/inputs.log || \
	 { cat $(HANDOFF_DIR)-selftest/inputs.log; echo "handoff-selftest: the missing folder failed for another reason"; exit 1; }
	@if $(PYTHON) flow/handoff_ir.py --out $(HANDOFF_DIR)-selftest \
	     --level tullow_exc tests/cases/handoff_bad/tullow_exc.json tests/cases/handoff_bad VDD \
	     > $(HANDOFF_DIR)-selftest/ir.log 2>&1; then \
	     echo "handoff-selftest: an unreadable IR figure passed"; exit 1; \
	 fi
	@grep -q "can't read drop/VDD" $(HANDOFF_DIR)-selftest/ir.log || \
	 { cat $(HANDOFF_DIR)-selftest/ir.log; echo "handoff-selftest: the IR figure failed for another reason"; exit 1; }
	@echo "handoff-selftest: the bad inputs failed as expected"
