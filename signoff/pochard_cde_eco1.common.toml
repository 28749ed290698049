# what the metal revision 1 of both grades shares: that of the grade, with the benches of the patched sources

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

# inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers sit at word addresses and hold at most 16 writable bits, so the byte address and the upper write data are ignored"

# crossings between clk and pclk
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clk_reset_sync.stage1"]
reason = "asynchronous reset pin of the clk domain, synchronized in assertion and release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["prst_n"]
to = ["u_pclk_reset_sync.stage1"]
reason = "asynchronous reset pin of the pclk domain, synchronized in assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset_sync.stage2", "u_pclk_reset_sync.stage2"]
reason = "each domain's reset state, synchronized into the other so that both hold their handshake flops at zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.abort_req", "u_apb.access_req", "u_apb.done_ack", "u_apb.start_req", "u_apb.u_clk_side.abort_ack",
        "u_apb.u_clk_side.access_ack", "u_apb.u_clk_side.done_req", "u_apb.u_clk_side.start_ack"]
reason = "four-phase level handshakes: requests and acknowledges through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.start_register", "u_apb.step_register", "u_apb.count_register", "u_apb.blocks_register"]
to = ["u_search.run_start", "u_search.run_step", "u_search.run_count", "u_search.run_blocks", "u_search.candidate_index"]
reason = "configuration held by the pclk side from START until its acknowledge, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_write", "u_apb.access_figure", "u_apb.phase_index", "u_apb.phase_write_data", "u_apb.figure_index"]
to = ["u_apb.u_clk_side.payload_write", "u_apb.u_clk_side.payload_figure", "u_apb.u_clk_side.payload_bin",
      "u_apb.u_clk_side.payload_data", "u_apb.u_clk_side.payload_figure_index"]
reason = "window access held by the pclk side until its acknowledge, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_clk_side.response"]
to = ["u_apb.figure_high", "u_apb.read_data"]
reason = "read data held by the clk side with its acknowledge, taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_search.held_index", "u_search.held_figure"]
to = ["u_apb.result_index", "u_apb.result_figure"]
reason = "result of a run held by the clk side until the end of the run is acknowledged, taken on the synchronized request"

# unit bench of the correlator and the search, which takes R, J and the running figures to their limits
[[extra_bench]]
top = "cde_saturation_tb"
files = ["build/eco1/src/model/cde_model_pkg.sv", "build/eco1/src/tb/cde_saturation_tb.sv"]
plusargs = ["+seed=1"]

# the top-level bench with a monitor bound to every memory's pins, which judges the memory enables of every cycle
# against the schedule; the top-level bench may not reach inside the design
[[extra_bench]]
top = "pochard_cde_tb"
files = ["build/eco1/src/model/cde_model_pkg.sv", "build/eco1/src/tb/pochard_cde_tb.sv", "build/eco1/src/tb/cde_memory_enables.sv"]
plusargs = ["+test=workload +seed=1", "+test=busy +seed=5", "+test=abort +seed=6", "+test=reset_core +seed=7",
            "+test=reset_apb +seed=8"]
