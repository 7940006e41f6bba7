# Diopside implementation flow, one target a stage (synth, floorplan, scan, pdn, place, cts, grt, route, eco1, final, gds),
# the views and own timing of the final layout, plus synth_sky130 and check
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
SKY130 ?= build/diopside_sky130
STAMP := $(PYTHON) flow/stamp.py
# Each stage runs at its fixed thread count, which the session reads from THREADS
override STAGE_THREADS = $(LAYOUT_THREADS)
OPENROAD_RUN = THREADS=$(STAGE_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(STAGE_THREADS)
KLAYOUT ?= klayout
settings = $(foreach name,$($(1)),'=$(name)=$($(name))')

.DELETE_ON_ERROR:
.PHONY: all synth synth_sky130 timing_sky130 floorplan scan pdn place cts grt route eco1 final gds parasitics timing views check correlate clean FORCE

all: gds views timing synth_sky130

synth: $(IHP)/synth.v
synth_sky130: $(SKY130)/synth.v
floorplan: $(IHP)/floorplan.odb
scan: $(IHP)/scan.odb
pdn: $(IHP)/pdn.odb
place: $(IHP)/place.odb
cts: $(IHP)/cts.odb
grt: $(IHP)/grt.odb
route: $(IHP)/route.odb
eco1: $(IHP)/eco1.odb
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

$(IHP)/stamps/floorplan.sha: flow/floorplan.tcl flow/common.tcl $(IHP)/synth.v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,FLOORPLAN_SETTINGS)

$(IHP)/stamps/scan.sha: flow/scan.tcl flow/common.tcl $(IHP)/floorplan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,SCAN_SETTINGS)

$(IHP)/stamps/pdn.sha: flow/pdn.tcl flow/common.tcl $(IHP)/scan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,PDN_SETTINGS)

$(IHP)/stamps/place.sha: flow/place.tcl flow/mirror.tcl flow/spares.tcl flow/spare_sites.py $(RC_SETTINGS) flow/common.tcl flow/diopside.sdc flow/reports/timing.tcl $(IHP)/pdn.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,PLACE_SETTINGS)

$(IHP)/stamps/cts.sha: flow/cts.tcl flow/mirror.tcl $(RC_SETTINGS) flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl flow/reports/clock_spread.tcl flow/reports/sram_hold.tcl $(IHP)/place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,CTS_SETTINGS)

$(IHP)/stamps/grt.sha: flow/grt.tcl flow/pin_access.tcl $(RC_SETTINGS) flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl flow/reports/clock_spread.tcl $(IHP)/cts.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,GRT_SETTINGS)

$(IHP)/stamps/route.sha: flow/route.tcl flow/pin_access.tcl $(RC_SETTINGS) flow/common.tcl $(IHP)/grt.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,ROUTE_SETTINGS)

$(IHP)/stamps/eco1.sha: flow/eco.tcl flow/pin_access.tcl $(RC_SETTINGS) flow/extract.tcl flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl $(IHP)/route.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,ECO_SETTINGS)

$(IHP)/stamps/final.sha: flow/eco.tcl flow/pin_access.tcl $(RC_SETTINGS) flow/extract.tcl flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl $(IHP)/eco1.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,ECO_SETTINGS)

$(IHP)/stamps/gds.sha: flow/gds.py flow/common.tcl $(IHP)/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,GDS_SETTINGS)

$(IHP)/stamps/parasitics.sha: flow/extract.tcl $(IHP)/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,PARASITICS_SETTINGS)

$(IHP)/stamps/views.sha: flow/views.tcl flow/pin_order.py flow/spare_list.py flow/layout_checksum.py flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/diopside_shift.sdc $(IHP)/parasitics/slow.spef $(IHP)/final.gds FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,VIEWS_SETTINGS)

$(IHP)/stamps/timing.sha: flow/sta.tcl flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl flow/reports/clock_spread.tcl $(IHP)/parasitics/slow.spef FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,VIEWS_SETTINGS)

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
$(IHP)/%.odb: $(IHP)/stamps/%.sha
	@mkdir -p $(IHP)/logs $(IHP)/reports
	OUT_DIR=$(IHP) $(OPENROAD_RUN) -log $(IHP)/logs/$*.log flow/$*.tcl

# Routing stages run on more threads
# private, so that the stages before them, built as their prerequisites, keep their own count
$(IHP)/grt.odb $(IHP)/route.odb $(IHP)/eco1.odb $(IHP)/final.odb: override private STAGE_THREADS = $(ROUTE_THREADS)

# Two rounds of the routed ECO: eco1.odb from route.odb, then final.odb from eco1.odb
$(IHP)/eco1.odb: $(IHP)/stamps/eco1.sha
	@mkdir -p $(IHP)/logs $(IHP)/reports
	OUT_DIR=$(IHP) ECO_IN=route ECO_OUT=eco1 $(OPENROAD_RUN) -log $(IHP)/logs/eco1.log flow/eco.tcl

$(IHP)/final.odb: $(IHP)/stamps/final.sha
	@mkdir -p $(IHP)/logs $(IHP)/reports
	OUT_DIR=$(IHP) ECO_IN=eco1 ECO_OUT=final $(OPENROAD_RUN) -log $(IHP)/logs/final.log flow/eco.tcl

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
	$(PYTHON) flow/layout_checksum.py $(IHP) $(IHP)/views/layout_checksum.txt $(LAYOUT_THREADS) $(ROUTE_THREADS) \
		$(OPENROAD) $(YOSYS) $(KLAYOUT)

# Estimated against extracted parasitics on a routed database: CORRELATE_ODB in $(IHP) and its slow-corner SPEF
CORRELATE_ODB ?= route
CORRELATE_SPEF ?= $(IHP)/eco1_before/slow.spef
correlate:
	@mkdir -p $(IHP)/logs
	OUT_DIR=$(IHP) CORRELATE_ODB=$(CORRELATE_ODB) CORRELATE_SPEF=$(CORRELATE_SPEF) \
		$(OPENROAD_RUN) -log $(IHP)/logs/correlate.log flow/reports/correlate.tcl
	$(OPENROAD) -python -no_init -no_splash -exit flow/reports/layer_fit.py $(IHP)/$(CORRELATE_ODB).odb \
		$(CORRELATE_SPEF) $(IHP)/reports

# Floorplan and scan targets, held by a check that CI can run on the placed database
check: $(IHP)/place.odb
	$(OPENROAD) -python -no_init -no_splash -exit flow/check_floorplan.py $(IHP)/place.odb

clean:
	rm -rf $(IHP) $(SKY130)

FORCE:

include flow/ci.mk
include flow/signoff.mk
