# Release 1.3: the DAC format change and the spare cells, as ECOs on the
# routed databases of release 1.2. The frozen RTL, bench and flow stay as
# they are. The patches in eco/dac_format apply to copies, and every ECO
# result lands under build/eco/flow in the file names of a release, so that
# the project's own checks read it as they read release 1.2.

ECO_NAME := dac_format
ECO_PATCHES := eco/$(ECO_NAME)
ECO_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_FLOW := $(BUILD)/eco/flow
ECO_CHANNEL := $(ECO_FLOW)/tullow_channel
ECO_TOP := $(ECO_FLOW)/tullow_exc
ECO_TOP_RTL = $(patsubst %,$(ECO_DIR)/%,$(TOP_RTL))
ECO_TRIAL_ITERATIONS := 6
ECO_SCRIPTS := flow/eco_edit.tcl flow/def_cells.tcl flow/kit.tcl flow/load.tcl flow/backend.tcl

.PHONY: eco-rtl eco-synth eco eco-channel eco-top eco-channel-views

eco: eco-channel eco-top
eco-channel: $(ECO_CHANNEL)/8_final.gds eco-channel-views
eco-top: $(ECO_TOP)/8_final.gds
eco-channel-views: $(ECO_CHANNEL)/views/tullow_channel_slow.lib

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

# Patched RTL copy
eco-rtl: $(ECO_DIR)/rtl/stamp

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

# Top: the format patch on release 1.2's routed database
$(ECO_TOP)/stamps/9_0_function.sha: $(BACKEND_TOP)/8_final.odb FORCE
	$(call stamp,$< flow/eco_dac_format.tcl $(ECO_SCRIPTS) flow/tullow_exc_settings.tcl)
$(ECO_TOP)/9_0_function.odb: $(ECO_TOP)/stamps/9_0_function.sha
	@mkdir -p $(ECO_TOP) && rm -f $(ECO_TOP)/9_0_function_nets.txt
	$(call eco_run,tullow_exc,$(ECO_TOP),9_0_function,env IN_DB=$(BACKEND_TOP)/8_final.odb OUT_DB=$@ $(OPENROAD) flow/eco_dac_format.tcl)

# One round of pin access: $(1) level, $(2) folder, $(3) start DEF, $(4)
# round, $(5) the diode branches' variable, if the level has them. The
# trial routes the database of the round before, and the cells at any
# marker of this or an earlier trial move.
define eco_access_round
	$(call eco_run,$(1),$(2),9_1_access_trial_$(4),env TRIAL_ITERATIONS=$(ECO_TRIAL_ITERATIONS) MARKERS_OUT=$(2)/9_1_access_markers_$(4).rpt IN_DB=$(2)/9_1_access_$(shell expr $(4) - 1).odb NETS=$(2)/9_eco_nets.txt $(5) OUT_DB=$(2)/9_1_access_trial_$(4).odb $(OPENROAD) flow/eco_route_held.tcl)
	$(call eco_run,$(1),$(2),9_1_access_$(4),env START_DEF=$(3) MARKERS="$(foreach previous,$(wordlist 1,$(4),1 2 3),$(2)/9_1_access_markers_$(previous).rpt)" IN_DB=$(2)/9_1_access_$(shell expr $(4) - 1).odb NETS=$(2)/9_eco_nets.txt OUT_DB=$(2)/9_1_access_$(4).odb $(OPENROAD) flow/eco_access.tcl)

endef

# Spare cells, then the nets that the ECO made or changed are routed with
# every other wire held, and the gaps are filled
# $(1) level, $(2) folder, $(3) start database, $(4) nets file of the
# stage before, if any, $(5) release 1.2's DEF of the level, $(6) the
# stage whose database the routing takes (9_1_spares or 9_1_diodes), $(7)
# the top layer of the diode branches, if the level has them
define eco_level
$(2)/stamps/9_1_spares.sha: $(3) FORCE
	$$(call stamp,$(3) $(4) flow/eco_spares.tcl flow/eco_spares_$(1).tcl flow/eco_procs.tcl $$(ECO_SCRIPTS) flow/$(1)_settings.tcl)
$(2)/9_1_spares.odb: $(2)/stamps/9_1_spares.sha
	@mkdir -p $(2) && rm -f $(2)/9_eco_nets.txt
	@$(if $(4),cp $(4) $(2)/9_eco_nets.txt,touch $(2)/9_eco_nets.txt)
	$$(call eco_run,$(1),$(2),9_1_spares,env IN_DB=$(3) OUT_DB=$$@ $$(OPENROAD) flow/eco_spares.tcl)
	@cp $(2)/9_eco_nets.txt $(2)/9_1_spares_nets.txt

