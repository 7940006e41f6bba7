# Diopside implementation flow, one target a stage (synth, floorplan, scan, pdn, place, cts), plus synth_sky130 and check
THREADS ?= 4
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
RTL_LIST_IHP ?= flow/rtl_ihp.f
RTL_LIST_SKY130 ?= flow/rtl_sky130.f

include flow/settings.mk

export THREADS
IHP ?= build/diopside
SKY130 ?= build/diopside_sky130
STAMP := $(PYTHON) flow/stamp.py
OPENROAD_RUN := $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)
settings = $(foreach name,$($(1)),'=$(name)=$($(name))')

.DELETE_ON_ERROR:
.PHONY: all synth synth_sky130 floorplan scan pdn place cts check clean FORCE

all: cts synth_sky130

synth: $(IHP)/synth.v
synth_sky130: $(SKY130)/synth.v
floorplan: $(IHP)/floorplan.odb
scan: $(IHP)/scan.odb
pdn: $(IHP)/pdn.odb
place: $(IHP)/place.odb
cts: $(IHP)/cts.odb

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

$(IHP)/stamps/place.sha: flow/place.tcl flow/common.tcl flow/diopside.sdc flow/reports/timing.tcl $(IHP)/pdn.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,PLACE_SETTINGS)

$(IHP)/stamps/cts.sha: flow/cts.tcl flow/common.tcl flow/diopside.sdc flow/reports/timing.tcl flow/reports/clock_spread.tcl $(IHP)/place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,CTS_SETTINGS)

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

# Physical stages on IHP, one OpenROAD session and one database each
$(IHP)/%.odb: $(IHP)/stamps/%.sha
	@mkdir -p $(IHP)/logs $(IHP)/reports
	OUT_DIR=$(IHP) $(OPENROAD_RUN) -log $(IHP)/logs/$*.log flow/$*.tcl

# Floorplan and scan targets, held by a check that CI can run on the placed database
check: $(IHP)/place.odb
	$(OPENROAD) -python -no_init -no_splash -exit flow/check_floorplan.py $(IHP)/place.odb

clean:
	rm -rf $(IHP) $(SKY130)

FORCE:
