# laypnr's own options, which the flow asks for by step through tool_option

# clock_tree_synthesis: bound on the tree's skew, which the builder would otherwise spend on timing
set tool_options(tree_skew) -max_skew

# global_placement: time the ports against the latency of the tree still to be built
set tool_options(tree_estimate) -virtual_cts

# repair_timing: the last few endpoints only
set tool_options(small_repair) -few_cells
