# Composite unit tests: lint of the RDS encoder, multiplex and limiter, Verilator benches, model comparison

ROOT    ?= $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit_composite
THREADS ?= 2
SEED    ?= 1
PYTHON  ?= python3
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHANNEL := $(ROOT)/rtl/channel

MODELS := $(SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

RTL_rds       := $(CHANNEL)/tullow_rds.v $(ROOT)/rtl/lib/tullow_sram_256x16.v
RTL_multiplex := $(CHANNEL)/tullow_multiplex.v $(CHANNEL)/tullow_tone_table.v $(CHANNEL)/tullow_droop_coef.v \
                 $(CHANNEL)/tullow_prefix_add.v
RTL_limiter   := $(CHANNEL)/tullow_limiter.v $(CHANNEL)/tullow_prefix_add.v $(ROOT)/rtl/lib/tullow_sram_256x32.v

UNITS := rds multiplex limiter
RDS_RUNS := preload stream disabled
LIMITER_RUNS := d256 d1 d8 d100

# Unwritten SRAM words and reset-less state start random, so that a read
# before a write shows up as a mismatch.
VERILATOR_SIM := verilator --binary --timing -j $(THREADS) -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
                 --x-assign unique --x-initial unique
RANDOM_INIT   := +verilator+rand+reset+2 +verilator+seed+$(SEED)

.PHONY: all lint sim clean

all: lint sim

lint:
	test -n "$(PDK_ROOT)" && test -f $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	$(foreach unit,$(UNITS),verilator --lint-only -Wall -DFUNCTIONAL --top-module tullow_$(unit) \
	    kit_models.vlt $(RTL_$(unit)) $(MODELS) &&) true

$(BUILD)/Vtb_%: tb_%.sv kit_models.vlt $(RTL_rds) $(RTL_multiplex) $(RTL_limiter)
	mkdir -p $(BUILD)
	$(VERILATOR_SIM) --top-module tb_$* --Mdir $(BUILD)/obj_$* -o $(BUILD)/Vtb_$* \
	    kit_models.vlt tb_$*.sv $(RTL_$*) $(MODELS)

sim: $(addprefix $(BUILD)/Vtb_,$(UNITS))
	rm -f $(BUILD)/*_out.txt
	$(PYTHON) composite.py stimulus --out $(BUILD)
	set -e; for run in $(RDS_RUNS); do \
	    timeout 600 $(BUILD)/Vtb_rds $(RANDOM_INIT) +seed=$(SEED) +plan=$(BUILD)/rds_$${run}_in.txt +log=$(BUILD)/rds_$${run}_out.txt; \
	done
	timeout 600 $(BUILD)/Vtb_multiplex $(RANDOM_INIT) +seed=$(SEED) +stimulus=$(BUILD)/multiplex_in.txt +log=$(BUILD)/multiplex_out.txt
	set -e; for run in $(LIMITER_RUNS); do \
	    timeout 600 $(BUILD)/Vtb_limiter $(RANDOM_INIT) +seed=$(SEED) +stimulus=$(BUILD)/limiter_$${run}_in.txt +log=$(BUILD)/limiter_$${run}_out.txt; \
	done
	$(PYTHON) composite.py compare --out $(BUILD) | tee $(BUILD)/compare.log
	grep -q '^PASS' $(BUILD)/compare.log

clean:
	rm -rf $(BUILD)
