# Diopside implementation flow. Release 1.3 is release 1.2's layout, rebuilt from release 1.2's own commit,
# with a metal-only patch on its spares (eco_patch, final), and then its GDS, views and own timing, plus
# synth_sky130 and check. The stages of a fresh layout (floorplan to fresh_final) take the checkout's RTL
# into $(FRESH), which CI takes through placement.
# Threads of the checks and of the sky130 estimate, which change no layout. The layout stages' counts are
# fixed in flow/settings.mk.
CHECK_THREADS ?= 4
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
STA ?= sta
RTL_LIST_IHP ?= flow/rtl_ihp.f
RTL_LIST_SKY130 ?= flow/rtl_sky130.f

include flow/settings.mk

export THREADS := $(CHECK_THREADS)
IHP ?= build/diopside
FRESH ?= build/fresh
SKY130 ?= build/diopside_sky130
STAMP := $(PYTHON) flow/stamp.py
# Each stage runs at its fixed thread count, which the session reads from THREADS
override STAGE_THREADS = $(LAYOUT_THREADS)
OPENROAD_RUN = THREADS=$(STAGE_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(STAGE_THREADS)
KLAYOUT ?= klayout
settings = $(foreach name,$($(1)),'=$(name)=$($(name))')

# Release 1.2, the start of the patch, built by its own Makefile from its files in the history
BASE_COMMIT := bd423655e8a169fb0b395b1ce152400a13d6ee83
BASE ?= build/release-1.2
BASE_LAYOUT := $(BASE)/build/diopside

.DELETE_ON_ERROR:
.PHONY: all synth synth_sky130 timing_sky130 base eco_patch floorplan scan pdn place cts grt route eco1 fresh_final final gds parasitics timing views check correlate clean FORCE

all: gds views timing synth_sky130

synth: $(IHP)/synth.v
synth_sky130: $(SKY130)/synth.v
base: $(BASE_LAYOUT)/final.odb
eco_patch: $(IHP)/eco_patch.odb
floorplan: $(FRESH)/floorplan.odb
scan: $(FRESH)/scan.odb
pdn: $(FRESH)/pdn.odb
place: $(FRESH)/place.odb
cts: $(FRESH)/cts.odb
grt: $(FRESH)/grt.odb
route: $(FRESH)/route.odb
eco1: $(FRESH)/eco1.odb
fresh_final: $(FRESH)/final.odb
final: $(IHP)/final.odb
gds: $(IHP)/final.gds
parasitics: $(IHP)/parasitics/slow.spef
timing: $(IHP)/reports/final_slow_summary.rpt $(IHP)/reports/final_fast_summary.rpt
views: $(IHP)/views/diopside_slow.lib

# Stamps hold a hash of each stage's inputs and change only with their content
$(IHP)/stamps/synth.sha: flow/synth.tcl flow/reports/synth_cells.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) @$(RTL_LIST_IHP) $(call settings,SYNTH_SETTINGS)

$(SKY130)/stamps/synth.sha: flow/synth.tcl flow/reports/synth_cells.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) @$(RTL_LIST_SKY130) $(call settings,SKY130_SYNTH_SETTINGS)

$(FRESH)/stamps/floorplan.sha: flow/floorplan.tcl flow/common.tcl $(FRESH)/synth.v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,FLOORPLAN_SETTINGS)

$(FRESH)/stamps/scan.sha: flow/scan.tcl flow/common.tcl $(FRESH)/floorplan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,SCAN_SETTINGS)

$(FRESH)/stamps/pdn.sha: flow/pdn.tcl flow/common.tcl $(FRESH)/scan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,PDN_SETTINGS)

$(FRESH)/stamps/place.sha: flow/place.tcl flow/mirror.tcl flow/spares.tcl flow/spare_sites.py $(RC_SETTINGS) flow/common.tcl flow/diopside.sdc flow/reports/timing.tcl $(FRESH)/pdn.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,PLACE_SETTINGS)

$(FRESH)/stamps/cts.sha: flow/cts.tcl flow/mirror.tcl $(RC_SETTINGS) flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl flow/reports/clock_spread.tcl flow/reports/sram_hold.tcl $(FRESH)/place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,CTS_SETTINGS)

