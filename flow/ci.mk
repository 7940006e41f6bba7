# Continuous integration: bench, coverage and mutants, the flow through placement with its floorplan check,
# early sign-off on both levels and the project's own short checks. A failing step stops make.
CI_OUT ?= build/signoff

.PHONY: ci ci-function ci-flow ci-early ci-own

ci: ci-function ci-flow ci-early ci-own
	@echo "ci: 4 passed, 0 failed"

ci-function:
	signoff run signoff/diopside.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ci-function

ci-flow: $(FRESH)/place.odb
	$(OPENROAD) -python -no_init -no_splash -exit flow/check_floorplan.py $(FRESH)/place.odb

ci-early: $(FRESH)/place.odb $(SKY130)/synth.v
	signoff run signoff/diopside.toml --early $(FRESH)/place.odb --out $(CI_OUT)/ci-early
	signoff run signoff/diopside_sky130.toml --early $(SKY130)/synth.v --out $(CI_OUT)/ci-early-sky130

ci-own:
	BUILD=$(CURDIR)/build/tests/four_state bash tests/four_state.sh
	bash tests/rx_depths.sh
