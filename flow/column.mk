# COLUMN_SHIFT=N moves copy N (0 is the northmost) east by one bus track, to see the checks fail; such a column
# is built in a folder of its own
COLUMN_SHIFT ?=
column_shift = $(if $(COLUMN_SHIFT),--shift $(COLUMN_SHIFT))

COLUMN_DIR ?= build/column$(build_suffix)$(if $(COLUMN_SHIFT),_shift$(COLUMN_SHIFT))
COLUMN_COPIES ?= 8
COLUMN_LEF = $(HANDOFF_BASE).lef
COLUMN_VIEW = $(HANDOFF_BASE).gds
COLUMN_GDS = $(COLUMN_DIR)/$(LAYOUT_TOP)_column.gds
COLUMN_PAIR = $(COLUMN_DIR)/$(LAYOUT_TOP)_pair.gds
COLUMN_DECK ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
COLUMN_SCRIPTS := flow/column/views.py flow/column/build_column.py
COLUMN_SETUP = $(LAYOUT_BLOCK)/setup.tcl

# the seam is checked this far on each side
SEAM_REACH ?= 3.0

.PHONY: column check-column column-drc

column: $(COLUMN_GDS)

$(COLUMN_GDS): $(COLUMN_LEF) $(COLUMN_VIEW) $(COLUMN_SCRIPTS)
	python3 flow/column/build_column.py --setup $(COLUMN_SETUP) --lef $(COLUMN_LEF) --gds $(COLUMN_VIEW) \
		--copies $(COLUMN_COPIES) $(column_shift) --out $@

$(COLUMN_PAIR): $(COLUMN_LEF) $(COLUMN_VIEW) $(COLUMN_SCRIPTS)
	python3 flow/column/build_column.py --setup $(COLUMN_SETUP) --lef $(COLUMN_LEF) --gds $(COLUMN_VIEW) \
		--copies 2 $(column_shift) --out $@

check-column: $(COLUMN_GDS) flow/column/check_column.py
	python3 flow/column/check_column.py --setup $(COLUMN_SETUP) --lef $(COLUMN_LEF) --column $(COLUMN_GDS) \
		--deck $(COLUMN_DECK) > $(COLUMN_DIR)/check_column.log 2>&1; status=$$?; cat $(COLUMN_DIR)/check_column.log; \
		exit $$status

column-drc: $(COLUMN_PAIR) $(COLUMN_VIEW) flow/column/seam_drc.py
	python3 flow/column/seam_drc.py --setup $(COLUMN_SETUP) --deck $(COLUMN_DECK) --pair $(COLUMN_PAIR) \
		--single $(COLUMN_VIEW) --reach $(SEAM_REACH) --out $(COLUMN_DIR)/drc > $(COLUMN_DIR)/column_drc.log 2>&1; \
		status=$$?; cat $(COLUMN_DIR)/column_drc.log; exit $$status
