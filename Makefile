TOP := pochard_cde

# speed grade in MHz: 1350 is the released grade, with the build folders and view names of release 1.0; every other
# grade builds in folders and names views with its figure, and the constraints take it from CDE_GRADE
GRADES := 1350 1500
GRADE ?= 1350
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error unknown speed grade $(GRADE): one of $(GRADES))
endif
export CDE_GRADE := $(GRADE)
grade_suffix := $(if $(filter 1350,$(GRADE)),,_$(GRADE))

# revision: none for the grade itself, eco1 for revision 1 of the grade, which is made from the grade's
# layout by a change in the metal and via layers, or eco2 for revision 2, made from revision 1's layout by a change
# in every layer; a revision builds in folders and names views with its name after the grade's figure, and takes its
# sources from the patched copy that its design description names
REVISIONS := eco1 eco2
REVISION ?=
ifneq ($(filter-out $(REVISIONS),$(REVISION)),)
$(error unknown revision $(REVISION): one of $(REVISIONS))
endif

# outline: column for the grades and their revisions, or row for the derivative of the 1,350 MHz grade on the outline
# turned a quarter, for a die on which the lanes stand side by side; the row takes revision 2's sources and builds in
# folders and names views with _row after the grade
OUTLINES := column row
OUTLINE ?= column
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error unknown outline $(OUTLINE): one of $(OUTLINES))
endif
ifeq ($(OUTLINE),row)
ifneq ($(REVISION)$(grade_suffix),)
$(error the row derivative is of the 1,350 MHz grade with revision 2's sources, and takes no GRADE or REVISION)
endif
endif
export LAYOUT_OUTLINE := $(OUTLINE)
outline_suffix := $(if $(filter row,$(OUTLINE)),_row)

build_suffix := $(grade_suffix)$(if $(REVISION),_$(REVISION))$(outline_suffix)
CONFIG := signoff/$(TOP)$(build_suffix).toml
# the design description, which gives the bench its clk period
DESIGN_JSON := $(if $(REVISION)$(grade_suffix)$(outline_suffix),designs/$(TOP)$(build_suffix).json,design.json)
ifneq ($(REVISION)$(outline_suffix),)
RTL_FILES := $(filter-out models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
ifneq ($(REVISION),)

# what a revision takes from its base: the placement stage's scan chains, and the placed layout for the floorplan
# and spare checks, which the change does not alter; the spares are those that revision 1 used, which revision 2
# keeps, and the equivalence keeps them
SCAN_FLOW_LOG := build/pnr$(grade_suffix)/place.log
CHECK_FLOORPLAN_DEF := build/pnr$(build_suffix)/6_final.def
SPARES_PLACED_DEF := build/pnr$(grade_suffix)/2_place.def
SPARE_CHANGE_OPTION := --change build/pnr$(grade_suffix)_eco1/change_spares.csv
EQUIV_USED_SPARES := build/pnr$(grade_suffix)_eco1/change_spare_names.txt
endif
endif

.PHONY: all ci test function early equiv-final signoff signoff-grade own-checks clean

all: finish picture-final

include tools/tools.mk
include tools/model.mk
include tools/bench.mk
include flow/flow.mk
include flow/handoff.mk
include flow/column.mk
include flow/row.mk
include tools/checks.mk
include flow/revision.mk

# landing checks: the testbench with coverage and mutants, the sparse-source runs at both grades' periods and on the
# row derivative's sources with their fault check, the model, the layouts of both grades and of the row
# derivative through detailed routing and the ECO, the floorplan, scan and spare targets of each, the constraints on
# each placed layout, and each routed netlist against its RTL; then revision 1 and revision 2 of both grades: the
# patched testbench on the patched RTL (with revision 2's check of the memory clock pins), the base against its digest
# and the change with its router check, the nets and cells that it changed, and its routed netlist against the
# patched RTL; the workload runs of every bench check the power window, and the window check, the pin check and the
# sparse runs are each seen to fail once
CI_FIRST := revision-sources revision-sources-eco2
CI_BESIDE := function model bench-sparse bench-sparse-1500 bench-sparse-row sparse-fault finish finish-1500 finish-row
CI_CHAIN_1350 := check-floorplan check-spares-placed early equiv-final revision-bench finish-eco1 check-change-eco1 \
	equiv-final-eco1 revision-bench-eco2 finish-eco2 check-change-eco2 equiv-final-eco2 window-check-fault \
	check-gate-fault-eco2
CI_CHAIN_1500 := check-floorplan-1500 check-spares-placed-1500 early-1500 equiv-final-1500 revision-bench-1500 \
	finish-1500-eco1 check-change-1500-eco1 equiv-final-1500-eco1 revision-bench-1500-eco2 finish-1500-eco2 \
	check-change-1500-eco2 equiv-final-1500-eco2
CI_CHAIN_ROW := check-floorplan-row check-spares-placed-row early-row equiv-final-row
CI_CHAINS := CI_CHAIN_1350 CI_CHAIN_1500 CI_CHAIN_ROW
CI_TARGETS := $(CI_FIRST) $(CI_BESIDE) $(foreach chain,$(CI_CHAINS),$($(chain)))

# each target in a make of its own: the revisions' shared sources first, then the layouts side by side, and then
# one chain of targets for each configuration family, the chains side by side and each in order, since a revision's
# make builds its base; no two makes ask for one configuration at once. Every tool keeps its own pinned thread count,
# so a layout comes out the same as alone. The tally counts the targets that passed.
ci_target = { $(MAKE) --no-print-directory $(1) > build/ci/$(1).log 2>&1 && echo pass || echo FAIL; } > build/ci/$(1).result

ci:
	@mkdir -p build/ci
	@rm -f build/ci/*.result
	@$(foreach target,$(CI_FIRST),$(call ci_target,$(target));)
	@$(foreach target,$(CI_BESIDE),$(call ci_target,$(target)) &) wait
	@$(foreach chain,$(CI_CHAINS),( $(foreach target,$($(chain)),$(call ci_target,$(target));) ) &) wait
	@passed=0; failed=""; \
	for target in $(CI_TARGETS); do \
		echo "=== make $$target"; \
		cat build/ci/$$target.log; \
		if [ "$$(cat build/ci/$$target.result)" = pass ]; then passed=$$((passed + 1)); else failed="$$failed $$target"; fi; \
	done; \
	for target in $(CI_TARGETS); do \
		echo "$$(cat build/ci/$$target.result) $$target"; \
	done; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed$$failed"; \
	test -z "$$failed"

test: ci

# any target of the 1,500 MHz grade, as make finish-1500 or make check-clock-1500, and of revision 1 of a grade, as
# make finish-eco1 or make finish-1500-eco1
%-1500:
	$(MAKE) --no-print-directory GRADE=1500 $*

%-eco1:
	$(MAKE) --no-print-directory REVISION=eco1 $*

%-eco2:
	$(MAKE) --no-print-directory REVISION=eco2 $*

%-row:
	$(MAKE) --no-print-directory OUTLINE=row $*

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function$(build_suffix)

early: $(LAYOUT_DIR)/2_place.def
	signoff run $(CONFIG) --early $(LAYOUT_DIR)/2_place.def --out build/signoff/early$(build_suffix)

# the synthesized netlist against the RTL, then the routed netlist against the synthesized one
equiv-final: $(LAYOUT_DIR)/6_final.v
	$(MAKE) equiv
	$(MAKE) equiv-layout EQUIV_LAYOUT_NETLIST=$(LAYOUT_DIR)/6_final.v

# sign-off of every configuration from a clean build: the command, then the project's own checks of the targets that
# it does not measure. The configurations run in two lanes side by side, the 1,350 MHz family with the row
# derivative and the 1,500 MHz family, each lane in order, since a revision's make builds its base and no two makes
# may ask for one configuration at once; the revisions' shared sources are made first. Two whole sign-offs at once
# took 47 GB of this machine's 48 GB and once lost one to the out-of-memory killer, and each ran at about 50 minutes
# against 32 alone, so the whole sign-offs take turns on a lock while the other lane builds its layout, its hand-off
# and its own checks. Each lane writes a log of its own.
SIGNOFF_LANE_1350 := "GRADE=1350" "GRADE=1350 REVISION=eco1" "GRADE=1350 REVISION=eco2" "OUTLINE=row"
SIGNOFF_LANE_1500 := "GRADE=1500" "GRADE=1500 REVISION=eco1" "GRADE=1500 REVISION=eco2"
SIGNOFF_LANES := 1350 1500

signoff:
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory revision-sources
	$(MAKE) --no-print-directory revision-sources-eco2
	@$(foreach lane,$(SIGNOFF_LANES),( for config in $(SIGNOFF_LANE_$(lane)); do \
		echo "=== make $$config signoff-grade"; \
		$(MAKE) --no-print-directory $$config signoff-grade || echo "SIGNOFF LANE FAILED: $$config"; \
	done ) > build/signoff/lane_$(lane).log 2>&1 &) wait
	@status=0; \
	for lane in $(SIGNOFF_LANES); do \
		cat build/signoff/lane_$$lane.log; \
		if grep -q '^SIGNOFF LANE FAILED' build/signoff/lane_$$lane.log; then status=1; fi; \
	done; \
	grep -h '^SIGNOFF LANE FAILED' $(foreach lane,$(SIGNOFF_LANES),build/signoff/lane_$(lane).log); \
	exit $$status

# the whole sign-off runs with the release bars, so that a clean build's run is also the release run; the release
# bars compare the figures with runs/signoff.csv, so a configuration with no figures there yet is signed off without
# them and records its figures
SIGNOFF_RECORDED := $(shell grep -qs '^$(TOP)$(build_suffix),' runs/signoff.csv && echo yes)
SIGNOFF_BARS ?= $(if $(SIGNOFF_RECORDED),--release,--record)

SIGNOFF_LOCK := build/signoff/whole_run.lock

signoff-grade: finish handoff
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	status=0; \
	flock $(SIGNOFF_LOCK) signoff run $(CONFIG) $(SIGNOFF_BARS) --out build/signoff/$(TOP)$(build_suffix) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# every configuration runs the sparse-source runs on its own sources; a revision adds its comparison with the base
# and the equivalence of its routed netlist with its RTL
OWN_CHECKS := bench-sparse check-floorplan check-spares check-clock check-cells scan-sim xprop-sim xprop-sim-netlist check-models \
	$(if $(outline_suffix),check-row row-drc row-timing equiv-final,check-column column-drc column-timing) idle-power \
	$(if $(REVISION),check-change check-clock-change equiv-final) $(if $(filter eco2,$(REVISION)),check-models-release)

own-checks: finish handoff
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/*
