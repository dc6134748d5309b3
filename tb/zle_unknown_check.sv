`timescale 1ns/1ps

package zle_unknown_pkg;

  bit core_checking;
  int unsigned samples;
  int unsigned unknowns;
  int unsigned sampled [string];

  function automatic void sample(string where, string name, logic [63:0] value);
    samples++;
    sampled[where]++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("%t: %s.%s is %0b", $realtime, where, name, value);
      end
    end
  endfunction

endpackage

module zle_slice_unknown_probe (
  input logic       clk,
  input logic [3:0] scan_out,
  input logic       rd_credit,
  input logic       wr_credit,
  input logic       rsp_valid,
  input logic [1:0] rsp_kind,
  input logic       mreq_valid,
  input logic [2:0] mreq_kind
);

  import zle_unknown_pkg::*;

  // the kinds are sampled with their valid only, since they are payload of it
  always @(negedge clk) begin
    if (core_checking) begin
      sample($sformatf("%m"), "scan_out", 64'(scan_out));
      sample($sformatf("%m"), "rd_credit", 64'(rd_credit));
      sample($sformatf("%m"), "wr_credit", 64'(wr_credit));
      sample($sformatf("%m"), "rsp_valid", 64'(rsp_valid));
      sample($sformatf("%m"), "mreq_valid", 64'(mreq_valid));
      if (rsp_valid === 1'b1) begin
        sample($sformatf("%m"), "rsp_kind", 64'(rsp_kind));
      end
      if (mreq_valid === 1'b1) begin
        sample($sformatf("%m"), "mreq_kind", 64'(mreq_kind));
      end
    end
  end

endmodule

bind zle_slice zle_slice_unknown_probe u_unknown_probe (.*);

module zle_unknown_check;

  import zle_unknown_pkg::*;

  localparam real REF_PERIOD_NS = 10.0;
  localparam real HCLK_PERIOD_NS = 1.25;
  localparam int CORE_CYCLES = 1000;
  localparam int LOCK_TIMEOUT_REF_CYCLES = 400;
  localparam int AHB_TIMEOUT_CYCLES = 200;

  // clocks and resets
  logic ref_clk = 1'b0;
  logic hclk = 1'b0;
  logic reset_n = 1'b0;
  logic fabric_reset_n = 1'b0;
  wire core_clk_out;
  wire core_rst_n_out;
  bit fabric_checking;

  always #(REF_PERIOD_NS / 2.0) ref_clk = ~ref_clk;
  always #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;

  // inputs held idle
  // +undriven=NAME leaves that input floating, which the check must then catch.
  string undriven = "";
  logic [15:0] floating = '0;
  localparam string FLOATABLE [16] = '{
    "scan_mode", "scan_en", "host_rd_valid", "host_wr_valid", "host_rsp_ready", "host_cmp_ready",
    "media0_req_credit", "media0_rsp_valid", "media1_req_credit", "media1_rsp_valid",
    "ahb_hsel", "ahb_htrans", "ahb_hready", "ahb_haddr", "rst_n", "hresetn"
  };

  initial begin
    if ($value$plusargs("undriven=%s", undriven)) begin
      foreach (FLOATABLE[i]) begin
        if (FLOATABLE[i] == undriven) begin
          floating[i] = 1'b1;
        end
      end
      if (floating == '0) begin
        $fatal(1, "+undriven=%s names no input that this check can leave floating", undriven);
      end
      $display("input %s is left undriven", undriven);
    end
  end

  wire         rst_n = floating[14] ? 1'bz : reset_n;
  wire         hresetn = floating[15] ? 1'bz : fabric_reset_n;
  wire         scan_mode = floating[0] ? 1'bz : 1'b0;
  wire         scan_en = floating[1] ? 1'bz : 1'b0;
  wire [35:0]  scan_in = '0;
  wire [35:0]  scan_out;
  wire         host_rd_valid = floating[2] ? 1'bz : 1'b0;
  wire         host_wr_valid = floating[3] ? 1'bz : 1'b0;
  wire         host_rsp_ready = floating[4] ? 1'bz : 1'b1;
  wire         host_cmp_ready = floating[5] ? 1'bz : 1'b1;
  wire         media0_req_credit = floating[6] ? 1'bz : 1'b0;
  wire         media0_rsp_valid = floating[7] ? 1'bz : 1'b0;
  wire         media1_req_credit = floating[8] ? 1'bz : 1'b0;
  wire         media1_rsp_valid = floating[9] ? 1'bz : 1'b0;
  wire         host_rd_ready;
  wire         host_wr_ready;
  wire         host_rsp_valid;
  wire [11:0]  host_rsp_tag;
  wire [511:0] host_rsp_data;
  wire         host_cmp_valid;
  wire [11:0]  host_cmp_tag;
  wire         media0_req_valid;
  wire         media0_req_write;
  wire [33:0]  media0_req_addr;
  wire [23:0]  media0_req_tag;
  wire [511:0] media0_req_data;
  wire         media0_rsp_ready;
  wire         media1_req_valid;
  wire         media1_req_write;
  wire [33:0]  media1_req_addr;
  wire [23:0]  media1_req_tag;
  wire [511:0] media1_req_data;
  wire         media1_rsp_ready;

  // AHB-Lite master
  logic        ahb_select = 1'b0;
  logic [11:0] ahb_address = '0;
  logic [1:0]  ahb_transfer = 2'b00;
  wire         ahb_hsel = floating[10] ? 1'bz : ahb_select;
  wire [1:0]   ahb_htrans = floating[11] ? 2'bzz : ahb_transfer;
  wire         ahb_hready;
  wire [11:0]  ahb_haddr = floating[13] ? 12'bz : ahb_address;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;

  assign ahb_hready = floating[12] ? 1'bz : ahb_hreadyout;

  zle_top dut (
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .core_clk_out(core_clk_out),
    .core_rst_n_out(core_rst_n_out),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_addr(34'd0),
    .host_rd_tag(12'd0),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_addr(34'd0),
    .host_wr_tag(12'd0),
    .host_wr_data(512'd0),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_tag(host_rsp_tag),
    .host_rsp_data(host_rsp_data),
    .host_cmp_valid(host_cmp_valid),
    .host_cmp_ready(host_cmp_ready),
    .host_cmp_tag(host_cmp_tag),
    .media0_req_valid(media0_req_valid),
    .media0_req_write(media0_req_write),
    .media0_req_addr(media0_req_addr),
    .media0_req_tag(media0_req_tag),
    .media0_req_data(media0_req_data),
    .media0_req_credit(media0_req_credit),
    .media0_rsp_valid(media0_rsp_valid),
    .media0_rsp_ready(media0_rsp_ready),
    .media0_rsp_tag(24'd0),
    .media0_rsp_data(512'd0),
    .media1_req_valid(media1_req_valid),
    .media1_req_write(media1_req_write),
    .media1_req_addr(media1_req_addr),
    .media1_req_tag(media1_req_tag),
    .media1_req_data(media1_req_data),
    .media1_req_credit(media1_req_credit),
    .media1_rsp_valid(media1_rsp_valid),
    .media1_rsp_ready(media1_rsp_ready),
    .media1_rsp_tag(24'd0),
    .media1_rsp_data(512'd0),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // core outputs
  // write is payload of the request valid and is sampled with it
  always @(negedge core_clk_out) begin
    if (core_checking) begin
      sample("zle_top", "core_rst_n_out", 64'(core_rst_n_out));
      sample("zle_top", "scan_out[31:0]", 64'(scan_out[31:0]));
      sample("zle_top", "scan_out[35:32]", 64'(scan_out[35:32]));
      sample("zle_top", "host_rd_ready", 64'(host_rd_ready));
      sample("zle_top", "host_wr_ready", 64'(host_wr_ready));
      sample("zle_top", "host_rsp_valid", 64'(host_rsp_valid));
      sample("zle_top", "host_cmp_valid", 64'(host_cmp_valid));
      sample("zle_top", "media0_req_valid", 64'(media0_req_valid));
      sample("zle_top", "media0_rsp_ready", 64'(media0_rsp_ready));
      sample("zle_top", "media1_req_valid", 64'(media1_req_valid));
      sample("zle_top", "media1_rsp_ready", 64'(media1_rsp_ready));
      if (media0_req_valid === 1'b1) begin
        sample("zle_top", "media0_req_write", 64'(media0_req_write));
      end
      if (media1_req_valid === 1'b1) begin
        sample("zle_top", "media1_req_write", 64'(media1_req_write));
      end
    end
  end

  // fabric outputs
  always @(negedge hclk) begin
    if (fabric_checking) begin
      sample("zle_top", "ahb_hreadyout", 64'(ahb_hreadyout));
      sample("zle_top", "ahb_hresp", 64'(ahb_hresp));
    end
  end

  // one read through the register crossing
  task automatic ahb_read(input logic [11:0] address);
    int waited;
    @(posedge hclk);
    #0.1;
    ahb_select = 1'b1;
    ahb_address = address;
    ahb_transfer = 2'b10;
    @(posedge hclk);
    #0.1;
    ahb_select = 1'b0;
    ahb_transfer = 2'b00;
    waited = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
      waited++;
      if (waited > AHB_TIMEOUT_CYCLES) begin
        $fatal(1, "read of 0x%03h: hreadyout stayed low for %0d cycles", address, waited);
      end
    end
    $display("%t: read of 0x%03h gave 0x%08h, hresp %b, after %0d wait states", $time, address, ahb_hrdata, ahb_hresp, waited);
  endtask

  initial begin
    int waited;

    $timeformat(-9, 3, " ns", 0);

    // both resets from an unknown start
    repeat (5) @(posedge ref_clk);
    @(negedge hclk);
    fabric_reset_n = 1'b1;
    @(negedge ref_clk);
    reset_n = 1'b1;

    // fabric reset leaves its synchronizer
    repeat (4) @(posedge hclk);
    fabric_checking = 1'b1;

    // PLL lock, lock qualification and the core reset synchronizer
    waited = 0;
    while (core_rst_n_out !== 1'b1) begin
      @(posedge ref_clk);
      waited++;
      if (waited > LOCK_TIMEOUT_REF_CYCLES) begin
        $fatal(1, "the core did not leave reset within %0d reference cycles", LOCK_TIMEOUT_REF_CYCLES);
      end
    end
    $display("%t: core out of reset, %0d reference cycles after rst_n", $time, waited);
    core_checking = 1'b1;

    repeat (CORE_CYCLES / 2) @(posedge core_clk_out);
    ahb_read(12'h00C);
    ahb_read(12'h104);
    repeat (CORE_CYCLES / 2) @(posedge core_clk_out);

    foreach (sampled[where]) begin
      $display("%s: %0d samples", where, sampled[where]);
    end
    $display("%0d samples of control outputs, %0d unknown", samples, unknowns);
    if (unknowns != 0 || samples == 0) begin
      $fatal(1, "unknown control outputs after reset");
    end
    $display("no control output unknown after reset");
    $finish;
  end

endmodule
