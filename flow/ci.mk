# Continuous integration: bench, coverage and mutants of the frozen design and of the ECO's patched copy, the
# copy's bench at a second core period, the flow through placement with its floorplan check, early sign-off on
# every level and the project's own short checks. A failing step stops make. The steps share no files but the
# patched copy and the layout through placement, which make builds once, so .ci/run runs three at a time.
CI_OUT ?= build/signoff

.PHONY: ci ci-function ci-eco ci-eco-period ci-flow ci-early ci-own

ci: ci-function ci-eco ci-eco-period ci-flow ci-early ci-own
	@echo "ci: 6 passed, 0 failed"

ci-function:
	signoff run signoff/diopside.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ci-function

ci-eco: eco_source
	signoff run signoff/diopside_eco1.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_OUT)/ci-eco

# The copy's bench again at 6.25 ns, where 20 ns of pclk is 16/5 core periods and a free-running pclk takes
# only five phases against clk
ci-eco-period: eco_source
	$(PYTHON) tests/period_sweep.py --periods 6.25 --jobs 1 --cores $(THREADS) --out $(CI_OUT)/ci-eco-period

ci-flow: $(IHP)/place.odb
	$(OPENROAD) -python -no_init -no_splash -exit flow/check_floorplan.py $(IHP)/place.odb

ci-early: $(IHP)/place.odb $(SKY130)/synth.v $(ECO)/synth.v
	signoff run signoff/diopside.toml --early $(IHP)/place.odb --out $(CI_OUT)/ci-early
	signoff run signoff/diopside_sky130.toml --early $(SKY130)/synth.v --out $(CI_OUT)/ci-early-sky130
	signoff run signoff/diopside_eco1.toml --early $(ECO)/synth.v --out $(CI_OUT)/ci-early-eco1

ci-own: eco_source
	BUILD=$(CURDIR)/build/tests/four_state bash tests/four_state.sh
	BUILD=$(CURDIR)/build/tests/eco1/four_state bash tests/four_state.sh $(ECO_SOURCE)
	bash tests/rx_depths.sh
	bash tests/eco_patch_stale.sh
	bash tests/sdc_period_drift.sh
	BUILD=$(CURDIR)/build/tests/equiv_release bash tests/equiv_release.sh
