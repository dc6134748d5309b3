`timescale 1ns/1ps

module zle_scan_shift;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 32;
  localparam int SHIFT_CYCLES = MAX_LENGTH + EXTRA_CYCLES;
  localparam int MISS_LIMIT = 10;

  logic clk = 1'b0;
  logic [CLOCKS-1:0] pulsed = '1;
  logic scan_en = 1'b1;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_PORTS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // test clocks
  // Every shift edge pulses every clock. 'pulsed' changes only while clk is
  // low, so a held clock never sees a partial pulse.
  wire [CLOCKS-1:0] clocks = clk ? pulsed : '0;

  zle_scan_dut #(
    .PORTS(SCAN_PORTS),
    .CLOCKS(CLOCKS)
  ) dut (
    .clk(clocks),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift length under test
  // +shift_offset=N shifts N cycles more than each chain's length (N = -1 is one too few), and
  // +no_capture keeps scan_en high through the capture pulses. The check must catch both.
  int offset = 0;
  bit no_capture;
  int shift_length [CHAINS];
  int misses = 0;
  int checked = 0;

  // patterns
  // Every chain is filled with zeros, then with ones, and then takes pseudo-random bits of
  // its own, so that a flop that cannot hold either value, a chain that is too long or too
  // short, and chains crossed with each other all show up.
  logic [SHIFT_CYCLES-1:0] zeros [CHAINS];
  logic [SHIFT_CYCLES-1:0] ones [CHAINS];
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

  // what each flop holds after a whole shift phase, as the scan output will show it
  task automatic held(input logic [SHIFT_CYCLES-1:0] pattern [CHAINS], output logic [MAX_LENGTH-1:0] value [CHAINS]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      value[chain] = '0;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        value[chain][position] = pattern[chain][SHIFT_CYCLES - 1 - position] ^ INVERTED[chain];
      end
    end
  endtask

  // A run ends at its tenth miss or at the end of the phase with the first, which keeps the
  // failing runs short.
  task automatic stop_on_misses(string phase);
    if (misses != 0) begin
      $fatal(1, "scan shift failed in the %s phase, %0d misses in %0d scan outputs compared", phase, misses, checked);
    end
  endtask

  function automatic void compare(int chain, int cycle, logic expected, string phase, bit held_bit);
    logic seen = scan_out[CHAIN_PORT[chain]];
    checked++;
    if (seen !== expected) begin
      misses++;
      $error("%s phase, chain %0d, cycle %0d: scan_out[%0d] is %b, expected %b (%s)", phase, CHAIN_PORT[chain], cycle, CHAIN_PORT[chain], seen, expected,
             held_bit ? "a bit held before the phase" : "a bit shifted in");
      if (misses == MISS_LIMIT) begin
        $fatal(1, "scan shift failed in the %s phase, %0d misses in %0d scan outputs compared", phase, misses, checked);
      end
    end
  endfunction

  // one shift phase
  // A quarter period after each falling edge the output shows the state after 'cycle' shift
  // edges, and the next input bit is set up for the rising edge. The bits held before the
  // phase are compared where 'decided' is set. A chain that ends on a lockup latch changes its
  // output at the falling edge itself, so the outputs are not read at that edge.
  task automatic shift(string phase, logic [SHIFT_CYCLES-1:0] pattern [CHAINS], logic [MAX_LENGTH-1:0] first [CHAINS], logic [MAX_LENGTH-1:0] decided [CHAINS]);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      pulsed = '1;
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length = shift_length[chain];
        if (cycle >= length) begin
          compare(chain, cycle, pattern[chain][cycle - length] ^ INVERTED[chain], phase, 1'b0);
        end else if (decided[chain][length - 1 - cycle]) begin
          compare(chain, cycle, first[chain][length - 1 - cycle], phase, 1'b1);
        end
        scan_in[CHAIN_PORT[chain]] = pattern[chain][cycle];
      end
    end
  endtask

  logic [MAX_LENGTH-1:0] contents [CHAINS];
  logic [MAX_LENGTH-1:0] captured [CHAINS];
  logic [MAX_LENGTH-1:0] decided [CHAINS];
  logic [MAX_LENGTH-1:0] next [CHAINS];
  logic [MAX_LENGTH-1:0] next_decided [CHAINS];
  logic [MAX_LENGTH-1:0] every [CHAINS];
  logic [MAX_LENGTH-1:0] none [CHAINS];

  initial begin
    int changed;
    int unknown;
    int undecided;

    void'($value$plusargs("shift_offset=%d", offset));
    no_capture = $test$plusargs("no_capture");
    for (int chain = 0; chain < CHAINS; chain++) begin
      shift_length[chain] = LENGTH[chain] + offset;
      zeros[chain] = '0;
      ones[chain] = '1;
      load_pattern[chain] = random_bits(32'h9E37_79B9 * (chain + 1));
      unload_pattern[chain] = random_bits(32'h85EB_CA6B * (chain + 1));
      none[chain] = '0;
      every[chain] = '0;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        every[chain][position] = 1'b1;
      end
      $display("chain %0d: %0d flops, shifted %0d cycles, %s", CHAIN_PORT[chain], LENGTH[chain], shift_length[chain], INVERTED[chain] ? "inverting" : "not inverting");
    end

    // zeros from an unknown state, then ones and a pattern
    shift("zeros", zeros, none, none);
    stop_on_misses("zeros");
    held(zeros, contents);
    shift("ones", ones, contents, every);
    stop_on_misses("ones");
    held(ones, contents);
    shift("load", load_pattern, contents, every);
    stop_on_misses("load");
    $display("%0d scan outputs compared in the zeros, ones and load phases, no miss", checked);

    // capture
    // One pulse a clock with scan_en low, in the order of the clock bits, since the domains'
    // clock trees are not balanced to each other. The flops of the pulsed clock must then
    // hold their D, or their old value where a clock gate is closed, and every other flop
    // keeps what was shifted in. A later pulse sees the flops that an earlier one loaded.
    held(load_pattern, contents);
    captured = contents;
    decided = every;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      @(negedge clk);
      scan_en = no_capture;
      pulsed = '0;
      pulsed[clock] = 1'b1;
      #(PERIOD_NS / 4.0);
      expected_capture(next, next_decided);
      changed = 0;
      unknown = 0;
      undecided = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int chain_changed = 0;
        if (CHAIN_CLOCK[chain] != clock) begin
          continue;
        end
        for (int position = 0; position < LENGTH[chain]; position++) begin
          if (!next_decided[chain][position]) begin
            undecided++;
          end else if ($isunknown(next[chain][position])) begin
            unknown++;
          end else if (next[chain][position] !== contents[chain][position]) begin
            chain_changed++;
          end
        end
        changed += chain_changed;
        if (chain_changed == 0) begin
          misses++;
          $error("chain %0d: the capture on %s changes no bit that a pure shift would give, so it cannot be seen", CHAIN_PORT[chain], CLOCK_NAME[clock]);
        end
        captured[chain] = next[chain];
        decided[chain] = next_decided[chain];
      end
      $display("capture on %s: %0d flops take a value other than a pure shift's, %0d take an unknown, %0d behind a clock gate with an unknown enable",
               CLOCK_NAME[clock], changed, unknown, undecided);
      stop_on_misses("capture");
      @(posedge clk);
    end
    #(PERIOD_NS / 4.0);
    scan_en = 1'b1;

    // unload the captured data while a new pattern goes in
    shift("unload", unload_pattern, captured, decided);
    stop_on_misses("unload");
    if (checked == 0) begin
      $fatal(1, "scan shift failed, no scan output was compared");
    end
    $display("%0d scan outputs compared, no miss", checked);
    $display("every chain shifts zeros, ones and a pattern, and captures");
    $finish;
  end

endmodule