$(FRESH)/stamps/grt.sha: flow/grt.tcl flow/pin_access.tcl $(RC_SETTINGS) flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl flow/reports/clock_spread.tcl $(FRESH)/cts.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,GRT_SETTINGS)

$(FRESH)/stamps/route.sha: flow/route.tcl flow/pin_access.tcl $(RC_SETTINGS) flow/common.tcl $(FRESH)/grt.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,ROUTE_SETTINGS)

$(FRESH)/stamps/eco1.sha: flow/eco.tcl flow/pin_access.tcl $(RC_SETTINGS) flow/extract.tcl flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl $(FRESH)/route.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,ECO_SETTINGS)

$(FRESH)/stamps/final.sha: flow/eco.tcl flow/pin_access.tcl $(RC_SETTINGS) flow/extract.tcl flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl $(FRESH)/eco1.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,ECO_SETTINGS)

$(IHP)/stamps/gds.sha: flow/gds.py flow/common.tcl $(IHP)/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,GDS_SETTINGS)

$(IHP)/stamps/parasitics.sha: flow/extract.tcl $(IHP)/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,PARASITICS_SETTINGS)

$(IHP)/stamps/views.sha: flow/views.tcl flow/pin_order.py flow/spare_list.py flow/layout_checksum.py flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/diopside_shift.sdc $(IHP)/synth.v $(IHP)/parasitics/slow.spef $(IHP)/final.gds FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,VIEWS_SETTINGS)

$(IHP)/stamps/timing.sha: flow/sta.tcl flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl flow/reports/clock_spread.tcl $(IHP)/parasitics/slow.spef FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,VIEWS_SETTINGS)

# Release 1.2 from its commit. Its own Makefile decides by content what to rebuild, so it is asked every time.
$(BASE)/Makefile:
	rm -rf $(BASE)
	mkdir -p $(BASE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE)

$(BASE_LAYOUT)/final.odb $(BASE_LAYOUT)/final.def $(BASE_LAYOUT)/views/layout_checksum.txt &: $(BASE)/Makefile FORCE
	$(MAKE) -C $(BASE) views IHP=build/diopside SKY130=build/diopside_sky130

# The patch: connections on release 1.2's spares, then the changed nets routed with every other net held
$(IHP)/stamps/eco_patch.sha: flow/eco_patch.tcl flow/eco_hold.py flow/common.tcl $(BASE_LAYOUT)/final.odb $(BASE_LAYOUT)/final.def FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,ECO_PATCH_SETTINGS)

$(IHP)/stamps/final.sha: flow/eco_hold.py flow/eco_route.tcl flow/eco_final.tcl flow/common.tcl $(IHP)/eco_patch.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,ECO_ROUTE_SETTINGS)

$(IHP)/eco_patch.odb: $(IHP)/stamps/eco_patch.sha
	@mkdir -p $(IHP)/logs $(IHP)/reports
	OUT_DIR=$(IHP) ECO_START=$(BASE_LAYOUT)/final.odb $(OPENROAD_RUN) -log $(IHP)/logs/eco_patch.log flow/eco_patch.tcl
	$(PYTHON) flow/eco_hold.py check $(BASE_LAYOUT)/final.def $(IHP)/eco_changed_nets.txt $(ECO_TOP_LAYER)

$(IHP)/final.odb: override private STAGE_THREADS = $(ROUTE_THREADS)
$(IHP)/final.odb: $(IHP)/stamps/final.sha
	@mkdir -p $(IHP)/logs $(IHP)/reports
	$(PYTHON) flow/eco_hold.py hold $(IHP)/eco_patch.def $(IHP)/eco_changed_nets.txt $(TECH_LEF) $(IHP)/eco_hold.def
	OUT_DIR=$(IHP) $(OPENROAD_RUN) -log $(IHP)/logs/eco_route.log flow/eco_route.tcl
	$(PYTHON) flow/eco_hold.py splice $(IHP)/eco_patch.def $(IHP)/eco_routed.def $(IHP)/eco_changed_nets.txt $(IHP)/eco_spliced.def
	OUT_DIR=$(IHP) $(OPENROAD_RUN) -log $(IHP)/logs/final.log flow/eco_final.tcl

# A fresh layout starts from the checkout's netlist
$(FRESH)/synth.v: $(IHP)/synth.v
	mkdir -p $(FRESH)
	cp $< $@

