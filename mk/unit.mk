# Unit benches of the RTL, each against its own reference or the model

UNIT_DIR := $(BUILD)/unit

.PHONY: unit unit-lanes unit-composite unit-channel unit-top

unit: unit-lanes unit-composite unit-channel unit-top

unit-lanes:
	$(MAKE) --no-print-directory -C tests/unit/lanes BUILD=$(abspath $(UNIT_DIR))/lanes THREADS=$(THREADS)

unit-composite:
	$(MAKE) --no-print-directory -C tests/unit/composite BUILD=$(abspath $(UNIT_DIR))/composite THREADS=$(THREADS)

unit-channel:
	$(MAKE) --no-print-directory -C tests/unit/channel all BUILD=$(abspath $(UNIT_DIR))/channel THREADS=$(THREADS)

unit-top:
	THREADS=$(THREADS) bash tests/unit/top/run.sh $(abspath $(UNIT_DIR))/top
