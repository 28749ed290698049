# a revision's sources: the frozen sources with the patches of eco/ applied, in a copy that both grades share;
# revision 2 applies its own patches after those of revision 1, the row derivative takes revision 2's, and a make
# without a revision takes revision 1's
REVISION_NAME := $(or $(REVISION),$(if $(outline_suffix),eco2),eco1)
REVISION_SOURCE_DIR := build/$(REVISION_NAME)/src
REVISION_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch) $(wildcard eco/model.patch)
ifeq ($(REVISION_NAME),eco2)
REVISION_PATCHES += eco/eco2_rtl.patch $(wildcard eco/eco2_tb.patch)
endif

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

# the patched testbench on the patched RTL, at the grade's clk period, with the runs of the frozen testbench and those of the
# revision
REVISION_BENCH_RUNS ?= workload:1 blocks:2 config:3 apb:4 busy:5 abort:6 reset_core:7 reset_apb:8 reset_both:9 tone:10 impulse:11 revision:12

revision-bench: revision-sources
	$(MAKE) --no-print-directory bench BENCH_DIR=build/$(REVISION_NAME)/bench$(grade_suffix) \
		BENCH_DESIGN="$(addprefix $(REVISION_SOURCE_DIR)/rtl/,$(sort $(notdir $(wildcard rtl/*.v)))) $(sort $(wildcard models/*.v)) build/$(REVISION_NAME)/bench$(grade_suffix)/asap7_clock_gate.v" \
		BENCH_MODEL=$(REVISION_SOURCE_DIR)/model/cde_model_pkg.sv \
		BENCH_TESTBENCH="$(REVISION_SOURCE_DIR)/tb/pochard_cde_tb.sv $(REVISION_SOURCE_DIR)/tb/cde_memory_enables.sv tests/power/sweep_window.sv" \
		BENCH_RUNS="$(REVISION_BENCH_RUNS)"

ifeq ($(REVISION_NAME),eco2)
.PHONY: check-gate-fault

# revision 2's bench on a copy of its sources with the register file's read gate held open, which changes only power:
# every run must fail, and at that pin alone
GATE_FAULT_DIR := build/eco2/gate_fault$(grade_suffix)
GATE_FAULT_PIN := u_figure_memory.u_ram.rclk

check-gate-fault: revision-sources tests/faults/memory_gate_open.patch
	rm -rf $(GATE_FAULT_DIR)
	mkdir -p $(GATE_FAULT_DIR)
	cp -r $(REVISION_SOURCE_DIR) $(GATE_FAULT_DIR)/src
	patch -p1 --no-backup-if-mismatch -d $(GATE_FAULT_DIR)/src < tests/faults/memory_gate_open.patch
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(GATE_FAULT_DIR)/bench \
		BENCH_DESIGN="$(addprefix $(GATE_FAULT_DIR)/src/rtl/,$(sort $(notdir $(wildcard rtl/*.v)))) $(sort $(wildcard models/*.v)) $(GATE_FAULT_DIR)/bench/asap7_clock_gate.v" \
		BENCH_MODEL=$(GATE_FAULT_DIR)/src/model/cde_model_pkg.sv \
		BENCH_TESTBENCH="$(GATE_FAULT_DIR)/src/tb/pochard_cde_tb.sv $(GATE_FAULT_DIR)/src/tb/cde_memory_enables.sv" \
		BENCH_RUNS="$(REVISION_BENCH_RUNS)" > $(GATE_FAULT_DIR)/runs.txt 2>&1; \
	grep '^pass\|^FAIL' $(GATE_FAULT_DIR)/runs.txt; \
	test -x $(GATE_FAULT_DIR)/bench/verilator/pochard_cde_tb || { echo "FAIL check-gate-fault: the bench was not built"; exit 1; }; \
	grep -m 1 'BENCH ERROR' $(GATE_FAULT_DIR)/bench/workload.log; \
	caught=0; \
	for run in $(REVISION_BENCH_RUNS); do \
		log=$(GATE_FAULT_DIR)/bench/$${run%%:*}.log; \
		pin=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors at memory clock pin .*\.$(GATE_FAULT_PIN)$$/\1/p' $$log); \
		other=$$(grep 'BENCH ERROR' $$log | grep -vc 'memory clock pin [^ ]*\.$(GATE_FAULT_PIN):'); \
		echo "$${run%%:*}: $${pin:-no} errors at $(GATE_FAULT_PIN), $$other elsewhere"; \
		if [ -n "$$pin" ] && [ $$other -eq 0 ]; then caught=$$((caught + 1)); fi; \
	done; \
	if [ $$caught -eq $(words $(REVISION_BENCH_RUNS)) ]; then \
		echo "pass check-gate-fault: all $$caught runs failed at $(GATE_FAULT_PIN) alone"; \
	else \
		echo "FAIL check-gate-fault: $$caught of $(words $(REVISION_BENCH_RUNS)) runs failed at $(GATE_FAULT_PIN) alone"; \
		exit 1; \
	fi
endif

ifneq ($(REVISION),)
.PHONY: check-change frozen-except check-clock-change change-paths picture-change

# a revision's layout comes from its base, but its sign-off reads the patched sources and takes the patched RTL's
# synthesis as the reference for equivalence
finish: synth revision-sources
endif

# the row derivative synthesizes revision 2's patched sources, which its sign-off reads too
ifneq ($(outline_suffix),)
finish: revision-sources
endif

ifeq ($(REVISION),eco1)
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

