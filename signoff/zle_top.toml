include = ["signoff/zle_top.limits.toml", "signoff/zle_top.feed_points.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/zle_top/synth.v"
def = "build/zle_top/final.def"
gds = "build/zle_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zle_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zle_top.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_rst_n_out"
output_pct = [0.0, 65.0]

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

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "media*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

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

[[macro]]
name = "zle_slice"
lef = "build/zle_slice/views/zle_slice.lef"
gds = "build/zle_slice/final.gds"
lib = { slow = "build/zle_slice/views/zle_slice_slow.lib", typical = "build/zle_slice/views/zle_slice_typical.lib", fast = "build/zle_slice/views/zle_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "with scan_mode set each domain's reset comes straight from its pin, which the tester holds"

[[crossing]]
scheme = "reset"
from = ["regs_rst_n"]
to = ["u_regs.u_core_release_sync*"]
reason = "the core's register reset stage clears the fabric's copy of it through a reset synchronizer, whose output reaches the bus state only through a further two-stage synchronizer on hclk"

[[crossing]]
scheme = "reset"
from = ["u_clkgen.u_fabric_reset_sync.second_stage*"]
to = ["u_regs.u_fabric_alive_sync*"]
reason = "the fabric reset clears the core half's copy of it through a reset synchronizer on the core clock"

[[crossing]]
scheme = "reset"
from = ["u_clkgen.lock_count[6]", "u_clkgen.u_lock_ref_sync.second_stage"]
to = ["u_clkgen.u_lock_core_sync*", "u_clkgen.u_core_reset_sync*"]
modes = ["func"]
reason = "the lock qualifier on ref_clk (64 cycles counted with lock held) asserts the core reset and closes the core clock gate at once, and each is released through two stages on the core clock, since the PLL output keeps no phase to the reference while lock is being qualified or is lost"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_hold*"]
modes = ["func"]
reason = "CORE_HOLD asserts the core reset at once and is released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clkgen.u_pll"]
to = ["u_clkgen.u_lock_ref_sync*"]
reason = "PLL lock clears the reference-clock lock synchronizer at once, so that any drop restarts the lock count"

[[crossing]]
scheme = "other"
from = ["scan_out_34_lockup"]
to = ["scan_out[34]"]
modes = ["func"]
reason = "the lock counter closes the last core scan chain through its lockup latch on ref_clk, so in function scan_out[34] shows the counter's top bit on ref_clk, and nothing reads the scan outputs in function"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkgen.u_pll"]
to = ["u_regs.u_lock_sync*"]
reason = "PLL lock, asynchronous to the fabric clock, shown in STATUS through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle*", "u_regs.ack_toggle*"]
reason = "toggle handshake of the AHB-to-core register crossing, two stages on each side"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_write*", "u_regs.request_word*", "u_regs.request_wdata*", "u_regs.result_rdata*", "u_regs.result_error*"]
reason = "held from the toggle until the far side takes them, which it does only when the synchronized toggle changes"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the register block treats sequential and non-sequential transfers alike, so only HTRANS[1], which marks an active transfer, is read"

[[allow]]
what = "latch"
names = ["scan_out_34_lockup"]
reason = "lockup latch at the end of scan chain 34, whose last flops (the lock counter) shift on the reference clock's short branch. It is open while that clock is low, so scan_out[34] changes half a shift period after the counter's edge, clear of the hold window that counts from the core clock's mean arrival"
