# Diopside implementation flow, one target a stage (synth, floorplan, scan, pdn, place, cts, grt, route, eco1, final, gds),
# the views and own timing of the final layout, plus synth_sky130 and check.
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
IHP ?= build/diopside_f160
SKY130 ?= build/diopside_sky130
STAMP := $(PYTHON) flow/stamp.py
# Each stage runs at its fixed thread count, which the session reads from THREADS
override STAGE_THREADS = $(LAYOUT_THREADS)
OPENROAD_RUN = THREADS=$(STAGE_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(STAGE_THREADS)
KLAYOUT ?= klayout
settings = $(foreach name,$($(1)),'=$(name)=$($(name))')

.DELETE_ON_ERROR:
.PHONY: all synth synth_sky130 timing_sky130 floorplan scan pdn place cts grt route eco1 final gds parasitics timing views check correlate sdc timing_140 clean FORCE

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

$(IHP)/stamps/place.sha: flow/place.tcl flow/regions.tcl flow/mirror.tcl flow/spares.tcl flow/spare_sites.py $(RC_SETTINGS) flow/common.tcl flow/diopside.sdc flow/reports/timing.tcl $(IHP)/pdn.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,PLACE_SETTINGS)

$(IHP)/stamps/cts.sha: flow/cts.tcl flow/mirror.tcl $(RC_SETTINGS) flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl flow/reports/clock_spread.tcl flow/reports/sram_hold.tcl $(IHP)/place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,CTS_SETTINGS)

$(IHP)/stamps/grt.sha: flow/grt.tcl flow/pin_access.tcl $(RC_SETTINGS) flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl flow/reports/clock_spread.tcl flow/classes/paths.tcl $(IHP)/cts.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,GRT_SETTINGS)

$(IHP)/stamps/route.sha: flow/route.tcl flow/pin_access.tcl $(RC_SETTINGS) flow/common.tcl $(IHP)/grt.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,ROUTE_SETTINGS)

$(IHP)/stamps/eco1.sha: flow/eco.tcl flow/pin_access.tcl $(RC_SETTINGS) flow/extract.tcl flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl $(IHP)/route.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,ECO_SETTINGS)

$(IHP)/stamps/final.sha: flow/eco.tcl flow/pin_access.tcl $(RC_SETTINGS) flow/extract.tcl flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl $(IHP)/eco1.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,ECO_SETTINGS)

# Synthesis: $(1) the folder, $(2) the kit, $(3) the file list
define synthesize
@mkdir -p $(1)/logs
KIT=$(2) OUT_DIR=$(1) RTL_LIST=$(3) $(YOSYS) -q -l $(1)/logs/synth.log -c flow/synth.tcl
$(PYTHON) flow/reports/synth_cells.py $(1)/reports/synth_stat.json > $(1)/reports/synth_cells.txt
@cat $(1)/reports/synth_cells.txt
endef

$(IHP)/synth.v: $(IHP)/stamps/synth.sha
	$(call synthesize,$(IHP),IHP,$(RTL_LIST_IHP))

$(SKY130)/synth.v: $(SKY130)/stamps/synth.sha
	$(call synthesize,$(SKY130),SKY130,$(RTL_LIST_SKY130))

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

# Stages after routing, for one layout folder: $(1) the folder, $(2) the name of its checksum view, $(3) the
# results that the view lists (a full layout's stages when empty), $(4) inputs of the views beyond the layout
define layout_outputs
$(1)/stamps/gds.sha: flow/gds.py flow/common.tcl $(1)/final.odb FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(call settings,GDS_SETTINGS)

$(1)/stamps/parasitics.sha: flow/extract.tcl $(1)/final.odb FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(call settings,PARASITICS_SETTINGS)

$(1)/stamps/views.sha: flow/views.tcl flow/pin_order.py flow/spare_list.py flow/layout_checksum.py flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/diopside_shift.sdc $(4) $(1)/parasitics/slow.spef $(1)/final.gds FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(call settings,VIEWS_SETTINGS)

$(1)/stamps/timing.sha: flow/sta.tcl flow/common.tcl flow/corners.tcl flow/diopside.sdc flow/reports/timing.tcl flow/reports/clock_spread.tcl $(1)/parasitics/slow.spef FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(call settings,VIEWS_SETTINGS)

# GDS and a picture of it, streamed from the DEF with the kit's layouts
$(1)/final.gds $(1)/final.def &: $(1)/stamps/gds.sha
	@mkdir -p $(1)/logs $(1)/reports
	echo 'read_db $(1)/final.odb; write_def $(1)/final.def' | $$(OPENROAD) -exit -no_init -no_splash > $(1)/logs/def.log
	$$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(1)/final.def -rd gds_file=$(1)/final_partial.gds \
		-rd png_file=$(1)/reports/layout.png -rd top=diopside > $(1)/logs/gds.log 2>&1 || (tail $(1)/logs/gds.log; false)
	mv $(1)/final_partial.gds $(1)/final.gds
	@grep -E 'ERROR|wrote' $(1)/logs/gds.log

