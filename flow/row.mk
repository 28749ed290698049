# the row derivative: copies abutted west to east, copy 0 the westmost; its targets run with OUTLINE=row, as
# make check-row-row

# ROW_SHIFT=N moves copy N north by one track of the first bus pin layer, to see the checks fail; such a row is
# built in folders of its own
ROW_SHIFT ?=
row_shift = $(if $(ROW_SHIFT),--shift $(ROW_SHIFT))
row_shift_suffix = $(if $(ROW_SHIFT),_shift$(ROW_SHIFT))

ROW_DIR ?= build/row$(build_suffix)$(row_shift_suffix)
ROW_COPIES ?= 8
ROW_LEF = $(HANDOFF_BASE).lef
ROW_VIEW = $(HANDOFF_BASE).gds
ROW_GDS = $(ROW_DIR)/$(LAYOUT_TOP)_row.gds
ROW_PAIR = $(ROW_DIR)/$(LAYOUT_TOP)_pair.gds
ROW_DECK ?= $(COLUMN_DECK)
ROW_SETUP = $(LAYOUT_BLOCK)/setup.tcl
ROW_SCRIPTS := flow/row/row_views.py flow/row/build_row.py flow/column/views.py $(LAYOUT_BLOCK)/setup.tcl \
	$(OUTLINE_SETUP)

# the chip's M8 straps run east to west over the row, one of each rail every 20 um, VDD from y = 10 um and VSS from
# y = 20 um, as the feed points of the grades' IR analysis
ROW_FEED_PITCH ?= 20
ROW_FEED_VDD ?= 10
ROW_FEED_VSS ?= 20

.PHONY: row check-row row-drc row-timing

row: $(ROW_GDS)

$(ROW_GDS): $(ROW_LEF) $(ROW_VIEW) $(ROW_SCRIPTS)
	python3 flow/row/build_row.py --setup $(ROW_SETUP) --lef $(ROW_LEF) --gds $(ROW_VIEW) \
		--copies $(ROW_COPIES) $(row_shift) --out $@

$(ROW_PAIR): $(ROW_LEF) $(ROW_VIEW) $(ROW_SCRIPTS)
	python3 flow/row/build_row.py --setup $(ROW_SETUP) --lef $(ROW_LEF) --gds $(ROW_VIEW) \
		--copies 2 $(row_shift) --out $@

check-row: $(ROW_GDS) flow/row/check_row.py flow/column/check_column.py
	python3 flow/row/check_row.py --setup $(ROW_SETUP) --lef $(ROW_LEF) --row $(ROW_GDS) --deck $(ROW_DECK) \
		--feed-pitch $(ROW_FEED_PITCH) --feed-vdd $(ROW_FEED_VDD) --feed-vss $(ROW_FEED_VSS) \
		> $(ROW_DIR)/check_row.log 2>&1; status=$$?; cat $(ROW_DIR)/check_row.log; exit $$status

row-drc: $(ROW_PAIR) $(ROW_VIEW) flow/row/row_drc.py flow/column/seam_drc.py
	python3 flow/row/row_drc.py --setup $(ROW_SETUP) --deck $(ROW_DECK) --pair $(ROW_PAIR) --single $(ROW_VIEW) \
		--reach $(SEAM_REACH) --out $(ROW_DIR)/drc > $(ROW_DIR)/row_drc.log 2>&1; \
		status=$$?; cat $(ROW_DIR)/row_drc.log; exit $$status

