# Sign-off of every level from a clean checkout: the IHP layout to GDS and views, the sky130 reference
# synthesis, the sign-off command on each level and the project's own checks. With signoff/pending listing
# every open item the command ends OPEN with exit 0; any other miss stops make (make -k goes on).
SIGNOFF_OUT ?= build/signoff
SIGNOFF_THREADS ?= 8
# --record renews runs/signoff.csv from the IHP run: make signoff SIGNOFF_FLAGS=--record
SIGNOFF_FLAGS ?=
OWN_OUT := $(CURDIR)/build/tests

.PHONY: signoff signoff-ihp signoff-sky130 signoff-own signoff-density

signoff: signoff-ihp signoff-sky130 signoff-own signoff-density

signoff-ihp: gds views timing
	signoff run signoff/diopside_f160.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/diopside_f160

# The reference is synthesized only, so its layout checks do not apply
signoff-sky130: synth_sky130
	signoff run signoff/diopside_sky130.toml --only lock,design,bench,coverage,mutants,size,goals \
		-j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/diopside_sky130
	signoff run signoff/diopside_sky130.toml --early $(SKY130)/synth.v --out $(SIGNOFF_OUT)/diopside_sky130.early

# Own checks of the IHP layout, its netlist against release 1.3's RTL, and its timing at 140 MHz (figures)
signoff-own: gds views timing timing_140 synth_sky130 timing_sky130
	$(PYTHON) tests/check_skew.py $(IHP)/reports/final_slow_clock_spread.rpt $(IHP)/reports/final_fast_clock_spread.rpt
	CLOCK_PINS_LAYOUT=$(IHP) CLOCK_PINS_OUT=$(OWN_OUT)/clock_pins $(OPENROAD) -exit -no_init -no_splash tests/clock_pins.tcl
	BUILD=$(OWN_OUT)/scan_shift bash tests/scan_shift.sh $(IHP)/final.odb
	$(OPENROAD) -python -no_init -no_splash -exit tests/spare_distance.py $(IHP)/final.odb
	BUILD=$(OWN_OUT)/antenna_strict bash tests/antenna_strict.sh $(IHP)/final.gds diopside
	STITCHED=1 BUILD=$(OWN_OUT)/netlist_compare bash tests/netlist_compare.sh $(IHP)/views/diopside.v $(SKY130)/synth.v
	$(MAKE) --no-print-directory compare-stream compare-bench COMPARE_DUT=$(IHP)/views/diopside.v COMPARE_STITCHED=1
	$(COMPARE_RUN) --self-test $(IHP)/synth.v
	BUILD=$(OWN_OUT)/four_state bash tests/four_state.sh
	bash tests/rx_depths.sh

# Supply grid current density from the IR check's segment and via currents, against the technology LEF's DC limits
signoff-density: signoff-ihp
	$(OPENROAD) -python -no_init -no_splash -threads 1 -exit tests/current_density.py $(SIGNOFF_OUT)/diopside_f160/ir \
		--lef $(TECH_LEF) --report $(OWN_OUT)/current_density/report.txt
