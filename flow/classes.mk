# Timing by class of the build's results at the core period: the synthesized netlist without wires, the
# placed database, the global route and the final layout. Reports only; nothing here feeds the layout.
CLASSES_PATHS := flow/classes/paths.tcl flow/classes/classify.py flow/classes/nowire.tcl flow/common.tcl flow/diopside.sdc

comma := ,

.PHONY: classes_synth classes_place classes_grt classes_final

classes_synth: $(IHP)/classes/synth/classes.rpt
classes_place: $(IHP)/classes/place/classes.rpt $(IHP)/classes/place/placement.png
classes_grt: $(IHP)/classes/grt/classes.rpt $(IHP)/classes/grt/placement.png
classes_final: $(IHP)/classes/final/classes.rpt

# The report of one folder: $(1) the folder, $(2) the database for the no-wire session (none for synthesis),
# $(3) the title. The worst path of each class is timed again without wires between the two passes.
define classes_report
$(PYTHON) flow/classes/classify.py $(1) "$(3)" > /dev/null
$(if $(2),CLASSES_ODB=$(2) OUT_DIR=$(IHP) CLASSES_DIR=$(1) $(OPENROAD_RUN) -log $(1)/nowire.log flow/classes/nowire.tcl)
$(PYTHON) flow/classes/classify.py $(1) "$(3)" > $(1)/classes.partial
mv $(1)/classes.partial $(1)/classes.rpt
@cat $(1)/classes.rpt
endef

# Synthesis without wires, and placement: $(1) the stage, $(2) its result, $(3) the database for the no-wire session
define classes_stage
$(IHP)/classes/$(1)/classes.rpt: $(2) $(CLASSES_PATHS) flow/classes/stage.tcl
	rm -rf $(IHP)/classes/$(1)
	@mkdir -p $(IHP)/classes/$(1) $(IHP)/logs
	CLASSES_STAGE=$(1) CLASSES_DIR=$(IHP)/classes/$(1) OUT_DIR=$(IHP) $$(OPENROAD_RUN) -log $(IHP)/logs/classes_$(1).log flow/classes/stage.tcl
	$$(call classes_report,$(IHP)/classes/$(1),$(3),$(1) at $(CORE_PERIOD_NS) ns)
endef

$(eval $(call classes_stage,synth,$(IHP)/synth.v,))
$(eval $(call classes_stage,place,$(IHP)/place.odb,$(IHP)/place.odb))

# The global-route stage records its paths itself
$(IHP)/classes/grt/classes.rpt: $(IHP)/grt.odb flow/classes/classify.py flow/classes/nowire.tcl
	$(call classes_report,$(IHP)/classes/grt,$(IHP)/grt.odb,global route at $(CORE_PERIOD_NS) ns)

# Final layout on its extracted parasitics, a session a corner
$(IHP)/classes/final/classes.rpt: $(CLASSES_PATHS) flow/classes/final.tcl flow/corners.tcl $(IHP)/final.odb $(IHP)/parasitics/slow.spef
	rm -rf $(IHP)/classes/final
	@mkdir -p $(IHP)/classes/final $(IHP)/logs
	for corner in slow fast; do \
		OUT_DIR=$(IHP) CLASSES_CORNER=$$corner CLASSES_DIR=$(IHP)/classes/final \
			$(OPENROAD_RUN) -log $(IHP)/logs/classes_final_$$corner.log flow/classes/final.tcl || exit 1; \
	done
	$(call classes_report,$(IHP)/classes/final,$(IHP)/final.odb,final layout$(comma) extracted$(comma) $(CORE_PERIOD_NS) ns)

# Placement by unit with the worst paths
$(IHP)/classes/%/placement.png: $(IHP)/classes/%/classes.rpt flow/classes/cells.py flow/classes/picture.py
	$(OPENROAD) -python -no_init -no_splash -exit flow/classes/cells.py $(IHP)/$*.odb $(IHP)/classes/$*/cells.tsv
	$(KLAYOUT) -zz -r flow/classes/picture.py -rd cells=$(IHP)/classes/$*/cells.tsv \
		-rd classes=$(IHP)/classes/$*/classes.json -rd png_file=$@