# Antenna diodes at the gates behind the level's inputs and at its SRAMs'
# inputs. Only the channel's routing takes this stage, since the top's flow
# puts a diode at every channel pin and at every gate that one drives.
$(2)/stamps/9_1_diodes.sha: $(2)/9_1_spares.odb FORCE
	$$(call stamp,$$< $(2)/9_1_spares_nets.txt flow/eco_diodes.tcl flow/eco_procs.tcl $$(ECO_SCRIPTS) flow/$(1)_settings.tcl)
$(2)/9_1_diodes.odb: $(2)/stamps/9_1_diodes.sha
	@cp $(2)/9_1_spares_nets.txt $(2)/9_eco_nets.txt
	$$(call eco_run,$(1),$(2),9_1_diodes,env IN_DB=$(2)/9_1_spares.odb OUT_DB=$$@ $$(OPENROAD) flow/eco_diodes.tcl)
	@cp $(2)/9_eco_nets.txt $(2)/9_1_diodes_nets.txt

# Pin access: cells under held wires move, then a short trial route finds
# the pins that the router still cannot reach cleanly, and those cells move
# again. The trials route the diode branches too. The spare stage rewrites the list of nets whenever it runs, so the
# list of the stage that routing takes is laid down again first.
$(2)/stamps/9_1_access.sha: $(2)/$(6).odb FORCE
	@cmp -s $(2)/$(6)_nets.txt $(2)/9_eco_nets.txt || cp $(2)/$(6)_nets.txt $(2)/9_eco_nets.txt
	$$(call stamp,$$< $(5) $(2)/9_eco_nets.txt $(if $(7),$(2)/9_1_diodes_stubs.txt) flow/eco_access.tcl flow/eco_route_held.tcl flow/eco_route_held_route.tcl $$(ECO_SCRIPTS) flow/$(1)_settings.tcl)
$(2)/9_1_access.odb: $(2)/stamps/9_1_access.sha
	$$(call eco_run,$(1),$(2),9_1_access_0,env START_DEF=$(5) IN_DB=$(2)/$(6).odb NETS=$(2)/9_eco_nets.txt OUT_DB=$(2)/9_1_access_0.odb $$(OPENROAD) flow/eco_access.tcl)
	$$(foreach round,1 2 3,$$(call eco_access_round,$(1),$(2),$(5),$$(round),$(if $(7),STUBS=$(2)/9_1_diodes_stubs.txt)))
	cp $(2)/9_1_access_3.odb $$@

ifneq ($(7),)
# Diode branches first, each from a diode to the gate or SRAM pin that it
# serves, on the layers up to the input pins' own, so that every diode
# joins its pin below any metal that the top adds. The nets keep their
# released wires, so nothing else moves beside them.
$(2)/stamps/9_2_route_stubs.sha: $(2)/9_1_access.odb FORCE
	$$(call stamp,$$< $(2)/9_1_diodes_stubs.txt flow/eco_route_held.tcl flow/eco_route_held_check.tcl flow/eco_route_held_route.tcl $$(ECO_SCRIPTS) flow/$(1)_settings.tcl)
$(2)/9_2_route_stubs.odb: STAGE_TIMEOUT = $$(ROUTE_TIMEOUT)
$(2)/9_2_route_stubs.odb: $(2)/stamps/9_2_route_stubs.sha
	@: > $(2)/9_2_route_stubs_nets.txt
	$$(call eco_run,$(1),$(2),9_2_route_stubs,env IN_DB=$(2)/9_1_access.odb NETS=$(2)/9_2_route_stubs_nets.txt STUBS=$(2)/9_1_diodes_stubs.txt ROUTE_TOP_LAYER=$(7) OUT_DB=$$@ $$(OPENROAD) flow/eco_route_held.tcl)
endif

$(2)/stamps/9_2_route.sha: $(if $(7),$(2)/9_2_route_stubs.odb,$(2)/9_1_access.odb) FORCE
	@cp $(2)/9_eco_nets.txt $(2)/9_2_route_nets.txt
	$$(call stamp,$$< $(2)/9_2_route_nets.txt flow/eco_route_held.tcl flow/eco_route_held_check.tcl flow/eco_route_held_route.tcl $$(ECO_SCRIPTS) flow/$(1)_settings.tcl)
$(2)/9_2_route.odb: STAGE_TIMEOUT = $$(ROUTE_TIMEOUT)
$(2)/9_2_route.odb: $(2)/stamps/9_2_route.sha
	$$(call eco_run,$(1),$(2),9_2_route,env IN_DB=$(if $(7),$(2)/9_2_route_stubs.odb,$(2)/9_1_access.odb) NETS=$(2)/9_2_route_nets.txt OUT_DB=$$@ $$(OPENROAD) flow/eco_route_held.tcl)

