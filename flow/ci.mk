# Continuous integration: bench, coverage and mutants of diopside_f160, its bench again at release 1.3's period,
# the flow through placement with its floorplan check, early sign-off on both levels and the project's own
# short checks. A failing step stops make. The steps share only the layout through placement, which make
# builds once, so .ci/run runs three at a time.
CI_OUT ?= build/signoff

.PHONY: ci ci-function ci-period ci-flow ci-early ci-own

ci: ci-function ci-period ci-flow ci-early ci-own
	@echo "ci: 5 passed, 0 failed"

ci-function:
	signoff run signoff/diopside_f160.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ci-function

# The bench at 7.14 ns too, where machines of the 140 MHz part run it
ci-period:
	$(PYTHON) tests/period_sweep.py --periods 7.14 --jobs 1 --cores $(THREADS) --out $(CI_OUT)/ci-period

ci-flow: $(IHP)/place.odb
	$(OPENROAD) -python -no_init -no_splash -exit flow/check_floorplan.py $(IHP)/place.odb

ci-early: $(IHP)/place.odb $(SKY130)/synth.v
	signoff run signoff/diopside_f160.toml --early $(IHP)/place.odb --out $(CI_OUT)/ci-early
	signoff run signoff/diopside_sky130.toml --early $(SKY130)/synth.v --out $(CI_OUT)/ci-early-sky130

ci-own:
	BUILD=$(CURDIR)/build/tests/four_state bash tests/four_state.sh
	bash tests/rx_depths.sh
	bash tests/sdc_period_drift.sh
	bash tests/sources_intact.sh
	BUILD=$(CURDIR)/build/tests/equiv_release bash tests/equiv_release.sh
	CYCLES=2000000 BUILD=$(CURDIR)/build/tests/fma_compare bash tests/fma_compare.sh
