# metal revision 1: the frozen sources with the patches of eco/ applied, in a copy that both grades share
REVISION_SOURCE_DIR := build/eco1/src
REVISION_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch) $(wildcard eco/model.patch)

.PHONY: revision-sources revision-bench

revision-sources: $(REVISION_SOURCE_DIR)/patched

$(REVISION_SOURCE_DIR)/patched: $(REVISION_PATCHES) $(wildcard rtl/*.v) $(wildcard tb/*.sv) $(wildcard model/*.sv)
	rm -rf $(REVISION_SOURCE_DIR)
	mkdir -p $(REVISION_SOURCE_DIR)
	cp -r rtl tb model $(REVISION_SOURCE_DIR)/
	for patch in $(REVISION_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(REVISION_SOURCE_DIR) < $$patch || exit 1; \
	done
	touch $@

# the patched testbench on the patched RTL, at the grade's clk period, with the runs of release 1.2 and those of the
# revision
REVISION_BENCH_RUNS ?= $(BENCH_RUNS)

revision-bench: revision-sources
	$(MAKE) --no-print-directory bench BENCH_DIR=build/eco1/bench$(grade_suffix) \
		BENCH_DESIGN="$(sort $(wildcard $(REVISION_SOURCE_DIR)/rtl/*.v)) $(sort $(wildcard models/*.v)) build/eco1/bench$(grade_suffix)/asap7_clock_gate.v" \
		BENCH_MODEL=$(REVISION_SOURCE_DIR)/model/cde_model_pkg.sv \
		BENCH_TESTBENCH="$(REVISION_SOURCE_DIR)/tb/pochard_cde_tb.sv $(REVISION_SOURCE_DIR)/tb/cde_memory_enables.sv" \
		BENCH_RUNS="$(REVISION_BENCH_RUNS)"
