module zle_clkgen (
  input  logic       ref_clk,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       scan_mode,
  input  logic [7:0] pll_cfg,
  input  logic       core_hold,
  output logic       core_clk,
  output logic       core_rst_n,
  output logic       fabric_rst_n,
  output logic       cfg_rst_n,
  output logic       pll_lock,
  output logic       core_clk_out
);

  localparam int LOCK_CYCLES = 64;
  localparam int LOCK_COUNT_W = $clog2(LOCK_CYCLES) + 1;

  logic                    pll_clk;
  logic                    mux_clk;
  logic                    lock_sync;
  logic [LOCK_COUNT_W-1:0] lock_count;
  logic                    lock_counted;
  logic                    lock_stable;
  logic                    gate_reset_n;
  logic                    gate_enable;
  logic                    core_ready;
  logic                    core_reset_enable;
  logic                    core_reset_source_n;
  logic                    core_reset_first_n;
  logic                    core_reset_second_n;

  // pll and bypass
  clk_pll u_pll (
    .ref_clk(ref_clk),
    .cfg(pll_cfg),
    .clk_out(pll_clk),
    .lock(pll_lock)
  );

  zle_clk_mux u_bypass_mux (
    .clk0(pll_clk),
    .clk1(ref_clk),
    .select(scan_mode),
    .clk(mux_clk)
  );

  // lock qualification on the reference clock
  // a fall of lock clears the synchronizer at once, which ends lock_stable before the next
  // reference edge and restarts the count
  zle_reset_sync #(
    .SCAN_BYPASS(1'b0)
  ) u_lock_ref_sync (
    .clk(ref_clk),
    .rst_n(pll_lock),
    .bypass(1'b0),
    .rst_n_sync(lock_sync)
  );

  always_ff @(posedge ref_clk) begin
    if (!lock_sync) begin
      lock_count <= '0;
    end else if (!lock_counted) begin
      lock_count <= lock_count + 1'b1;
    end
  end

  assign lock_counted = lock_count[LOCK_COUNT_W-1];
  assign lock_stable = lock_counted & lock_sync;

  // core clock gate
  // the enable clears at once on loss of lock, and the gate's latch opens only while the clock
  // is low, which keeps the asynchronous clear from cutting a high phase short
  assign gate_reset_n = lock_stable | scan_mode;

  zle_reset_sync u_lock_core_sync (
    .clk(mux_clk),
    .rst_n(gate_reset_n),
    .bypass(scan_mode),
    .rst_n_sync(gate_enable)
  );

  zle_icg u_core_gate (
    .clk(mux_clk),
    .enable(gate_enable),
    .test_enable(scan_mode),
    .gated_clk(core_clk)
  );

  BUFx4f_ASAP7_75t_R u_clk_out_buffer (
    .A(core_clk),
    .Y(core_clk_out)
  );

  // core reset
  // The scan bypass is an OR cell of its own, so that scan_mode at 1 blocks the lock and
  // hold terms by case analysis. Written as logic, it was merged into one and-or cell with
  // rst_n, and the lock counter stayed timed into the core reset's clears in shift.
  assign core_ready = lock_stable & ~core_hold;

  OR2x2_ASAP7_75t_R u_core_reset_bypass (
    .A(scan_mode),
    .B(core_ready),
    .Y(core_reset_enable)
  );

  AND2x2_ASAP7_75t_R u_core_reset_gate (
    .A(rst_n),
    .B(core_reset_enable),
    .Y(core_reset_source_n)
  );

  // six stages on the ungated clock leave the core at least three gated edges in reset after
  // the gate opens, and clear themselves from any start state while the lock is qualified
  zle_reset_sync u_core_reset_sync (
    .clk(mux_clk),
    .rst_n(core_reset_source_n),
    .bypass(scan_mode),
    .rst_n_sync(core_reset_first_n)
  );

  zle_reset_sync u_core_reset_delay (
    .clk(mux_clk),
    .rst_n(core_reset_first_n),
    .bypass(scan_mode),
    .rst_n_sync(core_reset_second_n)
  );

  zle_reset_sync u_core_reset_release (
    .clk(mux_clk),
    .rst_n(core_reset_second_n),
    .bypass(scan_mode),
    .rst_n_sync(core_rst_n)
  );

  // fabric and configuration resets
  zle_reset_sync u_fabric_reset_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .bypass(scan_mode),
    .rst_n_sync(fabric_rst_n)
  );

  zle_reset_sync u_cfg_reset_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .bypass(scan_mode),
    .rst_n_sync(cfg_rst_n)
  );

endmodule
