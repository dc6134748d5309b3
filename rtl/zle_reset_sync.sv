module zle_reset_sync #(
  parameter bit SCAN_BYPASS = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic bypass,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // scan bypass
  // In scan mode the pin drives the reset, so shifted data never resets a chain.
  // The mux is one and-or cell because synthesis gives a written mux a consensus
  // term, which keeps rst_n in the output's fan-in in function and times the raw
  // reset into every clear behind the synchronizer. A synchronizer without a
  // bypass gets no cell, because the tie net of a tied cell input is shared with
  // the unstitched scan outputs, and scan stitching later drives it.
  if (SCAN_BYPASS) begin : g_bypass
    logic bypass_n;

    INVx1_ASAP7_75t_R u_bypass_inv (
      .A(bypass),
      .Y(bypass_n)
    );

    AO22x2_ASAP7_75t_R u_bypass_mux (
      .A1(second_stage),
      .A2(bypass_n),
      .B1(rst_n),
      .B2(bypass),
      .Y(rst_n_sync)
    );
  end else begin : g_direct
    assign rst_n_sync = second_stage;
  end

endmodule
