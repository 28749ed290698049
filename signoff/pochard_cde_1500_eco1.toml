# sign-off of metal revision 1 of the 1,500 MHz grade, made from the grade in the metal and via layers alone
include = ["signoff/pochard_cde_1500_eco1.limits.toml", "signoff/pochard_cde.power.toml", "signoff/pochard_cde_eco1.common.toml",
           "signoff/pochard_cde_1500_eco1.rerouted.toml"]
design = "designs/pochard_cde_1500_eco1.json"
patience = 4

[vars]
layout = "build/pnr_1500_eco1"
base = "build/pnr_1500"

[files]
synth = "build/synth_1500_eco1/pochard_cde.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the base layers, pins and outline of the grade as rebuilt by make, which is compared with the committed digest of
# the base that was made before the change is applied, and every wire and via of every layer, but for the nets that
# the change routes, which the included list names
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the change routes only the nets whose pins it changes (its own new nets, the base nets that it taps and the ties of the spares that it uses), on M2 to M7 and V1 to V6, and the V1 vias that reach the cells' pins have their pads on M1"

# a metal-only change adds, removes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# power and IR drop over the sweep of the workload run, from the clk edge of the block's first beat to the edge at
# which est_valid rises, as the run's own probe prints them
[power]
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

# modes; the constraints take the grade's functional clk period and derive every clk figure from it
[[mode]]
name = "func"
sdc = ["constraints/pochard_cde.sdc"]
vars = { SIGNOFF_MODE = "func", CDE_GRADE = "1500" }

[[mode]]
name = "shift"
sdc = ["constraints/pochard_cde.sdc"]
vars = { SIGNOFF_MODE = "shift", CDE_GRADE = "1500" }

# port budgets that the specification adds: the scan ports in both modes, and the functional budgets of the grade
# kept in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "tu_in_*"
modes = ["shift"]
input_ns = [0.0, 0.366]

[[timing.port]]
name = "tu_out_*"
modes = ["shift"]
output_ns = [0.0, 0.366]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "est_*"
modes = ["shift"]
output_ns = [0.0, 0.266]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "done"
modes = ["shift"]
output_ns = [0.0, 2.0]
