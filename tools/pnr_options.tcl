# laypnr's own options, which the flow asks for by step through tool_option

# clock_tree_synthesis: bound on the tree's skew, which the builder would otherwise spend on timing
set tool_options(tree_skew) -max_skew

# global_placement: time the ports against the latency of the tree still to be built
set tool_options(tree_estimate) -virtual_cts

# repair_design: buffer the nets of ports under case analysis too (scan_en), which else keep all their loads
set tool_options(case_ports) -case_ports

# repair_timing: the last few endpoints only
set tool_options(small_repair) -few_cells
