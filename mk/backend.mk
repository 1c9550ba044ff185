# Back end after placement, both levels: scan, clock tree, routing, fill, GDS
# This file is read before mk/flow.mk, so target names use BUILD directly
# and everything from flow.mk is left to the recipes.

KLAYOUT := klayout -b -r flow/gds.py
ROUTE_TIMEOUT ?= 10800

BACKEND_CHANNEL := $(BUILD)/flow/tullow_channel
BACKEND_TOP := $(BUILD)/flow/tullow_exc
ROUTED_VIEWS := $(BACKEND_CHANNEL)/views/tullow_channel.lef \
    $(foreach corner,slow typ fast,$(BACKEND_CHANNEL)/views/tullow_channel_$(corner).lib)

# Layouts merged into each level's GDS
CHANNEL_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
CHANNEL_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
TOP_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(CHANNEL)/tullow_channel.lef
TOP_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(CHANNEL)/8_final.gds

.PHONY: backend backend-top scan cts global-route route eco final gds channel-views

scan: $(BACKEND_CHANNEL)/5_scan.odb
cts: $(BACKEND_CHANNEL)/6_cts.odb
global-route: $(BACKEND_CHANNEL)/7_1_global_route.odb
route: $(BACKEND_CHANNEL)/7_route.odb
eco: $(BACKEND_CHANNEL)/7_3_eco.odb
final: $(BACKEND_CHANNEL)/8_final.odb
gds: $(BACKEND_CHANNEL)/8_final.gds
channel-views: $(ROUTED_VIEWS)
backend: gds channel-views
backend-top: $(BACKEND_TOP)/8_final.gds

# Stages of one level: $(1) level, $(2) its SDC list, $(3) its LEFs, $(4)
# its GDS, $(5) further inputs of every stage
define backend_level
$(BUILD)/flow/$(1)/stamps/5_scan.sha: $(BUILD)/flow/$(1)/4_place.odb FORCE
	$$(call stamp,$$< $(5) flow/scan.tcl flow/backend.tcl flow/$(1)_settings.tcl $$(SESSION) $$($(2)))
$(BUILD)/flow/$(1)/5_scan.odb: $(BUILD)/flow/$(1)/stamps/5_scan.sha
	$$(call run,$(1),5_scan,$$(OPENROAD) flow/scan.tcl)

$(BUILD)/flow/$(1)/stamps/6_cts.sha: $(BUILD)/flow/$(1)/5_scan.odb FORCE
	$$(call stamp,$$< $(5) flow/cts.tcl flow/backend.tcl flow/$(1)_settings.tcl flow/kit.tcl $$($(2)))
$(BUILD)/flow/$(1)/6_cts.odb: $(BUILD)/flow/$(1)/stamps/6_cts.sha
	$$(call run,$(1),6_cts,$$(OPENROAD) flow/cts.tcl)

$(BUILD)/flow/$(1)/stamps/7_1_global_route.sha: $(BUILD)/flow/$(1)/6_cts.odb FORCE
	$$(call stamp,$$< $(5) flow/global_route.tcl flow/backend.tcl flow/$(1)_settings.tcl flow/kit.tcl $$($(2)))
$(BUILD)/flow/$(1)/7_1_global_route.odb: $(BUILD)/flow/$(1)/stamps/7_1_global_route.sha
	$$(call run,$(1),7_1_global_route,$$(OPENROAD) flow/global_route.tcl)

$(BUILD)/flow/$(1)/stamps/7_route.sha: $(BUILD)/flow/$(1)/7_1_global_route.odb FORCE
	$$(call stamp,$$< $(5) flow/detail_route.tcl flow/backend.tcl flow/$(1)_settings.tcl $$(SESSION))
$(BUILD)/flow/$(1)/7_route.odb: STAGE_TIMEOUT = $$(ROUTE_TIMEOUT)
$(BUILD)/flow/$(1)/7_route.odb: $(BUILD)/flow/$(1)/stamps/7_route.sha
	$$(call run,$(1),7_route,$$(OPENROAD) flow/detail_route.tcl)

$(BUILD)/flow/$(1)/stamps/7_2_eco.sha: $(BUILD)/flow/$(1)/7_route.odb FORCE
	$$(call stamp,$$< $(5) flow/eco.tcl flow/backend.tcl flow/$(1)_settings.tcl flow/kit.tcl $$($(2)))
