# Sign-off of both levels from a clean checkout: the IHP flow to GDS and views with the ECO stage, the sky130
# synthesis, the sign-off command on each level and the project's own checks. With signoff/pending listing
# every open item the command ends OPEN with exit 0; any other miss stops make (make -k goes on).
SIGNOFF_OUT ?= build/signoff
SIGNOFF_THREADS ?= 8
# --record renews runs/signoff.csv from the IHP run: make signoff SIGNOFF_FLAGS=--record
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-ihp signoff-sky130 signoff-own

signoff: signoff-ihp signoff-sky130 signoff-own

signoff-ihp: gds views timing
	signoff run signoff/diopside.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/diopside

# The reference is synthesized only, so its layout checks do not apply
signoff-sky130: synth_sky130
	signoff run signoff/diopside_sky130.toml --only lock,design,bench,coverage,mutants,size,goals \
		-j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/diopside_sky130
	signoff run signoff/diopside_sky130.toml --early $(SKY130)/synth.v --out $(SIGNOFF_OUT)/diopside_sky130.early

signoff-own: gds timing synth_sky130 timing_sky130
	$(PYTHON) tests/check_skew.py
	BUILD=$(CURDIR)/build/tests/scan_shift bash tests/scan_shift.sh $(IHP)/final.odb
	BUILD=$(CURDIR)/build/tests/antenna_strict bash tests/antenna_strict.sh $(IHP)/final.gds diopside
	BUILD=$(CURDIR)/build/tests/netlist_compare bash tests/netlist_compare.sh $(IHP)/synth.v $(SKY130)/synth.v
	BUILD=$(CURDIR)/build/tests/four_state bash tests/four_state.sh
	bash tests/rx_depths.sh
