BENCH_DIR := build/bench
# the bench's top: the wrapper that adds the sweep window's probe, where the probe is built in
BENCH_TOP = $(if $(filter %/sweep_window.sv,$(BENCH_TESTBENCH)),pochard_cde_window_tb,pochard_cde_tb)
BENCH_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

# test:seed, one entry for each run of the testbench
BENCH_RUNS ?= workload:1 blocks:2 config:3 apb:4 busy:5 abort:6 reset_core:7 reset_apb:8 reset_both:9 tone:10 impulse:11

BENCH_DESIGN ?= $(sort $(wildcard rtl/*.v)) $(sort $(wildcard models/*.v)) $(BENCH_DIR)/asap7_clock_gate.v
BENCH_MODEL ?= model/cde_model_pkg.sv
BENCH_TESTBENCH ?= tb/pochard_cde_tb.sv tb/cde_memory_enables.sv tests/power/sweep_window.sv
BENCH_FILES = $(BENCH_MODEL) $(BENCH_DESIGN) $(BENCH_TESTBENCH)

.PHONY: bench bench-poppy bench-saturation

# the kit's clock-gate models under the cell names of the L flavour, which the RTL instantiates
BENCH_GATE_SOURCE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(BENCH_DIR)/asap7_clock_gate.v: $(BENCH_GATE_SOURCE)
	mkdir -p $(BENCH_DIR)
	awk '/^primitive altos_latch \(/ { if (!seen) keep = 1; seen = 1 } keep { print } /^endprimitive/ { keep = 0 }' $< > $@.part
	awk '/^module ICG/ { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' $< >> $@.part
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.part > $@
	rm $@.part

# verilator
$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module $(BENCH_TOP) \
		-Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/verilator.log; exit 1; }

bench: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/$$test.log; \
		begin=$$(date +%s.%N); \
		$(BENCH_DIR)/verilator/$(BENCH_TOP) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		simulated=$$(sed -n 's/.*\$$finish at \([^;]*\);.*/\1/p' $$log); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|BENCH ERROR' $$log; then verdict=pass; \
		else verdict=FAIL; failed=1; fi; \
		printf '%-4s %-11s seed %-3s simulated %-10s wall %.2f s\n' $$verdict $$test $$seed "$$simulated" \
			$$(echo "$$end - $$begin" | bc); \
	done; \
	exit $$failed

# unit bench of the correlator and the search at their limits
SATURATION_DIR ?= build/saturation
SATURATION_TOP := cde_saturation_tb
SATURATION_SEED ?= 1
SATURATION_RTL ?= rtl/cde_correlator.v rtl/cde_search.v rtl/cde_clock_gate.v rtl/cde_rf_64x64.v
SATURATION_FILES = model/cde_model_pkg.sv $(SATURATION_RTL) models/fakeregfile_64x64.v \
	$(SATURATION_DIR)/asap7_clock_gate.v tb/cde_saturation_tb.sv

$(SATURATION_DIR)/asap7_clock_gate.v: $(BENCH_GATE_SOURCE)
	mkdir -p $(SATURATION_DIR)
	awk '/^primitive altos_latch \(/ { if (!seen) keep = 1; seen = 1 } keep { print } /^endprimitive/ { keep = 0 }' $< > $@.part
	awk '/^module ICG/ { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' $< >> $@.part
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.part > $@
	rm $@.part

$(SATURATION_DIR)/verilator/$(SATURATION_TOP): $(SATURATION_FILES)
	mkdir -p $(SATURATION_DIR)/verilator
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module $(SATURATION_TOP) \
		-Mdir $(SATURATION_DIR)/verilator -o $(SATURATION_TOP) $(SATURATION_FILES) > $(SATURATION_DIR)/verilator.log 2>&1 \
		|| { tail -n 30 $(SATURATION_DIR)/verilator.log; exit 1; }

bench-saturation: $(SATURATION_DIR)/verilator/$(SATURATION_TOP)
	@log=$(SATURATION_DIR)/seed$(SATURATION_SEED).log; \
	$(SATURATION_DIR)/verilator/$(SATURATION_TOP) +seed=$(SATURATION_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	grep 'limits passed\|estimates,\|^BENCH' $$log | tail -n 8; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|BENCH ERROR' $$log; then echo "pass saturation seed $(SATURATION_SEED)"; \
	else echo "FAIL saturation seed $(SATURATION_SEED), see $$log"; exit 1; fi

# poppy, four-state
bench-poppy: $(BENCH_DIR)/asap7_clock_gate.v
	mkdir -p $(BENCH_DIR)/poppy
	printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/poppy/$$test.log; \
		poppy sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --seed $$seed --timescale 1ns/1ps \
			--threads 4 --build-threads 4 --cache $(BENCH_DIR)/poppy/cache \
			+test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|BENCH ERROR' $$log; then verdict=pass; \
		else verdict=FAIL; failed=1; fi; \
		echo "$$verdict $$test seed $$seed"; \
	done; \
	exit $$failed

# the sweep window's check, seen to fail on a probe whose start is one pass of 256 clk edges late
WINDOW_FAULT_DIR ?= build/window_fault$(grade_suffix)
WINDOW_FAULT_SHIFT := 256

.PHONY: window-check-fault

$(WINDOW_FAULT_DIR)/verilator/$(BENCH_TOP): $(BENCH_FILES)
	mkdir -p $(WINDOW_FAULT_DIR)/verilator
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module $(BENCH_TOP) \
		+define+SWEEP_START_SHIFT=$(WINDOW_FAULT_SHIFT) -Mdir $(WINDOW_FAULT_DIR)/verilator -o $(BENCH_TOP) \
		$(BENCH_FILES) > $(WINDOW_FAULT_DIR)/verilator.log 2>&1 \
		|| { tail -n 30 $(WINDOW_FAULT_DIR)/verilator.log; exit 1; }

window-check-fault: $(WINDOW_FAULT_DIR)/verilator/$(BENCH_TOP)
	@log=$(WINDOW_FAULT_DIR)/workload.log; \
	$(WINDOW_FAULT_DIR)/verilator/$(BENCH_TOP) +test=workload +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	grep 'FIGURE sweep\|sweep window' $$log; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$status -ne 0 ] && [ "$$last" != "BENCH PASS" ] && grep -q 'sweep window of .* more than one cycle' $$log; then \
		echo "pass window-check-fault: the workload run failed on a start $(WINDOW_FAULT_SHIFT) edges late"; \
	else \
		echo "FAIL window-check-fault: the workload run with a start $(WINDOW_FAULT_SHIFT) edges late was not failed, see $$log"; \
		exit 1; \
	fi

# the bench patched with runs from a source that offers each beat in one clk cycle of every two or four, at every
# phase, over one block and over three; a revision takes its patched sources, and the row derivative revision 2's, as
# flow/revision.mk's REVISION_NAME, which is read after this file
SPARSE_DIR ?= build/sparse$(build_suffix)
SPARSE_PATCH := tests/sparse/sparse_source.patch
SPARSE_RUNS ?= sparse2_one:21 sparse2_several:22 sparse4_one:23 sparse4_several:24
SPARSE_SOURCE_DIR := $(if $(REVISION)$(outline_suffix),build/$(or $(REVISION),eco2)/src/)
SPARSE_TESTBENCH := $(SPARSE_DIR)/src/tb/pochard_cde_tb.sv
SPARSE_FAULT_DIR ?= build/sparse_fault$(build_suffix)
SPARSE_FAULT_TESTBENCH := $(SPARSE_FAULT_DIR)/src/tb/pochard_cde_tb.sv
sparse_design = $(addprefix $(1)rtl/,$(sort $(notdir $(wildcard rtl/*.v)))) $(sort $(wildcard models/*.v)) \
	$(2)/asap7_clock_gate.v
sparse_bench = $(MAKE) --no-print-directory bench BENCH_DIR=$(2) BENCH_DESIGN="$(call sparse_design,$(1),$(2))" \
	BENCH_MODEL=$(SPARSE_SOURCE_DIR)model/cde_model_pkg.sv \
	BENCH_TESTBENCH="$(3) $(SPARSE_SOURCE_DIR)tb/cde_memory_enables.sv tests/power/sweep_window.sv" \
	BENCH_RUNS="$(SPARSE_RUNS)"

.PHONY: bench-sparse sparse-fault

# the fault check patches a testbench of its own, since CI runs it beside bench-sparse
$(SPARSE_TESTBENCH) $(SPARSE_FAULT_TESTBENCH): $(SPARSE_SOURCE_DIR)tb/pochard_cde_tb.sv $(SPARSE_PATCH)
	mkdir -p $(@D)
	cp $< $@
	patch -p1 --no-backup-if-mismatch -d $(@D)/.. < $(SPARSE_PATCH) || { rm -f $@; exit 1; }

# each run's log must show every sparse run that it began ended on schedule, and smp_ready high through each block
bench-sparse: $(SPARSE_TESTBENCH)
	@status=0; \
	$(call sparse_bench,$(SPARSE_SOURCE_DIR),$(SPARSE_DIR)/bench,$(SPARSE_TESTBENCH)) || status=1; \
	for run in $(SPARSE_RUNS); do \
		log=$(SPARSE_DIR)/bench/$${run%%:*}.log; \
		begun=$$(grep -c 'sparse run begun' $$log 2>/dev/null); \
		ended=$$(grep -c 'on schedule at E + ' $$log 2>/dev/null); \
		if [ "$${begun:-0}" -eq 0 ] || [ "$$ended" != "$$begun" ]; then \
			echo "FAIL $${run%%:*}: $${ended:-0} of $${begun:-0} sparse runs ended on schedule, see $$log"; status=1; \
		fi; \
		fallen=$$(grep -c 'BENCH ERROR.*smp_ready low in block' $$log 2>/dev/null); \
		if [ "$${fallen:-0}" -ne 0 ]; then \
			echo "FAIL $${run%%:*}: smp_ready fell inside $$fallen blocks, see $$log"; status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then \
		echo "pass bench-sparse: every sparse run ended on schedule with the model's estimate, smp_ready high in each block"; \
	else echo "FAIL bench-sparse"; fi; \
	exit $$status

# the sparse runs on a copy of the RTL whose ready learns a transfer a cycle late: every sparse run must see
# smp_ready fall inside its block and hang until the bench's time-out
SPARSE_FAULT_PATCH := tests/faults/capture_ready_late.patch

$(SPARSE_FAULT_DIR)/src/patched: $(addprefix $(SPARSE_SOURCE_DIR)rtl/,$(notdir $(wildcard rtl/*.v))) \
		$(SPARSE_FAULT_PATCH)
	mkdir -p $(SPARSE_FAULT_DIR)/src/rtl
	cp $(SPARSE_SOURCE_DIR)rtl/*.v $(SPARSE_FAULT_DIR)/src/rtl/
	patch -p1 --no-backup-if-mismatch -d $(SPARSE_FAULT_DIR)/src < $(SPARSE_FAULT_PATCH)
	touch $@

sparse-fault: $(SPARSE_FAULT_TESTBENCH) $(SPARSE_FAULT_DIR)/src/patched
	@$(call sparse_bench,$(SPARSE_FAULT_DIR)/src/,$(SPARSE_FAULT_DIR)/bench,$(SPARSE_FAULT_TESTBENCH)) > $(SPARSE_FAULT_DIR)/runs.txt 2>&1; \
	grep '^pass\|^FAIL' $(SPARSE_FAULT_DIR)/runs.txt; \
	test -x $(SPARSE_FAULT_DIR)/bench/verilator/$(BENCH_TOP) \
		|| { echo "FAIL sparse-fault: the bench was not built, see $(SPARSE_FAULT_DIR)/runs.txt"; exit 1; }; \
	caught=0; total=0; \
	for run in $(SPARSE_RUNS); do \
		test=$${run%%:*}; log=$(SPARSE_FAULT_DIR)/bench/$$test.log; total=$$((total + 1)); \
		begun=$$(grep -c 'sparse run begun' $$log 2>/dev/null); \
		hung=$$(grep -c 'BENCH ERROR.*capture hung' $$log 2>/dev/null); \
		fallen=$$(grep -c 'BENCH ERROR.*smp_ready low in block' $$log 2>/dev/null); \
		other=$$(grep 'BENCH ERROR' $$log 2>/dev/null | grep -v 'capture hung' | grep -vc 'smp_ready low in block'); \
		last=$$(grep -v '^- ' $$log 2>/dev/null | tail -n 1); \
		echo "$$test: $${hung:-0} of $${begun:-0} sparse runs hung, smp_ready fell in $${fallen:-0}, $${other:-0} other errors"; \
		if [ "$$last" != "BENCH PASS" ] && [ "$${begun:-0}" -gt 0 ] && [ "$$hung" = "$$begun" ] && [ "$$fallen" = "$$begun" ]; then \
			caught=$$((caught + 1)); \
		fi; \
	done; \
	if [ $$caught -eq $$total ]; then \
		echo "pass sparse-fault: all $$caught tests failed, every sparse run by the ready check and the time-out"; \
	else \
		echo "FAIL sparse-fault: $$caught of $$total tests failed with smp_ready fallen and every sparse run hung, see $(SPARSE_FAULT_DIR)"; \
		exit 1; \
	fi
