`timescale 1ns/1ps

module clk_pll #(
  parameter real REF_PERIOD_NS = 10.0,
  parameter int LOCK_CYCLES = 64
) (
  input  logic       ref_clk,
  input  logic [7:0] cfg,
  output logic       clk_out,
  output logic       lock
);

  logic [7:0] cfg_seen = 8'd0;
  int unsigned steady_cycles = 0;
  logic locked = 1'b0;
  logic oscillator = 1'b0;
  real half_period;
  int unsigned multiplier;

  // lock detector
  // Lock rises LOCK_CYCLES reference edges after the first edge that sees cfg
  // steady and nonzero. A change of cfg drops it at once, before the next edge.
  always @(posedge ref_clk) begin
    if (cfg !== cfg_seen || ^cfg === 1'bx || cfg == 8'd0) begin
      cfg_seen <= cfg;
      steady_cycles <= 0;
      locked <= 1'b0;
    end else if (steady_cycles + 1 >= LOCK_CYCLES) begin
      locked <= 1'b1;
    end else begin
      steady_cycles <= steady_cycles + 1;
    end
  end

  assign lock = locked && cfg === cfg_seen;

  // oscillator
  // The loop runs while cfg is steady and only its output is held until lock.
  // Each reference edge starts a burst of cfg output cycles, and the last low
  // phase ends at the next reference edge, so the output stays aligned to the
  // reference whatever the rounding of the half period.
  always begin
    @(posedge ref_clk);
    if (cfg === cfg_seen && cfg != 8'd0) begin
      multiplier = 32'(cfg);
      half_period = REF_PERIOD_NS / (2.0 * multiplier);
      repeat (multiplier - 1) begin
        oscillator = 1'b1;
        #(half_period);
        oscillator = 1'b0;
        #(half_period);
      end
      oscillator = 1'b1;
      #(half_period);
      oscillator = 1'b0;
    end
  end

  assign clk_out = oscillator && lock;

endmodule
