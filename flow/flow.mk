LAYOUT_TOP ?= pochard_cde
LAYOUT_DIR ?= build/pnr$(build_suffix)
LAYOUT_NETLIST ?= $(SYNTH_DIR)/$(LAYOUT_TOP).v
LAYOUT_SDC ?= constraints/$(LAYOUT_TOP).sdc
LAYOUT_BLOCK := flow/$(LAYOUT_TOP)
DOC_PICTURE := doc/layout$(build_suffix).png
SPARE_PICTURE := doc/spares$(grade_suffix)$(outline_suffix).png

include tools/pnr.mk

layout_env = NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) PNR_DIR=$(LAYOUT_DIR)
picture_env = QT_QPA_PLATFORM=offscreen BLOCK_SETUP=$(LAYOUT_BLOCK)/setup.tcl

LAYOUT_LIBRARY := flow/lib/stage.tcl flow/lib/reports.tcl flow/lib/flavours.tcl
# the row derivative's floorplan and clock have scripts of their own, and its settings change the grade's
OUTLINE_SETUP := $(if $(outline_suffix),$(LAYOUT_BLOCK)/setup$(outline_suffix).tcl)
FLOORPLAN_SCRIPT := $(LAYOUT_BLOCK)/floorplan$(outline_suffix).tcl
CLOCK_SCRIPT := $(LAYOUT_BLOCK)/clock$(outline_suffix).tcl
STAGE_INPUTS := $(LAYOUT_SDC) $(LAYOUT_BLOCK)/setup.tcl $(OUTLINE_SETUP) $(LAYOUT_LIBRARY) tools/pnr.mk tools/pnr_options.tcl

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(LAYOUT_BLOCK)/setup.tcl $(OUTLINE_SETUP) $(FLOORPLAN_SCRIPT) \
	$(LAYOUT_BLOCK)/scan_swap.tcl flow/lib/stage.tcl flow/lib/outline.tcl tools/pnr.mk tools/pnr_options.tcl
PLACE_INPUTS := $(STAGE_INPUTS) $(LAYOUT_BLOCK)/place.tcl $(LAYOUT_BLOCK)/spares.tcl $(LAYOUT_BLOCK)/scan_stitch.tcl
CLOCK_INPUTS := $(STAGE_INPUTS) $(CLOCK_SCRIPT)
GROUTE_INPUTS := $(STAGE_INPUTS) $(LAYOUT_BLOCK)/global_route.tcl
ROUTE_INPUTS := $(STAGE_INPUTS) $(LAYOUT_BLOCK)/route.tcl
ECO_INPUTS := $(STAGE_INPUTS) $(LAYOUT_BLOCK)/eco.tcl
FINISH_INPUTS := $(STAGE_INPUTS) $(LAYOUT_BLOCK)/finish.tcl

.PHONY: floorplan place clock groute route eco finish gds picture picture-doc picture-final check-floorplan check-clock worst-paths \
	check-cells power-sources layout-inputs leakage

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
clock: $(LAYOUT_DIR)/3_clock.odb
groute: $(LAYOUT_DIR)/4_groute.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/6_eco.odb
finish: $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.gds
gds: $(LAYOUT_DIR)/6_final.gds
picture: $(LAYOUT_DIR)/place.png
picture-doc: $(DOC_PICTURE) $(SPARE_PICTURE)
picture-final: $(LAYOUT_DIR)/final.png

# a stage is redone when the content of its inputs changes, whatever their dates; the inputs are made first where
# a rule makes them, as synthesis makes the netlist. Each make writes its own scratch copy, since two makes that ask
# for the same configuration at once wrote one scratch file together and left a stamp of neither, which rebuilt
# the stage.
.SECONDEXPANSION:
$(LAYOUT_DIR)/%.inputs: layout-inputs $$(INPUTS_$$*)
	@mkdir -p $(@D)
	@scratch=$@.$$$$.new; md5sum $(INPUTS_$*) > $$scratch && { cmp -s $$scratch $@ && rm $$scratch || mv $$scratch $@; }

INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_clock = $(CLOCK_INPUTS)
INPUTS_groute = $(GROUTE_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_eco = $(ECO_INPUTS)
INPUTS_finish = $(FINISH_INPUTS)

ifeq ($(REVISION),)
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.inputs
	$(layout_env) $(call run_layout,$(FLOORPLAN_SCRIPT),$(LAYOUT_DIR)/floorplan.log)

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/place.inputs
	$(layout_env) $(call run_layout,$(LAYOUT_BLOCK)/place.tcl,$(LAYOUT_DIR)/place.log)

$(LAYOUT_DIR)/3_clock.odb: $(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/clock.inputs
	$(layout_env) $(call run_layout,$(CLOCK_SCRIPT),$(LAYOUT_DIR)/clock.log)

# the global route stops the flow where it overflows or where timing is not nearly met
$(LAYOUT_DIR)/4_groute.odb: $(LAYOUT_DIR)/3_clock.odb $(LAYOUT_DIR)/groute.inputs
	$(layout_env) $(call run_layout,$(LAYOUT_BLOCK)/global_route.tcl,$(LAYOUT_DIR)/groute.log)

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/4_groute.odb $(LAYOUT_DIR)/route.inputs
	$(layout_env) $(call run_layout,$(LAYOUT_BLOCK)/route.tcl,$(LAYOUT_DIR)/route.log)

$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/eco.inputs
	$(layout_env) $(call run_layout,$(LAYOUT_BLOCK)/eco.tcl,$(LAYOUT_DIR)/eco.log)

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_eco.odb $(LAYOUT_DIR)/finish.inputs
	$(layout_env) $(call run_layout,$(LAYOUT_BLOCK)/finish.tcl,$(LAYOUT_DIR)/finish.log)

else ifeq ($(REVISION),eco2)
# revision 2: an all-layer change on the final database of the grade's revision 1, as make builds it, whose own base
# is checked against its digest; the change's routing holds every other net as revision 1 did
BASE_LAYOUT_DIR := build/pnr$(grade_suffix)_eco1
CHANGE_INPUTS := $(STAGE_INPUTS) $(LAYOUT_BLOCK)/change2.tcl $(LAYOUT_BLOCK)/change2_route.tcl \
	$(LAYOUT_BLOCK)/change2_finish.tcl $(LAYOUT_BLOCK)/change2_lib.tcl $(LAYOUT_BLOCK)/splice_routes.py \
	$(BASE_LAYOUT_DIR)/6_final.odb $(BASE_LAYOUT_DIR)/6_final.def
INPUTS_change = $(CHANGE_INPUTS)

.PHONY: base-layout

base-layout:
	$(MAKE) --no-print-directory REVISION=eco1 finish

$(BASE_LAYOUT_DIR)/6_final.odb $(BASE_LAYOUT_DIR)/6_final.def $(BASE_LAYOUT_DIR)/6_final.gds: base-layout

# the change is made again from the base, up to CHANGE_PASSES times, while a memory's extracted arrival or its gate's
# slew is off; each pass chooses those memories' feeds again with the errors that the passes before measured, and a
# pass that chooses as the one before ends the loop. The pass whose memory arrivals came nearest revision 1's stands,
# since two choices can take turns until the passes run out. A clock-pin slew over the limit in the pass that stands
# stops the build
CHANGE_PASSES := 6

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/change.inputs
	rm -rf $(LAYOUT_DIR)/change_feedback.tsv $(LAYOUT_DIR)/change_choice.tsv $(LAYOUT_DIR)/change_choice.before.tsv \
		$(LAYOUT_DIR)/change_over.txt $(LAYOUT_DIR)/change_best
	best=""; best_pass=""; finished=""; \
	for pass in $$(seq 1 $(CHANGE_PASSES)); do \
		test ! -f $(LAYOUT_DIR)/change_choice.tsv || mv $(LAYOUT_DIR)/change_choice.tsv $(LAYOUT_DIR)/change_choice.before.tsv; \
		CHANGE_PASS=$$pass BASE_DIR=$(BASE_LAYOUT_DIR) $(layout_env) \
			$(call run_layout,$(LAYOUT_BLOCK)/change2.tcl,$(LAYOUT_DIR)/change.log); \
		grep -h 'change 2: pass' $(LAYOUT_DIR)/change.log; \
		if cmp -s $(LAYOUT_DIR)/change_choice.tsv $(LAYOUT_DIR)/change_choice.before.tsv; then \
			echo "change 2: pass $$pass chose as the pass before, whose result stands"; break; \
		fi; \
		$(layout_env) $(call run_layout,$(LAYOUT_BLOCK)/change2_route.tcl,$(LAYOUT_DIR)/change_route.log); \
		python3 $(LAYOUT_BLOCK)/splice_routes.py --unrouted $(LAYOUT_DIR)/change_unrouted.def \
			--routed $(LAYOUT_DIR)/change_routed_scratch.def --nets $(LAYOUT_DIR)/change_nets.txt \
			--out $(LAYOUT_DIR)/change_routed.def || exit 1; \
		CHANGE_PASS=$$pass BASE_DIR=$(BASE_LAYOUT_DIR) $(layout_env) \
			$(call run_layout,$(LAYOUT_BLOCK)/change2_finish.tcl,$(LAYOUT_DIR)/change_finish.log); \
		grep -h 'change 2: pass' $(LAYOUT_DIR)/change_finish.log; \
		finished=$$pass; \
		worst=$$(sed -n 's/^change 2: pass [0-9]*, memory arrivals within \([0-9.]*\) ps.*/\1/p' $(LAYOUT_DIR)/change_finish.log); \
		test -n "$$worst" || { echo "change 2: pass $$pass reported no memory arrivals"; exit 1; }; \
		if [ -z "$$best" ] || awk "BEGIN { exit !($$worst < $$best) }"; then \
			best=$$worst; best_pass=$$pass; rm -rf $(LAYOUT_DIR)/change_best; mkdir $(LAYOUT_DIR)/change_best; \
			for file in $(LAYOUT_DIR)/6_final.* $(LAYOUT_DIR)/change_*; do \
				test -f $$file || continue; \
				case $$file in *.gds|*/change_feedback.tsv|*/change_choice.before.tsv) ;; \
				*) cp $$file $(LAYOUT_DIR)/change_best/ || exit 1 ;; esac; \
			done; \
		fi; \
		test -s $(LAYOUT_DIR)/change_again.txt || break; \
	done; \
	if [ "$$best_pass" != "$$finished" ]; then \
		echo "change 2: pass $$best_pass came nearest revision 1's memory arrivals, within $$best ps, and its result stands"; \
		cp $(LAYOUT_DIR)/change_best/* $(LAYOUT_DIR)/ || exit 1; \
	fi
	grep -h 'change 2:\|router violations' $(LAYOUT_DIR)/change.log $(LAYOUT_DIR)/change_finish.log
	@if test -s $(LAYOUT_DIR)/change_over.txt; then \
		echo "the change is over the clock-pin slew limit:"; \
		cat $(LAYOUT_DIR)/change_over.txt; exit 1; fi

else
# a metal revision: the grade's layout, built by make without the revision, is compared with the
# committed digest of the base that was made, and the change is made on its final database
BASE_LAYOUT_DIR := build/pnr$(grade_suffix)
CHANGE_INPUTS := $(STAGE_INPUTS) $(LAYOUT_BLOCK)/change1.tcl $(LAYOUT_BLOCK)/change_lib.tcl \
	$(LAYOUT_BLOCK)/change1_route.tcl $(LAYOUT_BLOCK)/change1_finish.tcl $(LAYOUT_BLOCK)/splice_routes.py \
	$(BASE_LAYOUT_DIR)/6_final.odb $(BASE_LAYOUT_DIR)/6_final.def
INPUTS_change = $(CHANGE_INPUTS)
INPUTS_base = $(BASE_LAYOUT_DIR)/6_final.def $(BASE_LAYOUT_DIR)/6_final.gds $(BASE_DIGEST) $(LAYOUT_BLOCK)/base_digest.py

.PHONY: base-layout

base-layout:
	$(MAKE) --no-print-directory REVISION= finish

$(BASE_LAYOUT_DIR)/6_final.odb $(BASE_LAYOUT_DIR)/6_final.def $(BASE_LAYOUT_DIR)/6_final.gds: base-layout

# the base layers, pins and outline of the rebuilt grade against the digest; a difference stops the revision
$(LAYOUT_DIR)/base.checked: $(LAYOUT_DIR)/base.inputs
	python3 $(LAYOUT_BLOCK)/base_digest.py --setup $(LAYOUT_BLOCK)/setup.tcl --def $(BASE_LAYOUT_DIR)/6_final.def \
		--gds $(BASE_LAYOUT_DIR)/6_final.gds --digest $(BASE_DIGEST) check > $(LAYOUT_DIR)/base_check.log 2>&1 \
		|| { grep -v '^pass' $(LAYOUT_DIR)/base_check.log | head -n 40; exit 1; }
	tail -n 1 $(LAYOUT_DIR)/base_check.log
	cp $(LAYOUT_DIR)/base_check.log $@

# the change on the base's final database, its routing in a session of its own in which every other net is held,
# the new wiring spliced into the change's DEF, and the revision's final database, netlist and parasitics from it
$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/base.checked $(LAYOUT_DIR)/change.inputs
	BASE_DIR=$(BASE_LAYOUT_DIR) $(layout_env) $(call run_layout,$(LAYOUT_BLOCK)/change1.tcl,$(LAYOUT_DIR)/change.log)
	$(layout_env) $(call run_layout,$(LAYOUT_BLOCK)/change1_route.tcl,$(LAYOUT_DIR)/change_route.log)
	python3 $(LAYOUT_BLOCK)/splice_routes.py --unrouted $(LAYOUT_DIR)/change_unrouted.def \
		--routed $(LAYOUT_DIR)/change_routed_scratch.def --nets $(LAYOUT_DIR)/change_nets.txt \
		--out $(LAYOUT_DIR)/change_routed.def
	$(layout_env) $(call run_layout,$(LAYOUT_BLOCK)/change1_finish.tcl,$(LAYOUT_DIR)/change_finish.log)
	grep -h 'change 1:\|router violations' $(LAYOUT_DIR)/change.log $(LAYOUT_DIR)/change_finish.log
endif

# each stage writes its DEF beside its database, and the last one the routed netlist too
$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb
	@test -f $@

$(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb
	@test -f $@

# the kit's cell layouts merged under the final DEF; the memories have no layout and stay empty
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.def flow/lib/merge_gds.py $(LAYOUT_BLOCK)/setup.tcl
	python3 flow/lib/merge_gds.py --setup $(LAYOUT_BLOCK)/setup.tcl --def $< --gds $@ > $(LAYOUT_DIR)/gds.log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/gds.log; rm -f $@; exit 1; }

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/2_place.def flow/lib/picture.tcl
	$(picture_env) DEF=$< IMAGE=$@ openroad -no_splash -no_init -threads 4 -exit flow/lib/picture.tcl \
		> $(LAYOUT_DIR)/picture.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/picture.log; exit 1; }

# the picture of each grade's final layout in the readme, committed
$(DOC_PICTURE): $(LAYOUT_DIR)/6_final.def flow/lib/picture.tcl
	$(picture_env) DEF=$< IMAGE=$@ IMAGE_WIDTH=720 openroad -no_splash -no_init -threads 4 -exit flow/lib/picture.tcl \
		> $(LAYOUT_DIR)/picture_doc.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/picture_doc.log; exit 1; }

# the spare groups over the placed layout, committed beside the layout pictures
$(SPARE_PICTURE): $(LAYOUT_DIR)/2_place.def $(LAYOUT_BLOCK)/spare_picture.py $(LAYOUT_BLOCK)/check_floorplan.py
	QT_QPA_PLATFORM=offscreen python3 $(LAYOUT_BLOCK)/spare_picture.py --setup $(LAYOUT_BLOCK)/setup.tcl --def $< \
		--image $@ --width 720

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/6_final.def flow/lib/picture.tcl
	$(picture_env) DEF=$< IMAGE=$@ openroad -no_splash -no_init -threads 4 -exit flow/lib/picture.tcl \
		> $(LAYOUT_DIR)/picture_final.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/picture_final.log; exit 1; }

# the floorplan and scan targets, and the outline, pins, macros, power grid and scan chains of release 1.0, which
# every grade keeps; the record was written by the same script from the placed DEF of release 1.0
FLOORPLAN_RECORD := $(LAYOUT_BLOCK)/$(if $(outline_suffix),row,release)_floorplan.json

CHECK_FLOORPLAN_DEF ?= $(LAYOUT_DIR)/2_place.def

check-floorplan: $(CHECK_FLOORPLAN_DEF)
	python3 $(LAYOUT_BLOCK)/check_floorplan.py --setup $(LAYOUT_BLOCK)/setup.tcl --def $(CHECK_FLOORPLAN_DEF) \
		--reference $(FLOORPLAN_RECORD)

# insertion over the registers and memories, skew over them and over every clock pin with the clock gates, each
# memory clock pin, and the memories' lead, at each corner; the clock port has an ideal edge, as in the timing
# models; CHECK_CLOCK_STAGE names another database to check, and CHECK_CLOCK_DIR another folder for the logs
CHECK_CLOCK_STAGE ?= 6_final
CHECK_CLOCK_SDC := $(LAYOUT_DIR)/ideal_clock_edge.sdc
CHECK_CLOCK_DIR ?= $(LAYOUT_DIR)

$(CHECK_CLOCK_SDC): $(LAYOUT_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

check-clock: $(LAYOUT_DIR)/$(CHECK_CLOCK_STAGE).odb $(CHECK_CLOCK_SDC)
	@mkdir -p $(CHECK_CLOCK_DIR)
	for corner in SS TT FF; do \
		$(layout_env) SDC=$(CHECK_CLOCK_SDC) STAGE=$(CHECK_CLOCK_STAGE) CORNER=$$corner REPORT_DIR=$(CHECK_CLOCK_DIR) \
			$(call run_layout,$(LAYOUT_BLOCK)/check_clock.tcl,$(CHECK_CLOCK_DIR)/check_clock.$$corner.log) || exit 1; \
	done

# SLVT share and utilization of the final layout
CHECK_CELLS_DEF ?= $(LAYOUT_DIR)/6_final.def
check-cells: $(CHECK_CELLS_DEF)
	python3 $(LAYOUT_BLOCK)/check_cells.py --setup $(LAYOUT_BLOCK)/setup.tcl --def $(CHECK_CELLS_DEF)

# spare cells: the placed layout alone, which CI checks on both grades, and the final one against it, with the spare
# flops' clock arrivals at SS from the final parasitics; spare-list also writes the list for the hand-off
.PHONY: check-spares check-spares-placed spare-list
SPARES_CORNER := SS
SPARES_ARRIVALS := $(LAYOUT_DIR)/6_final.spare_arrivals.$(SPARES_CORNER).txt
check_spares = python3 $(LAYOUT_BLOCK)/check_spares.py --setup $(LAYOUT_BLOCK)/setup.tcl

check-spares-placed: $(LAYOUT_DIR)/2_place.def
	$(check_spares) --def $(LAYOUT_DIR)/2_place.def

SPARES_PLACED_DEF ?= $(LAYOUT_DIR)/2_place.def

check-spares: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(SPARES_PLACED_DEF)
	$(layout_env) STAGE=6_final CORNER=$(SPARES_CORNER) ARRIVALS=$(SPARES_ARRIVALS) \
		$(call run_layout,$(LAYOUT_BLOCK)/spare_arrivals.tcl,$(LAYOUT_DIR)/spare_arrivals.$(SPARES_CORNER).log)
	$(check_spares) --def $(LAYOUT_DIR)/6_final.def --placed $(SPARES_PLACED_DEF) --arrivals $(SPARES_ARRIVALS) \
		$(SPARE_CHANGE_OPTION) $(SPARE_LIST_OPTION)

spare-list: SPARE_LIST_OPTION = --list $(LAYOUT_DIR)/spares.csv
spare-list: check-spares

# the base of metal revision 1 by digest: cells by tile, pins and outline of the final DEF, and each layer of the
# hand-off GDS; check-base fails where a rebuilt base differs on any layer but M2 to M7 and V1 to V6
.PHONY: base-digest check-base
BASE_DIGEST := eco/base_digest$(grade_suffix).json
BASE_DEF ?= $(LAYOUT_DIR)/6_final.def
BASE_GDS ?= $(HANDOFF_DIR)/$(LAYOUT_TOP)$(grade_suffix).gds
base_digest = python3 $(LAYOUT_BLOCK)/base_digest.py --setup $(LAYOUT_BLOCK)/setup.tcl --def $(BASE_DEF) \
	--gds $(BASE_GDS) --digest $(BASE_DIGEST)

base-digest: $$(BASE_DEF) $$(BASE_GDS) $(LAYOUT_BLOCK)/base_digest.py
	$(base_digest) write

check-base: $$(BASE_DEF) $$(BASE_GDS) $(LAYOUT_BLOCK)/base_digest.py
	$(base_digest) check

# feed points of the supply rails for the sign-off IR check, where the chip's M8 straps cross the final layout's M7 pins
power-sources: $(LAYOUT_DIR)/6_final.def signoff/power_sources.py
	python3 signoff/power_sources.py --def $< --out signoff/$(LAYOUT_TOP)$(outline_suffix).power.toml

# the worst clk paths of each mode at SS and FF, with the parasitics of the last whole sign-off run where it left them
WORST_PATHS_DIR ?= build/worst_paths$(build_suffix)
WORST_PATHS_SPEF ?= build/signoff/$(LAYOUT_TOP)$(build_suffix)/parasitics
# the functional setup paths are also summed up by register group over this window above the worst
WORST_PATHS_WINDOW ?= 74
WORST_PATHS_RUNS := func:SS:max:5 func:FF:min:5 shift:SS:max:3 shift:FF:min:3

worst-paths: $(LAYOUT_DIR)/6_final.odb flow/pochard_cde/worst_paths.tcl flow/pochard_cde/worst_paths.py \
		flow/pochard_cde/endpoint_groups.py
	@mkdir -p $(WORST_PATHS_DIR)
	@for run in $(WORST_PATHS_RUNS); do \
		mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; check=$${rest%%:*}; count=$${rest#*:}; \
		spef=$(WORST_PATHS_SPEF)/$$corner.spef; [ -f $$spef ] || spef=$(LAYOUT_DIR)/6_final.spef; \
		report=$(WORST_PATHS_DIR)/$$mode.$$corner.$$check.rpt; \
		$(layout_env) SIGNOFF_MODE=$$mode CORNER=$$corner CHECK=$$check COUNT=$$count SPEF=$$spef REPORT=$$report \
			ENDPOINTS=$(WORST_PATHS_DIR)/$$mode.$$corner.$$check.endpoints ENDPOINT_WINDOW=$(WORST_PATHS_WINDOW) \
			$(call run_layout,$(LAYOUT_BLOCK)/worst_paths.tcl,$(WORST_PATHS_DIR)/$$mode.$$corner.$$check.log) || exit 1; \
		python3 $(LAYOUT_BLOCK)/worst_paths.py $$report \
			--title "$$mode, $$check paths at $$corner, parasitics $$spef" || exit 1; \
		if [ $$mode:$$check = func:max ]; then \
			python3 $(LAYOUT_BLOCK)/endpoint_groups.py $(WORST_PATHS_DIR)/$$mode.$$corner.$$check.endpoints \
				--window $(WORST_PATHS_WINDOW) || exit 1; \
		fi; \
	done | tee $(WORST_PATHS_DIR)/summary.txt

# demand on the bus's layers over the span of the bus pins, from the global route's guides, against the tracks that
# the supply straps leave free
.PHONY: bus-congestion
bus-congestion: $(LAYOUT_DIR)/4_groute.odb $(LAYOUT_DIR)/6_final.def $(LAYOUT_BLOCK)/write_guides.tcl \
		$(LAYOUT_BLOCK)/bus_congestion.py
	PNR_DIR=$(LAYOUT_DIR) GUIDES=$(LAYOUT_DIR)/4_groute.guides \
		$(call run_layout,$(LAYOUT_BLOCK)/write_guides.tcl,$(LAYOUT_DIR)/guides.log)
	python3 $(LAYOUT_BLOCK)/bus_congestion.py --guides $(LAYOUT_DIR)/4_groute.guides --def $(LAYOUT_DIR)/6_final.def \
		--adjustment 0.10 | tee $(LAYOUT_DIR)/bus_congestion.txt

# leakage of the final layout at TT, the corner of sign-off's power figure, by flavour, with the macros apart
LEAKAGE_CORNER ?= TT
leakage: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_BLOCK)/leakage.tcl
	$(layout_env) CORNER=$(LEAKAGE_CORNER) REPORT=$(LAYOUT_DIR)/leakage.$(LEAKAGE_CORNER).txt \
		$(call run_layout,$(LAYOUT_BLOCK)/leakage.tcl,$(LAYOUT_DIR)/leakage.$(LEAKAGE_CORNER).log)
	@cat $(LAYOUT_DIR)/leakage.$(LEAKAGE_CORNER).txt

# idle power at TT, from the activity of an idle block on the routed netlist with its parasitics, by kind of cell and
# with the edges at each macro clock pin; revision 2 fails where a macro clock pin toggles in idle or where it saves
# less than its grade's figure against revision 1's own result
.PHONY: idle-power
IDLE_DIR ?= build/idle_power$(build_suffix)
IDLE_NETLIST ?= $(LAYOUT_DIR)/6_final.v
IDLE_SPEF ?= $(LAYOUT_DIR)/6_final.spef
IDLE_NAME ?= $(LAYOUT_TOP)$(build_suffix)
IDLE_BASE := build/idle_power$(grade_suffix)_eco1/idle_power.json
IDLE_SAVING_1350 := 45
IDLE_SAVING_1500 := 50
IDLE_CHECKS := $(if $(filter eco2,$(REVISION)),--base $(IDLE_BASE) --saving-mw $(IDLE_SAVING_$(GRADE)))$(if $(outline_suffix), --no-macro-edges)

$(IDLE_DIR)/pins.saif $(IDLE_DIR)/kinds.tsv $(IDLE_DIR)/edges.json &: $(IDLE_DIR)/idle.saif $(IDLE_NETLIST) \
		$(LAYOUT_BLOCK)/idle_power.py
	python3 $(LAYOUT_BLOCK)/idle_power.py activity --netlist $(IDLE_NETLIST) --top $(LAYOUT_TOP) \
		--saif $(IDLE_DIR)/idle.saif --out $(IDLE_DIR)/pins.saif --kinds $(IDLE_DIR)/kinds.tsv \
		--edges $(IDLE_DIR)/edges.json

$(IDLE_DIR)/power.tsv: $(IDLE_NETLIST) $(IDLE_SPEF) $(IDLE_DIR)/pins.saif $(LAYOUT_SDC) $(LAYOUT_BLOCK)/idle_power.tcl \
		$(LAYOUT_BLOCK)/setup.tcl
	SIGNOFF_MODE=func NETLIST=$(IDLE_NETLIST) SPEF=$(IDLE_SPEF) SDC=$(LAYOUT_SDC) SAIF=$(IDLE_DIR)/pins.saif \
		SAIF_SCOPE=idle_tb/dut ROWS=$@.part sta -no_init -threads 4 -exit $(LAYOUT_BLOCK)/idle_power.tcl \
		> $(IDLE_DIR)/power.log 2>&1 || { tail -n 30 $(IDLE_DIR)/power.log; exit 1; }
	mv $@.part $@

ifeq ($(REVISION),eco2)
$(IDLE_BASE):
	$(MAKE) --no-print-directory REVISION=eco1 idle-power

idle-power: $(IDLE_BASE)
endif

idle-power: $(IDLE_DIR)/power.tsv $(IDLE_DIR)/pins.saif $(IDLE_DIR)/kinds.tsv $(IDLE_DIR)/edges.json
	@python3 $(LAYOUT_BLOCK)/idle_power.py report --name "$(IDLE_NAME)" --netlist $(IDLE_NETLIST) --spef $(IDLE_SPEF) \
		--power $< --power-log $(IDLE_DIR)/power.log --pins $(IDLE_DIR)/pins.saif --kinds $(IDLE_DIR)/kinds.tsv \
		--edges $(IDLE_DIR)/edges.json --sim-log $(IDLE_DIR)/sim.log --out $(IDLE_DIR)/idle_power.txt \
		--result $(IDLE_DIR)/idle_power.json $(IDLE_CHECKS)
