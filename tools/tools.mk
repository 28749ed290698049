SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

TOP ?= pochard_cde
SYNTH_DIR ?= build/synth$(build_suffix)
EQUIV_DIR ?= build/equiv$(build_suffix)

# design.json names the sources; the macros' models are for simulation only
RTL_FILES ?= $(filter-out models/%,$(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.v)))

# slow corner libraries, as the synthesis script reads them, and the RVT flops that layout swaps in at the memories
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach flavour,LVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,\
	SIMPLE_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz AO_$(flavour)_SS_nldm_211120.lib.gz \
	OA_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib)) \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MEMORY_LIBS := $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x64.lib fakeram7_256x32.lib fakeregfile_64x64.lib)

.PHONY: synth synth-modules equiv equiv-layout

comma := ,
space := $(subst ,, )

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: tools/synth.tcl constraints/$(TOP).sdc $(RTL_FILES)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) flat $(RTL_FILES) 2> $(SYNTH_DIR)/$(TOP).log
	grep FLOW-040 $(SYNTH_DIR)/$(TOP).log
	cat $(SYNTH_DIR)/$(TOP).flavours.txt

# the same build with every module kept, for counts and paths by module
synth-modules: tools/synth.tcl constraints/$(TOP).sdc $(RTL_FILES)
	rm -rf $(SYNTH_DIR)/modules
	mkdir -p $(SYNTH_DIR)/modules
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR)/modules modules $(RTL_FILES) 2> $(SYNTH_DIR)/modules/$(TOP).log
	grep FLOW-040 $(SYNTH_DIR)/modules/$(TOP).log

# equivalence of a netlist with the RTL
# scan_out leaves both designs, since layout stitches the chains into it, and scan_en is held low; the findings that
# name a value the RTL leaves open are printed, and EQUIV_GOLDEN_X=dont_care lets the netlist take any value there
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_GOLDEN_X ?= free

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MEMORY_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) 2> $(EQUIV_DIR)/ref.log
	perl -0pe 's{(module\s+$(TOP)\s*\()([^;]*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/,\s*scan_out\b|\bscan_out\s*,//; "$$head$$ports$$tail"}e; s{\boutput\s*\[15:0\]\s*scan_out\s*;}{wire [15:0] scan_out;}' \
		$(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings || true
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(CELL_LIBS) $(MEMORY_LIBS)))|' -e 's|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|' \
		tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml

# a routed netlist against the synthesized one, register by register; layout copies each clock gate once for every
# cluster of its registers, and eqcheck takes the copies to power up alike only where the registers are paired, which
# against the RTL they are not. With make equiv on the synthesized netlist this proves the routed netlist equal to the RTL.
EQUIV_LAYOUT_DIR ?= build/equiv_layout$(build_suffix)
EQUIV_LAYOUT_NETLIST ?= $(EQUIV_NETLIST)
drop_scan_out = perl -0pe 's{(module\s+$(TOP)\s*\()([^;]*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/,\s*scan_out\b|\bscan_out\s*,//; "$$head$$ports$$tail"}e; s{\boutput\s*\[15:0\]\s*scan_out\s*;}{wire [15:0] scan_out;}'

# the spare cells are taken out of the routed copy, since their flops have no partner in the synthesized netlist and
# eqcheck pairs every register one to one; each spare flop leaves a buffer on its place in the scan chain, so that no
# scan input is left undriven. The spares hold no state of the function, make check-spares holds their inputs on their
# own ties and their outputs open, and sign-off's equiv compares the netlist with them in. The spares that carry a
# metal revision's change stay in, with the ties of their groups, named one a line in EQUIV_USED_SPARES.
EQUIV_USED_SPARES ?= /dev/null
drop_spares = perl -ne 'BEGIN { open(my $$used, "<", "$(EQUIV_USED_SPARES)") or die; %keep = map { chomp; ($$_, 1) } <$$used>; %group = map { /^(spare_p?clk_\d+)_/ ? ($$1, 1) : () } keys %keep } if (/^\s*(\w+)\s+(spare_p?clk_\d+_\w+)\s*\(/ && !$$keep{$$2} && !($$2 =~ /^(spare_p?clk_\d+)_tie(hi|lo)_\d+$$/ && $$group{$$1})) { ($$master, $$name, $$pins, $$open) = ($$1, $$2, $$_, 1) } elsif ($$open) { $$pins .= $$_ } else { print; next } if (/\);\s*$$/) { $$open = 0; print " BUFx2_ASAP7_75t_L $$name (.A(" . ($$pins =~ /\.SI\(([^()]*)\)/)[0] . "), .Y(" . ($$pins =~ /\.QN\(([^()]*)\)/)[0] . "));\n" if $$master =~ /^SDF/ }'

equiv-layout: $(EQUIV_LAYOUT_NETLIST) $(SYNTH_DIR)/$(TOP).v tools/equiv_layout.yaml
	rm -rf $(EQUIV_LAYOUT_DIR)
	mkdir -p $(EQUIV_LAYOUT_DIR)/in
	$(drop_scan_out) $(SYNTH_DIR)/$(TOP).v > $(EQUIV_LAYOUT_DIR)/in/golden.v
	$(drop_scan_out) $(EQUIV_LAYOUT_NETLIST) | $(drop_spares) > $(EQUIV_LAYOUT_DIR)/in/netlist.v
	@before=$$(grep -cE '^\s*\w+\s+spare_p?clk_[0-9]+_\w+\s*\(' $(EQUIV_LAYOUT_NETLIST) || true); \
		left=$$(grep -cE '^\s*\w+\s+spare_p?clk_[0-9]+_\w+\s*\(' $(EQUIV_LAYOUT_DIR)/in/netlist.v || true); \
		buffers=$$(grep -cE '^\s*BUFx2_ASAP7_75t_L\s+spare_p?clk_[0-9]+_sdf_[0-9]+\s*\(\.A\([^()]+\), \.Y\([^()]+\)\);' \
			$(EQUIV_LAYOUT_DIR)/in/netlist.v || true); \
		kept=$$(grep -c . $(EQUIV_USED_SPARES) || true); \
		ties=$$(grep -cE '^\s*TIE(HI|LO)x1_ASAP7_75t_L\s+spare_p?clk_[0-9]+_tie(hi|lo)_[0-9]+\s*\(' $(EQUIV_LAYOUT_DIR)/in/netlist.v || true); \
		echo "spare cells in the routed netlist: $$before; in its copy: $$left, buffers in place of flops: $$buffers, ties: $$ties, spares of the change kept: $$kept"; \
		test "$$left" = "$$((buffers + ties + kept))"
	touch $(EQUIV_LAYOUT_DIR)/in/boxes
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(CELL_LIBS) $(MEMORY_LIBS)))|' \
		tools/equiv_layout.yaml > $(EQUIV_LAYOUT_DIR)/job.yaml
	cd $$(realpath $(EQUIV_LAYOUT_DIR)) && $(EQUIV) --config job.yaml
