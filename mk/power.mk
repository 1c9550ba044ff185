# Power tables from the sign-off power results

POWER_DIR := $(BUILD)/power

.PHONY: power-tables power-compare power-table-selftest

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
POWER_COMPARE_OUT ?= $(POWER_DIR)/compare_$(POWER_BEFORE_LABEL)_$(POWER_AFTER_LABEL).rst

power-compare:
	@test -n "$(POWER_BEFORE)" -a -n "$(POWER_AFTER)" || { echo "power-compare: set POWER_BEFORE and POWER_AFTER"; exit 1; }
	@mkdir -p $(dir $(POWER_COMPARE_OUT))
	$(PYTHON) flow/power_table.py --before $(POWER_BEFORE) --after $(POWER_AFTER) \
	    --before-label $(POWER_BEFORE_LABEL) --after-label $(POWER_AFTER_LABEL) --out $(POWER_COMPARE_OUT)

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
