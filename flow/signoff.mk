# Sign-off of every level from a clean checkout: the frozen IHP layout to GDS and views, its ECO, both sky130
# syntheses, the sign-off command on each level and the project's own checks. With signoff/pending listing
# every open item the command ends OPEN with exit 0; any other miss stops make (make -k goes on).
SIGNOFF_OUT ?= build/signoff
SIGNOFF_THREADS ?= 8
# --record renews runs/signoff.csv from the IHP runs: make signoff SIGNOFF_FLAGS=--record
SIGNOFF_FLAGS ?=
OWN_OUT := $(CURDIR)/build/tests

.PHONY: signoff signoff-ihp signoff-sky130 signoff-own signoff-density signoff-eco signoff-eco-own signoff-eco-density

signoff: signoff-ihp signoff-sky130 signoff-own signoff-density signoff-eco signoff-eco-own signoff-eco-density

signoff-ihp: gds views timing
	signoff run signoff/diopside.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/diopside

# The ECO's rebuilt check reads the frozen layout's checksum view too
signoff-eco: views eco_gds eco_views eco_timing
	signoff run signoff/diopside_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/diopside_eco1

# The reference is synthesized only, so its layout checks do not apply
signoff-sky130: synth_sky130
	signoff run signoff/diopside_sky130.toml --only lock,design,bench,coverage,mutants,size,goals \
		-j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/diopside_sky130
	signoff run signoff/diopside_sky130.toml --early $(SKY130)/synth.v --out $(SIGNOFF_OUT)/diopside_sky130.early

# Own checks of one IHP layout: $(1) its folder, $(2) the folder of its sky130 netlist, $(3) the sources of its
# RTL, $(4) the folder of the results, $(5) the spare check's option
define own_checks
$(PYTHON) tests/check_skew.py $(1)/reports/final_slow_clock_spread.rpt $(1)/reports/final_fast_clock_spread.rpt
CLOCK_PINS_LAYOUT=$(1) CLOCK_PINS_OUT=$(4)/clock_pins CLOCK_PINS_BASE=tests/cases/clock_pins_1.0.txt \
	$(OPENROAD) -exit -no_init -no_splash tests/clock_pins.tcl
BUILD=$(4)/scan_shift bash tests/scan_shift.sh $(1)/final.odb
$(OPENROAD) -python -no_init -no_splash -exit tests/spare_distance.py $(5) $(1)/final.odb
BUILD=$(4)/antenna_strict bash tests/antenna_strict.sh $(1)/final.gds diopside
SOURCE_ROOT=$(3) STITCHED=1 BUILD=$(4)/netlist_compare bash tests/netlist_compare.sh $(1)/views/diopside.v $(2)/synth.v
BUILD=$(4)/four_state bash tests/four_state.sh $(3)
endef

signoff-own: gds views timing synth_sky130 timing_sky130
	$(call own_checks,$(IHP),$(SKY130),.,$(OWN_OUT),)
	bash tests/rx_depths.sh

# The ECO's spare check gives figures: its used clusters are no longer complete
signoff-eco-own: eco_gds eco_views eco_timing eco_synth_sky130
	$(call own_checks,$(ECO),$(ECO_SKY130),$(ECO_SOURCE),$(OWN_OUT)/eco1,--figures)

# Supply grid current density from the IR check's segment and via currents, against the technology LEF's DC limits
signoff-density: signoff-ihp
	$(OPENROAD) -python -no_init -no_splash -threads 1 -exit tests/current_density.py $(SIGNOFF_OUT)/diopside/ir \
		--lef $(TECH_LEF) --report $(OWN_OUT)/current_density/report.txt

signoff-eco-density: signoff-eco
	$(OPENROAD) -python -no_init -no_splash -threads 1 -exit tests/current_density.py $(SIGNOFF_OUT)/diopside_eco1/ir \
		--lef $(TECH_LEF) --report $(OWN_OUT)/eco1/current_density/report.txt