# Parasitics of the final layout, one SPEF a corner
$(1)/parasitics/slow.spef: $(1)/stamps/parasitics.sha
	@mkdir -p $(1)/logs
	EXTRACT_ODB=$(1)/final.odb EXTRACT_DIR=$(1)/parasitics $$(OPENROAD_RUN) -log $(1)/logs/parasitics.log flow/extract.tcl

# Own timing of the final layout, a session a corner
$(1)/reports/final_slow_summary.rpt $(1)/reports/final_fast_summary.rpt &: $(1)/stamps/timing.sha
	@mkdir -p $(1)/logs $(1)/reports
	for corner in slow fast; do \
		OUT_DIR=$(1) STA_CORNER=$$$$corner STA_SPEF_DIR=$(1)/parasitics \
			$$(OPENROAD_RUN) -log $(1)/logs/sta_$$$$corner.log flow/sta.tcl || exit 1; \
	done

# Hand-off views, a session for each mode's SDC and for each corner's timing model, and the checksum view of
# every stage's result
$(1)/views/diopside_slow.lib: $(1)/stamps/views.sha
	@mkdir -p $(1)/logs
	rm -rf $(1)/views
	mkdir -p $(1)/views
	cp $(1)/parasitics/slow.spef $(1)/parasitics/typ.spef $(1)/parasitics/fast.spef $(1)/views/
	for mode in func shift; do \
		OUT_DIR=$(1) VIEW_CORNER=slow VIEW_MODE=$$$$mode VIEW_DIR=$(1)/views \
			$$(OPENROAD_RUN) -log $(1)/logs/views_$$$$mode.log flow/views.tcl || exit 1; \
	done
	for corner in fast typ slow; do \
		OUT_DIR=$(1) VIEW_CORNER=$$$$corner VIEW_DIR=$(1)/views \
			$$(OPENROAD_RUN) -log $(1)/logs/views_$$$$corner.log flow/views.tcl || exit 1; \
	done
	$$(OPENROAD) -python -no_init -no_splash -exit flow/pin_order.py $(1)/final.odb $(1)/views
	$$(OPENROAD) -python -no_init -no_splash -exit flow/spare_list.py $(1)/final.odb $(1)/views/spares.csv
	$$(PYTHON) flow/layout_checksum.py $(1) $(1)/views/$(2) $$(LAYOUT_THREADS) $$(ROUTE_THREADS) \
		$$(OPENROAD) $$(YOSYS) $$(KLAYOUT) $(3)
endef

$(eval $(call layout_outputs,$(IHP),layout_checksum.txt,,))

# The final layout timed with release 1.3's 140 MHz constraints, for machines that run the part at 140 MHz
RELEASE_SDC := reference/release-1.3/flow/diopside.sdc
timing_140: $(IHP)/reports/final_140_slow_summary.rpt

$(IHP)/reports/final_140_slow_summary.rpt: flow/sta.tcl $(RELEASE_SDC) $(IHP)/parasitics/slow.spef $(IHP)/final.odb
	for corner in slow fast; do \
		OUT_DIR=$(IHP) STA_CORNER=$$corner STA_SPEF_DIR=$(IHP)/parasitics STA_SDC=$(RELEASE_SDC) STA_NAME=final_140 \
			$(OPENROAD_RUN) -log $(IHP)/logs/sta_140_$$corner.log flow/sta.tcl || exit 1; \
	done

# Estimated against extracted parasitics on a routed database: CORRELATE_ODB in $(IHP) and its slow-corner SPEF
CORRELATE_ODB ?= route
CORRELATE_SPEF ?= $(IHP)/eco1_before/slow.spef
correlate:
	@mkdir -p $(IHP)/logs
	OUT_DIR=$(IHP) CORRELATE_ODB=$(CORRELATE_ODB) CORRELATE_SPEF=$(CORRELATE_SPEF) \
		$(OPENROAD_RUN) -log $(IHP)/logs/correlate.log flow/reports/correlate.tcl
	$(OPENROAD) -python -no_init -no_splash -exit flow/reports/layer_fit.py $(IHP)/$(CORRELATE_ODB).odb \
		$(CORRELATE_SPEF) $(IHP)/reports

# The flow's constraints at the core period, from release 1.3's pair
sdc:
	$(PYTHON) flow/sdc_period.py $(CORE_PERIOD_NS)

# Floorplan and scan targets, held by a check that CI can run on the placed database
check: $(IHP)/place.odb
	$(OPENROAD) -python -no_init -no_splash -exit flow/check_floorplan.py $(IHP)/place.odb

clean:
	rm -rf $(IHP) $(SKY130)

FORCE:

include flow/ci.mk
include flow/signoff.mk
include flow/classes.mk
include flow/compare.mk
