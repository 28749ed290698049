include = ["signoff/pochard_cde.limits.toml", "signoff/pochard_cde.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/pochard_cde.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pochard_cde.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pochard_cde.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# macros, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# port budgets that the specification adds: the scan ports in both modes, and the functional budgets kept in shift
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
