# Lane units: lint of the phase unit, sine lane and level multiply, Verilator benches against the model

ROOT    ?= $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit_lanes
THREADS ?= 2
PYTHON  ?= python3
CHANNEL := $(ROOT)/rtl/channel

SHARED    := $(CHANNEL)/tullow_prefix_add.v $(CHANNEL)/tullow_carry_save.v $(CHANNEL)/tullow_row_compress.v
RTL_phase := $(CHANNEL)/tullow_phase.v $(SHARED)
RTL_sine  := $(CHANNEL)/tullow_sine_lane.v $(CHANNEL)/tullow_sine_coef.v $(SHARED)
RTL_mult  := $(CHANNEL)/tullow_lane_mult.v $(SHARED)

SEGMENTS := 4 8 16

VERILATOR_SIM := verilator --binary -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: all lint vectors sim clean

all: lint sim

lint:
	verilator --lint-only -Wall --top-module tullow_phase $(RTL_phase)
	verilator --lint-only -Wall --top-module tullow_lane_mult $(RTL_mult)
	set -e; for segments in $(SEGMENTS); do \
	    verilator --lint-only -Wall -GSEGMENTS=$$segments --top-module tullow_sine_lane $(RTL_sine); \
	done

vectors: $(BUILD)/vectors.done

$(BUILD)/vectors.done: lanes.py $(ROOT)/model/tullow_model.py $(CHANNEL)/tullow_sine_coef.v
	mkdir -p $(BUILD)
	rm -f $@
	$(PYTHON) lanes.py --out $(BUILD)/vectors
	touch $@

$(BUILD)/Vtb_phase: tb_phase.sv $(RTL_phase)
	$(VERILATOR_SIM) --top-module tb_phase --Mdir $(BUILD)/obj_phase -o $@ tb_phase.sv $(RTL_phase)

$(BUILD)/Vtb_lane_mult: tb_lane_mult.sv $(RTL_mult)
	$(VERILATOR_SIM) --top-module tb_lane_mult --Mdir $(BUILD)/obj_lane_mult -o $@ tb_lane_mult.sv $(RTL_mult)

$(BUILD)/Vtb_sine_%: tb_sine_lane.sv $(RTL_sine)
	$(VERILATOR_SIM) -GSEGMENTS=$* --top-module tb_sine_lane --Mdir $(BUILD)/obj_sine_$* -o $@ tb_sine_lane.sv $(RTL_sine)

$(BUILD)/Vtb_stress_%: tb_sine_lane.sv $(CHANNEL)/tullow_sine_lane.v $(SHARED) $(BUILD)/vectors.done
	$(VERILATOR_SIM) -GSEGMENTS=$* --top-module tb_sine_lane --Mdir $(BUILD)/obj_stress_$* -o $@ tb_sine_lane.sv \
	    $(CHANNEL)/tullow_sine_lane.v $(SHARED) $(BUILD)/vectors/stress/tullow_sine_coef.v

$(BUILD)/Vtb_chain: tb_chain.sv $(sort $(RTL_phase) $(RTL_sine))
	$(VERILATOR_SIM) --top-module tb_chain --Mdir $(BUILD)/obj_chain -o $@ tb_chain.sv $(sort $(RTL_phase) $(RTL_sine))

BENCHES := $(BUILD)/Vtb_phase $(BUILD)/Vtb_lane_mult $(addprefix $(BUILD)/Vtb_sine_,$(SEGMENTS)) \
           $(addprefix $(BUILD)/Vtb_stress_,$(SEGMENTS)) $(BUILD)/Vtb_chain

sim: vectors $(BENCHES)
	rm -f $(BUILD)/sim.log
	set -e; run() { timeout 60 "$$@" | tee -a $(BUILD)/sim.log; }; \
	run $(BUILD)/Vtb_phase +vectors=$(BUILD)/vectors/phase.txt; \
	run $(BUILD)/Vtb_phase +vectors=$(BUILD)/vectors/phase_wrap.txt; \
	run $(BUILD)/Vtb_lane_mult +vectors=$(BUILD)/vectors/mult.txt; \
	for segments in $(SEGMENTS); do \
	    run $(BUILD)/Vtb_sine_$$segments +vectors=$(BUILD)/vectors/sine_$$segments.txt; \
	    run $(BUILD)/Vtb_stress_$$segments +vectors=$(BUILD)/vectors/sine_stress_$$segments.txt; \
	done; \
	run $(BUILD)/Vtb_chain +vectors=$(BUILD)/vectors/chain.txt
	test $$(grep -c '^PASS' $(BUILD)/sim.log) -eq 10
	! grep -q '^FAIL' $(BUILD)/sim.log

clean:
	rm -rf $(BUILD)
