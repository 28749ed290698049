PNR ?= laypnr

# run_layout(script, log): one stage of the layout in a fresh session
define run_layout
LAYOUT_TOOL_OPTIONS=tools/pnr_options.tcl $(PNR) -no_init -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef
