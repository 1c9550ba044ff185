# Channel unit tests: lint, the ingest and interpolator bench, and the model comparison

ROOT    ?= $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit_channel
THREADS ?= 2
SEED    ?= 1
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL := $(sort $(wildcard $(ROOT)/rtl/channel/*.v)) \
       $(ROOT)/rtl/lib/tullow_sram_256x16.v \
       $(ROOT)/rtl/lib/tullow_sram_256x32.v \
       $(ROOT)/rtl/lib/tullow_sram_256x48.v

MODELS := $(SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: all lint sim model clean

all: lint sim model

lint:
	test -n "$(PDK_ROOT)" && test -f $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	verilator --lint-only -Wall -DFUNCTIONAL --top-module tullow_channel \
	    -I$(ROOT)/rtl/channel -I$(ROOT)/rtl/lib kit_models.vlt $(RTL) $(MODELS)

$(BUILD)/Vtb_channel: tb_channel.sv $(RTL) kit_models.vlt
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_channel --Mdir $(BUILD)/obj_channel -o $(BUILD)/Vtb_channel \
	    -I$(ROOT)/rtl/channel -I$(ROOT)/rtl/lib kit_models.vlt tb_channel.sv $(RTL) $(MODELS)

$(BUILD)/Vtb_model_%: tb_model.sv $(RTL) kit_models.vlt
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -GSEGMENTS=$* \
	    --top-module tb_model --Mdir $(BUILD)/obj_model_$* -o $(BUILD)/Vtb_model_$* \
	    -I$(ROOT)/rtl/channel -I$(ROOT)/rtl/lib kit_models.vlt tb_model.sv $(RTL) $(MODELS)

sim: $(BUILD)/Vtb_channel
	timeout 300 $(BUILD)/Vtb_channel +seed=$(SEED) | tee $(BUILD)/sim.log
	grep -q '^PASS' $(BUILD)/sim.log

# Station 0 of the case against the model's per-sample and per-cycle trace
CASE     := channel_model
SEGMENTS ?= 8
TRACE    := $(BUILD)/trace_$(SEGMENTS)
VECTORS  := $(BUILD)/vectors_$(SEGMENTS)

model: $(BUILD)/Vtb_model_$(SEGMENTS)
	rm -rf $(TRACE) $(VECTORS)
	OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 $(ROOT)/model/scenario.py $(ROOT)/tests/cases/unit/$(CASE).json \
	    --segments $(SEGMENTS) --out $(VECTORS) --trace $(TRACE) --trace-cycles 60000
	timeout 300 $(BUILD)/Vtb_model_$(SEGMENTS) +samples=$(TRACE)/$(CASE)_ch0_samples.txt \
	    +cycles=$(TRACE)/$(CASE)_cycles.txt +apb=$(VECTORS)/$(CASE)_apb.hex \
	    +beats=$(VECTORS)/$(CASE)_beats.hex | tee $(BUILD)/model_$(SEGMENTS).log
	grep -q '^PASS' $(BUILD)/model_$(SEGMENTS).log

clean:
	rm -rf $(BUILD)