$(2)/stamps/8_final.sha: $(2)/9_2_route.odb FORCE
	$$(call stamp,$$< flow/eco_final.tcl $$(ECO_SCRIPTS) flow/$(1)_settings.tcl)
$(2)/8_final.odb $(2)/8_final.def $(2)/8_final.v &: $(2)/stamps/8_final.sha
	$$(call eco_run,$(1),$(2),8_final,env IN_DB=$(2)/9_2_route.odb $$(OPENROAD) flow/eco_final.tcl)
endef

# Every channel input pin is on Metal3.
$(eval $(call eco_level,tullow_channel,$(ECO_CHANNEL),$(BACKEND_CHANNEL)/8_final.odb,,$(BACKEND_CHANNEL)/8_final.def,9_1_diodes,Metal3))
$(eval $(call eco_level,tullow_exc,$(ECO_TOP),$(ECO_TOP)/9_0_function.odb,$(ECO_TOP)/9_0_function_nets.txt,$(BACKEND_TOP)/8_final.def,9_1_spares,))

# GDS of both levels; the top merges the ECO'd channel
ECO_TOP_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(CHANNEL)/tullow_channel.lef
ECO_TOP_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ECO_CHANNEL)/8_final.gds

define eco_gds
$(2)/stamps/8_final_gds.sha: $(2)/8_final.def FORCE
	$$(call stamp,$$< flow/gds.py $$($(3)) $$($(4)))
$(2)/8_final.gds: $(2)/8_final.def $(2)/stamps/8_final_gds.sha
	$$(call eco_run,$(1),$(2),8_final_gds,$$(KLAYOUT) -rd def_file=$$< -rd gds_file=$$@ -rd top=$(1) -rd lef_files="$$($(3))" -rd gds_files="$$($(4))")
	@grep -q "^gds: " $(2)/logs/8_final_gds.log || { rm -f $$@; echo "eco: $(1) 8_final_gds wrote no GDS"; exit 1; }
	@echo "8_final_gds: $$$$(sha256sum $$@ | cut -c1-16)" > $(2)/reports/8_final_gds_fingerprint.txt
endef

$(eval $(call eco_gds,tullow_channel,$(ECO_CHANNEL),CHANNEL_LEFS,CHANNEL_GDS))
$(eval $(call eco_gds,tullow_exc,$(ECO_TOP),ECO_TOP_LEFS,ECO_TOP_GDS))
$(ECO_TOP)/stamps/8_final_gds.sha: $(ECO_CHANNEL)/8_final.gds

# Routed views of the ECO'd channel, one session for each corner
ECO_CHANNEL_VIEWS := $(ECO_CHANNEL)/views/tullow_channel.lef \
    $(foreach corner,slow typ fast,$(ECO_CHANNEL)/views/tullow_channel_$(corner).lib)
$(ECO_CHANNEL)/stamps/8_views.sha: $(ECO_CHANNEL)/8_final.odb FORCE
	$(call stamp,$< flow/views.tcl flow/backend.tcl flow/tullow_channel_settings.tcl $(SESSION) $(CHANNEL_SDC))
$(ECO_CHANNEL_VIEWS) &: $(ECO_CHANNEL)/stamps/8_views.sha
	$(call eco_run,tullow_channel,$(ECO_CHANNEL),8_views_slow,env CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call eco_run,tullow_channel,$(ECO_CHANNEL),8_views_typ,env CORNER=typ $(OPENROAD) flow/views.tcl)
	$(call eco_run,tullow_channel,$(ECO_CHANNEL),8_views_fast,env CORNER=fast $(OPENROAD) flow/views.tcl)

# The project's own checks on the ECO'd design: each runs in a make of its
# own with the ECO's folders in place of the release's. The hand-off takes
# the standby run at DAC_FORMAT 1.
ECO_CHECK_VARS = FLOW=$(ECO_FLOW) SIGNOFF_CHANNEL=$(BUILD)/signoff/tullow_channel_eco \
    SIGNOFF_TOP=$(BUILD)/signoff/tullow_exc_eco CHECKS_DIR=$(BUILD)/eco/checks CLOCK_DIR=$(BUILD)/eco/clock \
    HANDOFF_DIR=$(BUILD)/eco/handoff UPF_CHANNEL_LEF=$(BACKEND_CHANNEL)/tullow_channel.lef \
    STANDBY_LOG=$(ECO_SIM_DIR)/standby_offset/run/standby.log \
    STANDBY_PROBES=$(ECO_SIM_DIR)/standby_offset/run/power_probes.vh \
    GATE_DIR=$(BUILD)/eco/gates GATE_BUILD=$(BUILD)/eco POWER_DIR=$(BUILD)/eco/power \
    $(foreach level,tullow_channel tullow_exc,GATE_SPEF_$(level)=$(BUILD)/signoff/$(level)_eco/parasitics/slow_1p08V_125C.spef \
        GATE_ACTIVITY_$(level)=$(BUILD)/signoff/$(level)_eco/activity/activity.tcl)

