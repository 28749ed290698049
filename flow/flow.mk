LAYOUT_TOP ?= pochard_cde
LAYOUT_DIR ?= build/pnr
LAYOUT_NETLIST ?= build/synth/$(LAYOUT_TOP).v
LAYOUT_SDC ?= constraints/$(LAYOUT_TOP).sdc
LAYOUT_BLOCK := flow/$(LAYOUT_TOP)

include tools/pnr.mk

layout_env = NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) PNR_DIR=$(LAYOUT_DIR)

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(LAYOUT_BLOCK)/setup.tcl $(LAYOUT_BLOCK)/floorplan.tcl \
	$(LAYOUT_BLOCK)/scan_swap.tcl flow/lib/stage.tcl flow/lib/outline.tcl tools/pnr.mk
PLACE_INPUTS := $(LAYOUT_SDC) $(LAYOUT_BLOCK)/setup.tcl $(LAYOUT_BLOCK)/place.tcl $(LAYOUT_BLOCK)/scan_stitch.tcl \
	flow/lib/stage.tcl flow/lib/reports.tcl tools/pnr.mk
CLOCK_INPUTS := $(LAYOUT_SDC) $(LAYOUT_BLOCK)/setup.tcl $(LAYOUT_BLOCK)/clock.tcl flow/lib/stage.tcl flow/lib/reports.tcl \
	tools/pnr.mk

.PHONY: floorplan place clock picture check-floorplan layout-inputs

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
clock: $(LAYOUT_DIR)/3_clock.odb
picture: $(LAYOUT_DIR)/place.png

# a stage is redone when the content of its inputs changes, whatever their dates
$(LAYOUT_DIR)/%.inputs: layout-inputs
	@mkdir -p $(@D)
	@md5sum $(INPUTS_$*) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_clock = $(CLOCK_INPUTS)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.inputs
	$(layout_env) $(call run_layout,$(LAYOUT_BLOCK)/floorplan.tcl,$(LAYOUT_DIR)/floorplan.log)

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/place.inputs
	$(layout_env) $(call run_layout,$(LAYOUT_BLOCK)/place.tcl,$(LAYOUT_DIR)/place.log)

$(LAYOUT_DIR)/3_clock.odb: $(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/clock.inputs
	$(layout_env) $(call run_layout,$(LAYOUT_BLOCK)/clock.tcl,$(LAYOUT_DIR)/clock.log)

# each stage writes its DEF beside its database
$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb
	@test -f $@

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/2_place.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen BLOCK_SETUP=$(LAYOUT_BLOCK)/setup.tcl DEF=$(LAYOUT_DIR)/2_place.def IMAGE=$@ \
		openroad -no_splash -no_init -threads 4 -exit flow/lib/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/picture.log; exit 1; }

check-floorplan: $(LAYOUT_DIR)/2_place.def
	python3 $(LAYOUT_BLOCK)/check_floorplan.py --setup $(LAYOUT_BLOCK)/setup.tcl --def $(LAYOUT_DIR)/2_place.def