ifeq ($(REVISION),eco2)
# the clk tree against the grade's insertion and revision 1's memory arrivals at every corner, with the slew of
# the memory gates and macro clock pins; the clock checks of both are taken from their final layouts as they stand,
# without the sub-make of their layout stages, and logged in the revision's folder so that nothing is written
# beside a released layout
RELEASE_LAYOUT_DIR := build/pnr$(grade_suffix)
PREVIOUS_LAYOUT_DIR := build/pnr$(grade_suffix)_eco1
CLOCK_RELEASE_DIR ?= $(LAYOUT_DIR)/clock_release
CLOCK_PREVIOUS_DIR ?= $(LAYOUT_DIR)/clock_revision1
CLOCK_BASE_LOGS := $(foreach folder,$(CLOCK_RELEASE_DIR) $(CLOCK_PREVIOUS_DIR),\
	$(foreach corner,SS TT FF,$(folder)/check_clock.$(corner).log))
base_clock_check = mkdir -p $(@D); PNR_DIR=$(1) SDC=$(CHECK_CLOCK_SDC) STAGE=6_final CORNER=$* REPORT_DIR=$(@D) \
	$(call run_layout,$(LAYOUT_BLOCK)/check_clock.tcl,$@)

$(CLOCK_RELEASE_DIR)/check_clock.%.log: $(LAYOUT_BLOCK)/check_clock.tcl $(CHECK_CLOCK_SDC)
	$(call base_clock_check,$(RELEASE_LAYOUT_DIR))

$(CLOCK_PREVIOUS_DIR)/check_clock.%.log: $(LAYOUT_BLOCK)/check_clock.tcl $(CHECK_CLOCK_SDC)
	$(call base_clock_check,$(PREVIOUS_LAYOUT_DIR))

check-clock-change: check-clock $(CLOCK_BASE_LOGS)
	python3 $(LAYOUT_BLOCK)/compare_gated_clock.py --release $(CLOCK_RELEASE_DIR) --previous $(CLOCK_PREVIOUS_DIR) \
		--revision $(CHECK_CLOCK_DIR)
endif

ifeq ($(REVISION),eco2)
# the cells that the change added and removed and the nets that it routed, held to the change's own lists, and the
# list that the revision's sign-off exempts from its frozen layers and placement; frozen-except writes that list
REVISION_EXCEPT := signoff/$(TOP)$(build_suffix).rerouted.toml
check_change = python3 $(LAYOUT_BLOCK)/check_change2.py --base $(BASE_LAYOUT_DIR)/6_final.def \
	--revision $(LAYOUT_DIR)/6_final.def --nets $(LAYOUT_DIR)/change_nets.txt \
	--removed-nets $(LAYOUT_DIR)/change_removed_nets.txt --cells $(LAYOUT_DIR)/change_cells.txt \
	--except-list $(REVISION_EXCEPT)

check-change: $(LAYOUT_DIR)/6_final.def $(BASE_LAYOUT_DIR)/6_final.def
	$(check_change)

frozen-except: $(LAYOUT_DIR)/6_final.def $(BASE_LAYOUT_DIR)/6_final.def
	$(check_change) --write-except

# the gates, their delay buffers and the branches that the change routed, over the final layout, committed beside
# the layout pictures
CHANGE_PICTURE := doc/change2$(grade_suffix).png

picture-change: $(CHANGE_PICTURE)

$(CHANGE_PICTURE): $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/change_cells.txt $(LAYOUT_DIR)/change_nets.txt \
		$(LAYOUT_BLOCK)/change2_picture.py $(LAYOUT_BLOCK)/change_picture.py $(LAYOUT_BLOCK)/check_floorplan.py
	QT_QPA_PLATFORM=offscreen python3 $(LAYOUT_BLOCK)/change2_picture.py --setup $(LAYOUT_BLOCK)/setup.tcl \
		--def $(LAYOUT_DIR)/6_final.def --base-def $(BASE_LAYOUT_DIR)/6_final.def --cells $(LAYOUT_DIR)/change_cells.txt \
		--nets $(LAYOUT_DIR)/change_nets.txt \
		--image $@ --width 720

# the memories' clock arrivals, the worst paths of each mode, the memories' input hold and output setup, the
# register file's enables into its gates and the slews of the gates and macro pins, at SS, TT and FF with the final
# parasitics, for the revision and its base; the summary compares them
CHANGE_TIMING_DIR := $(LAYOUT_DIR)/change_timing
CHANGE_TIMING_RUNS := func:SS func:TT func:FF shift:SS shift:FF

change-paths: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_BLOCK)/change2_timing.tcl $(LAYOUT_BLOCK)/change2_compare.py
	@mkdir -p $(CHANGE_TIMING_DIR)
	@for layout in $(BASE_LAYOUT_DIR) $(LAYOUT_DIR); do \
		for run in $(CHANGE_TIMING_RUNS); do \
			mode=$${run%%:*}; corner=$${run#*:}; name=$$(basename $$layout).$$mode.$$corner; \
			$(layout_env) PNR_DIR=$$layout SIGNOFF_MODE=$$mode CORNER=$$corner REPORT=$(CHANGE_TIMING_DIR)/$$name.tsv \
				$(call run_layout,$(LAYOUT_BLOCK)/change2_timing.tcl,$(CHANGE_TIMING_DIR)/$$name.log) || exit 1; \
		done; \
	done
	python3 $(LAYOUT_BLOCK)/change2_compare.py --base $(CHANGE_TIMING_DIR)/$(notdir $(BASE_LAYOUT_DIR)) \
		--revision $(CHANGE_TIMING_DIR)/$(notdir $(LAYOUT_DIR)) > $(CHANGE_TIMING_DIR)/summary.txt; \
		status=$$?; cat $(CHANGE_TIMING_DIR)/summary.txt; exit $$status
endif