ECO_CHECKS := flat-timing check-timing-bars check-layout check-ir check-antenna check-upf clock-report power-standby gate-report handoff
.PHONY: $(addprefix eco-check-,$(ECO_CHECKS))

$(addprefix eco-check-,$(ECO_CHECKS)):
	@$(MAKE) --no-print-directory $(patsubst eco-check-%,%,$@) $(ECO_CHECK_VARS)

# Four-state simulation of the patched RTL
.PHONY: eco-sim-four-state
eco-sim-four-state: eco-rtl
	@$(MAKE) --no-print-directory sim-four-state FOUR_STATE_DIR=$(BUILD)/eco/sim/four_state \
	    SIM_RTL="$$(ls $(ECO_DIR)/rtl/top/*.v $(ECO_DIR)/rtl/channel/*.v $(ECO_DIR)/rtl/lib/*.v | sort | tr '\n' ' ')"

# The channel's placed abstract for the top's sessions, as release 1.2's
# top stages read it. The spares change no pin, edge or obstruction of the
# channel, so release 1.2's abstract stands.
ECO_CHANNEL_ABSTRACT := $(ECO_CHANNEL)/tullow_channel.lef \
    $(foreach corner,slow typ fast,$(ECO_CHANNEL)/tullow_channel_$(corner).lib)
$(ECO_CHANNEL_ABSTRACT) &: $(CHANNEL_VIEWS)
	@mkdir -p $(ECO_CHANNEL)
	cp $(CHANNEL_VIEWS) $(ECO_CHANNEL)/
$(ECO_TOP)/stamps/9_1_access.sha: $(ECO_CHANNEL_ABSTRACT)
$(ECO_TOP)/stamps/9_2_route.sha: $(ECO_CHANNEL_ABSTRACT)
$(ECO_TOP)/stamps/8_final.sha: $(ECO_CHANNEL_ABSTRACT)

# The held-wire comparison must fail on release 1.2's own timing ECO, whose
# route changed thousands of nets that it did not list
.PHONY: eco-route-check-selftest
eco-route-check-selftest: $(BACKEND_CHANNEL)/7_3_eco.odb
	@mkdir -p $(ECO_FLOW)/selftest && : > $(ECO_FLOW)/selftest/no_nets.txt
	@if IN_DB=$(BACKEND_CHANNEL)/7_route.odb OUT_DB=$(BACKEND_CHANNEL)/7_3_eco.odb NETS=$(ECO_FLOW)/selftest/no_nets.txt \
	     REPORTS=$(ECO_FLOW)/selftest STAGE=selftest timeout 1800 $(OPENROAD) flow/eco_route_held_check.tcl \
	     > $(ECO_FLOW)/selftest/route_check.log 2>&1; then \
	     echo "eco-route-check-selftest: release 1.2's full reroute passed the held-wire check"; exit 1; \
	 fi
	@grep -q "wiring of [0-9]* unlisted nets differs" $(ECO_FLOW)/selftest/route_check.log || \
	 { tail -5 $(ECO_FLOW)/selftest/route_check.log; echo "eco-route-check-selftest: failed for another reason"; exit 1; }
	@echo "eco-route-check-selftest: $$(grep -o 'wiring of [0-9]* unlisted nets differs' $(ECO_FLOW)/selftest/route_check.log), as expected"

# Pictures of both ECO'd levels, spare cells in orange and the function's
# cells in magenta (cells that release 1.2's DEF of the level lacks)
.PHONY: eco-pictures
eco-pictures: $(BUILD)/eco/pictures/tullow_channel.png $(BUILD)/eco/pictures/tullow_exc.png
$(BUILD)/eco/pictures/tullow_channel.png: $(ECO_CHANNEL)/8_final.odb
	$(call eco_run,tullow_channel,$(ECO_CHANNEL),picture,env DB=$< START_DEF=$(BACKEND_CHANNEL)/8_final.def IMAGE=$@ MICRONS_PER_PIXEL=1.0 $(OPENROAD) flow/picture.tcl)
$(BUILD)/eco/pictures/tullow_exc.png: $(ECO_TOP)/8_final.odb
	$(call eco_run,tullow_exc,$(ECO_TOP),picture,env DB=$< START_DEF=$(BACKEND_TOP)/8_final.def IMAGE=$@ MICRONS_PER_PIXEL=2.0 $(OPENROAD) flow/picture.tcl)
