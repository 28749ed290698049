TOP := pochard_cde
CONFIG := signoff/$(TOP).toml

.PHONY: all ci test function early equiv-final signoff own-checks clean

all: finish picture-final

include tools/tools.mk
include tools/model.mk
include tools/bench.mk
include flow/flow.mk
include flow/handoff.mk
include flow/column.mk
include tools/checks.mk

# landing checks: the testbench with coverage and mutants, the model, the layout through detailed routing and the
# ECO, the floorplan and scan targets, the constraints on the placed layout, and the routed netlist against the RTL
CI_BESIDE := function model finish
CI_AFTER := check-floorplan early equiv-final

# each target in a make of its own, the first three side by side, and the tally counts the targets that passed
ci:
	@mkdir -p build/ci
	@rm -f build/ci/*.result
	@for target in $(CI_BESIDE); do \
		{ $(MAKE) --no-print-directory $$target > build/ci/$$target.log 2>&1 && echo pass || echo FAIL; } \
			> build/ci/$$target.result & \
	done; \
	wait
	@for target in $(CI_AFTER); do \
		{ $(MAKE) --no-print-directory $$target > build/ci/$$target.log 2>&1 && echo pass || echo FAIL; } \
			> build/ci/$$target.result; \
	done
	@passed=0; failed=""; \
	for target in $(CI_BESIDE) $(CI_AFTER); do \
		echo "=== make $$target"; \
		cat build/ci/$$target.log; \
		if [ "$$(cat build/ci/$$target.result)" = pass ]; then passed=$$((passed + 1)); else failed="$$failed $$target"; fi; \
	done; \
	for target in $(CI_BESIDE) $(CI_AFTER); do \
		echo "$$(cat build/ci/$$target.result) $$target"; \
	done; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed$$failed"; \
	test -z "$$failed"

test: ci

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(LAYOUT_DIR)/2_place.def
	signoff run $(CONFIG) --early $(LAYOUT_DIR)/2_place.def --out build/signoff/early

# the synthesized netlist against the RTL, then the routed netlist against the synthesized one
equiv-final: $(LAYOUT_DIR)/6_final.v
	$(MAKE) equiv
	$(MAKE) equiv-layout EQUIV_LAYOUT_NETLIST=$(LAYOUT_DIR)/6_final.v

# sign-off from a clean build: the command, then the project's own checks of the targets that it does not measure
signoff: finish handoff
	status=0; \
	signoff run $(CONFIG) --out build/signoff/$(TOP) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks: finish handoff
	status=0; \
	for check in check-floorplan check-clock check-cells scan-sim xprop-sim xprop-sim-netlist check-models \
			check-column column-drc column-timing; do \
		$(MAKE) $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/*
