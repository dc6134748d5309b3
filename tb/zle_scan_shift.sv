`timescale 1ns/1ps

module zle_scan_shift;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 32;
  localparam int SHIFT_CYCLES = MAX_LENGTH + EXTRA_CYCLES;
  localparam int REPORTED = 10;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_PORTS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  zle_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rd_valid(1'b0),
    .rd_addr('0),
    .rd_tag('0),
    .rd_credit(),
    .wr_valid(1'b0),
    .wr_op('0),
    .wr_payload('0),
    .wr_credit(),
    .rsp_valid(),
    .rsp_kind(),
    .rsp_tag(),
    .rsp_value(),
    .rsp_credit(1'b0),
    .mreq_valid(),
    .mreq_kind(),
    .mreq_addr(),
    .mreq_id(),
    .mreq_data(),
    .mreq_credit(1'b0),
    .mrsp_valid(1'b0),
    .mrsp_kind('0),
    .mrsp_id('0),
    .mrsp_data('0)
  );

  // shift length under test
  // +shift_offset=N shifts N cycles more than each chain's length (N = -1 is one too few), and
  // +no_capture keeps scan_en high through the capture clock. The check must catch both.
  int offset = 0;
  bit no_capture;
  int shift_length [CHAINS];
  int misses = 0;
  int checked = 0;

  // patterns
  // Each chain gets its own pseudo-random bits, so that a chain that is too long, too short or
  // crossed with another shows up.
  logic [SHIFT_CYCLES-1:0] load_pattern [CHAINS];
  logic [SHIFT_CYCLES-1:0] unload_pattern [CHAINS];

  function automatic logic [SHIFT_CYCLES-1:0] random_bits(int unsigned seed);
    logic [SHIFT_CYCLES-1:0] bits;
    int unsigned state = seed | 1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      bits[cycle] = state[16];
    end
    return bits;
  endfunction

  function automatic void compare(int chain, int cycle, logic expected, string phase);
    logic seen = scan_out[CHAIN_PORT[chain]];
    checked++;
    if (seen !== expected) begin
      misses++;
      if (misses <= REPORTED) begin
        $error("%s, chain %0d, cycle %0d: scan_out[%0d] is %b, expected %b", phase, CHAIN_PORT[chain], cycle, CHAIN_PORT[chain], seen, expected);
      end
    end
  endfunction

  // one shift phase
  // At each falling edge the output shows the state after 'cycle' shift edges, and the next
  // input bit is set up for the rising edge.
  task automatic shift(string phase, logic [SHIFT_CYCLES-1:0] pattern [CHAINS], logic [MAX_LENGTH-1:0] first [CHAINS], logic [MAX_LENGTH-1:0] decided [CHAINS], bit check_first);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length = shift_length[chain];
        if (cycle >= length) begin
          compare(chain, cycle, pattern[chain][cycle - length] ^ INVERTED[chain], phase);
        end else if (check_first && decided[chain][length - 1 - cycle]) begin
          compare(chain, cycle, first[chain][length - 1 - cycle], {phase, " of captured data"});
        end
        scan_in[CHAIN_PORT[chain]] = pattern[chain][cycle];
      end
    end
  endtask

  logic [MAX_LENGTH-1:0] captured [CHAINS];
  logic [MAX_LENGTH-1:0] decided [CHAINS];
  logic [MAX_LENGTH-1:0] none [CHAINS];

  initial begin
    int changed;
    int unknown;
    int undecided;

    void'($value$plusargs("shift_offset=%d", offset));
    no_capture = $test$plusargs("no_capture");
    for (int chain = 0; chain < CHAINS; chain++) begin
      shift_length[chain] = LENGTH[chain] + offset;
      load_pattern[chain] = random_bits(32'h9E37_79B9 * (chain + 1));
      unload_pattern[chain] = random_bits(32'h85EB_CA6B * (chain + 1));
      none[chain] = '0;
      $display("chain %0d: %0d flops, shifted %0d cycles, %s", CHAIN_PORT[chain], LENGTH[chain], shift_length[chain], INVERTED[chain] ? "inverting" : "not inverting");
    end

    // load from an unknown state
    shift("load", load_pattern, none, none, 1'b0);

    // capture
    // One clock with scan_en low. Each flop must then hold its D, or its old value where a
    // clock gate is closed.
    @(negedge clk);
    scan_en = no_capture;
    #(PERIOD_NS / 4.0);
    expected_capture(captured, decided);
    changed = 0;
    unknown = 0;
    undecided = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int chain_changed = 0;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        automatic logic shifted = load_pattern[chain][SHIFT_CYCLES - 1 - position] ^ INVERTED[chain];
        if (!decided[chain][position]) begin
          undecided++;
        end else if ($isunknown(captured[chain][position])) begin
          unknown++;
        end else if (captured[chain][position] !== shifted) begin
          chain_changed++;
        end
      end
      changed += chain_changed;
      if (chain_changed == 0) begin
        misses++;
        $error("chain %0d: the capture changes no bit that a pure shift would give, so it cannot be seen", CHAIN_PORT[chain]);
      end
    end
    $display("capture: %0d flops take a value other than a pure shift's, %0d take an unknown, %0d behind a clock gate with an unknown enable", changed, unknown, undecided);
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    scan_en = 1'b1;

    // unload the captured data while a new pattern goes in
    shift("unload", unload_pattern, captured, decided, 1'b1);

    $display("%0d scan outputs compared, %0d misses", checked, misses);
    if (misses != 0 || checked == 0) begin
      $fatal(1, "scan shift failed");
    end
    $display("every chain shifts and captures");
    $finish;
  end

endmodule