# Synthesis
$(IHP)/synth.v: $(IHP)/stamps/synth.sha
	@mkdir -p $(IHP)/logs
	KIT=IHP OUT_DIR=$(IHP) RTL_LIST=$(RTL_LIST_IHP) $(YOSYS) -q -l $(IHP)/logs/synth.log -c flow/synth.tcl
	$(PYTHON) flow/reports/synth_cells.py $(IHP)/reports/synth_stat.json > $(IHP)/reports/synth_cells.txt
	@cat $(IHP)/reports/synth_cells.txt

$(SKY130)/synth.v: $(SKY130)/stamps/synth.sha
	@mkdir -p $(SKY130)/logs
	KIT=SKY130 OUT_DIR=$(SKY130) RTL_LIST=$(RTL_LIST_SKY130) $(YOSYS) -q -l $(SKY130)/logs/synth.log -c flow/synth.tcl
	$(PYTHON) flow/reports/synth_cells.py $(SKY130)/reports/synth_stat.json > $(SKY130)/reports/synth_cells.txt
	@cat $(SKY130)/reports/synth_cells.txt

# Cells and area per unit of the sky130 netlist, and its timing estimate at the slow corner without wires,
# after an OpenROAD session of its own buffers the high-fanout nets. The netlist file is only read.
# Any warning of the timing session fails the target, since one can mean an SDC line that matched nothing.
timing_sky130: $(SKY130)/synth.v
	@mkdir -p $(SKY130)/logs $(SKY130)/reports
	$(PYTHON) flow/reports/cells_by_unit.py $(SKY130)/reports/synth_stat.json $(SKY130)/synth.v $(SKY130_SYNTH_LIB) \
		--macro $(SKY130_SYNTH_MACRO_LIB) > $(SKY130)/reports/cells_by_unit.txt || (cat $(SKY130)/reports/cells_by_unit.txt; false)
	OUT_DIR=$(SKY130) SKY130_LEFS="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SKY130_SRAM)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef" \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/sta_sky130.tcl > $(SKY130)/logs/sta.log 2>&1 \
		|| (tail $(SKY130)/logs/sta.log; false)
	@! grep -E '^(Warning|Error|\[WARNING|\[ERROR)' $(SKY130)/logs/sta.log || (echo 'timing_sky130: warnings in $(SKY130)/logs/sta.log'; false)
	@cat $(SKY130)/reports/cells_by_unit.txt $(SKY130)/reports/sta_sky130_summary.rpt

# Physical stages on IHP, one OpenROAD session and one database each
$(FRESH)/%.odb: $(FRESH)/stamps/%.sha
	@mkdir -p $(FRESH)/logs $(FRESH)/reports
	OUT_DIR=$(FRESH) $(OPENROAD_RUN) -log $(FRESH)/logs/$*.log flow/$*.tcl

# Routing stages run on more threads
# private, so that the stages before them, built as their prerequisites, keep their own count
$(FRESH)/grt.odb $(FRESH)/route.odb $(FRESH)/eco1.odb $(FRESH)/final.odb: override private STAGE_THREADS = $(ROUTE_THREADS)

# Two rounds of the routed ECO: eco1.odb from route.odb, then final.odb from eco1.odb
$(FRESH)/eco1.odb: $(FRESH)/stamps/eco1.sha
	@mkdir -p $(FRESH)/logs $(FRESH)/reports
	OUT_DIR=$(FRESH) ECO_IN=route ECO_OUT=eco1 $(OPENROAD_RUN) -log $(FRESH)/logs/eco1.log flow/eco.tcl

$(FRESH)/final.odb: $(FRESH)/stamps/final.sha
	@mkdir -p $(FRESH)/logs $(FRESH)/reports
	OUT_DIR=$(FRESH) ECO_IN=eco1 ECO_OUT=final $(OPENROAD_RUN) -log $(FRESH)/logs/final.log flow/eco.tcl

