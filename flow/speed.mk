# Timing at another core period, before a part at that speed is planned. The released layout is timed with the
# constraints of SPEED_PERIOD, and the placement stages run once more from its power grid with those constraints
# alone changed, through global route. Nothing here feeds the released layout or its sign-off.
SPEED_NAME ?= 160
SPEED_PERIOD ?= 6.25
SPEED_SDC := flow/diopside_$(SPEED_NAME).sdc
SPEED_SHIFT_SDC := flow/diopside_$(SPEED_NAME)_shift.sdc
SPEED := build/diopside_$(SPEED_NAME)
SPEED_RUN = OUT_DIR=$(SPEED) SPEED_SDC=$(SPEED_SDC) $(OPENROAD_RUN)
SPEED_PATHS := flow/speed/paths.tcl

comma := ,

# Classes of one run's paths: $(1) its folder, $(2) the layout, $(3) the title. The worst path of each class is
# timed again without wires between the two passes.
define speed_classes
$(PYTHON) flow/speed/classify.py $(1) "$(3)" > /dev/null
SPEED_ODB=$(2) OUT_DIR=$(SPEED) SPEED_SDC=$(SPEED_SDC) SPEED_DIR=$(1) \
	$(OPENROAD_RUN) -log $(1)/nowire.log flow/speed/nowire.tcl
$(PYTHON) flow/speed/classify.py $(1) "$(3)" > $(1)/classes.partial
mv $(1)/classes.partial $(1)/classes.rpt
@cat $(1)/classes.rpt
endef

.PHONY: speed_signoff speed_sdc speed_released speed_place speed_cts speed_grt speed_trial speed

speed: speed_released speed_trial
speed_place: $(SPEED)/place.odb
speed_cts: $(SPEED)/cts.odb
speed_grt: $(SPEED)/grt.odb
speed_released: $(SPEED)/released/classes.rpt $(SPEED)/released/placement.png
speed_trial: $(SPEED)/trial/classes.rpt $(SPEED)/trial/placement.png

# The constraints follow the released ones, and CI holds them to it
speed_sdc:
	$(PYTHON) flow/sdc_period.py $(SPEED_PERIOD) $(SPEED_NAME) --check

# Released layout on its extracted parasitics: setup and hold at the slow corner, hold at the fast one, a
# session each
$(SPEED)/stamps/released.sha: flow/speed/released.tcl $(SPEED_PATHS) flow/speed/classify.py flow/speed/nowire.tcl flow/common.tcl flow/corners.tcl $(SPEED_SDC) $(IHP)/final.odb $(IHP)/parasitics/slow.spef FORCE
	@mkdir -p $(SPEED)/stamps
	@$(STAMP) $@ $(filter-out FORCE,$^) $(IHP)/parasitics/fast.spef $(call settings,VIEWS_SETTINGS)

$(SPEED)/released/classes.rpt: $(SPEED)/stamps/released.sha
	rm -rf $(SPEED)/released
	@mkdir -p $(SPEED)/released $(SPEED)/logs
	for corner in slow fast; do \
		OUT_DIR=$(IHP) SPEED_SDC=$(SPEED_SDC) SPEED_CORNER=$$corner SPEED_DIR=$(SPEED)/released \
			$(OPENROAD_RUN) -log $(SPEED)/logs/released_$$corner.log flow/speed/released.tcl || exit 1; \
	done
	$(call speed_classes,$(SPEED)/released,$(IHP)/final.odb,release 1.2 final layout$(comma) extracted$(comma) $(SPEED_PERIOD) ns)

# Trial: release 1.2's netlist, floorplan, scan and power grid, then its placement, tree and global route
$(SPEED)/pdn.odb: $(IHP)/pdn.odb
	@mkdir -p $(SPEED)
	cp $< $@

$(SPEED)/stamps/place.sha: flow/speed/trial_stage.tcl flow/place.tcl flow/mirror.tcl flow/spares.tcl flow/spare_sites.py $(RC_SETTINGS) flow/common.tcl $(SPEED_SDC) flow/reports/timing.tcl $(SPEED)/pdn.odb FORCE
	@mkdir -p $(SPEED)/stamps
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,PLACE_SETTINGS)

$(SPEED)/stamps/cts.sha: flow/speed/trial_stage.tcl flow/cts.tcl flow/mirror.tcl $(RC_SETTINGS) flow/common.tcl flow/corners.tcl $(SPEED_SDC) flow/reports/timing.tcl flow/reports/clock_spread.tcl flow/reports/sram_hold.tcl $(SPEED)/place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,CTS_SETTINGS)

