# Release 1.3 as an ECO of the frozen layout. The change in eco/diopside_eco1.patch is applied to a copy of the
# sources, the copy is synthesized for both kits, and the frozen layout $(IHP)/final.odb gets a metal-only
# patch on its spares (eco_patch, eco_final), then its own GDS, views and timing.
ECO ?= build/diopside_eco1
ECO_SKY130 ?= build/diopside_eco1_sky130
ECO_SOURCE ?= build/diopside_eco1/source
ECO_DIFF := eco/diopside_eco1.patch
ECO_COPIED := rtl model tb tests/cases tests/gen_cases.py doc/interface.rst flow/rtl_ihp.f flow/rtl_sky130.f

# The changed nets stay in Metal1 to Metal3, so Via3 and every layer above are kept as they were. The router
# met 0 markers within 4 iterations (run 034).
export ECO_TOP_LAYER := Metal3
export ECO_ROUTING_LAYERS := Metal1-Metal3
export ECO_DROUTE_END_ITERATION := 20
ECO_PATCH_SETTINGS := LAYOUT_THREADS SLOW_LIBS ECO_TOP_LAYER
ECO_ROUTE_SETTINGS := ROUTE_THREADS LAYOUT_LEFS TECH_LEF ECO_ROUTING_LAYERS ECO_DROUTE_END_ITERATION

.PHONY: eco eco_source eco_synth eco_synth_sky130 eco_patch eco_final eco_gds eco_parasitics eco_timing eco_views

eco: eco_gds eco_views eco_timing eco_synth_sky130

eco_source: $(ECO_SOURCE)/rtl_ihp.f
eco_synth: $(ECO)/synth.v
eco_synth_sky130: $(ECO_SKY130)/synth.v
eco_patch: $(ECO)/eco_patch.odb
eco_final: $(ECO)/final.odb
eco_gds: $(ECO)/final.gds
eco_parasitics: $(ECO)/parasitics/slow.spef
eco_timing: $(ECO)/reports/final_slow_summary.rpt $(ECO)/reports/final_fast_summary.rpt
eco_views: $(ECO)/views/diopside_slow.lib

# The patched copy, made at every call; a file whose content is unchanged keeps its date
$(ECO_SOURCE)/rtl_ihp.f $(ECO_SOURCE)/rtl_sky130.f &: $(ECO_DIFF) eco/apply_patch.py FORCE
	$(PYTHON) eco/apply_patch.py $(ECO_DIFF) $(ECO_SOURCE) $(ECO_COPIED)

# The copy's RTL for IHP, whose netlist is files.synth of the ECO, and for sky130
$(ECO)/stamps/synth.sha: flow/synth.tcl flow/reports/synth_cells.py $(ECO_SOURCE)/rtl_ihp.f FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) @$(ECO_SOURCE)/rtl_ihp.f $(call settings,SYNTH_SETTINGS)

$(ECO_SKY130)/stamps/synth.sha: flow/synth.tcl flow/reports/synth_cells.py $(ECO_SOURCE)/rtl_sky130.f FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) @$(ECO_SOURCE)/rtl_sky130.f $(call settings,SKY130_SYNTH_SETTINGS)

$(ECO)/synth.v: $(ECO)/stamps/synth.sha
	$(call synthesize,$(ECO),IHP,$(ECO_SOURCE)/rtl_ihp.f)

$(ECO_SKY130)/synth.v: $(ECO_SKY130)/stamps/synth.sha
	$(call synthesize,$(ECO_SKY130),SKY130,$(ECO_SOURCE)/rtl_sky130.f)

# Connections on the frozen layout's spares, then the changed nets routed with every other net held
$(ECO)/stamps/eco_patch.sha: eco/eco_patch.tcl eco/eco_hold.py flow/common.tcl $(IHP)/final.odb $(IHP)/final.def FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,ECO_PATCH_SETTINGS)

$(ECO)/stamps/final.sha: eco/eco_hold.py eco/eco_route.tcl eco/eco_final.tcl flow/common.tcl $(ECO)/eco_patch.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,ECO_ROUTE_SETTINGS)

$(ECO)/eco_patch.odb: $(ECO)/stamps/eco_patch.sha
	@mkdir -p $(ECO)/logs $(ECO)/reports
	OUT_DIR=$(ECO) ECO_START=$(IHP)/final.odb $(OPENROAD_RUN) -log $(ECO)/logs/eco_patch.log eco/eco_patch.tcl
	$(PYTHON) eco/eco_hold.py check $(IHP)/final.def $(ECO)/eco_changed_nets.txt $(ECO_TOP_LAYER)

$(ECO)/final.odb: override private STAGE_THREADS = $(ROUTE_THREADS)
$(ECO)/final.odb: $(ECO)/stamps/final.sha
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$(PYTHON) eco/eco_hold.py hold $(ECO)/eco_patch.def $(ECO)/eco_changed_nets.txt $(TECH_LEF) $(ECO)/eco_hold.def
	OUT_DIR=$(ECO) $(OPENROAD_RUN) -log $(ECO)/logs/eco_route.log eco/eco_route.tcl
	$(PYTHON) eco/eco_hold.py splice $(ECO)/eco_patch.def $(ECO)/eco_routed.def $(ECO)/eco_changed_nets.txt $(ECO)/eco_spliced.def
	OUT_DIR=$(ECO) $(OPENROAD_RUN) -log $(ECO)/logs/final.log eco/eco_final.tcl

# GDS, parasitics, views and own timing as for the frozen layout. The checksum view lists the ECO's own
# results, and the views count the copy's netlist among their inputs.
$(eval $(call layout_outputs,$(ECO),layout_checksum_1.3.txt,synth.v eco_patch.odb eco_routed.def final.odb final.def final.gds,$(ECO)/synth.v))
