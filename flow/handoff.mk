HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SDC := $(HANDOFF_WORK)/$(LAYOUT_TOP).sdc
HANDOFF_BASE := $(HANDOFF_DIR)/$(LAYOUT_TOP)
FINAL := $(LAYOUT_DIR)/6_final
FINAL_INPUTS := $(FINAL).odb $(FINAL).spef $(LAYOUT_BLOCK)/setup.tcl flow/lib/stage.tcl

HANDOFF_VIEWS := $(HANDOFF_BASE).lef $(HANDOFF_BASE).gds $(HANDOFF_BASE).v $(HANDOFF_BASE).spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).lib $(HANDOFF_BASE)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE).$(mode).sdc)

.PHONY: handoff check-models

handoff: $(HANDOFF_VIEWS)

$(FINAL).spef: $(FINAL).odb
	@test -f $@

# the timing models are written without the port drivers, since the clock port's driver would be counted into
# every arc
$(HANDOFF_SDC): $(LAYOUT_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# the clock insertion tables come out without the constraints' derates, which the port arcs carry, so they are
# scaled by the derates of the constraints (5% early and late)
MODEL_DERATE_EARLY := 0.95
MODEL_DERATE_LATE := 1.05

$(HANDOFF_WORK)/$(LAYOUT_TOP)_%.lib: $(FINAL_INPUTS) $(HANDOFF_SDC) $(LAYOUT_BLOCK)/timing_model.tcl
	PNR_DIR=$(LAYOUT_DIR) SDC=$(HANDOFF_SDC) SIGNOFF_MODE=func CORNER=$* MODEL=$@ \
		$(call run_layout,$(LAYOUT_BLOCK)/timing_model.tcl,$(HANDOFF_WORK)/timing_model_$*.log)

.PRECIOUS: $(HANDOFF_WORK)/$(LAYOUT_TOP)_%.lib

$(HANDOFF_BASE)_%.lib: $(HANDOFF_WORK)/$(LAYOUT_TOP)_%.lib $(LAYOUT_BLOCK)/derate_model.py
	python3 $(LAYOUT_BLOCK)/derate_model.py $< $@ --early $(MODEL_DERATE_EARLY) --late $(MODEL_DERATE_LATE)

$(HANDOFF_BASE).lef: $(FINAL_INPUTS) $(LAYOUT_BLOCK)/abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	PNR_DIR=$(LAYOUT_DIR) ABSTRACT=$@ $(call run_layout,$(LAYOUT_BLOCK)/abstract.tcl,$(HANDOFF_WORK)/abstract.log)

$(HANDOFF_BASE).%.sdc: $(FINAL_INPUTS) $(LAYOUT_SDC) $(LAYOUT_BLOCK)/mode_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	PNR_DIR=$(LAYOUT_DIR) SDC=$(LAYOUT_SDC) SIGNOFF_MODE=$* MODE_SDC=$@ \
		$(call run_layout,$(LAYOUT_BLOCK)/mode_sdc.tcl,$(HANDOFF_WORK)/mode_sdc_$*.log)

$(HANDOFF_BASE).gds: $(FINAL).gds
	cp $< $@

$(HANDOFF_BASE).v: $(FINAL).v
	cp $< $@

# the kit has one set of extraction rules, so every corner takes the same parasitics
$(HANDOFF_BASE).spef: $(FINAL).spef
	cp $< $@

$(HANDOFF_BASE)_%.spef: $(HANDOFF_BASE).spef
	ln -sf $(notdir $<) $@

# port timing and clock insertion of each model against the routed layout's own timing at that corner;
# MODEL_DIR names another folder of models to check
MODEL_DIR ?= $(HANDOFF_DIR)
MODEL_LIMIT := 10

$(HANDOFF_DIR)/check/layout_%.tsv: $(FINAL_INPUTS) $(HANDOFF_SDC) $(LAYOUT_BLOCK)/layout_timing.tcl \
		flow/lib/port_timing.tcl
	@mkdir -p $(@D)
	PNR_DIR=$(LAYOUT_DIR) SDC=$(HANDOFF_SDC) SIGNOFF_MODE=func CORNER=$* ROWS=$@ \
		$(call run_layout,$(LAYOUT_BLOCK)/layout_timing.tcl,$(@D)/layout_$*.log)

$(MODEL_DIR)/check/model_%.tsv: $(MODEL_DIR)/$(LAYOUT_TOP)_%.lib $(HANDOFF_BASE).v $(HANDOFF_SDC) \
		$(LAYOUT_BLOCK)/model_timing.tcl flow/lib/port_timing.tcl
	@mkdir -p $(@D)
	MODEL=$< NETLIST=$(HANDOFF_BASE).v SDC=$(HANDOFF_SDC) SIGNOFF_MODE=func ROWS=$@ \
		sta -no_init -exit $(LAYOUT_BLOCK)/model_timing.tcl > $(@D)/model_$*.log 2>&1 \
		|| { tail -n 30 $(@D)/model_$*.log; exit 1; }

check-models: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/check/layout_$(corner).tsv \
		$(MODEL_DIR)/check/model_$(corner).tsv)
	python3 $(LAYOUT_BLOCK)/check_models.py --layout $(HANDOFF_DIR)/check --model $(MODEL_DIR)/check \
		--limit $(MODEL_LIMIT) $(HANDOFF_CORNERS)