# the through bus from copy 0 to copy 1 at the slow and fast corners, timed from the models and flat from the routed
# netlist and parasitics of both copies, over a sweep of the offset of copy 1's clock against copy 0's; the pair's
# netlist joins each bit by name, so the joins are first read from the abstract as the row places it
ROW_TIMING_DIR ?= build/row_timing$(build_suffix)$(row_shift_suffix)
ROW_NETLIST = $(HANDOFF_BASE).v
ROW_SPEF = $(HANDOFF_BASE).spef
ROW_FUNC_SDC = $(HANDOFF_BASE).func.sdc
# the models are $(ROW_MODELS)_SS.lib and so on
ROW_MODELS = $(HANDOFF_BASE)
ROW_TIMING_CORNERS := SS FF
ROW_TIMING_OFFSETS ?= -400 -350 -300 -200 -100 -50 0 25 50 75 100
ROW_TIMING_LIMIT := $(COLUMN_TIMING_LIMIT)
ROW_TIMING_JOINS := $(ROW_TIMING_DIR)/joins.tsv
ROW_TIMING_TOP := $(ROW_TIMING_DIR)/$(LAYOUT_TOP)_pair.v
ROW_TIMING_PARASITICS := $(ROW_TIMING_DIR)/$(LAYOUT_TOP)_pair.spef
ROW_TIMING_SCRIPTS := flow/column/column.tcl flow/column/constraints.tcl $(ROW_FUNC_SDC)
row_timing_env = BLOCK_SETUP=$(LAYOUT_BLOCK)/setup.tcl COLUMN_TOP=$(ROW_TIMING_TOP) SKEWS="$(ROW_TIMING_OFFSETS)" \
	COLUMN_FUNC_SDC=$(ROW_FUNC_SDC)

$(ROW_TIMING_JOINS): $(ROW_LEF) flow/row/seam_joins.py flow/row/check_row.py $(ROW_SCRIPTS)
	@mkdir -p $(@D)
	python3 flow/row/seam_joins.py --setup $(ROW_SETUP) --lef $(ROW_LEF) $(row_shift) --out $@.new
	mv $@.new $@

$(ROW_TIMING_TOP) $(ROW_TIMING_PARASITICS) &: $(ROW_TIMING_JOINS) $(ROW_NETLIST) $(ROW_SPEF) \
		flow/column/column_views.tcl flow/lib/port_timing.tcl $(LAYOUT_BLOCK)/setup.tcl
	$(row_timing_env) NETLIST=$(ROW_NETLIST) SPEF=$(ROW_SPEF) COLUMN_PARASITICS=$(ROW_TIMING_PARASITICS) \
		tclsh flow/column/column_views.tcl

$(ROW_TIMING_DIR)/model_%.tsv: $(ROW_MODELS)_%.lib $(ROW_TIMING_TOP) flow/column/model_timing.tcl \
		$(ROW_TIMING_SCRIPTS)
	$(row_timing_env) MODEL=$< ROWS=$@ \
		sta -no_init -exit flow/column/model_timing.tcl > $(ROW_TIMING_DIR)/model_$*.log 2>&1 \
		|| { tail -n 30 $(ROW_TIMING_DIR)/model_$*.log; exit 1; }

$(ROW_TIMING_DIR)/flat_%.tsv: $(ROW_NETLIST) $(ROW_SPEF) $(ROW_TIMING_TOP) $(ROW_TIMING_PARASITICS) \
		flow/column/flat_timing.tcl $(ROW_TIMING_SCRIPTS) $(LAYOUT_BLOCK)/setup.tcl flow/lib/stage.tcl
	$(row_timing_env) CORNER=$* NETLIST=$(ROW_NETLIST) SPEF=$(ROW_SPEF) \
		COLUMN_PARASITICS=$(ROW_TIMING_PARASITICS) ROWS=$@ \
		$(call run_layout,flow/column/flat_timing.tcl,$(ROW_TIMING_DIR)/flat_$*.log)

row-timing: $(foreach corner,$(ROW_TIMING_CORNERS),$(ROW_TIMING_DIR)/model_$(corner).tsv \
		$(ROW_TIMING_DIR)/flat_$(corner).tsv) flow/row/row_table.py
	python3 flow/row/row_table.py --folder $(ROW_TIMING_DIR) --joins $(ROW_TIMING_JOINS) \
		--corners $(ROW_TIMING_CORNERS) --limit $(ROW_TIMING_LIMIT) --out $(ROW_TIMING_DIR)/row.txt
