# sign-off of revision 2 of the 1,350 MHz grade, made from revision 1 by a change in every layer that gates the
# memories' clocks
include = ["signoff/pochard_cde_eco2.limits.toml", "signoff/pochard_cde.power.toml", "signoff/pochard_cde_eco2.common.toml",
           "signoff/pochard_cde_eco2.rerouted.toml"]
design = "designs/pochard_cde_eco2.json"
patience = 4

[vars]
layout = "build/pnr_eco2"
base = "build/pnr_eco1"

[files]
synth = "build/synth_eco2/pochard_cde.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# revision 1's final layout as make builds it: its ports, pins and outline, every placed cell, and every wire and
# via of every layer but those of the nets that the change routes, which the included list names; the fill that the
# gates and their buffers take the place of is listed with every added cell in the change's own list of cells, since
# the frozen placement does not count fill
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "each memory clock gate and its feed buffers stand where fill stood beside the macro's clock pin, and the change routes only the nets whose pins it changes (the gated clocks, the tree nets that feed the gates or lose a macro pin, the enables and scan_en); no placed cell moves or goes"

# an all-layer change moves no cell
[[goal]]
figure = "cells_moved"
max = 0

# power over the sweep, from the clk edge of the first beat to the edge at which est_valid rises, as the run's own
# probe prints them
[power]
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

# the memory gates take at least 20 mW out of the sweep: revision 1 drew 161.514 mW over the same window in its
# sign-off at the sweep
[[goal]]
figure = "power_mw"
max = 141.514

# modes; the constraints take the grade's functional clk period and derive every clk figure from it
[[mode]]
name = "func"
sdc = ["constraints/pochard_cde.sdc"]
vars = { SIGNOFF_MODE = "func", CDE_GRADE = "1350" }

[[mode]]
name = "shift"
sdc = ["constraints/pochard_cde.sdc"]
vars = { SIGNOFF_MODE = "shift", CDE_GRADE = "1350" }

# port budgets that the specification adds: the scan ports in both modes, and the functional budgets of the grade
# kept in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "tu_in_*"
modes = ["shift"]
input_ns = [0.0, 0.407]

[[timing.port]]
name = "tu_out_*"
modes = ["shift"]
output_ns = [0.0, 0.407]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "est_*"
modes = ["shift"]
output_ns = [0.0, 0.296]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "done"
modes = ["shift"]
output_ns = [0.0, 2.0]
