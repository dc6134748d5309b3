include = "signoff/zle_slice.limits.toml"
design = "designs/zle_slice.json"
# The testbench, which the slice shares with the top, takes about an hour to
# build on the build machine, the time-out of a patience of 1.
patience = 3

[files]
synth = "build/zle_slice/synth.v"
def = "build/zle_slice/final.def"
gds = "build/zle_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zle_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zle_slice.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "rd_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "wr_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "rsp_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "mreq_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "mrsp_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.sv"]

[[macro]]
name = "clk_pll"
lef = "views/clk_pll.lef"
lib = { slow = "views/clk_pll_ss.lib", typical = "views/clk_pll_tt.lib", fast = "views/clk_pll_ff.lib" }
model = ["views/clk_pll.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
