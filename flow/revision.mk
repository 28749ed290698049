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

$(REVISION_SOURCE_DIR)/rtl/%.v $(REVISION_SOURCE_DIR)/tb/%.sv $(REVISION_SOURCE_DIR)/model/%.sv: $(REVISION_SOURCE_DIR)/patched
	@test -f $@

# the patched testbench on the patched RTL, at the grade's clk period, with the runs of release 1.2 and those of the
# revision
REVISION_BENCH_RUNS ?= workload:1 blocks:2 config:3 apb:4 busy:5 abort:6 reset_core:7 reset_apb:8 reset_both:9 tone:10 impulse:11 revision:12

revision-bench: revision-sources
	$(MAKE) --no-print-directory bench BENCH_DIR=build/eco1/bench$(grade_suffix) \
		BENCH_DESIGN="$(addprefix $(REVISION_SOURCE_DIR)/rtl/,$(sort $(notdir $(wildcard rtl/*.v)))) $(sort $(wildcard models/*.v)) build/eco1/bench$(grade_suffix)/asap7_clock_gate.v" \
		BENCH_MODEL=$(REVISION_SOURCE_DIR)/model/cde_model_pkg.sv \
		BENCH_TESTBENCH="$(REVISION_SOURCE_DIR)/tb/pochard_cde_tb.sv $(REVISION_SOURCE_DIR)/tb/cde_memory_enables.sv" \
		BENCH_RUNS="$(REVISION_BENCH_RUNS)"

ifneq ($(REVISION),)
.PHONY: check-change frozen-except check-clock-change change-paths picture-change

# a revision's layout comes from its base, but its sign-off reads the patched sources and takes the patched RTL's
# synthesis as the reference for equivalence
finish: synth revision-sources

# the nets that the change routed, held to what a change may route, and the list of them that the revision's sign-off
# exempts from its frozen layers; frozen-except writes that list for the configuration
REVISION_EXCEPT := signoff/$(TOP)$(build_suffix).rerouted.toml
check_change = python3 $(LAYOUT_BLOCK)/check_change.py --base $(BASE_LAYOUT_DIR)/6_final.def \
	--nets $(LAYOUT_DIR)/change_nets.txt --spares $(LAYOUT_DIR)/change_spares.csv --except-list $(REVISION_EXCEPT) \
	--list $(LAYOUT_DIR)/change_rerouted.tsv

check-change: $(LAYOUT_DIR)/6_final.def $(BASE_LAYOUT_DIR)/6_final.def
	$(check_change)

frozen-except: $(LAYOUT_DIR)/6_final.def $(BASE_LAYOUT_DIR)/6_final.def
	$(check_change) --write-except

# the clk tree against the base's at every corner
$(BASE_LAYOUT_DIR)/check_clock.SS.log: | $(BASE_LAYOUT_DIR)/6_final.odb
	$(MAKE) --no-print-directory REVISION= check-clock

check-clock-change: check-clock $(BASE_LAYOUT_DIR)/check_clock.SS.log
	python3 $(LAYOUT_BLOCK)/compare_clock.py --base $(BASE_LAYOUT_DIR) --revision $(LAYOUT_DIR)

# the spares that the change uses and the wires of the nets that it routed over the final layout, committed beside
# the layout pictures
CHANGE_PICTURE := doc/change1$(grade_suffix).png

picture-change: $(CHANGE_PICTURE)

$(CHANGE_PICTURE): $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/change_spares.csv $(LAYOUT_DIR)/change_nets.txt \
		$(LAYOUT_BLOCK)/change_picture.py $(LAYOUT_BLOCK)/check_floorplan.py
	QT_QPA_PLATFORM=offscreen python3 $(LAYOUT_BLOCK)/change_picture.py --setup $(LAYOUT_BLOCK)/setup.tcl \
		--def $(LAYOUT_DIR)/6_final.def --spares $(LAYOUT_DIR)/change_spares.csv --nets $(LAYOUT_DIR)/change_nets.txt \
		--image $@ --width 720

# the change's paths of each mode at SS and FF, with the parasitics of the revision's last whole sign-off run
CHANGE_PATHS_DIR := build/change_paths$(build_suffix)
CHANGE_PATHS_SPEF := build/signoff/$(TOP)$(build_suffix)/parasitics
CHANGE_PATHS_RUNS := func:SS:max func:FF:min shift:SS:max shift:FF:min

change-paths: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_BLOCK)/change_paths.tcl
	@mkdir -p $(CHANGE_PATHS_DIR)
	@for run in $(CHANGE_PATHS_RUNS); do \
		mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; check=$${rest#*:}; \
		spef=$(CHANGE_PATHS_SPEF)/$$corner.spef; test -f $$spef || { echo "no sign-off parasitics $$spef"; exit 1; }; \
		report=$(CHANGE_PATHS_DIR)/$$mode.$$corner.$$check.rpt; \
		$(layout_env) SIGNOFF_MODE=$$mode CORNER=$$corner CHECK=$$check SPEF=$$spef REPORT=$$report \
			$(call run_layout,$(LAYOUT_BLOCK)/change_paths.tcl,$(CHANGE_PATHS_DIR)/$$mode.$$corner.$$check.log) || exit 1; \
		python3 $(LAYOUT_BLOCK)/worst_paths.py $$report --some --title "$$mode, $$check paths of the change at $$corner, parasitics $$spef" \
			|| exit 1; \
	done | tee $(CHANGE_PATHS_DIR)/summary.txt
endif
