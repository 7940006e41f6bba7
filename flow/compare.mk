# Cycle compare against release 1.3's RTL in reference/release-1.3: a random stream of COMPARE_WORDS core
# cycles and the bench's ten runs, on the checkout's RTL and on the synthesized netlist, and the check that
# a netlist with one register a cycle late fails. COMPARE_DUT picks the design of compare-stream and
# compare-bench: rtl, or a netlist (with COMPARE_STITCHED=1 for the final views/diopside.v).
COMPARE_DUT ?= $(IHP)/synth.v
COMPARE_WORDS ?= 1000000
COMPARE_SEED ?= 1
COMPARE_STITCHED ?= 0
COMPARE_RUN = WORDS=$(COMPARE_WORDS) SEED=$(COMPARE_SEED) STITCHED=$(COMPARE_STITCHED) THREADS=$(CHECK_THREADS) \
	bash tests/release_compare.sh

.PHONY: compare compare-stream compare-bench compare-self-test

compare: $(IHP)/synth.v
	$(COMPARE_RUN) rtl
	$(COMPARE_RUN) $(IHP)/synth.v
	$(COMPARE_RUN) --bench rtl
	$(COMPARE_RUN) --bench $(IHP)/synth.v
	$(COMPARE_RUN) --self-test $(IHP)/synth.v

compare-stream: $(filter $(IHP)/synth.v,$(COMPARE_DUT))
	$(COMPARE_RUN) $(COMPARE_DUT)

compare-bench: $(filter $(IHP)/synth.v,$(COMPARE_DUT))
	$(COMPARE_RUN) --bench $(COMPARE_DUT)

compare-self-test: $(IHP)/synth.v
	$(COMPARE_RUN) --self-test $(IHP)/synth.v
