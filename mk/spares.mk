# Spare cells of the ECO databases against each level's spare settings

SPARE_DIR := $(BUILD)/eco/spares
SPARE_LEVELS ?= tullow_channel tullow_exc
SPARE_TIMEOUT ?= 900
SPARE_DB_tullow_channel ?= $(BUILD)/eco/flow/tullow_channel/8_final.odb
SPARE_DB_tullow_exc ?= $(BUILD)/eco/flow/tullow_exc/8_final.odb

.PHONY: spare-report spare-report-selftest

# One level: $(1) level, $(2) database. A level that fails leaves the
# status set and the next level still runs.
define spare_step
	log=$(SPARE_DIR)/$(1).log; \
	 if env LEVEL=$(1) DB=$(2) REPORT=$(SPARE_DIR)/$(1).txt THREADS=$(THREADS) \
	     timeout $(SPARE_TIMEOUT) $(OPENROAD) flow/spare_report.tcl > $$log 2>&1 \
	     && grep -q "^spare report $(1): PASS" $$log; then \
	     grep "^worst\|^spare report" $$log; \
	 else \
	     grep "^FAIL\|^Error\|^spare report" $$log | head -20; \
	     echo "spare-report: $(1) FAILED, see $$log"; status=1; \
	 fi;
endef

# DB names one database, so it goes with a single level in SPARE_LEVELS
spare-report:
	@mkdir -p $(SPARE_DIR)
	@if [ -n "$(DB)" ] && [ $(words $(SPARE_LEVELS)) -ne 1 ]; then \
	     echo "spare-report: DB=$(DB) needs SPARE_LEVELS set to its one level"; exit 1; \
	 fi
	@status=0; \
	 $(foreach level,$(SPARE_LEVELS),$(call spare_step,$(level),$(or $(DB),$(SPARE_DB_$(level))))) \
	 exit $$status

# The bad case must fail with exactly its expected FAIL lines
SPARE_BAD := tests/cases/spares_bad

spare-report-selftest:
	@mkdir -p $(SPARE_DIR)/selftest
	@if env LEVEL=spares_bad DB=$(SPARE_BAD)/spares.def SPARE_SETTINGS=$(SPARE_BAD)/settings.tcl \
	     REPORT=$(SPARE_DIR)/selftest/spares_bad.txt THREADS=1 timeout $(SPARE_TIMEOUT) $(OPENROAD) flow/spare_report.tcl \
	     > $(SPARE_DIR)/selftest/spares_bad.log 2>&1; then \
	     echo "spare-report-selftest: the bad case passed"; exit 1; \
	 fi
	@grep "^FAIL " $(SPARE_DIR)/selftest/spares_bad.log | sort > $(SPARE_DIR)/selftest/fails.txt
	@sort $(SPARE_BAD)/expected.txt | diff - $(SPARE_DIR)/selftest/fails.txt || \
	 { tail -n 20 $(SPARE_DIR)/selftest/spares_bad.log; echo "spare-report-selftest: the bad case failed otherwise than expected"; exit 1; }
	@echo "spare-report-selftest: the bad case failed with its $$(wc -l < $(SPARE_BAD)/expected.txt) expected FAIL lines"

# Power of the spares on sign-off's workload, from each ECO run's
# per-instance table
SPARE_POWER_TABLE_tullow_channel ?= $(BUILD)/signoff/tullow_channel_eco/power/instances.tsv
SPARE_POWER_TABLE_tullow_exc ?= $(BUILD)/signoff/tullow_exc_eco/power/instances.tsv
SPARE_POWER_BAD := tests/cases/spare_power_bad

.PHONY: spare-power spare-power-selftest
spare-power:
	@mkdir -p $(SPARE_DIR)
	@$(foreach level,$(SPARE_LEVELS),$(PYTHON) flow/spare_power.py --level $(level) $(SPARE_POWER_TABLE_$(level)) > $(SPARE_DIR)/$(level)_power.txt && cat $(SPARE_DIR)/$(level)_power.txt &&) true

# The bad table has a row that cannot be read
spare-power-selftest:
	@mkdir -p $(SPARE_DIR)/selftest
	@if $(PYTHON) flow/spare_power.py --level bad $(SPARE_POWER_BAD)/instances.tsv > $(SPARE_DIR)/selftest/power_bad.log 2>&1; then \
	     echo "spare-power-selftest: the bad table was read"; exit 1; fi
	@grep -q -F "$$(cat $(SPARE_POWER_BAD)/expected.txt)" $(SPARE_DIR)/selftest/power_bad.log || \
	 { cat $(SPARE_DIR)/selftest/power_bad.log; echo "spare-power-selftest: wrong failure"; exit 1; }
	@echo "spare-power-selftest: the bad table failed as expected: $$(cat $(SPARE_DIR)/selftest/power_bad.log)"
