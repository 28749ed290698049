# sign-off of metal revision 1 of the 1,500 MHz grade, made from release 1.2 in the metal and via layers alone
include = ["signoff/pochard_cde_1500_eco1.limits.toml", "signoff/pochard_cde.power.toml", "signoff/pochard_cde_eco1.common.toml"]
design = "designs/pochard_cde_1500_eco1.json"
patience = 4

[vars]
layout = "build/pnr_1500_eco1"
base = "build/pnr_1500"

[files]
synth = "build/synth_1500_eco1/pochard_cde.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the base layers, pins and outline of release 1.2 as rebuilt by make, which is compared with the committed digest of
# the base that was made before the change is applied
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "the change rewires spare cells of the base, so the metal and via layers from M2 and V1 up to the top routing layer carry new and cut wires"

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
