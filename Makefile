TOP := pochard_cde
CONFIG := signoff/$(TOP).toml

.PHONY: all ci test function early equiv-final signoff own-checks clean

all: finish picture-final

include tools/tools.mk
include tools/model.mk
include tools/bench.mk
include flow/flow.mk
include flow/handoff.mk
include tools/checks.mk

# landing checks: the testbench with coverage and mutants, the model, the layout through detailed routing and the
# ECO, the floorplan and scan targets, the constraints on the placed layout, and the routed netlist against the RTL
ci: function model finish check-floorplan early equiv-final

test: ci

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(LAYOUT_DIR)/2_place.def
	signoff run $(CONFIG) --early $(LAYOUT_DIR)/2_place.def --out build/signoff/early

equiv-final: $(LAYOUT_DIR)/6_final.v
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/6_final.v

# sign-off from a clean build: the command, then the project's own checks of the targets that it does not measure
signoff: finish handoff
	status=0; \
	signoff run $(CONFIG) --out build/signoff/$(TOP) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks: finish handoff
	status=0; \
	for check in check-floorplan check-clock check-cells scan-sim xprop-sim xprop-sim-netlist check-models; do \
		$(MAKE) $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/*