# GDS and a picture of it, streamed from the DEF with the kit's layouts
$(IHP)/final.gds: $(IHP)/stamps/gds.sha
	@mkdir -p $(IHP)/logs $(IHP)/reports
	echo 'read_db $(IHP)/final.odb; write_def $(IHP)/final.def' | $(OPENROAD) -exit -no_init -no_splash > $(IHP)/logs/def.log
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(IHP)/final.def -rd gds_file=$(IHP)/final_partial.gds \
		-rd png_file=$(IHP)/reports/layout.png -rd top=diopside > $(IHP)/logs/gds.log 2>&1 || (tail $(IHP)/logs/gds.log; false)
	mv $(IHP)/final_partial.gds $@
	@grep -E 'ERROR|wrote' $(IHP)/logs/gds.log

# Parasitics of the final layout, one SPEF a corner
$(IHP)/parasitics/slow.spef: $(IHP)/stamps/parasitics.sha
	@mkdir -p $(IHP)/logs
	EXTRACT_ODB=$(IHP)/final.odb EXTRACT_DIR=$(IHP)/parasitics $(OPENROAD_RUN) -log $(IHP)/logs/parasitics.log flow/extract.tcl

# Own timing of the final layout, a session a corner
$(IHP)/reports/final_slow_summary.rpt $(IHP)/reports/final_fast_summary.rpt &: $(IHP)/stamps/timing.sha
	@mkdir -p $(IHP)/logs $(IHP)/reports
	for corner in slow fast; do \
		OUT_DIR=$(IHP) STA_CORNER=$$corner STA_SPEF_DIR=$(IHP)/parasitics \
			$(OPENROAD_RUN) -log $(IHP)/logs/sta_$$corner.log flow/sta.tcl || exit 1; \
	done

# Hand-off views, a session for each mode's SDC and for each corner's timing model, and the checksum view of
# every stage's result
$(IHP)/views/diopside_slow.lib: $(IHP)/stamps/views.sha
	@mkdir -p $(IHP)/logs
	rm -rf $(IHP)/views
	mkdir -p $(IHP)/views
	cp $(IHP)/parasitics/slow.spef $(IHP)/parasitics/typ.spef $(IHP)/parasitics/fast.spef $(IHP)/views/
	for mode in func shift; do \
		OUT_DIR=$(IHP) VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_DIR=$(IHP)/views \
			$(OPENROAD_RUN) -log $(IHP)/logs/views_$$mode.log flow/views.tcl || exit 1; \
	done
	for corner in fast typ slow; do \
		OUT_DIR=$(IHP) VIEW_CORNER=$$corner VIEW_DIR=$(IHP)/views \
			$(OPENROAD_RUN) -log $(IHP)/logs/views_$$corner.log flow/views.tcl || exit 1; \
	done
	$(OPENROAD) -python -no_init -no_splash -exit flow/pin_order.py $(IHP)/final.odb $(IHP)/views
	$(OPENROAD) -python -no_init -no_splash -exit flow/spare_list.py $(IHP)/final.odb $(IHP)/views/spares.csv
	$(PYTHON) flow/layout_checksum.py $(IHP) $(IHP)/views/layout_checksum_1.3.txt $(LAYOUT_THREADS) $(ROUTE_THREADS) \
		$(OPENROAD) $(YOSYS) $(KLAYOUT) synth.v eco_patch.odb eco_routed.def final.odb final.def final.gds

# Estimated against extracted parasitics on a routed database: CORRELATE_ODB in $(FRESH) and its slow-corner SPEF
CORRELATE_ODB ?= route
CORRELATE_SPEF ?= $(FRESH)/eco1_before/slow.spef
correlate:
	@mkdir -p $(FRESH)/logs
	OUT_DIR=$(FRESH) CORRELATE_ODB=$(CORRELATE_ODB) CORRELATE_SPEF=$(CORRELATE_SPEF) \
		$(OPENROAD_RUN) -log $(FRESH)/logs/correlate.log flow/reports/correlate.tcl
	$(OPENROAD) -python -no_init -no_splash -exit flow/reports/layer_fit.py $(FRESH)/$(CORRELATE_ODB).odb \
		$(CORRELATE_SPEF) $(FRESH)/reports

# Floorplan and scan targets, held by a check that CI can run on the placed database
check: $(FRESH)/place.odb
	$(OPENROAD) -python -no_init -no_splash -exit flow/check_floorplan.py $(FRESH)/place.odb

clean:
	rm -rf $(IHP) $(FRESH) $(SKY130) $(BASE)

FORCE:

include flow/ci.mk
include flow/signoff.mk
