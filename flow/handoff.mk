HANDOFF_DIR ?= build/handoff$(build_suffix)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SDC := $(HANDOFF_WORK)/$(LAYOUT_TOP).sdc
HANDOFF_BASE := $(HANDOFF_DIR)/$(LAYOUT_TOP)$(build_suffix)
HANDOFF_MODELS := $(HANDOFF_CORNERS) $(addprefix shift_,$(HANDOFF_CORNERS))
FINAL := $(LAYOUT_DIR)/6_final
FINAL_INPUTS := $(FINAL).odb $(FINAL).spef $(LAYOUT_BLOCK)/setup.tcl flow/lib/stage.tcl

HANDOFF_VIEWS := $(HANDOFF_BASE).lef $(HANDOFF_BASE).gds $(HANDOFF_BASE).v $(HANDOFF_BASE).spef \
	$(foreach model,$(HANDOFF_MODELS),$(HANDOFF_BASE)_$(model).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE).$(mode).sdc) $(HANDOFF_BASE).spares.csv
ifneq ($(REVISION),)
HANDOFF_VIEWS += $(HANDOFF_BASE).masks.txt
endif

.PHONY: handoff check-models

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/MANIFEST

# each view records the commit that it is built from, marked -dirty where the tree holds uncommitted changes, since
# make rebuilds only the views whose inputs changed
dirty_mark = $(if $(shell git status --porcelain 2>/dev/null),-dirty)
view_commit = $(or $(shell git rev-parse HEAD 2>/dev/null),unknown)$(dirty_mark)
record_commit = @mkdir -p $(HANDOFF_WORK)/commit && echo $(view_commit) > $(HANDOFF_WORK)/commit/$(@F)

# name, size, checksum and commit of every view
# a view that was built before commits were recorded shows its commit as unknown
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS)
	{ printf 'file\tbytes\tsha256\tcommit\n'; \
	for view in $(sort $(notdir $^)); do \
		bytes=$$(stat -L -c %s $(HANDOFF_DIR)/$$view) && sum=$$(sha256sum $(HANDOFF_DIR)/$$view) || exit 1; \
		commit=$$(cat $(HANDOFF_WORK)/commit/$$view 2>/dev/null || echo unknown); \
		printf '%s\t%s\t%s\t%s\n' $$view $$bytes $${sum%% *} $$commit; \
	done; } > $@.new
	mv $@.new $@

$(FINAL).spef: $(FINAL).odb
	@test -f $@

