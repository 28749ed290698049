# sign-off of the row derivative: the 1,350 MHz grade with revision 2's sources on the outline turned a quarter
include = ["signoff/pochard_cde_row.limits.toml", "signoff/pochard_cde_row.power.toml",
           "signoff/pochard_cde_eco2.common.toml"]
design = "designs/pochard_cde_row.json"
patience = 4

[vars]
layout = "build/pnr_row"

[files]
synth = "build/synth_row/pochard_cde.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# power and IR drop over the sweep of the workload run, from the clk edge of the block's first beat to the edge at
# which est_valid rises, as the run's own probe prints them
[power]
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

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