$(BUILD)/flow/$(1)/7_2_eco.tcl: $(BUILD)/flow/$(1)/stamps/7_2_eco.sha
	$$(call run,$(1),7_2_eco,$$(OPENROAD) flow/eco.tcl)

$(BUILD)/flow/$(1)/stamps/7_3_eco.sha: $(BUILD)/flow/$(1)/7_2_eco.tcl $(BUILD)/flow/$(1)/7_1_global_route.odb FORCE
	$$(call stamp,$$< $(BUILD)/flow/$(1)/7_1_global_route.odb $(BUILD)/flow/$(1)/7_route.odb $(5) flow/eco_route.tcl flow/backend.tcl flow/$(1)_settings.tcl $$(SESSION) $$($(2)))
$(BUILD)/flow/$(1)/7_3_eco.odb: STAGE_TIMEOUT = $$(ROUTE_TIMEOUT)
$(BUILD)/flow/$(1)/7_3_eco.odb: $(BUILD)/flow/$(1)/stamps/7_3_eco.sha
	$$(call run,$(1),7_3_eco,$$(OPENROAD) flow/eco_route.tcl)

$(BUILD)/flow/$(1)/stamps/8_final.sha: $(BUILD)/flow/$(1)/7_3_eco.odb FORCE
	$$(call stamp,$$< $(5) flow/fill.tcl flow/backend.tcl flow/$(1)_settings.tcl $$(SESSION))
$(BUILD)/flow/$(1)/8_final.odb $(BUILD)/flow/$(1)/8_final.def $(BUILD)/flow/$(1)/8_final.v &: $(BUILD)/flow/$(1)/stamps/8_final.sha
	$$(call run,$(1),8_final,$$(OPENROAD) flow/fill.tcl)

$(BUILD)/flow/$(1)/stamps/8_final_gds.sha: $(BUILD)/flow/$(1)/8_final.def FORCE
	$$(call stamp,$$< flow/gds.py $$($(3)) $$($(4)))
$(BUILD)/flow/$(1)/8_final.gds: $(BUILD)/flow/$(1)/8_final.def $(BUILD)/flow/$(1)/stamps/8_final_gds.sha
	$$(call run,$(1),8_final_gds,$$(KLAYOUT) -rd def_file=$$< -rd gds_file=$$@ -rd top=$(1) -rd lef_files="$$($(3))" -rd gds_files="$$($(4))")
	@grep -q "^gds: " $(BUILD)/flow/$(1)/logs/8_final_gds.log || \
	    { rm -f $$@; echo "flow: $(1) 8_final_gds wrote no GDS"; exit 1; }
	@echo "8_final_gds: $$$$(sha256sum $$@ | cut -c1-16)" > $(BUILD)/flow/$(1)/reports/8_final_gds_fingerprint.txt
endef

$(eval $(call backend_level,tullow_channel,CHANNEL_SDC,CHANNEL_LEFS,CHANNEL_GDS,))
$(eval $(call backend_level,tullow_exc,TOP_SDC,TOP_LEFS,TOP_GDS,$$(CHANNEL_VIEWS) $$(ROUTED_VIEWS)))
$(BACKEND_TOP)/stamps/5_scan.sha: $(ROUTED_VIEWS)
$(BACKEND_TOP)/stamps/8_final_gds.sha: $(BACKEND_CHANNEL)/8_final.gds

# Routed views of the channel, one session for each corner
$(BACKEND_CHANNEL)/stamps/8_views.sha: $(BACKEND_CHANNEL)/8_final.odb FORCE
	$(call stamp,$< flow/views.tcl flow/backend.tcl flow/tullow_channel_settings.tcl $(SESSION) $(CHANNEL_SDC))
$(ROUTED_VIEWS) &: $(BACKEND_CHANNEL)/stamps/8_views.sha
	$(call run,tullow_channel,8_views_slow,env CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call run,tullow_channel,8_views_typ,env CORNER=typ $(OPENROAD) flow/views.tcl)
	$(call run,tullow_channel,8_views_fast,env CORNER=fast $(OPENROAD) flow/views.tcl)