# the timing models are written without the port drivers, since the clock port's driver would be counted into
# every arc
$(HANDOFF_SDC): $(LAYOUT_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# the clock insertion tables come out without the constraints' derates, which the port arcs carry, so they are
# scaled by the derates of the constraints (5% early and late), and moved to the insertion over every register and
# memory, which the model's session writes beside it
MODEL_DERATE_EARLY := 0.95
MODEL_DERATE_LATE := 1.05

# a model is named by its corner in the func mode, and by shift_ and its corner in the shift mode
model_mode = $(if $(filter shift_%,$(1)),shift,func)
model_corner = $(patsubst shift_%,%,$(1))

$(HANDOFF_WORK)/$(LAYOUT_TOP)_%.lib: $(FINAL_INPUTS) $(HANDOFF_SDC) $(LAYOUT_BLOCK)/timing_model.tcl \
		flow/lib/port_timing.tcl
	PNR_DIR=$(LAYOUT_DIR) SDC=$(HANDOFF_SDC) SIGNOFF_MODE=$(call model_mode,$*) CORNER=$(call model_corner,$*) \
		LIBRARY=$(notdir $(HANDOFF_BASE))_$* MODEL=$@ \
		$(call run_layout,$(LAYOUT_BLOCK)/timing_model.tcl,$(HANDOFF_WORK)/timing_model_$*.log)

.PRECIOUS: $(HANDOFF_WORK)/$(LAYOUT_TOP)_%.lib

$(HANDOFF_BASE)_%.lib: $(HANDOFF_WORK)/$(LAYOUT_TOP)_%.lib $(LAYOUT_BLOCK)/derate_model.py
	python3 $(LAYOUT_BLOCK)/derate_model.py $< $@ --early $(MODEL_DERATE_EARLY) --late $(MODEL_DERATE_LATE) \
		--insertion $(basename $<).insertion.tsv
	$(record_commit)

ifeq ($(REVISION),)
$(HANDOFF_BASE).lef: $(FINAL_INPUTS) $(LAYOUT_BLOCK)/abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	PNR_DIR=$(LAYOUT_DIR) ABSTRACT=$@ $(call run_layout,$(LAYOUT_BLOCK)/abstract.tcl,$(HANDOFF_WORK)/abstract.log)
	$(record_commit)
else
# a revision's own abstract must equal the grade's in every pin and obstruction, and the hand-off then carries
# the grade's file, so that the chip reads the same LEF; the revision's database, read from its DEF, lists the
# supply pins first
BASE_HANDOFF_LEF := build/handoff$(grade_suffix)/$(LAYOUT_TOP)$(grade_suffix).lef

$(BASE_HANDOFF_LEF):
	$(MAKE) --no-print-directory REVISION= $@

$(HANDOFF_BASE).lef: $(FINAL_INPUTS) $(LAYOUT_BLOCK)/abstract.tcl $(BASE_HANDOFF_LEF) $(LAYOUT_BLOCK)/compare_lef.py
	@mkdir -p $(HANDOFF_WORK)
	PNR_DIR=$(LAYOUT_DIR) ABSTRACT=$(HANDOFF_WORK)/abstract.lef \
		$(call run_layout,$(LAYOUT_BLOCK)/abstract.tcl,$(HANDOFF_WORK)/abstract.log)
	python3 $(LAYOUT_BLOCK)/compare_lef.py $(BASE_HANDOFF_LEF) $(HANDOFF_WORK)/abstract.lef
	cp $(BASE_HANDOFF_LEF) $@
	$(record_commit)
endif

$(HANDOFF_BASE).%.sdc: $(FINAL_INPUTS) $(LAYOUT_SDC) $(LAYOUT_BLOCK)/mode_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	PNR_DIR=$(LAYOUT_DIR) SDC=$(LAYOUT_SDC) SIGNOFF_MODE=$* MODE_SDC=$@ \
		$(call run_layout,$(LAYOUT_BLOCK)/mode_sdc.tcl,$(HANDOFF_WORK)/mode_sdc_$*.log)
	$(record_commit)

# the spare cells, by group and kind, with their places, clocks and chains, as the spare check reads them
$(HANDOFF_BASE).spares.csv: $(FINAL).def $(SPARES_PLACED_DEF) $(LAYOUT_BLOCK)/check_spares.py
	$(MAKE) --no-print-directory spare-list
	cp $(LAYOUT_DIR)/spares.csv $@
	$(record_commit)

$(HANDOFF_BASE).gds: $(FINAL).gds
	mkdir -p $(@D)
	cp $< $@
	$(record_commit)

# the masks that the revision changes against its grade's layout, layer by layer
ifneq ($(REVISION),)
$(HANDOFF_BASE).masks.txt: $(BASE_LAYOUT_DIR)/6_final.gds $(FINAL).gds $(LAYOUT_BLOCK)/mask_changes.py \
		$(LAYOUT_BLOCK)/base_digest.py $(LAYOUT_BLOCK)/setup.tcl
	@mkdir -p $(HANDOFF_WORK)
	python3 $(LAYOUT_BLOCK)/mask_changes.py $(BASE_LAYOUT_DIR)/6_final.gds $(FINAL).gds \
		--setup $(LAYOUT_BLOCK)/setup.tcl --out $@ > $(HANDOFF_WORK)/masks.log 2>&1 \
		|| { tail -n 30 $(HANDOFF_WORK)/masks.log; exit 1; }
	grep ' layers differ' $@
	$(record_commit)
endif

$(HANDOFF_BASE).v: $(FINAL).v
	cp $< $@
	$(record_commit)

# the kit has one set of extraction rules, so every corner takes the same parasitics
$(HANDOFF_BASE).spef: $(FINAL).spef
	cp $< $@
	$(record_commit)

$(HANDOFF_BASE)_%.spef: $(HANDOFF_BASE).spef
	ln -sf $(notdir $<) $@
	$(record_commit)

# port timing and clock insertion of each model against the routed layout's own timing at that corner;
# MODEL_DIR names another folder of models to check
MODEL_DIR ?= $(HANDOFF_DIR)
MODEL_LIMIT := 10

$(HANDOFF_DIR)/check/layout_%.tsv: $(FINAL_INPUTS) $(HANDOFF_SDC) $(LAYOUT_BLOCK)/layout_timing.tcl \
		flow/lib/port_timing.tcl
	@mkdir -p $(@D)
	PNR_DIR=$(LAYOUT_DIR) SDC=$(HANDOFF_SDC) SIGNOFF_MODE=$(call model_mode,$*) CORNER=$(call model_corner,$*) \
		ROWS=$@ $(call run_layout,$(LAYOUT_BLOCK)/layout_timing.tcl,$(@D)/layout_$*.log)

$(MODEL_DIR)/check/model_%.tsv: $(MODEL_DIR)/$(notdir $(HANDOFF_BASE))_%.lib $(HANDOFF_BASE).v $(HANDOFF_SDC) \
		$(LAYOUT_BLOCK)/model_timing.tcl flow/lib/port_timing.tcl
	@mkdir -p $(@D)
	MODEL=$< NETLIST=$(HANDOFF_BASE).v SDC=$(HANDOFF_SDC) SIGNOFF_MODE=$(call model_mode,$*) ROWS=$@ \
		sta -no_init -exit $(LAYOUT_BLOCK)/model_timing.tcl > $(@D)/model_$*.log 2>&1 \
		|| { tail -n 30 $(@D)/model_$*.log; exit 1; }

check-models: $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/check/layout_$(model).tsv \
		$(MODEL_DIR)/check/model_$(model).tsv)
	python3 $(LAYOUT_BLOCK)/check_models.py --layout $(HANDOFF_DIR)/check --model $(MODEL_DIR)/check \
		--limit $(MODEL_LIMIT) $(HANDOFF_MODELS)

