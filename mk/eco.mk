# Release 1.3: the DAC format change and the spare cells, as ECOs on the
# routed databases of release 1.2. The frozen RTL and bench stay as they
# are; the patches in eco/dac_format apply to copies under the build.

ECO_NAME := dac_format
ECO_PATCHES := eco/$(ECO_NAME)
ECO_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_TOP_RTL = $(patsubst %,$(ECO_DIR)/%,$(TOP_RTL))
ECO_CHANNEL := $(BUILD)/flow/tullow_channel_eco
ECO_TOP := $(BUILD)/flow/tullow_exc_eco

# One tool run of an ECO folder: $(1) level, $(2) folder, $(3) log name,
# $(4) command
define eco_run
	@mkdir -p $(2)/logs $(2)/reports
	@echo "eco: $(notdir $(2)) $(3)"
	@start=$$(date +%s); \
	 if ! LEVEL=$(1) OUT=$(2) THREADS=$(THREADS) timeout $(STAGE_TIMEOUT) $(4) > $(2)/logs/$(3).log 2>&1; then \
	     tail -n 20 $(2)/logs/$(3).log; rm -f $@; \
	     echo "eco: $(notdir $(2)) $(3) failed, see $(2)/logs/$(3).log"; exit 1; \
	 fi; \
	 echo "$(3) $$(( $$(date +%s) - start )) s" > $(2)/logs/$(3).time
endef

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO_DIR)/rtl/stamp

# Patched RTL copy
$(ECO_DIR)/stamps/rtl.sha: FORCE
	$(call stamp,$(sort $(wildcard rtl/*/*.v)) $(ECO_PATCHES)/rtl.patch)
$(ECO_DIR)/rtl/stamp: $(ECO_DIR)/stamps/rtl.sha
	@rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR)
	@cp -r rtl $(ECO_DIR)/rtl
	@patch -s -d $(ECO_DIR) -p1 < $(ECO_PATCHES)/rtl.patch
	@cp $< $@
	@echo "eco: RTL patched in $(ECO_DIR)/rtl"

# Synthesis of the patched top, the netlist that the ECO must equal
eco-synth: $(ECO_TOP)/1_synth.v

$(ECO_TOP)/stamps/1_synth.sha: $(ECO_DIR)/rtl/stamp FORCE
	$(call stamp,$(ECO_TOP_RTL) $(ECO_DIR)/rtl/channel/tullow_channel.v flow/synth.tcl flow/kit.tcl flow/tullow_exc_settings.tcl $(KIT_CELLS))
$(ECO_TOP)/1_synth.v: $(ECO_TOP)/stamps/1_synth.sha
	$(call eco_run,tullow_exc,$(ECO_TOP),1_synth,env RTL_FILES="$(ECO_TOP_RTL)" BLACKBOX_FILES="$(ECO_DIR)/rtl/channel/tullow_channel.v" $(YOSYS) flow/synth.tcl)
