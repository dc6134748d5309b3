module zle_reset_sync (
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

  // in scan mode the pin drives the reset, so shifted data never resets a chain
  assign rst_n_sync = bypass ? rst_n : second_stage;

endmodule