# revision 2's models against those of revision 1, its base, in every arc, and against the grade's in the clock
# insertion on which the chip's spine is balanced; revision 1 moved the arcs of est_valid and of the APB inputs that
# its changes tap, so those are held to revision 1's. The other models' rows stand in the place of the layout's.
ifeq ($(REVISION),eco2)
.PHONY: check-models-release
MODEL_BASES := build/handoff$(grade_suffix):release build/handoff$(grade_suffix)_eco1:eco1
base_model_rows = $(foreach model,$(HANDOFF_MODELS),$(1)/check/model_$(model).tsv)

# the other configurations' rows are made by their own make, which alone knows their inputs, so it is asked every
# time: a row kept because it existed was once older than its model
.PHONY: base-model-rows
base-model-rows:

$(call base_model_rows,build/handoff$(grade_suffix)): base-model-rows
	$(MAKE) --no-print-directory REVISION= $@

$(call base_model_rows,build/handoff$(grade_suffix)_eco1): base-model-rows
	$(MAKE) --no-print-directory REVISION=eco1 $@

check-models-release: $(call base_model_rows,build/handoff$(grade_suffix)) \
		$(call base_model_rows,build/handoff$(grade_suffix)_eco1) \
		$(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/check/model_$(model).tsv)
	@for base in $(MODEL_BASES); do \
		mkdir -p $(HANDOFF_DIR)/check_$${base#*:} || exit 1; \
		for model in $(HANDOFF_MODELS); do \
			cp $${base%%:*}/check/model_$$model.tsv $(HANDOFF_DIR)/check_$${base#*:}/layout_$$model.tsv || exit 1; \
		done; \
	done
	@echo "models of $(notdir $(HANDOFF_BASE)) against revision 1's in every arc (the rows headed layout are revision 1's models)"
	python3 $(LAYOUT_BLOCK)/check_models.py --layout $(HANDOFF_DIR)/check_eco1 --model $(HANDOFF_DIR)/check \
		--limit $(MODEL_LIMIT) $(HANDOFF_MODELS)
	@echo "models of $(notdir $(HANDOFF_BASE)) against the grade's in the clock insertion (the rows headed layout are the grade's models)"
	python3 $(LAYOUT_BLOCK)/check_models.py --layout $(HANDOFF_DIR)/check_release --model $(HANDOFF_DIR)/check \
		--limit $(MODEL_LIMIT) --kind "insertion early" --kind "insertion late" $(HANDOFF_MODELS)
endif

# the through bus between two abutted copies at the slow and fast corners, timed from the models and flat from the
# routed netlist and parasitics of both copies, over a sweep of the spine's skew between them
COLUMN_TIMING_DIR ?= build/column_timing$(build_suffix)
COLUMN_TIMING_CORNERS := SS FF
COLUMN_TIMING_SKEWS := -100 -50 -25 0 25 50 100
COLUMN_TIMING_LIMIT := 10
COLUMN_TIMING_TOP := $(COLUMN_TIMING_DIR)/$(LAYOUT_TOP)_column.v
COLUMN_TIMING_PARASITICS := $(COLUMN_TIMING_DIR)/$(LAYOUT_TOP)_column.spef
COLUMN_TIMING_SCRIPTS := flow/column/column.tcl flow/column/constraints.tcl $(HANDOFF_BASE).func.sdc
column_timing_env = BLOCK_SETUP=$(LAYOUT_BLOCK)/setup.tcl COLUMN_TOP=$(COLUMN_TIMING_TOP) SKEWS="$(COLUMN_TIMING_SKEWS)" \
	COLUMN_FUNC_SDC=$(HANDOFF_BASE).func.sdc

.PHONY: column-timing

$(COLUMN_TIMING_TOP) $(COLUMN_TIMING_PARASITICS) &: $(HANDOFF_BASE).v $(HANDOFF_BASE).spef \
		flow/column/column_views.tcl flow/lib/port_timing.tcl $(LAYOUT_BLOCK)/setup.tcl
	@mkdir -p $(COLUMN_TIMING_DIR)
	$(column_timing_env) NETLIST=$(HANDOFF_BASE).v SPEF=$(HANDOFF_BASE).spef \
		COLUMN_PARASITICS=$(COLUMN_TIMING_PARASITICS) tclsh flow/column/column_views.tcl

$(COLUMN_TIMING_DIR)/model_%.tsv: $(HANDOFF_BASE)_%.lib $(COLUMN_TIMING_TOP) flow/column/model_timing.tcl \
		$(COLUMN_TIMING_SCRIPTS)
	$(column_timing_env) MODEL=$< ROWS=$@ \
		sta -no_init -exit flow/column/model_timing.tcl > $(COLUMN_TIMING_DIR)/model_$*.log 2>&1 \
		|| { tail -n 30 $(COLUMN_TIMING_DIR)/model_$*.log; exit 1; }

$(COLUMN_TIMING_DIR)/flat_%.tsv: $(HANDOFF_BASE).v $(HANDOFF_BASE).spef $(COLUMN_TIMING_TOP) \
		$(COLUMN_TIMING_PARASITICS) flow/column/flat_timing.tcl $(COLUMN_TIMING_SCRIPTS) $(LAYOUT_BLOCK)/setup.tcl \
		flow/lib/stage.tcl
	$(column_timing_env) CORNER=$* NETLIST=$(HANDOFF_BASE).v SPEF=$(HANDOFF_BASE).spef \
		COLUMN_PARASITICS=$(COLUMN_TIMING_PARASITICS) ROWS=$@ \
		$(call run_layout,flow/column/flat_timing.tcl,$(COLUMN_TIMING_DIR)/flat_$*.log)

column-timing: $(foreach corner,$(COLUMN_TIMING_CORNERS),$(COLUMN_TIMING_DIR)/model_$(corner).tsv \
		$(COLUMN_TIMING_DIR)/flat_$(corner).tsv)
	COLUMN_DIR=$(COLUMN_TIMING_DIR) LIMIT=$(COLUMN_TIMING_LIMIT) CORNERS="$(COLUMN_TIMING_CORNERS)" \
		tclsh flow/column/column_table.tcl
