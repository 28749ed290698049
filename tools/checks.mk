SIM_OPTIONS := --timescale 1ns/1ps --threads 4 --build-threads 4

.PHONY: scan-sim xprop-sim xprop-sim-netlist

# the kit's cell models, which carry the RVT suffix, under the names of every flavour in the netlists
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	AO_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
MACRO_MODELS := $(sort $(wildcard models/*.v))

# a flop's output is given 20 ps, so that a flop behind a deeper branch of the zero-delay clock tree cannot take
# the new value of the flop before it
define copy_cell_models
mkdir -p $(@D)
for flavour in R L SL; do \
	sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
		-e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.02 (\2, \3);/' $(CELL_MODELS) || exit 1; \
done > $@.part
mv $@.part $@
endef

# closing_line(log): print the checks and the tally, and fail unless the simulator ran to a tally with no failure
define closing_line
grep -E '^(pass|FAIL) ' $(1) || true; \
tally=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -n 1); \
if [ $$status -ne 0 ] || [ -z "$$tally" ] || [ "$${tally#* passed, }" != "0 failed" ]; then \
	grep -iE 'error|fatal' $(1) | grep -vE '^(pass|FAIL) ' | head -n 20; \
	echo "$${tally:-0 passed, 1 failed}"; \
	exit 1; \
fi; \
echo "$$tally"
endef

# scan shift on the routed netlist
SCAN_SIM_DIR ?= build/scan_sim$(build_suffix)
SCAN_NETLIST ?= $(LAYOUT_DIR)/6_final.v
SCAN_FLOW_LOG ?= $(LAYOUT_DIR)/place.log

$(SCAN_SIM_DIR)/asap7_cells.v: $(CELL_MODELS)
	$(copy_cell_models)

$(SCAN_SIM_DIR)/chains.svh: $(SCAN_NETLIST) $(SCAN_FLOW_LOG) tests/scan/chains.py $(CELL_MODELS)
	mkdir -p $(@D)
	python3 tests/scan/chains.py --netlist $(SCAN_NETLIST) --cells $(CELL_MODELS) \
		--flow-log $(SCAN_FLOW_LOG) --out $@ > $(SCAN_SIM_DIR)/chains.txt || { cat $(SCAN_SIM_DIR)/chains.txt; exit 1; }

scan-sim: $(SCAN_SIM_DIR)/asap7_cells.v $(SCAN_SIM_DIR)/chains.svh tests/scan/scan_shift_tb.sv
	@cat $(SCAN_SIM_DIR)/chains.txt
	@$(SIM) sim $(SCAN_SIM_DIR)/asap7_cells.v $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
		+incdir+$(SCAN_SIM_DIR) --top scan_shift_tb -nospecify $(SIM_OPTIONS) --cache $(SCAN_SIM_DIR)/cache \
		> $(SCAN_SIM_DIR)/sim.log 2>&1; status=$$?; \
	$(call closing_line,$(SCAN_SIM_DIR)/sim.log)

# four-state reset of the RTL, and of the routed netlist
XPROP_DIR ?= build/xprop$(build_suffix)
XPROP_SOURCES ?= $(RTL_FILES)
XPROP_NETLIST ?= $(LAYOUT_DIR)/6_final.v

$(XPROP_DIR)/asap7_cells.v: $(CELL_MODELS)
	$(copy_cell_models)

xprop-sim: $(XPROP_DIR)/asap7_cells.v $(XPROP_SOURCES) $(MACRO_MODELS) tests/xprop/xprop_tb.sv
	@$(SIM) sim $(XPROP_DIR)/asap7_cells.v $(MACRO_MODELS) $(XPROP_SOURCES) tests/xprop/xprop_tb.sv \
		--top xprop_tb -nospecify --seed 1 $(SIM_OPTIONS) --cache $(XPROP_DIR)/cache \
		> $(XPROP_DIR)/rtl.log 2>&1; status=$$?; \
	$(call closing_line,$(XPROP_DIR)/rtl.log)

xprop-sim-netlist: $(XPROP_DIR)/asap7_cells.v $(XPROP_NETLIST) $(MACRO_MODELS) tests/xprop/xprop_tb.sv
	@$(SIM) sim $(XPROP_DIR)/asap7_cells.v $(MACRO_MODELS) $(XPROP_NETLIST) tests/xprop/xprop_tb.sv \
		--top xprop_tb -nospecify --seed 1 $(SIM_OPTIONS) --cache $(XPROP_DIR)/netlist_cache +netlist \
		> $(XPROP_DIR)/netlist.log 2>&1; status=$$?; \
	$(call closing_line,$(XPROP_DIR)/netlist.log)

# an idle block on the routed netlist, with its activity over the idle window alone, which starts a quarter period
# into clk cycle IDLE_START_CYCLE and lasts IDLE_CYCLES cycles
IDLE_PERIOD_PS := $(shell python3 -c 'print(round($(BENCH_PERIOD_NS) * 1000))')
IDLE_START_CYCLE ?= 512
IDLE_CYCLES ?= 2000
IDLE_FROM_PS := $(shell expr $(IDLE_START_CYCLE) \* $(IDLE_PERIOD_PS) + $(IDLE_PERIOD_PS) / 4)

$(IDLE_DIR)/asap7_cells.v: $(CELL_MODELS)
	$(copy_cell_models)

$(IDLE_DIR)/idle.saif: $(IDLE_DIR)/asap7_cells.v $(MACRO_MODELS) $(IDLE_NETLIST) tests/idle/idle_tb.sv
	@$(SIM) sim $(IDLE_DIR)/asap7_cells.v $(MACRO_MODELS) $(IDLE_NETLIST) tests/idle/idle_tb.sv \
		--top idle_tb -nospecify --seed 1 $(SIM_OPTIONS) --cache $(IDLE_DIR)/cache \
		--activity $@.part --activity-scope idle_tb.dut --activity-from $(IDLE_FROM_PS) \
		+period_ps=$(IDLE_PERIOD_PS) +start_cycle=$(IDLE_START_CYCLE) +window_cycles=$(IDLE_CYCLES) \
		> $(IDLE_DIR)/sim.log 2>&1; status=$$?; \
	$(call closing_line,$(IDLE_DIR)/sim.log)
	mv $@.part $@