$(SPEED)/stamps/grt.sha: flow/speed/trial_stage.tcl $(SPEED_PATHS) flow/grt.tcl flow/pin_access.tcl $(RC_SETTINGS) flow/common.tcl flow/corners.tcl $(SPEED_SDC) flow/reports/timing.tcl flow/reports/clock_spread.tcl $(SPEED)/cts.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call settings,GRT_SETTINGS)

$(SPEED)/place.odb $(SPEED)/cts.odb: $(SPEED)/%.odb: $(SPEED)/stamps/%.sha
	@mkdir -p $(SPEED)/logs $(SPEED)/reports
	SPEED_STAGE=$* $(SPEED_RUN) -log $(SPEED)/logs/$*.log flow/speed/trial_stage.tcl

$(SPEED)/grt.odb: override private STAGE_THREADS = $(ROUTE_THREADS)
$(SPEED)/grt.odb: $(SPEED)/stamps/grt.sha
	rm -rf $(SPEED)/trial
	@mkdir -p $(SPEED)/logs $(SPEED)/reports $(SPEED)/trial
	SPEED_STAGE=grt SPEED_PATHS=1 SPEED_DIR=$(SPEED)/trial $(SPEED_RUN) -log $(SPEED)/logs/grt.log flow/speed/trial_stage.tcl

$(SPEED)/trial/classes.rpt: $(SPEED)/grt.odb flow/speed/classify.py flow/speed/nowire.tcl
	$(call speed_classes,$(SPEED)/trial,$(SPEED)/grt.odb,trial layout at $(SPEED_PERIOD) ns$(comma) global route)

# Sign-off's own timing of the released layout under the same constraints, as a cross-check of the session
# above. Its configuration is written under build/ and names no locked limit, so that it judges nothing.
speed_signoff: $(IHP)/final.odb $(IHP)/final.gds $(IHP)/synth.v
	@mkdir -p $(SPEED)/signoff
	$(PYTHON) -c 'import json, sys; design = json.load(open("designs/diopside.json")); \
		design["clocks"][0].update(period_ns=$(SPEED_PERIOD), target_ns=$(SPEED_PERIOD)); \
		json.dump(design, open(sys.argv[1], "w"), indent=1)' $(SPEED)/signoff/design.json
	printf '%s\n' 'kind = "block"' 'kit = "ihp-sg13g2"' 'design = "$(SPEED)/signoff/design.json"' '[files]' \
		'synth = "$(IHP)/synth.v"' 'odb = "$(IHP)/final.odb"' 'gds = "$(IHP)/final.gds"' '[[macro]]' \
		'name = "RM_IHPSG13_2P_256x32_c2_bm_bist"' '[[mode]]' 'name = "func"' 'sdc = ["$(SPEED_SDC)"]' \
		'[[mode]]' 'name = "shift"' 'sdc = ["$(SPEED_SHIFT_SDC)"]' \
		> $(SPEED)/signoff/config.toml
	-signoff run $(SPEED)/signoff/config.toml --only slack -j $(THREADS) --out $(SPEED)/signoff/out \
		> $(SPEED)/signoff/run.log 2>&1
	@tail -20 $(SPEED)/signoff/run.log

# Placement by unit with the worst paths, for each run
$(SPEED)/released/placement.png: $(SPEED)/released/classes.rpt flow/speed/cells.py flow/speed/picture.py
	$(OPENROAD) -python -no_init -no_splash -exit flow/speed/cells.py $(IHP)/final.odb $(SPEED)/released/cells.tsv
	$(KLAYOUT) -zz -r flow/speed/picture.py -rd cells=$(SPEED)/released/cells.tsv \
		-rd classes=$(SPEED)/released/classes.json -rd png_file=$@

$(SPEED)/trial/placement.png: $(SPEED)/trial/classes.rpt flow/speed/cells.py flow/speed/picture.py
	$(OPENROAD) -python -no_init -no_splash -exit flow/speed/cells.py $(SPEED)/grt.odb $(SPEED)/trial/cells.tsv
	$(KLAYOUT) -zz -r flow/speed/picture.py -rd cells=$(SPEED)/trial/cells.tsv \
		-rd classes=$(SPEED)/trial/classes.json -rd png_file=$@
