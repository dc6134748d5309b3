`timescale 1ns/1ps

module zle_tb;

  import zle_tb_pkg::*;
  import zle_ref_model::*;

  // clocks and resets
  logic ref_clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;
  wire core_clk_out;
  wire core_rst_n_out;
  real ref_period_ns = 10.0;
  real hclk_period_ns = 1.25;

  // host
  wire host_rd_valid;
  wire host_rd_ready;
  wire [33:0] host_rd_addr;
  wire [11:0] host_rd_tag;
  wire host_wr_valid;
  wire host_wr_ready;
  wire [33:0] host_wr_addr;
  wire [11:0] host_wr_tag;
  wire [511:0] host_wr_data;
  wire host_rsp_valid;
  wire host_rsp_ready;
  wire [11:0] host_rsp_tag;
  wire [511:0] host_rsp_data;
  wire host_cmp_valid;
  wire host_cmp_ready;
  wire [11:0] host_cmp_tag;

  // media
  wire media0_req_valid;
  wire media0_req_write;
  wire [33:0] media0_req_addr;
  wire [23:0] media0_req_tag;
  wire [511:0] media0_req_data;
  wire media0_req_credit;
  wire media0_rsp_valid;
  wire media0_rsp_ready;
  wire [23:0] media0_rsp_tag;
  wire [511:0] media0_rsp_data;
  wire media1_req_valid;
  wire media1_req_write;
  wire [33:0] media1_req_addr;
  wire [23:0] media1_req_tag;
  wire [511:0] media1_req_data;
  wire media1_req_credit;
  wire media1_rsp_valid;
  wire media1_rsp_ready;
  wire [23:0] media1_rsp_tag;
  wire [511:0] media1_rsp_data;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_hready = ahb_hreadyout;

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
    .host_rd_addr(host_rd_addr),
    .host_rd_tag(host_rd_tag),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_addr(host_wr_addr),
    .host_wr_tag(host_wr_tag),
    .host_wr_data(host_wr_data),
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
    .media0_rsp_tag(media0_rsp_tag),
    .media0_rsp_data(media0_rsp_data),
    .media1_req_valid(media1_req_valid),
    .media1_req_write(media1_req_write),
    .media1_req_addr(media1_req_addr),
    .media1_req_tag(media1_req_tag),
    .media1_req_data(media1_req_data),
    .media1_req_credit(media1_req_credit),
    .media1_rsp_valid(media1_rsp_valid),
    .media1_rsp_ready(media1_rsp_ready),
    .media1_rsp_tag(media1_rsp_tag),
    .media1_rsp_data(media1_rsp_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  zle_host_agent host (
    .clk(core_clk_out),
    .rst_n(core_rst_n_out),
    .rd_valid(host_rd_valid),
    .rd_ready(host_rd_ready),
    .rd_addr(host_rd_addr),
    .rd_tag(host_rd_tag),
    .wr_valid(host_wr_valid),
    .wr_ready(host_wr_ready),
    .wr_addr(host_wr_addr),
    .wr_tag(host_wr_tag),
    .wr_data(host_wr_data),
    .rsp_valid(host_rsp_valid),
    .rsp_ready(host_rsp_ready),
    .rsp_tag(host_rsp_tag),
    .rsp_data(host_rsp_data),
    .cmp_valid(host_cmp_valid),
    .cmp_ready(host_cmp_ready),
    .cmp_tag(host_cmp_tag)
  );

  zle_media_model #(.PORT(0)) media0 (
    .clk(core_clk_out),
    .rst_n(core_rst_n_out),
    .req_valid(media0_req_valid),
    .req_write(media0_req_write),
    .req_addr(media0_req_addr),
    .req_tag(media0_req_tag),
    .req_data(media0_req_data),
    .req_credit(media0_req_credit),
    .rsp_valid(media0_rsp_valid),
    .rsp_ready(media0_rsp_ready),
    .rsp_tag(media0_rsp_tag),
    .rsp_data(media0_rsp_data)
  );

  zle_media_model #(.PORT(1)) media1 (
    .clk(core_clk_out),
    .rst_n(core_rst_n_out),
    .req_valid(media1_req_valid),
    .req_write(media1_req_write),
    .req_addr(media1_req_addr),
    .req_tag(media1_req_tag),
    .req_data(media1_req_data),
    .req_credit(media1_req_credit),
    .rsp_valid(media1_rsp_valid),
    .rsp_ready(media1_rsp_ready),
    .rsp_tag(media1_rsp_tag),
    .rsp_data(media1_rsp_data)
  );

  // clock generation
  // The PLL model is built for a 10 ns reference, so ref_clk keeps that period whatever
  // +period_ns says. +period_ns is the period of the level's first clock, which is ref_clk
  // at the top and the core clock at the slice, and is checked against the clock it names.
  real stated_period_ns = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", stated_period_ns));
    forever begin
      #(ref_period_ns / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  initial begin
    real period;
    if ($value$plusargs("hclk_ns=%f", period)) begin
      hclk_period_ns = period;
    end
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  int dict_index_shadow = 0;

  // core cycle count, advanced between edges so that every model sees one value
  longint unsigned last_progress = 0;
  longint unsigned progress_marks = 0;
  realtime last_core_edge = 0;

  always @(negedge core_clk_out) begin
    cycle++;
    tick();
    if (reads_answered + writes_completed + reads_accepted + writes_accepted != progress_marks) begin
      progress_marks = reads_answered + writes_completed + reads_accepted + writes_accepted;
      last_progress = cycle;
    end else if (reads_outstanding + writes_outstanding > 0 && cycle - last_progress > 5000) begin
      fail($sformatf("no host transfer for 5000 cycles with %0d reads and %0d writes outstanding:%s",
                     reads_outstanding, writes_outstanding, outstanding_summary()));
      finish_run();
    end
  end

  int core_resets_seen = 0;
  realtime first_core_edge = 0;
  realtime max_core_gap = 0;

  realtime last_core_step = 0;

  always @(posedge core_clk_out) begin
    if (last_core_edge != 0) begin
      last_core_step = $realtime - last_core_edge;
    end
    if (last_core_edge != 0 && $realtime - last_core_edge > max_core_gap) begin
      max_core_gap = $realtime - last_core_edge;
    end
    last_core_edge = $realtime;
    if (first_core_edge == 0) begin
      first_core_edge = $realtime;
    end
  end

  // partners drop their transfers with the core reset
  always @(negedge core_rst_n_out) begin
    core_resets_seen++;
    host_enabled = 1'b0;
    core_reset();
    dict_index_shadow = 0;
  end

  // fabric reset behaviour at the AHB pins
  always @(posedge hclk) begin
    if (hresetn === 1'b0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail("AHB slave not idle (hreadyout high, hresp low) while hresetn is low");
    end
  end

  // ahb_hreadyout low for the two hclk edges after hresetn rises, sampled between edges;
  // with scan_mode set the fabric reset comes straight from its pin
  always @(posedge hresetn) begin
    if ($realtime > 0 && scan_mode === 1'b0) begin
      #(hclk_period_ns / 4.0);
      if (hresetn === 1'b1 && ahb_hreadyout !== 1'b0) begin
        fail("ahb_hreadyout high before the first hclk edge after hresetn rose");
      end
      @(posedge hclk);
      @(negedge hclk);
      if (hresetn === 1'b1 && ahb_hreadyout !== 1'b0) begin
        fail("ahb_hreadyout high before the second hclk edge after hresetn rose");
      end
    end
  end

  // AHB-Lite master

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CORE_CTRL = 12'h004;
  localparam logic [11:0] REG_PLL_CFG = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_STATE = 12'h104;
  localparam logic [11:0] REG_VT_BASE = 12'h108;
  localparam logic [11:0] REG_CHUNK_BASE = 12'h10C;
  localparam logic [11:0] REG_VT_PAGES = 12'h110;
  localparam logic [11:0] REG_CMD = 12'h114;
  localparam logic [11:0] REG_DICT_INDEX = 12'h120;
  localparam logic [11:0] REG_DICT_LO = 12'h124;
  localparam logic [11:0] REG_DICT_HI = 12'h128;
  localparam logic [11:0] REG_FREE_PUSH = 12'h130;
  localparam logic [11:0] REG_FREE_COUNT = 12'h134;

  typedef enum int {
    AHB_OKAY,
    AHB_ERROR,
    AHB_ABORTED
  } ahb_status_e;

  // inputs change a quarter period after an edge, because Verilator shows a
  // nonblocking write made by a task at an edge to the design's flops at
  // that same edge; one process runs every transfer to keep the tests small
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    bit now;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  int ahb_issued = 0;
  int ahb_done = 0;
  logic [31:0] ahb_result_data;
  ahb_status_e ahb_result_status;

  initial begin
    ahb_request_t request;
    int waits;
    bit error_first;
    forever begin
      wait (ahb_requests.size() > 0);
      request = ahb_requests.pop_front();
      waits = 0;
      error_first = 1'b0;
      ahb_result_data = '0;
      ahb_result_status = AHB_OKAY;
      if (!request.now) begin
        @(posedge hclk);
        #(hclk_period_ns / 4.0);
      end
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = request.addr;
      ahb_hwrite = request.write;
      ahb_hsize = request.size;
      do begin
        @(posedge hclk);
        if (hresetn !== 1'b1) begin
          ahb_result_status = AHB_ABORTED;
        end
      end while (ahb_result_status == AHB_OKAY && ahb_hreadyout !== 1'b1);
      #(hclk_period_ns / 4.0);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = request.wdata;
      while (ahb_result_status == AHB_OKAY) begin
        @(posedge hclk);
        if (hresetn !== 1'b1) begin
          ahb_result_status = AHB_ABORTED;
        end else if (ahb_hreadyout !== 1'b1) begin
          error_first = ahb_hresp === 1'b1;
          waits++;
          if (waits > 4000) begin
            fail($sformatf("AHB access to %h hung", request.addr));
            finish_run();
          end
        end else begin
          if ($isunknown(ahb_hresp)) begin
            fail($sformatf("AHB response to %h unknown", request.addr));
          end
          if (ahb_hresp === 1'b1) begin
            if (!error_first) begin
              fail($sformatf("AHB ERROR to %h without its first cycle", request.addr));
            end
            ahb_result_status = AHB_ERROR;
          end else begin
            ahb_result_data = ahb_hrdata;
            if (!request.write && $isunknown(ahb_hrdata)) begin
              fail($sformatf("AHB read of %h returned unknown bits", request.addr));
            end
          end
          break;
        end
      end
      ahb_done++;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output ahb_status_e status,
                              input bit now = 1'b0);
    ahb_request_t request;
    int ticket = ahb_issued;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.size = size;
    request.now = now;
    ahb_issued++;
    ahb_requests.push_back(request);
    wait (ahb_done > ticket);
    rdata = ahb_result_data;
    status = ahb_result_status;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb_status_e status;
    ahb_transfer(1'b1, addr, data, 3'd2, unused, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("AHB write of %h to %h ended %s", data, addr, status.name()));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_status_e status;
    ahb_transfer(1'b0, addr, '0, 3'd2, data, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("AHB read of %h ended %s", addr, status.name()));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, expected, mask));
    end
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
    logic [31:0] unused;
    ahb_status_e status;
    ahb_transfer(write, addr, data, size, unused, status);
    if (status != AHB_ERROR) begin
      fail($sformatf("AHB %s of %h (size %0d) ended %s, expected ERROR", write ? "write" : "read", addr, size, status.name()));
    end
  endtask

  // firmware

  value_t dictionary_values[256];
  logic [23:0] next_chunk = 24'h5A5A00;
  logic [23:0] next_preload_chunk = 24'h800000;

  task automatic wait_core_ready();
    logic [31:0] data;
    ahb_status_e status;
    int polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
      if (polls > 20000) begin
        fail("core domain never left reset");
        finish_run();
      end
    end while (data[1] !== 1'b1);
    do begin
      ahb_transfer(1'b0, REG_STATE, '0, 3'd2, data, status);
      polls++;
      if (polls > 20000) begin
        fail("reset sweep never ended");
        finish_run();
      end
    end while (status != AHB_OKAY || data[0] !== 1'b0);
  endtask

  task automatic load_dictionary(input logic [7:0] index, input value_t value);
    if (dict_index_shadow != index) begin
      reg_write(REG_DICT_INDEX, 32'(index));
    end
    reg_write(REG_DICT_LO, value[31:0]);
    reg_write(REG_DICT_HI, value[63:32]);
    dictionary_load(index, value);
    dict_index_shadow = (index + 1) % 256;
  endtask

  task automatic push_chunks(input int count);
    for (int i = 0; i < count; i++) begin
      reg_write(REG_FREE_PUSH, 32'(next_chunk));
      chunk_pushed(next_chunk);
      next_chunk++;
    end
  endtask

  task automatic set_bases();
    reg_write(REG_VT_BASE, 32'(vt_base));
    reg_write(REG_CHUNK_BASE, 32'(chunk_base));
  endtask

  task automatic host_enable();
    host_enabled = 1'b1;
    reg_write(REG_CTRL, 32'd1);
  endtask

  task automatic wait_state_clear(input int bit_index, input string what);
    logic [31:0] data;
    int polls = 0;
    do begin
      reg_read(REG_STATE, data);
      polls++;
      if (polls > 20000) begin
        fail($sformatf("%s never ended", what));
        finish_run();
      end
    end while (data[bit_index] !== 1'b0);
  endtask

  // a FLUSH written while one is busy is ignored, so wait for the last one first
  task automatic flush();
    wait_state_clear(1, "flush");
    reg_write(REG_CMD, 32'd1);
    wait_state_clear(1, "flush");
  endtask

  // dictionary entries in use, loaded after every core reset
  bit dictionary_used[256];

  task automatic configure(input int chunks);
    set_bases();
    for (int i = 0; i < dictionary_size; i++) begin
      if (dictionary_used[i]) begin
        load_dictionary(8'(i), dictionary_values[i]);
      end
    end
    push_chunks(chunks);
    host_enable();
    note("configured");
  endtask

  task automatic start_up();
    #(3 * ref_period_ns);
    @(negedge hclk);
    hresetn = 1'b1;
    #(ref_period_ns);
    rst_n = 1'b1;
    wait (core_rst_n_out === 1'b1);
    note("core out of reset");
    wait_core_ready();
    note("reset sweep done");
    check_stated_period();
  endtask

  function automatic bit within_percent(real value, real target);
    return value > 0.99 * target && value < 1.01 * target;
  endfunction

  // the stated period names either the reference or the core clock at PLL_CFG 0x0E
  function automatic void check_stated_period();
    if (stated_period_ns == 0.0 || within_percent(stated_period_ns, ref_period_ns)) begin
      return;
    end
    if (!within_percent(stated_period_ns, ref_period_ns / 14.0)) begin
      fail($sformatf("+period_ns=%0.3f names neither the reference (%0.3f ns) nor the core clock (%0.4f ns)",
                     stated_period_ns, ref_period_ns, ref_period_ns / 14.0));
    end else if (!within_percent(last_core_step, stated_period_ns)) begin
      fail($sformatf("core clock period %0.4f ns, stated %0.4f ns", last_core_step, stated_period_ns));
    end
  endfunction

  // media contents left by earlier use of the unit

  function automatic value_t dictionary_value(logic [7:0] index);
    if (dictionary_values[index] == '0) begin
      dictionary_values[index] = value_with_hash(index, random64());
    end
    dictionary_used[index] = 1'b1;
    return dictionary_values[index];
  endfunction

  // lines below zero_end are zero, then pattern lines up to pattern_end, then real lines
  function automatic void preload_page(logic [27:0] number, int zero_end, int pattern_end, logic [7:0] index);
    line_t vector = '0;
    logic [23:0] chunk = next_preload_chunk;
    for (int l = zero_end; l < page_lines; l++) begin
      vector[l] = 1'b1;
      if (l < pattern_end) begin
        vector[64 + l] = 1'b1;
      end else begin
        media_memory[chunk_line_address(chunk, 6'(l))] = real_data(line_address(number, l), random64());
      end
    end
    if (pattern_end > zero_end) begin
      void'(dictionary_value(index));
      vector[161] = 1'b1;
      vector[160:153] = index;
    end
    if (pattern_end < 64) begin
      vector[152] = 1'b1;
      vector[151:128] = chunk;
      next_preload_chunk++;
    end
    media_memory[vector_address(number)] = vector;
  endfunction

  // host requests

  function automatic void read(addr_t addr);
    request_t request;
    request.addr = addr;
    request.data = '0;
    read_queue.push_back(request);
  endfunction

  function automatic void write(addr_t addr, line_t data);
    request_t request;
    request.addr = addr;
    request.data = data;
    write_queue.push_back(request);
  endfunction

  longint unsigned serial = 0;

  function automatic void write_real(addr_t addr, stream_e stream = STREAM_TEST);
    serial++;
    write(addr, real_data(addr, serial, stream));
  endfunction

  function automatic void write_zero(addr_t addr);
    write(addr, '0);
  endfunction

  function automatic void write_pattern(addr_t addr, logic [7:0] index);
    write(addr, repeat_line(dictionary_values[index]));
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk_out);
  endtask

  task automatic drain(input string what);
    longint unsigned start = cycle;
    note($sformatf("drain: %s", what));
    while (read_queue.size() > 0 || write_queue.size() > 0 || host_rd_valid || host_wr_valid
           || reads_outstanding > 0 || writes_outstanding > 0) begin
      @(posedge core_clk_out);
      if (cycle - start > 10000) begin
        fail($sformatf("%s: requests still outstanding after 10000 cycles (%0d reads, %0d writes):%s",
                       what, reads_outstanding, writes_outstanding, outstanding_summary()));
        finish_run();
      end
    end
    core_cycles(8);
  endtask

  // reads of eight other pages of a page's set, twice, so that its vector is written
  // back; a page left alone for the reference model's settle time is then
  // checked against it at the media port
  task automatic crowd(input logic [27:0] number);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 8; i++) begin
        read(line_address({17'(number[27:11] + 17'd1000 + 17'(i)), number[10:0]}, i));
      end
    end
  endtask

  // with require_all, every target was changed since its fill and must be
  // written back and checked; otherwise at least one must be
  task automatic crowd_after_settle(ref logic [27:0] targets[$], input bit require_all);
    int checked = checked_writebacks;
    drain("before crowding");
    core_cycles(int'(SETTLE_CYCLES) + 120);
    foreach (targets[i]) begin
      crowd(targets[i]);
    end
    drain("crowding");
    core_cycles(60);
    foreach (targets[i]) begin
      read(line_address(targets[i], 0));
    end
    drain("reads after crowding");
    note($sformatf("%0d of %0d crowded pages checked at writeback", checked_writebacks - checked, targets.size()));
    if (checked_writebacks < checked + (require_all ? targets.size() : 1)) begin
      fail($sformatf("%0d of %0d crowded pages written back and checked", checked_writebacks - checked, targets.size()));
    end
  endtask

  // the unit at rest: every request answered, every real write in media
  task automatic settle(input string what);
    drain(what);
    core_cycles(60);
    reg_expect(REG_STATE, 32'h8, 32'h8);
  endtask

  // every request answered and every real write in media; with +flush_check
  // also the whole vector table after a flush, which takes the unit about
  // 5000 cycles and so stays out of the standard runs
  task automatic check_quiet(input string what);
    logic [31:0] count;
    if ($test$plusargs("flush_check")) begin
      check_all(what);
      return;
    end
    settle(what);
    check_drained();
    reg_read(REG_FREE_COUNT, count);
    check_free_count(int'(count[6:0]));
  endtask

  // the same, then the whole vector table against the reference after a flush
  task automatic check_all(input string what);
    logic [31:0] count;
    settle(what);
    note("settled");
    flush();
    note("flushed");
    core_cycles(100);
    check_drained();
    check_vectors();
    reg_read(REG_FREE_COUNT, count);
    check_free_count(int'(count[6:0]));
  endtask

  // traffic generators, keeping a request ready on each lane

  bit traffic_on = 1'b0;

  logic [27:0] pages[$];

  function automatic void top_up(int depth, bit reads, bit writes, int real_read_percent,
                                 int zero_write_percent, int pattern_write_percent);
    while (reads && read_queue.size() < depth) begin
      logic [27:0] number = pages[random_below(pages.size(), STREAM_READS)];
      int l;
      if (chance(real_read_percent, STREAM_READS)) begin
        l = 40 + random_below(24, STREAM_READS);
      end else begin
        l = random_below(40, STREAM_READS);
      end
      read(line_address(number, l));
    end
    while (writes && write_queue.size() < depth) begin
      logic [27:0] number = pages[random_below(pages.size(), STREAM_WRITES)];
      int roll = random_below(100, STREAM_WRITES);
      if (roll < zero_write_percent) begin
        write_zero(line_address(number, random_below(24, STREAM_WRITES)));
      end else if (roll < zero_write_percent + pattern_write_percent) begin
        write_pattern(line_address(number, 24 + random_below(16, STREAM_WRITES)), page_index(number));
      end else begin
        write_real(line_address(number, 40 + random_below(24, STREAM_WRITES)), STREAM_WRITES);
      end
    end
  endfunction

  function automatic logic [7:0] page_index(logic [27:0] number);
    return 8'(number[2:0] * 8'd29 + number[10:9] * 8'd7 + 8'd3);
  endfunction

  // run end

  task automatic finish_run();
    $display("cycles %0d, reads %0d accepted %0d answered, writes %0d accepted %0d completed",
             cycle, reads_accepted, reads_answered, writes_accepted, writes_completed);
    $display("media requests %0d and %0d: vector reads %0d, vector writes %0d, line reads %0d, line writes %0d",
             media_requests[0], media_requests[1], media_vector_reads, media_vector_writes,
             media_line_reads, media_line_writes);
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // watchdog, restarted by every test of a run
  string test = "";
  longint unsigned seed = 1;
  realtime test_start_ns = 0;

  initial begin
    real limit_us;
    limit_us = 30.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    while ($realtime - test_start_ns < limit_us * 1000.0) begin
      #(limit_us * 1000.0 - ($realtime - test_start_ns));
    end
    fail($sformatf("watchdog: test %s still going after %0.1f us", test, limit_us));
    finish_run();
  end

  // tests

  initial begin
    string fault_name;
    for (int i = 0; i < dictionary_size; i++) begin
      dictionary_values[i] = '0;
      dictionary_used[i] = 1'b0;
    end
    void'($value$plusargs("test=%s", test));
    trace_on = $value$plusargs("trace_page=%h", trace_page);
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("fault=%s", fault_name)) begin
      fault = fault_name == "media_corrupt" ? 1 : fault_name == "inverted_rule" ? 2 : 0;
    end
    seed_random(seed);
    reset_all();

    // both resets fall after time zero, so that every asynchronous reset sees an edge
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;

    // +test=A,B runs A, then B after a full reset of the unit and the testbench
    begin
      string names[$];
      int from;
      from = 0;
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test[i] == ",") begin
          names.push_back(test.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (names[i]) begin
        if (i > 0) begin
          restart_bench();
        end
        test = names[i];
        run_test(test);
      end
    end
    finish_run();
  end

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "wbuf_miss": test_wbuf_miss();
      "latency": test_latency();
      "spread_rates": test_spread_rates();
      "media_rates": test_media_rates();
      "resets": test_resets();
      "pll": test_pll();
      "hazards": test_hazards();
      "alloc_fill": test_alloc_fill();
      "random": test_random();
      "flush": test_flush();
      "models": test_models();
      "first_access": test_first_access();
      "line_sweep": test_line_sweep();
      "line_turns": test_line_turns();
      "dict_load": test_dict_load();
      "dict_held_completions": test_dict_held_completions();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // sustained workload: one read and one write offered every cycle over
  // 128 cached pages; a quarter of reads and of writes touch real lines
  task automatic test_workload();
    int real_read_percent = 25;
    int zero_write_percent = 40;
    int pattern_write_percent = 35;
    longint unsigned window = 2000;
    longint unsigned reads_before;
    longint unsigned writes_before;
    longint unsigned start;
    realtime start_ns;
    real read_rate;
    real write_rate;
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("real_read_percent=%d", real_read_percent));
    void'($value$plusargs("zero_write_percent=%d", zero_write_percent));
    void'($value$plusargs("pattern_write_percent=%d", pattern_write_percent));
    for (int slice = 0; slice < slices; slice++) begin
      for (int i = 0; i < 16; i++) begin
        logic [27:0] number = page_at(slice, 16 * i + slice, i + 1);
        pages.push_back(number);
        preload_page(number, 24, 40, page_index(number));
      end
    end
    core_reset();
    start_up();
    configure(0);

    // warm the vector cache
    foreach (pages[i]) begin
      read(line_address(pages[i], 0));
    end
    drain("warm-up");

    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        @(posedge core_clk_out);
        top_up(4, 1'b1, 1'b1, real_read_percent, zero_write_percent, pattern_write_percent);
      end
    join_none
    core_cycles(200);
    reads_before = reads_accepted;
    writes_before = writes_accepted;
    start = cycle;
    start_ns = $realtime;
    core_cycles(int'(window));
    read_rate = real'(reads_accepted - reads_before) / real'(cycle - start);
    write_rate = real'(writes_accepted - writes_before) / real'(cycle - start);
    $display("FIGURE window_start_ns %0.0f", start_ns);
    $display("FIGURE window_end_ns %0.0f", $realtime);
    traffic_on = 1'b0;
    $display("FIGURE read_accept_rate %0.4f", read_rate);
    $display("FIGURE write_accept_rate %0.4f", write_rate);
    if (read_rate < 0.98) begin
      fail($sformatf("read acceptance %0.4f below 0.98", read_rate));
    end
    if (write_rate < 0.98) begin
      fail($sformatf("write acceptance %0.4f below 0.98", write_rate));
    end
    check_quiet("workload");
  endtask

  // real writes every cycle, 3 in 16 of them to pages whose vectors are not
  // cached; media serves one request per cycle per port so that the write
  // buffer, not the media, limits the rate
  logic [27:0] cold_pages[$];

  task automatic test_wbuf_miss();
    longint unsigned cold_count = 0;
    int cold_per_16 = 3;
    longint unsigned window = 2000;
    longint unsigned writes_before;
    longint unsigned fills_before;
    longint unsigned start;
    real write_rate;
    real miss_rate;
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("cold_per_16=%d", cold_per_16));
    media_interval = 1;
    for (int slice = 0; slice < slices; slice++) begin
      for (int i = 0; i < 8; i++) begin
        logic [27:0] number = page_at(slice, 32 + i, 1);
        pages.push_back(number);
        preload_page(number, 32, 32, 8'h00);
      end
    end

    // eight pages on each of two sets per slice, taken in turn through four ways
    for (int i = 0; i < 8; i++) begin
      for (int set = 0; set < 2; set++) begin
        for (int slice = 0; slice < slices; slice++) begin
          logic [27:0] number = page_at(slice, 100 + set, 2 + i);
          cold_pages.push_back(number);
          preload_page(number, 32, 32, 8'h00);
        end
      end
    end
    core_reset();
    start_up();
    configure(0);
    foreach (pages[i]) begin
      read(line_address(pages[i], 0));
    end
    drain("warm-up");

    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        @(posedge core_clk_out);
        while (read_queue.size() < 4) begin
          read(line_address(pages[random_below(pages.size(), STREAM_READS)], random_below(32, STREAM_READS)));
        end
        while (write_queue.size() < 4) begin
          if (random_below(16, STREAM_WRITES) < cold_per_16) begin
            write_real(line_address(cold_pages[cold_count % cold_pages.size()], 32 + random_below(32, STREAM_WRITES)), STREAM_WRITES);
            cold_count++;
          end else begin
            write_real(line_address(pages[random_below(pages.size(), STREAM_WRITES)], 32 + random_below(32, STREAM_WRITES)), STREAM_WRITES);
          end
        end
      end
    join_none
    core_cycles(300);
    writes_before = writes_accepted;
    fills_before = media_vector_reads;
    start = cycle;
    core_cycles(int'(window));
    write_rate = real'(writes_accepted - writes_before) / real'(cycle - start);
    miss_rate = real'(media_vector_reads - fills_before) / real'(writes_accepted - writes_before);
    traffic_on = 1'b0;
    $display("FIGURE wbuf_write_accept_rate %0.4f", write_rate);
    $display("FIGURE wbuf_vector_miss_rate %0.4f", miss_rate);
    if (cold_per_16 == 3 && miss_rate < 0.15) begin
      fail($sformatf("vector miss rate %0.4f is below the intended 3 in 16", miss_rate));
    end
    if (write_rate < 0.98) begin
      fail($sformatf("write acceptance %0.4f below 0.98 with %0.3f of real writes missing", write_rate, miss_rate));
    end
    check_quiet("wbuf_miss");
  endtask

  // elided reads that hit, one at a time, on every slice
  task automatic test_latency();
    for (int slice = 0; slice < slices; slice++) begin
      logic [27:0] number = page_at(slice, 7 * slice + 3, 5);
      pages.push_back(number);
      preload_page(number, 32, 64, page_index(number));
    end
    core_reset();
    start_up();
    configure(0);
    foreach (pages[i]) begin
      read(line_address(pages[i], 0));
    end
    drain("warm-up");
    core_cycles(50);
    worst_read_latency = 0;
    for (int round = 0; round < 3; round++) begin
      foreach (pages[i]) begin
        read(line_address(pages[i], round * 29 % 64));
        drain("latency");
        core_cycles(4);
      end
    end
    $display("FIGURE hit_read_latency_cycles %0d", worst_read_latency);
    if (worst_read_latency > 10) begin
      fail($sformatf("elided read hit took %0d cycles, more than 10", worst_read_latency));
    end
    check_quiet("latency");
  endtask

  // one read and one write offered every cycle, each to a page drawn at random
  // from 512 cached pages, 64 per slice in distinct sets; reads of zero and
  // pattern lines, writes of zeros and of loaded repeat values
  task automatic test_spread_rates();
    longint unsigned reads_before;
    longint unsigned writes_before;
    longint unsigned start;
    real read_rate;
    real write_rate;
    for (int i = 0; i < 64; i++) begin
      for (int slice = 0; slice < slices; slice++) begin
        logic [27:0] number = page_at(slice, 4 * i + slice % 4, i + 1);
        pages.push_back(number);
        preload_page(number, 24, 64, page_index(number));
      end
    end
    core_reset();
    start_up();
    configure(0);
    warm_pages();

    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        @(posedge core_clk_out);
        top_up(4, 1'b1, 1'b1, 0, 50, 50);
      end
    join_none
    core_cycles(200);
    reads_before = reads_accepted;
    writes_before = writes_accepted;
    start = cycle;
    core_cycles(4000);
    read_rate = real'(reads_accepted - reads_before) / real'(cycle - start);
    write_rate = real'(writes_accepted - writes_before) / real'(cycle - start);
    traffic_on = 1'b0;
    $display("FIGURE spread_read_accept_rate %0.4f", read_rate);
    $display("FIGURE spread_write_accept_rate %0.4f", write_rate);
    if (read_rate < 0.98) begin
      fail($sformatf("read acceptance %0.4f below 0.98 with pages drawn at random", read_rate));
    end
    if (write_rate < 0.98) begin
      fail($sformatf("write acceptance %0.4f below 0.98 with pages drawn at random", write_rate));
    end
    check_quiet("spread_rates");
  endtask

  // response channels at the pins: media0, media1 and the host
  bit rate_watch = 1'b0;
  longint unsigned watch_cycle = 0;
  longint unsigned watch_first[3];
  longint unsigned watch_last[3];
  int watch_taken[3];
  int watch_stalls[3];

  function automatic void watch_clear();
    for (int i = 0; i < 3; i++) begin
      watch_first[i] = 0;
      watch_last[i] = 0;
      watch_taken[i] = 0;
      watch_stalls[i] = 0;
    end
  endfunction

  function automatic void watch_sample(int channel, logic valid, logic ready);
    if (valid !== 1'b1) begin
      return;
    end
    if (watch_first[channel] == 0) begin
      watch_first[channel] = watch_cycle;
    end
    if (ready === 1'b1) begin
      watch_taken[channel]++;
      watch_last[channel] = watch_cycle;
    end else begin
      watch_stalls[channel]++;
    end
  endfunction

  // cycles from the first response offered to the last taken
  function automatic longint unsigned watch_span(int channel);
    return watch_taken[channel] == 0 ? 0 : watch_last[channel] - watch_first[channel] + 1;
  endfunction

  always @(negedge core_clk_out) begin
    watch_cycle++;
    if (rate_watch) begin
      watch_sample(0, media0_rsp_valid, media0_rsp_ready);
      watch_sample(1, media1_rsp_valid, media1_rsp_ready);
      watch_sample(2, host_rsp_valid, host_rsp_ready);
    end
  end

  // 64 reads of real lines over 32 pages, the slices in turn, on port 0 or on
  // alternate ports; media hold every response until the last read has
  // arrived and then offer one a cycle on each port
  task automatic held_responses(input string name, input bit both_ports);
    longint unsigned media_cycles;
    longint unsigned host_cycles;
    int media_taken;
    int ready_low;
    media_interval = 1;
    media_delay_min = 1;
    media_delay_max = 1;
    watch_clear();
    rate_watch = 1'b1;
    media_hold_reads = media_line_reads + 64;
    media_hold = 1'b1;
    for (int k = 0; k < 64; k++) begin
      read(line_address(pages[k % 32], 8 + 2 * (k / 32) + (both_ports ? k % 2 : 0)));
    end
    for (int waited = 0; media_hold && waited < 2000; waited++) begin
      @(posedge core_clk_out);
    end
    if (media_hold) begin
      fail($sformatf("%s: %0d of 64 line reads reached media in 2000 cycles", name,
                     64 - int'(media_hold_reads - media_line_reads)));
    end
    drain(name);
    rate_watch = 1'b0;

    media_taken = watch_taken[0] + watch_taken[1];
    ready_low = watch_stalls[0] + watch_stalls[1];
    if (both_ports) begin
      longint unsigned first = watch_first[0] < watch_first[1] ? watch_first[0] : watch_first[1];
      longint unsigned last = watch_last[0] > watch_last[1] ? watch_last[0] : watch_last[1];
      media_cycles = last - first + 1;
    end else begin
      media_cycles = watch_span(0);
    end
    host_cycles = watch_span(2);
    $display("FIGURE %s_media_rsp_cycles %0d", name, media_cycles);
    $display("FIGURE %s_media_rsp_ready_low_cycles %0d", name, ready_low);
    $display("FIGURE %s_host_rsp_cycles %0d", name, host_cycles);
    $display("FIGURE %s_host_rsp_per_cycle %0.3f", name, 64.0 / real'(host_cycles));
    if (media_taken != 64 || watch_taken[2] != 64) begin
      fail($sformatf("%s: %0d media and %0d host responses seen, 64 expected", name, media_taken, watch_taken[2]));
    end

    // two ports offer two responses a cycle to an output that takes one
    if (!both_ports && (ready_low > 0 || media_cycles > 66)) begin
      fail($sformatf("%s: 64 media0 responses took %0d cycles from the first offered to the last taken (at most 66), media0_rsp_ready low in %0d",
                     name, media_cycles, ready_low));
    end
    if (host_cycles > 66) begin
      fail($sformatf("%s: 64 host responses took %0d cycles from the first to the last (at most 66)", name, host_cycles));
    end
  endtask

  // reads of real lines every cycle, the slices in turn and the ports
  // alternating, media answering 20 cycles after each request
  task automatic sustained_reads();
    int k = 0;
    longint unsigned reads_before;
    longint unsigned start;
    real read_rate;
    media_interval = 1;
    media_delay_min = 20;
    media_delay_max = 20;
    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        @(posedge core_clk_out);
        while (read_queue.size() < 4) begin
          int turn = k / slices;
          read(line_address(pages[slices * (turn % 8) + k % slices], 2 * (turn / 8 % 32) + k % 2));
          k++;
        end
      end
    join_none
    core_cycles(200);
    reads_before = reads_accepted;
    start = cycle;
    core_cycles(3000);
    read_rate = real'(reads_accepted - reads_before) / real'(cycle - start);
    traffic_on = 1'b0;
    $display("FIGURE sustained_read_accept_rate %0.4f", read_rate);
    if (read_rate < 0.98) begin
      fail($sformatf("sustained: read acceptance %0.4f below 0.98 with every read a media read", read_rate));
    end
    drain("sustained");
  endtask

  // media response rates on 64 cached pages of real lines, eight per slice;
  // +rate_case picks one case
  task automatic test_media_rates();
    string only = "";
    void'($value$plusargs("rate_case=%s", only));
    if (only != "" && only != "one_port" && only != "two_ports" && only != "sustained") begin
      fail($sformatf("unknown rate case '%s'", only));
      return;
    end
    for (int i = 0; i < 8; i++) begin
      for (int slice = 0; slice < slices; slice++) begin
        logic [27:0] number = page_at(slice, 16 * i + 5, i + 1);
        pages.push_back(number);
        preload_page(number, 0, 0, 8'h00);
      end
    end
    core_reset();
    start_up();
    configure(0);
    warm_pages();

    if (only == "" || only == "one_port") begin
      held_responses("one_port", 1'b0);
    end
    if (only == "" || only == "two_ports") begin
      held_responses("two_ports", 1'b1);
    end
    if (only == "" || only == "sustained") begin
      sustained_reads();
    end
    check_quiet("media_rates");
  endtask

  // requests to one line at the host ports, from acceptance to answer
  bit turn_watch = 1'b0;
  addr_t turn_line = '0;
  longint unsigned turn_reads_open[logic [11:0]];
  longint unsigned turn_writes_open[logic [11:0]];
  longint unsigned turn_worst_read = 0;
  longint unsigned turn_worst_write = 0;
  int turn_reads = 0;
  int turn_writes = 0;

  always @(negedge core_clk_out) begin
    if (turn_watch && core_rst_n_out === 1'b1) begin
      if (host_rd_valid === 1'b1 && host_rd_ready === 1'b1 && host_rd_addr == turn_line) begin
        turn_reads_open[host_rd_tag] = cycle;
      end
      if (host_wr_valid === 1'b1 && host_wr_ready === 1'b1 && host_wr_addr == turn_line) begin
        turn_writes_open[host_wr_tag] = cycle;
      end
      if (host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1 && turn_reads_open.exists(host_rsp_tag)) begin
        if (cycle - turn_reads_open[host_rsp_tag] > turn_worst_read) begin
          turn_worst_read = cycle - turn_reads_open[host_rsp_tag];
        end
        turn_reads_open.delete(host_rsp_tag);
        turn_reads++;
      end
      if (host_cmp_valid === 1'b1 && host_cmp_ready === 1'b1 && turn_writes_open.exists(host_cmp_tag)) begin
        if (cycle - turn_writes_open[host_cmp_tag] > turn_worst_write) begin
          turn_worst_write = cycle - turn_writes_open[host_cmp_tag];
        end
        turn_writes_open.delete(host_cmp_tag);
        turn_writes++;
      end
    end
  end

  // the longest wait of a request to the line still outstanding
  function automatic longint unsigned turn_open_wait(ref longint unsigned open[logic [11:0]]);
    longint unsigned worst = 0;
    foreach (open[tag]) begin
      if (cycle - open[tag] > worst) begin
        worst = cycle - open[tag];
      end
    end
    return worst;
  endfunction

  // Reads of one real line of slice 0 offered at 0.1 a cycle, several times what the line
  // can serve, with writes to it at 0.08 a cycle, among traffic to 15 other pages and media
  // answering 25 cycles after each request. Writes of the line hold slice 0's write credits
  // until they take their turns, and the host write lane is in order, so a gap in write
  // acceptance shows a write of the line left waiting while reads take the line.
  localparam int LINE_TURN_LIMIT = 400;

  task automatic test_line_turns();
    logic [27:0] hot_page = page_at(0, 90, 4);
    logic [27:0] others[$];
    logic [7:0] hot_index = page_index(hot_page);
    int stream_cycles = 1500;
    longint unsigned writes_before;
    longint unsigned window_start;
    longint unsigned longest_gap = 0;
    media_interval = 1;
    media_delay_min = 25;
    media_delay_max = 25;
    media_credit_mode = CREDIT_AFTER_ARRIVAL;
    media_credit_delay_min = 1;
    media_credit_delay_max = 1;
    preload_page(hot_page, 0, 0, 8'h00);
    void'(dictionary_value(hot_index));
    for (int i = 0; i < 15; i++) begin
      logic [27:0] number = page_at((i + 1) % slices, 91 + i, 4);
      others.push_back(number);
      preload_page(number, 24, 40, page_index(number));
    end
    core_reset();
    start_up();
    configure(8);
    read(line_address(hot_page, 0));
    foreach (others[i]) begin
      read(line_address(others[i], 0));
    end
    drain("line turns: warm-up");

    turn_line = line_address(hot_page, 28);
    turn_reads_open.delete();
    turn_writes_open.delete();
    turn_worst_read = 0;
    turn_worst_write = 0;
    turn_reads = 0;
    turn_writes = 0;
    turn_watch = 1'b1;
    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        @(posedge core_clk_out);
        if (read_queue.size() < 2) begin
          int roll = random_below(100, STREAM_READS);
          if (roll < 10) begin
            read(turn_line);
          end else if (roll < 55) begin
            read(line_address(others[random_below(15, STREAM_READS)], random_below(64, STREAM_READS)));
          end
        end
        if (write_queue.size() < 2 && chance(40, STREAM_WRITES)) begin
          if (chance(20, STREAM_WRITES)) begin
            case (random_below(3, STREAM_WRITES))
              0: write_zero(turn_line);
              1: write_pattern(turn_line, hot_index);
              default: write_real(turn_line, STREAM_WRITES);
            endcase
          end else begin
            logic [27:0] number = others[random_below(15, STREAM_WRITES)];
            case (random_below(3, STREAM_WRITES))
              0: write_zero(line_address(number, random_below(24, STREAM_WRITES)));
              1: write_pattern(line_address(number, 24 + random_below(16, STREAM_WRITES)), page_index(number));
              default: write_real(line_address(number, 40 + random_below(24, STREAM_WRITES)), STREAM_WRITES);
            endcase
          end
        end
      end
    join_none

    // the longest stretch without an accepted host write
    writes_before = writes_accepted;
    window_start = cycle;
    repeat (stream_cycles) begin
      @(posedge core_clk_out);
      if (writes_accepted != writes_before) begin
        writes_before = writes_accepted;
        window_start = cycle;
      end else if (cycle - window_start > longest_gap) begin
        longest_gap = cycle - window_start;
      end
    end
    traffic_on = 1'b0;
    if (turn_open_wait(turn_reads_open) > turn_worst_read) begin
      turn_worst_read = turn_open_wait(turn_reads_open);
    end
    if (turn_open_wait(turn_writes_open) > turn_worst_write) begin
      turn_worst_write = turn_open_wait(turn_writes_open);
    end
    $display("FIGURE line_turn_write_gap_cycles %0d", longest_gap);
    $display("line turns: %0d reads and %0d writes of the line answered, longest waits %0d and %0d cycles",
             turn_reads, turn_writes, turn_worst_read, turn_worst_write);
    if (longest_gap > LINE_TURN_LIMIT) begin
      fail($sformatf("line turns: no host write accepted for %0d cycles (at most %0d) while writes of line %h waited behind its reads; every request to a line must be performed in turn while the line is served",
                     longest_gap, LINE_TURN_LIMIT, turn_line));
    end
    if (turn_reads < 20 || turn_writes < 10) begin
      fail($sformatf("line turns: only %0d reads and %0d writes of the line answered", turn_reads, turn_writes));
    end
    drain("line turns");
    turn_watch = 1'b0;
    check_quiet("line_turns");
  endtask

  // pattern lines of one entry answered with its old value after a reload
  bit dict_watch = 1'b0;
  value_t dict_old_value = '0;

  always @(negedge core_clk_out) begin
    if (dict_watch && host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1
        && host_rsp_data === repeat_line(dict_old_value)) begin
      fail($sformatf("DICT_HI: a read of a pattern line accepted 64 cycles after the load's write completed returned the old value %h; the write completes only once every slice has taken the load",
                     dict_old_value));
    end
  end

  // line write acknowledges that media returned within a span of cycles
  function automatic int line_acks_between(longint unsigned from, longint unsigned to);
    int count = 0;
    logic [23:0] chunk;
    logic [5:0] line;
    longint unsigned times[$];
    foreach (media_write_acks[key]) begin
      if (in_chunk_area(key, chunk, line)) begin
        times = media_write_acks[key];
        foreach (times[i]) begin
          if (times[i] >= from && times[i] <= to) begin
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  // Every slice has a page with pattern lines of an entry that no other traffic uses. Repeat
  // writes to slice 3 of values that the dictionary does not hold, stored as real lines
  // without a write buffer entry, with media acknowledging 700 cycles after service, take
  // the slice's whole table and write queue, so it has no write credit and the write lane
  // stops. A
  // DICT_HI write that reloads the entry must not complete until slice 3 has taken the load,
  // which it can do only after an acknowledge has freed a table entry, and a read of a pattern
  // line of the entry accepted 64 cycles after the completion returns the new value in every
  // slice.
  task automatic test_dict_load();
    logic [7:0] entry = 8'hA7;
    int blocked = 3;
    logic [27:0] pattern_pages[$];
    logic [27:0] blocked_pages[$];
    value_t new_value;
    logic [31:0] unused;
    ahb_status_e status;
    longint unsigned stalled;
    longint unsigned completed;
    longint unsigned writes_before;
    int still;
    for (int slice = 0; slice < slices; slice++) begin
      logic [27:0] number = page_at(slice, 70 + slice, 6);
      pattern_pages.push_back(number);
      preload_page(number, 8, 16, entry);
    end
    for (int k = 0; k < 4; k++) begin
      logic [27:0] number = page_at(blocked, 80 + k, 6);
      blocked_pages.push_back(number);
      preload_page(number, 0, 0, 8'h00);
    end
    dict_old_value = dictionary_values[entry];
    new_value = value_with_hash(entry, 64'h7E57_0001);
    core_reset();
    start_up();
    configure(0);
    foreach (pattern_pages[i]) begin
      read(line_address(pattern_pages[i], 8));
    end
    foreach (blocked_pages[i]) begin
      read(line_address(blocked_pages[i], 0));
    end
    drain("dict_load: warm-up");

    // slice 3 without write credit
    media_line_write_delay = 700;
    for (int i = 0; i < 80; i++) begin
      write(line_address(blocked_pages[i % 4], 1 + i / 4), repeat_line(value_with_hash(8'hB1, 64'h3300 + 64'(i))));
    end
    still = 0;
    writes_before = writes_accepted;
    for (int waited = 0; still < 40 && waited < 400; waited++) begin
      @(posedge core_clk_out);
      if (writes_accepted == writes_before) begin
        still++;
      end else begin
        still = 0;
        writes_before = writes_accepted;
      end
    end
    stalled = cycle;
    if (still < 40 || write_queue.size() == 0) begin
      fail("dict_load: the write lane never stopped behind slice 3");
    end

    // reload the entry
    reg_write(REG_DICT_INDEX, 32'(entry));
    reg_write(REG_DICT_LO, new_value[31:0]);
    ahb_transfer(1'b1, REG_DICT_HI, new_value[63:32], 3'd2, unused, status);
    completed = cycle;
    dictionary_load(entry, new_value);
    dictionary_values[entry] = new_value;
    dict_index_shadow = (entry + 1) % 256;
    if (status != AHB_OKAY) begin
      fail($sformatf("dict_load: DICT_HI write ended %s", status.name()));
    end
    if (line_acks_between(stalled - 40, completed) == 0) begin
      fail($sformatf("DICT_HI: the write completed %0d cycles after the write lane stopped behind slice 3, before any media acknowledge could give that slice a write credit; the write completes only once every slice has taken the load",
                     completed - stalled));
    end

    core_cycles(64);
    dict_watch = 1'b1;
    foreach (pattern_pages[i]) begin
      read(line_address(pattern_pages[i], 9));
    end
    drain("dict_load");
    dict_watch = 1'b0;
    media_line_write_delay = 0;
    check_quiet("dict_load");
  endtask

  // With host_cmp_ready low, six zero writes on every slice wait as completions, and their write
  // credits come back. A DICT_HI write must then complete within DICT_HELD_LIMIT core cycles,
  // about ten times what the load takes through the slices, and a read of a pattern line of the
  // entry accepted 64 cycles after the completion returns the new value in every slice.
  localparam int DICT_HELD_LIMIT = 300;

  task automatic test_dict_held_completions();
    logic [7:0] entry = 8'h5C;
    logic [27:0] held_pages[$];
    value_t new_value;
    logic [31:0] unused;
    ahb_status_e status;
    longint unsigned writes_before;
    longint unsigned completed_before;
    longint unsigned offered;
    longint unsigned completed;
    bit done;
    for (int k = 0; k < 2; k++) begin
      for (int slice = 0; slice < slices; slice++) begin
        logic [27:0] number = page_at(slice, 60 + 8 * k + slice, 7);
        held_pages.push_back(number);
        preload_page(number, 8, 64, entry);
      end
    end
    dict_old_value = dictionary_values[entry];
    new_value = value_with_hash(entry, 64'h7E57_0002);
    core_reset();
    start_up();
    configure(64);
    foreach (held_pages[i]) begin
      read(line_address(held_pages[i], 8));
    end
    drain("dict_held_completions: warm-up");

    // completions held
    cmp_ready_percent = 0;
    core_cycles(2);
    writes_before = writes_accepted;
    completed_before = writes_completed;
    for (int l = 0; l < 3; l++) begin
      foreach (held_pages[i]) begin
        write_zero(line_address(held_pages[i], l));
      end
    end
    for (int waited = 0; writes_accepted - writes_before < 48 && waited < 400; waited++) begin
      @(posedge core_clk_out);
    end
    core_cycles(50);
    if (writes_accepted - writes_before != 48 || writes_completed != completed_before) begin
      fail($sformatf("dict_held_completions: %0d of 48 zero writes accepted and %0d completed with host_cmp_ready low",
                     writes_accepted - writes_before, writes_completed - completed_before));
      finish_run();
    end

    // reload the entry
    reg_write(REG_DICT_INDEX, 32'(entry));
    reg_write(REG_DICT_LO, new_value[31:0]);
    offered = cycle;
    done = 1'b0;
    fork
      begin
        ahb_transfer(1'b1, REG_DICT_HI, new_value[63:32], 3'd2, unused, status);
        done = 1'b1;
      end
      begin
        while (!done && cycle - offered < DICT_HELD_LIMIT) begin
          @(posedge core_clk_out);
        end
        if (!done) begin
          fail($sformatf("DICT_HI: the write had not completed %0d cycles after it was offered, with 48 completions held by host_cmp_ready low and no slice out of write credit; the write completes once every slice has taken the load and written the entry",
                         DICT_HELD_LIMIT));
          cmp_ready_percent = 100;
        end
      end
    join
    completed = cycle;
    dictionary_load(entry, new_value);
    dictionary_values[entry] = new_value;
    dict_index_shadow = (entry + 1) % 256;
    $display("FIGURE dict_held_cycles %0d", completed - offered);
    if (status != AHB_OKAY) begin
      fail($sformatf("dict_held_completions: DICT_HI write ended %s", status.name()));
    end

    // completions released
    cmp_ready_percent = 100;
    drain("dict_held_completions: completions");
    core_cycles(64);
    dict_watch = 1'b1;
    foreach (held_pages[i]) begin
      read(line_address(held_pages[i], 9 + i));
    end
    drain("dict_held_completions");
    dict_watch = 1'b0;
    check_quiet("dict_held_completions");
  endtask

  // a page on each slice with a few lines of every kind
  task automatic preload_spread(input int per_slice, input int first_set);
    for (int slice = 0; slice < slices; slice++) begin
      for (int i = 0; i < per_slice; i++) begin
        logic [27:0] number = page_at(slice, first_set + 5 * i + slice, 3 + i);
        pages.push_back(number);
        preload_page(number, 24, 40, page_index(number));
      end
    end
  endtask

  task automatic warm_pages();
    foreach (pages[i]) begin
      read(line_address(pages[i], 0));
    end
    drain("warm-up");
  endtask

  task automatic run_traffic(input int count, input int real_read_percent, input int zero_write_percent,
                             input int pattern_write_percent);
    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        @(posedge core_clk_out);
        top_up(2, 1'b1, 1'b1, real_read_percent, zero_write_percent, pattern_write_percent);
      end
    join_none
    core_cycles(count);
    traffic_on = 1'b0;
  endtask

  // fabric reset in mid-traffic with a core-register write caught in the
  // crossing, while the core and the PLL carry on; then a core reset in
  // mid-traffic with the partners dropping what is in flight, and a read of
  // a pattern line known only from media and a write, both offered while
  // the unit is still in reset
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] count;
    ahb_status_e status;
    longint unsigned accepted_before;
    int core_resets_before;
    logic [27:0] fresh;
    longint unsigned reads_before;
    longint unsigned writes_before;
    preload_spread(4, 10);
    fresh = page_at(5, 200, 9);
    core_reset();
    check_scan_mode_resets();
    start_up();
    configure(16);
    warm_pages();

    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        @(posedge core_clk_out);
        top_up(2, 1'b1, 1'b1, 25, 30, 35);
      end
    join_none
    core_cycles(300);
    reg_read(REG_FREE_COUNT, count);
    core_resets_before = core_resets_seen;
    max_core_gap = 0;

    fork
      ahb_transfer(1'b1, REG_FREE_PUSH, 32'(next_chunk), 3'd2, data, status);
      begin
        wait (ahb_hsel === 1'b1);
        @(posedge hclk);
        @(posedge hclk);
        @(posedge hclk);
        #(0.4);
        hresetn = 1'b0;
      end
    join
    if (status != AHB_ABORTED) begin
      fail($sformatf("AHB write ended %s before the fabric reset caught it", status.name()));
    end
    accepted_before = reads_accepted + writes_accepted;
    #(25.0);
    @(negedge hclk);
    hresetn = 1'b1;
    if (reads_accepted + writes_accepted == accepted_before) begin
      fail("host traffic stopped during the fabric reset");
    end

    // an access in the first cycle after the reset ends
    ahb_transfer(1'b0, REG_ID, '0, 3'd2, data, status, 1'b1);
    if (status != AHB_OKAY || data !== 32'h5A4C_0001) begin
      fail($sformatf("first access after the fabric reset ended %s with %h", status.name(), data));
    end
    reg_write(REG_FREE_PUSH, 32'(next_chunk + 1));
    reg_read(REG_FREE_COUNT, data);
    if (data[6:0] == count[6:0] + 2) begin
      chunk_pushed(next_chunk);
    end else if (data[6:0] != count[6:0] + 1) begin
      fail($sformatf("FREE_COUNT went from %0d to %0d over one aborted and one completed push", count[6:0], data[6:0]));
    end
    chunk_pushed(next_chunk + 1);
    next_chunk += 2;
    core_cycles(200);
    reg_expect(REG_FREE_COUNT, 32'h7F, data);
    reg_expect(REG_CORE_CTRL, 32'h1, 32'h0);
    reg_expect(REG_PLL_CFG, 32'hFF, 32'h0E);
    reg_expect(REG_STATUS, 32'h3, 32'h3);
    if (core_resets_seen != core_resets_before) begin
      fail("the fabric reset reset the core domain");
    end
    if (max_core_gap > 1.5) begin
      fail($sformatf("core clock stopped for %0.3f ns during the fabric reset", max_core_gap));
    end
    core_cycles(300);
    traffic_on = 1'b0;
    drain("fabric reset");

    // a pattern line and real lines that only a writeback puts in media
    write_pattern(line_address(pages[0], 1), page_index(pages[0]));
    write_real(line_address(fresh, 7));
    write_real(line_address(fresh, 8));
    begin
      logic [27:0] targets[$];
      targets.push_back(pages[0]);
      targets.push_back(fresh);
      crowd_after_settle(targets, 1'b1);
    end

    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        @(posedge core_clk_out);
        top_up(2, 1'b1, 1'b1, 25, 30, 35);
      end
    join_none
    core_cycles(300);

    // asserted between edges, as the partner's reset would be, while a core register read
    // waits in the crossing
    fork
      ahb_transfer(1'b0, REG_STATE, '0, 3'd2, data, status);
      begin
        wait (ahb_hsel === 1'b1);
        repeat (3) @(posedge hclk);
        #(0.3);
        note("rst_n asserted");
        rst_n = 1'b0;
        traffic_on = 1'b0;
        #(5.0);
        if (core_rst_n_out !== 1'b0) begin
          fail("core_rst_n_out still high 5 ns after rst_n fell");
        end
      end
    join
    if (status == AHB_ABORTED) begin
      fail("core register read caught by the core reset never ended");
    end
    reg_expect_error(1'b1, REG_CTRL, 32'd1, 3'd2);
    reg_expect_error(1'b0, REG_VT_BASE, 32'd0, 3'd2);
    reg_expect_error(1'b1, REG_FREE_PUSH, 32'h123, 3'd2);
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h5A4C_0001);
    reg_expect(REG_STATUS, 32'h3, 32'h1);
    #(40.0);
    rst_n = 1'b1;
    wait (core_rst_n_out === 1'b1);
    note("core reset released");

    read(line_address(pages[0], 1));
    write_real(line_address(pages[1], 45));
    reads_before = reads_accepted;
    writes_before = writes_accepted;
    wait_core_ready();
    reg_expect(REG_CTRL, 32'h1, 32'h0);
    reg_expect(REG_VT_BASE, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_FREE_COUNT, 32'h7F, 32'h0);
    core_cycles(50);
    if (reads_accepted != reads_before || writes_accepted != writes_before) begin
      fail("host request accepted before HOST_ENABLE");
    end
    configure(16);
    drain("first access after core reset");
    if (reads_accepted != reads_before + 1 || writes_accepted != writes_before + 1) begin
      fail("first read and write after core reset not accepted");
    end

    run_traffic(200, 25, 30, 35);
    check_quiet("core_reset");

    // a core register read whose address phase is taken just before the core reset
    fork
      ahb_transfer(1'b0, REG_VT_BASE, '0, 3'd2, data, status);
      begin
        wait (ahb_hsel === 1'b1);
        @(posedge hclk);
        #(0.3);
        rst_n = 1'b0;
      end
    join
    if (status != AHB_ERROR) begin
      fail($sformatf("core register read met by the core reset before it crossed ended %s, expected ERROR", status.name()));
    end

    sweep_with_traffic();
    core_reset_while_hclk_low(1'b0, REG_STATE);
    core_reset_while_hclk_low(1'b1, REG_CTRL);
    #(40.0);
    rst_n = 1'b1;
    wait_core_ready();
    reg_expect(REG_CTRL, 32'h1, 32'h0);
    reg_expect(REG_FREE_COUNT, 32'h7F, 32'h0);
  endtask

  // STATE[0] is set from the release of the core reset until the sweep ends, while firmware
  // sets the bases and HOST_ENABLE during the sweep, the host offers a read of a zero line of
  // slice 0 every cycle, so that the slice's read credits are never all back, and real
  // writes wait for chunks with the free-chunk FIFO empty
  localparam int SWEEP_STATE_LIMIT = 320;

  task automatic sweep_with_traffic();
    logic [31:0] data;
    longint unsigned released;
    longint unsigned last_busy = 0;
    logic [27:0] chunkless[2];
    chunkless[0] = page_at(6, 210, 9);
    chunkless[1] = page_at(2, 211, 9);
    #(40.0);
    rst_n = 1'b1;
    wait (core_rst_n_out === 1'b1);
    released = cycle;
    core_cycles(2);
    for (int i = 0; i < 300; i++) begin
      read(line_address(pages[i % 4], random_below(24)));
    end
    foreach (chunkless[k]) begin
      write_real(line_address(chunkless[k], 3));
      write_real(line_address(chunkless[k], 4));
    end
    core_cycles(33);
    set_bases();
    host_enable();
    do begin
      reg_read(REG_STATE, data);
      if (data[0] === 1'b1) begin
        last_busy = cycle;
      end
    end while (data[0] !== 1'b0 && cycle - released < 4000);
    $display("FIGURE sweep_state_busy_cycles %0d", last_busy - released);
    if (last_busy == 0) begin
      fail("STATE[0] read 0 during the reset sweep, which takes 256 cycles after the release");
    end else if (last_busy - released > SWEEP_STATE_LIMIT) begin
      fail($sformatf("STATE[0] still read 1 %0d cycles after core_rst_n_out rose (at most %0d), while reads and writes waited; the reset sweep busy bit must clear when the sweep ends",
                     last_busy - released, SWEEP_STATE_LIMIT));
    end
    push_chunks(2);
    drain("sweep with traffic");
    check_quiet("sweep with traffic");
  endtask

  // rst_n asserted while hclk is low and a core register access waits for the core half;
  // the access ends with ERROR, and nothing of it is left once the core is back
  task automatic core_reset_while_hclk_low(input bit write, input logic [11:0] addr);
    logic [31:0] data;
    ahb_status_e status;
    fork
      ahb_transfer(write, addr, 32'd1, 3'd2, data, status);
      begin
        wait (ahb_hsel === 1'b1);
        repeat (2) @(posedge hclk);
        @(negedge hclk);
        #(hclk_period_ns / 4.0);
        rst_n = 1'b0;
      end
    join
    if (status != AHB_ERROR) begin
      fail($sformatf("core register %s of %h waiting for the core when rst_n fell with hclk low ended %s; an access to a core register in core reset ends with ERROR",
                     write ? "write" : "read", addr, status.name()));
    end
    #(40.0);
    rst_n = 1'b1;
    wait_core_ready();
    reg_expect(REG_CTRL, 32'h1, 32'h0);
    core_cycles(20);
    @(negedge hclk);
  endtask

  // With scan_mode set each domain's reset comes straight from its pin and the core runs on
  // ref_clk, so core_rst_n_out follows rst_n through the three distribution stages long before
  // the PLL locks. The unit goes back to function mode in reset, with ref_clk low.
  task automatic check_scan_mode_resets();
    scan_mode = 1'b1;
    repeat (4) @(posedge ref_clk);
    #(ref_period_ns / 4.0);
    if (core_rst_n_out !== 1'b0) begin
      fail("core_rst_n_out not low in scan mode with rst_n low");
    end
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge ref_clk);
    #(ref_period_ns / 4.0);
    if (core_rst_n_out !== 1'b1) begin
      fail("core_rst_n_out still low four reference cycles after rst_n rose in scan mode");
    end
    reg_expect(REG_STATUS, 32'h1, 32'h0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge ref_clk);
    #(ref_period_ns / 4.0);
    if (core_rst_n_out !== 1'b0) begin
      fail("core_rst_n_out still high four reference cycles after rst_n fell in scan mode");
    end
    @(negedge ref_clk);
    #(ref_period_ns / 4.0);
    scan_mode = 1'b0;
  endtask


  task automatic measure_core_period(output real period_ns);
    realtime start;
    @(posedge core_clk_out);
    start = $realtime;
    repeat (60) @(posedge core_clk_out);
    period_ns = ($realtime - start) / 60.0;
  endtask

  // a PLL change with the core held and its clock stopped until lock has
  // been steady for 64 reference cycles
  task automatic test_pll();
    logic [31:0] data;
    realtime written;
    realtime last_unlocked = 0;
    real period_ns;
    int core_resets_before;
    preload_spread(2, 50);
    core_reset();
    start_up();
    configure(4);
    warm_pages();
    measure_core_period(period_ns);
    if (period_ns < 0.707 || period_ns > 0.721) begin
      fail($sformatf("core clock period %0.4f ns at PLL_CFG 0x0E", period_ns));
    end
    run_traffic(200, 25, 30, 35);
    drain("before the PLL change");

    reg_expect_error(1'b1, REG_PLL_CFG, 32'h0C, 3'd2);
    reg_expect(REG_PLL_CFG, 32'hFF, 32'h0E);
    reg_write(REG_CORE_CTRL, 32'd1);
    #(10.0);
    if (core_rst_n_out !== 1'b0) begin
      fail("core_rst_n_out high 10 ns after CORE_HOLD was set");
    end
    reg_expect(REG_STATUS, 32'h2, 32'h0);
    reg_write(REG_PLL_CFG, 32'h0C);
    written = $realtime;
    first_core_edge = 0;
    do begin
      reg_read(REG_STATUS, data);
      if (data[0] !== 1'b1) begin
        last_unlocked = $realtime;
      end
      if ($realtime - written > 10_000.0) begin
        fail("PLL never locked after the configuration change");
        finish_run();
      end
    end while (data[0] !== 1'b1);
    if (last_unlocked == 0) begin
      fail("lock never fell after the configuration change");
    end
    #(64 * ref_period_ns + 100.0);
    if (first_core_edge == 0) begin
      fail("core clock still stopped long after lock");
    end else if (first_core_edge < last_unlocked - 4 * hclk_period_ns + 63 * ref_period_ns) begin
      fail($sformatf("core clock restarted %0.1f ns after lock, before 64 reference cycles", first_core_edge - last_unlocked));
    end
    if (core_rst_n_out !== 1'b0) begin
      fail("core left reset while CORE_HOLD was set");
    end
    reg_expect(REG_PLL_CFG, 32'hFF, 32'h0C);
    reg_write(REG_CORE_CTRL, 32'd0);
    wait (core_rst_n_out === 1'b1);
    wait_core_ready();
    configure(4);
    measure_core_period(period_ns);
    if (period_ns < 0.825 || period_ns > 0.842) begin
      fail($sformatf("core clock period %0.4f ns at PLL_CFG 0x0C, expected 0.833", period_ns));
    end
    warm_pages();
    run_traffic(200, 25, 30, 35);

    // a fabric reset alone leaves the PLL and the core running
    core_resets_before = core_resets_seen;
    max_core_gap = 0;
    @(negedge hclk);
    hresetn = 1'b0;
    #(30.0);
    @(negedge hclk);
    hresetn = 1'b1;
    core_cycles(20);
    if (core_resets_seen != core_resets_before) begin
      fail("the fabric reset reset the core domain");
    end
    if (max_core_gap > 1.7) begin
      fail($sformatf("core clock stopped for %0.3f ns during the fabric reset", max_core_gap));
    end
    reg_expect(REG_PLL_CFG, 32'hFF, 32'h0C);
    reg_expect(REG_STATUS, 32'h3, 32'h3);
    measure_core_period(period_ns);
    if (period_ns < 0.825 || period_ns > 0.842) begin
      fail($sformatf("core clock period %0.4f ns after the fabric reset", period_ns));
    end
    run_traffic(200, 25, 30, 35);
    check_quiet("pll");
  endtask

  // requests that meet on one page or one set back to back;
  // then media serving reads ahead of writes, with a dirty page evicted and
  // read again at once, and a real line overwritten, read and overwritten again
  task automatic test_hazards();
    logic [27:0] set_pages[$];
    logic [27:0] real_pages[$];
    logic [27:0] chunkless = page_at(1, 5, 3);
    logic [27:0] uncached = page_at(2, 9, 4);
    logic [27:0] clean = page_at(3, 17, 2);
    logic [27:0] same_set[$];
    longint unsigned fills_before;
    logic [7:0] index_a = 8'h21;
    logic [7:0] index_b = 8'h42;
    void'(dictionary_value(index_a));
    void'(dictionary_value(index_b));
    preload_page(uncached, 16, 40, 8'h11);
    for (int i = 0; i < 12; i++) begin
      same_set.push_back(page_at(i < 6 ? 4 : 0, 33, 10 + i % 6));
      preload_page(same_set[i], 32, 48, 8'h11);
    end
    for (int i = 0; i < 6; i++) begin
      set_pages.push_back(page_at(6, 77, 20 + i));
      preload_page(set_pages[i], 32, 48, 8'h33);
    end
    for (int slice = 0; slice < slices; slice++) begin
      real_pages.push_back(page_at(slice, 90, 1));
      preload_page(real_pages[slice], 0, 0, 8'h00);
    end
    preload_slice_cases(index_a);
    core_reset();
    start_up();
    configure(8);

    // two real writes to a page without a chunk, one cycle apart
    write_real(line_address(chunkless, 0));
    write_real(line_address(chunkless, 1));
    drain("writes to a chunkless page");
    read(line_address(chunkless, 0));
    read(line_address(chunkless, 1));
    drain("reads of a chunkless page");
    settle("one chunk");
    reg_expect(REG_FREE_COUNT, 32'h7F, 32'd7);

    // two reads of an uncached page, one cycle apart
    fills_before = media_vector_reads;
    read(line_address(uncached, 20));
    read(line_address(uncached, 50));
    drain("reads of an uncached page");
    if (media_vector_reads != fills_before + 1) begin
      fail($sformatf("two reads of one uncached page made %0d fills", media_vector_reads - fills_before));
    end

    // pattern A then pattern B on one clean cached page, one cycle apart
    read(line_address(clean, 0));
    drain("fill of the clean page");
    write_pattern(line_address(clean, 3), index_a);
    write_pattern(line_address(clean, 5), index_b);
    drain("two pattern writes");
    read(line_address(clean, 3));
    read(line_address(clean, 5));
    drain("reads after two pattern writes");

    // a chunk grant and a pattern write to another page of the set, then
    // a dirty page against a miss in the same set, on slices 4 and 0
    for (int base = 0; base < 12; base += 6) begin
      logic [27:0] granted;
      granted = page_at(base == 0 ? 4 : 0, 33, 30);
      read(line_address(same_set[base + 1], 0));
      read(line_address(same_set[base + 2], 0));
      read(line_address(same_set[base + 3], 0));
      drain("set filled");
      write_real(line_address(granted, 9));
      write_pattern(line_address(same_set[base + 1], 2), 8'h11);
      write_zero(line_address(same_set[base + 2], 40));
      write_real(line_address(same_set[base + 3], 3));
      read(line_address(same_set[base + 4], 33));
      read(line_address(same_set[base + 5], 44));
      read(line_address(same_set[base], 45));
      drain("updates to one set");
      for (int i = base; i < base + 6; i++) begin
        read(line_address(same_set[i], 2));
        read(line_address(same_set[i], 3));
        read(line_address(same_set[i], 40));
      end
      read(line_address(granted, 9));
      drain("reads of the set");
    end
    begin
      logic [27:0] targets[$];
      targets.push_back(chunkless);
      targets.push_back(clean);
      crowd_after_settle(targets, 1'b1);
    end
    slice_cases(index_a, index_b);
    media_reads_first = 1'b1;
    media_delay_min = 4;
    media_delay_max = 30;

    for (int round = 0; round < 4; round++) begin
      int victim = round % 6;
      read(line_address(set_pages[victim], 0));
      drain("victim cached");
      write_pattern(line_address(set_pages[victim], round), 8'h33);
      write_real(line_address(set_pages[victim], 50));
      drain("victim dirty");
      for (int other = 1; other <= 4; other++) begin
        read(line_address(set_pages[(victim + other) % 6], 10));
      end
      read(line_address(set_pages[victim], round));
      read(line_address(set_pages[victim], 50));
      drain("victim read again");
    end

    for (int round = 0; round < 2; round++) begin
      foreach (real_pages[i]) begin
        addr_t target = line_address(real_pages[i], 8 * round + i);
        write_real(target);
        read(target);
        write_real(target);
      end
      drain("overwrites");
      foreach (real_pages[i]) begin
        read(line_address(real_pages[i], 8 * round + i));
      end
      drain("reads after overwrites");
    end
    sram_address_walk();
    check_quiet("hazards");
  endtask

  // pages of the cases that hazards repeats on every slice, since each slice
  // instance has its own entries, fill slots and pipeline
  logic [27:0] chunked_pages[$];
  logic [27:0] chunkless_pages[$];
  logic [27:0] emptied_pages[$];
  logic [27:0] squash_pages[$];
  logic [27:0] squash_gap_pages[$];
  logic [27:0] fill_pages[$];

  function automatic void preload_slice_cases(logic [7:0] index);
    for (int slice = 0; slice < slices; slice++) begin
      chunked_pages.push_back(page_at(slice, 150, 70));
      preload_page(chunked_pages[slice], 0, 0, 8'h00);
      chunkless_pages.push_back(page_at(slice, 151, 70));
      emptied_pages.push_back(page_at(slice, 152, 70));
      preload_page(emptied_pages[slice], 1, 2, index);
      squash_pages.push_back(page_at(slice, 153, 70));
      preload_page(squash_pages[slice], 0, 0, 8'h00);
      for (int gap = 1; gap <= 3; gap++) begin
        squash_gap_pages.push_back(page_at(slice, 153, 70 + gap));
        preload_page(squash_gap_pages[3 * slice + gap - 1], 0, 0, 8'h00);
      end
      for (int i = 0; i < 2; i++) begin
        fill_pages.push_back(page_at(slice, 154 + i, 70));
        preload_page(fill_pages[2 * slice + i], 48, 48, 8'h00);
      end
    end
  endfunction

  task automatic slice_cases(input logic [7:0] old_index, input logic [7:0] new_index);
    push_chunks(8);
    foreach (chunked_pages[slice]) begin
      read(line_address(chunked_pages[slice], 5));
      read(line_address(chunkless_pages[slice], 5));
      read(line_address(emptied_pages[slice], 5));
    end
    drain("slice cases: pages cached");

    // a chunk request from an entry other than the lowest, while the lowest holds a write
    foreach (chunked_pages[slice]) begin
      write_real(line_address(chunked_pages[slice], 0));
      write_real(line_address(chunkless_pages[slice], 0));
    end
    drain("slice cases: chunk requests behind a live entry");

    // repeat values that the dictionary cannot hold, so that every bit of the value goes
    // to media as 1 in one write and as 0 in another
    foreach (chunked_pages[slice]) begin
      write(line_address(chunked_pages[slice], 1), repeat_line(64'hFFFF_FFFF_FFFF_FFFF));
      write(line_address(chunked_pages[slice], 2), repeat_line(64'h0101_0101_0101_0101));
      write(line_address(chunked_pages[slice], 3), repeat_line(64'h8080_8080_8080_8080));
    end

    // the last pattern line of a page zeroed, which frees its dictionary index
    foreach (emptied_pages[slice]) begin
      write_zero(line_address(emptied_pages[slice], 1));
    end
    drain("slice cases: repeat values and emptied planes");
    foreach (chunked_pages[slice]) begin
      for (int l = 0; l < 4; l++) begin
        read(line_address(chunked_pages[slice], l));
      end
      read(line_address(chunkless_pages[slice], 0));
    end
    drain("slice cases: reads");
    core_cycles(int'(SETTLE_CYCLES) + 10);
    foreach (emptied_pages[slice]) begin
      write_pattern(line_address(emptied_pages[slice], 0), new_index);
    end
    drain("slice cases: pattern writes with a new index");
    foreach (emptied_pages[slice]) begin
      read(line_address(emptied_pages[slice], 0));
      read(line_address(emptied_pages[slice], 1));
    end
    drain("slice cases: reads of the new pattern lines");

    // squash_write_order, and two misses that take both fill slots
    foreach (squash_pages[slice]) begin
      write_zero(line_address(squash_pages[slice], 0));
      write_pattern(line_address(squash_pages[slice], 0), old_index);
    end
    drain("slice cases: squash_write_order");

    // the same with one to three writes to other slices between the two
    for (int gap = 1; gap <= 3; gap++) begin
      foreach (squash_pages[slice]) begin
        logic [27:0] target = squash_gap_pages[3 * slice + gap - 1];
        write_zero(line_address(target, 0));
        for (int i = 0; i < gap; i++) begin
          write_zero(line_address(chunked_pages[(slice + 1 + i) % slices], 20 + gap));
        end
        write_pattern(line_address(target, 0), old_index);
      end
      drain("slice cases: squash_write_order with a gap");
    end
    foreach (squash_gap_pages[k]) begin
      read(line_address(squash_gap_pages[k], 0));
    end
    foreach (squash_pages[slice]) begin
      read(line_address(squash_pages[slice], 0));
      read(line_address(fill_pages[2 * slice], 50));
      read(line_address(fill_pages[2 * slice + 1], 51));
    end
    drain("slice cases: two fills");
  endtask

  // every way of set 0 and of the eight sets that differ from it in one address bit, on
  // slices 0 and 7, with planes that differ page by page, so that a set address bit that
  // one way's SRAM takes wrongly gives a read the planes of another page
  task automatic sram_address_walk();
    logic [27:0] walk_pages[$];
    longint unsigned fills;
    for (int slice = 0; slice < slices; slice += 7) begin
      for (int bit_index = -1; bit_index < 8; bit_index++) begin
        int set = bit_index < 0 ? 0 : 1 << bit_index;
        for (int way = 0; way < 4; way++) begin
          int k = walk_pages.size();
          logic [27:0] number = page_at(slice, set, 60 + way);
          preload_page(number, 1 + k % 13, 2 + k % 13 + k % 5, 8'h11);
          walk_pages.push_back(number);
          read(line_address(number, 0));
        end
      end
    end
    drain("walk: pages cached");
    fills = media_vector_reads;
    foreach (walk_pages[k]) begin
      read(line_address(walk_pages[k], k % 13));
      read(line_address(walk_pages[k], 1 + k % 13));
      read(line_address(walk_pages[k], 2 + k % 13 + k % 5));
      read(line_address(walk_pages[k], 63));
    end
    drain("walk: reads");

    // four pages to a set fit its four ways, so every read hits
    if (media_vector_reads != fills) begin
      fail($sformatf("walk: %0d fills for reads of %0d cached pages", media_vector_reads - fills, walk_pages.size()));
    end
  endtask



  // registers after reset, CLEAR before the first enable, dictionary loads,
  // the allocator empty and refilled, the pattern rules, then misses, fills
  // and dirty writebacks over pages that crowd a few sets
  task automatic test_alloc_fill();
    logic [27:0] waiting[$];
    logic [27:0] pattern_page = page_at(0, 120, 6);
    logic [27:0] reload_page = page_at(1, 121, 6);
    logic [27:0] other_page = page_at(2, 122, 6);
    value_t zero_slot_value;
    value_t misplaced_value;
    longint unsigned writes_before;
    for (int slice = 0; slice < 6; slice++) begin
      waiting.push_back(page_at(slice, 110, 7));
    end
    for (int number = 0; number < 16; number++) begin
      media_memory[vector_address(28'(number))] = {350'd0, 1'b1, 8'h5A, 1'b0, 24'hFFFFFF, 128'hFFFF_0000_FFFF_0000_FFFF_0000_FFFF_0000};
    end
    for (int slice = 0; slice < slices; slice++) begin
      for (int i = 0; i < 6; i++) begin
        logic [27:0] number = page_at(slice, 60 + (i % 2), 40 + i);
        pages.push_back(number);
        if (i < 3) begin
          preload_page(number, 24, 40, page_index(number));
        end else begin
          preload_page(number, 40, 40, 8'h00);
        end
      end
    end
    preload_held_table();
    core_reset();
    start_up();

    // registers after reset
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h5A4C_0001);
    reg_expect(REG_CORE_CTRL, 32'h1, 32'h0);
    reg_expect(REG_PLL_CFG, 32'hFF, 32'h0E);
    reg_expect(REG_CTRL, 32'h1, 32'h0);
    reg_expect(REG_VT_BASE, 32'h0FFF_FFFF, 32'h0);
    reg_expect(REG_CHUNK_BASE, 32'h0FFF_FFFF, 32'h0);
    reg_expect(REG_VT_PAGES, 32'h0FFF_FFFF, 32'h0);
    reg_expect(REG_DICT_INDEX, 32'hFF, 32'h0);
    reg_expect(REG_FREE_COUNT, 32'h7F, 32'h0);
    reg_expect(REG_CMD, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_FREE_PUSH, 32'hFFFF_FFFF, 32'h0);
    reg_expect_error(1'b1, REG_ID, 32'h1, 3'd2);
    reg_expect_error(1'b1, REG_STATUS, 32'h1, 3'd2);
    reg_expect_error(1'b1, REG_STATE, 32'h1, 3'd2);
    reg_expect_error(1'b1, REG_FREE_COUNT, 32'h1, 3'd2);
    reg_expect_error(1'b0, REG_ID, 32'h0, 3'd1);
    reg_expect_error(1'b1, REG_VT_BASE, 32'h1, 3'd0);
    reg_expect_error(1'b0, 12'h0F0, 32'h0, 3'd2);
    reg_expect_error(1'b0, 12'h118, 32'h0, 3'd2);
    reg_expect_error(1'b1, 12'h200, 32'h0, 3'd2);
    reg_expect(REG_VT_BASE, 32'h0FFF_FFFF, 32'h0);

    // table lines cleared before the first enable
    set_bases();
    reg_write(REG_VT_PAGES, 32'd16);
    reg_write(REG_CMD, 32'd2);
    wait_state_clear(2, "clear");
    for (int number = 0; number < 16; number++) begin
      addr_t key = vector_address(28'(number));
      if (media_memory.exists(key) && media_memory[key] != '0) begin
        fail($sformatf("CLEAR left the vector of page %0d as %h", number, media_memory[key][191:0]));
      end
    end

    // dictionary loads, with DICT_INDEX stepping after each DICT_HI
    reg_write(REG_DICT_INDEX, 32'd40);
    dict_index_shadow = 40;
    load_dictionary(8'd40, value_with_hash(8'd40, 64'h1234));
    load_dictionary(8'd41, value_with_hash(8'd41, 64'h5678));
    reg_expect(REG_DICT_INDEX, 32'hFF, 32'd42);
    reg_expect(REG_DICT_LO, 32'hFFFF_FFFF, dictionary[41][31:0]);
    reg_expect(REG_DICT_HI, 32'hFFFF_FFFF, dictionary[41][63:32]);
    dictionary_values[40] = dictionary[40];
    dictionary_values[41] = dictionary[41];
    misplaced_value = value_with_hash(8'd51, 64'h9ABC);
    load_dictionary(8'd50, misplaced_value);
    zero_slot_value = value_with_hash(8'd60, 64'hDEF0);
    host_enable();
    fill_one_slice();
    hold_table();

    // real writes wait while the FIFO is empty
    foreach (waiting[i]) begin
      write_real(line_address(waiting[i], 10));
      write_real(line_address(waiting[i], 11));
    end
    writes_before = media_line_writes;
    core_cycles(300);
    if (media_line_writes != writes_before) begin
      fail("a real write reached media with the free-chunk FIFO empty");
    end
    foreach (waiting[i]) begin
      read(line_address(waiting[i], 10));
    end
    push_chunks(3);
    core_cycles(300);
    reg_expect(REG_FREE_COUNT, 32'h7F, 32'h0);
    if (media_line_writes != writes_before + 6) begin
      fail($sformatf("%0d line writes after three chunks for six pages, expected 6", media_line_writes - writes_before));
    end
    push_chunks(3);
    drain("writes after the FIFO was refilled");
    foreach (waiting[i]) begin
      read(line_address(waiting[i], 10));
      read(line_address(waiting[i], 11));
    end
    drain("reads after allocation");
    settle("allocation");

    // pattern rules, with chunks for the writes that turn real
    push_chunks(3);
    write_pattern(line_address(pattern_page, 0), 8'd40);
    write_pattern(line_address(pattern_page, 1), 8'd41);
    write(line_address(pattern_page, 2), repeat_line(misplaced_value));
    write(line_address(pattern_page, 3), repeat_line(zero_slot_value));
    drain("pattern writes");
    foreach (dictionary_values[i]) begin
      if (i < 4) begin
        read(line_address(pattern_page, i));
      end
    end
    drain("pattern reads");
    settle("pattern rules");

    // a page whose pattern lines all go keeps no index
    write_zero(line_address(pattern_page, 0));
    drain("pattern plane emptied");
    write_pattern(line_address(pattern_page, 5), 8'd41);
    drain("new index");

    // an entry reloaded while pages use it
    write_pattern(line_address(reload_page, 7), 8'd40);
    write_pattern(line_address(reload_page, 8), 8'd40);
    write_pattern(line_address(other_page, 9), 8'd40);
    drain("pages on one entry");
    load_dictionary(8'd40, value_with_hash(8'd40, 64'h4321));
    dictionary_values[40] = dictionary[40];
    core_cycles(200);
    read(line_address(reload_page, 7));
    read(line_address(reload_page, 8));
    read(line_address(other_page, 9));
    read(line_address(pattern_page, 1));
    drain("reads after reload");
    begin
      logic [27:0] targets[$];
      targets.push_back(pattern_page);
      targets.push_back(reload_page);
      targets.push_back(waiting[0]);
      crowd_after_settle(targets, 1'b1);
    end

    // misses, fills and dirty writebacks
    push_chunks(24);
    for (int number = 0; number < 16; number++) begin
      read(line_address(28'(number), number));
    end
    drain("reads of cleared pages");

    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        @(posedge core_clk_out);
        top_up(2, 1'b1, 1'b1, 30, 30, 30);
      end
    join_none
    core_cycles(800);
    traffic_on = 1'b0;
    begin
      logic [27:0] targets[$];
      for (int i = 0; i < pages.size(); i += 6) begin
        targets.push_back(pages[i]);
      end
      crowd_after_settle(targets, 1'b0);
    end
    check_quiet("alloc_fill");
  endtask

  // a DICT_HI write whose load cannot be offered holds the bus, so a fabric reset ends it
  task automatic dict_hi_until_fabric_reset(input logic [31:0] value, output ahb_status_e status);
    logic [31:0] unused;
    bit done = 1'b0;
    fork
      begin
        ahb_transfer(1'b1, REG_DICT_HI, value, 3'd2, unused, status);
        done = 1'b1;
      end
      begin
        repeat (60) @(posedge hclk);
        if (!done) begin
          @(negedge hclk);
          hresetn = 1'b0;
          #(10.0);
          @(negedge hclk);
          hresetn = 1'b1;

          // first_access tests an access in the first hclk cycle after a fabric reset
          repeat (3) @(posedge hclk);
        end
      end
    join
  endtask

  // Repeat writes of a value that the dictionary does not hold are real writes without a write
  // buffer entry. With the free-chunk FIFO empty, 40 of them to five cached chunkless pages of
  // one slice take its whole table in order, so that the first writes of the pages, which
  // request the chunks, sit at entries 0, 16, 25, 30 and 35. Twenty more to lines already held
  // take its write queue. Dictionary loads then wait for that slice's write credit, and a
  // DICT_HI write that has not completed within 60 hclk cycles is ended by a fabric reset.
  // Each load takes effect at most once. Last, two writes to each of the 40 lines back to back, so
  // that every line meets its own live entry.
  task automatic fill_one_slice();
    logic [27:0] full_pages[5];
    int page_writes[5] = '{16, 9, 5, 5, 5};
    addr_t targets[$];
    logic [31:0] index;
    longint unsigned writes_before = media_line_writes;
    ahb_status_e status;
    int completed = 0;
    for (int k = 0; k < 5; k++) begin
      full_pages[k] = page_at(0, 131 + k, 9);
      read(line_address(full_pages[k], 63));
      for (int l = 0; l < page_writes[k]; l++) begin
        targets.push_back(line_address(full_pages[k], l));
      end
    end
    drain("one slice: pages cached");
    for (int i = 0; i < 60; i++) begin
      write(targets[i < 40 ? i : (i * 3) % 40], repeat_line(value_with_hash(8'd250, 64'h5100 + 64'(i))));
    end
    core_cycles(200);
    if (media_line_writes != writes_before) begin
      fail("a real write reached media with the free-chunk FIFO empty");
    end
    if (write_queue.size() + writes_outstanding == 0) begin
      fail("60 writes to chunkless pages of one slice all completed with the FIFO empty");
    end

    reg_write(REG_DICT_INDEX, 32'd200);
    reg_write(REG_DICT_LO, 32'h0102_0304);
    dict_hi_until_fabric_reset(32'h0506_0708, status);
    note($sformatf("first DICT_HI with a slice full ended %s", status.name()));
    completed += status == AHB_OKAY;
    reg_write(REG_DICT_LO, 32'h1112_1314);
    dict_hi_until_fabric_reset(32'h1516_1718, status);
    note($sformatf("second DICT_HI with a slice full ended %s", status.name()));
    completed += status == AHB_OKAY;
    reg_write(REG_DICT_LO, 32'h2122_2324);
    dict_hi_until_fabric_reset(32'h2526_2728, status);
    note($sformatf("third DICT_HI with a slice full ended %s", status.name()));
    completed += status == AHB_OKAY;

    push_chunks(5);
    drain("one slice filled");
    foreach (targets[i]) begin
      write(targets[i], repeat_line(value_with_hash(8'd250, 64'h5200 + 64'(2 * i))));
      write(targets[i], repeat_line(value_with_hash(8'd250, 64'h5201 + 64'(2 * i))));
    end
    drain("two writes to each line");
    foreach (targets[i]) begin
      read(targets[i]);
    end
    drain("reads of the filled slice");
    if (media_line_writes != writes_before + 140) begin
      fail($sformatf("%0d line writes for 140 writes of unloaded values", media_line_writes - writes_before));
    end
    reg_read(REG_DICT_INDEX, index);
    if (index[7:0] < 8'(200 + completed) || index[7:0] > 8'd203) begin
      fail($sformatf("DICT_INDEX is %0d after %0d completed and %0d interrupted loads from 200", index[7:0], completed, 3 - completed));
    end
    dict_index_shadow = int'(index[7:0]);
  endtask

  // Slow media with a long, fixed response delay keeps every entry of slice 0's table live:
  // real writes to one line of each of 32 pages take entries 0 to 31, writes to three
  // chunkless pages, which ask for chunks while media requests queue, the next three, and real
  // reads of five more lines the rest. Then a zero write to each held line, which must wait
  // in the write queue until that line's write is acknowledged, reads of the zeroed lines, and
  // a write and a read of every line once the table has drained. Last, a queue of zero writes
  // on one page behind a held line, and chunk requests while the media queues are full.
  logic [27:0] held_pages[32];
  logic [27:0] held_chunkless[3];
  logic [27:0] late_chunkless[3];

  function automatic void preload_held_table();
    foreach (held_pages[k]) begin
      held_pages[k] = page_at(0, 180 + k, 3);
      preload_page(held_pages[k], 0, 0, 8'h00);
    end
    foreach (held_chunkless[k]) begin
      held_chunkless[k] = page_at(0, 171 + k, 3);
      late_chunkless[k] = page_at(0, 174 + k, 3);
    end
  endfunction

  task automatic hold_table();
    longint unsigned completed;
    addr_t lines[$];
    foreach (held_pages[k]) begin
      lines.push_back(line_address(held_pages[k], 5));
    end
    foreach (held_chunkless[k]) begin
      lines.push_back(line_address(held_chunkless[k], 0));
    end
    for (int k = 0; k < 5; k++) begin
      lines.push_back(line_address(held_pages[k], 40));
    end
    foreach (held_pages[k]) begin
      read(line_address(held_pages[k], 63));
    end
    foreach (held_chunkless[k]) begin
      read(line_address(held_chunkless[k], 63));
      read(line_address(late_chunkless[k], 63));
    end
    drain("held table: pages cached");
    push_chunks(6);
    media_interval = 4;
    media_delay_min = 400;
    media_delay_max = 400;
    completed = writes_completed;
    for (int i = 0; i < 35; i++) begin
      write_real(lines[i]);
    end
    while (writes_completed < completed + 35) begin
      @(posedge core_clk_out);
    end
    for (int i = 35; i < 40; i++) begin
      read(lines[i]);
    end
    core_cycles(40);
    for (int i = 34; i >= 0; i--) begin
      write_zero(lines[i]);
    end
    drain("held table");
    media_interval = 2;
    media_delay_min = 8;
    media_delay_max = 24;
    for (int i = 0; i < 35; i++) begin
      read(lines[i]);
    end
    drain("held table: zeroed lines");
    foreach (lines[i]) begin
      write_real(lines[i]);
      read(lines[i]);
    end
    drain("held table: lines after the drain");

    // a zero write to a line whose real write is held, and 19 more zero writes of its page
    // queued behind it, each of which may issue only once the one before it has
    media_delay_min = 400;
    media_delay_max = 400;
    write_real(line_address(held_pages[0], 6));
    drain("held table: one line held");
    write_zero(line_address(held_pages[0], 6));
    for (int l = 10; l < 29; l++) begin
      write_zero(line_address(held_pages[0], l));
    end
    drain("held table: zero writes queued on one page");

    // chunk requests while the media request queues are full
    media_interval = 8;
    media_delay_min = 8;
    media_delay_max = 24;
    for (int i = 0; i < 40; i++) begin
      write_real(line_address(held_pages[i % 32], 20 + i / 32));
    end
    foreach (late_chunkless[k]) begin
      write_real(line_address(late_chunkless[k], 0));
    end
    drain("held table: chunk requests behind full media queues");
    media_interval = 2;
    read(line_address(held_pages[0], 6));
    for (int l = 10; l < 29; l++) begin
      read(line_address(held_pages[0], l));
    end
    foreach (late_chunkless[k]) begin
      read(line_address(late_chunkless[k], 0));
    end
    drain("held table: last reads");
  endtask

  // a core register write and a fabric register read, each in the first hclk cycle after a
  // fabric reset ends; the write must take effect and the read must return its register
  task automatic test_first_access();
    logic [31:0] data;
    ahb_status_e status;
    core_reset();
    start_up();
    configure(0);
    reg_write(REG_DICT_LO, 32'h0BAD_F00D);
    for (int round = 0; round < 2; round++) begin
      @(negedge hclk);
      hresetn = 1'b0;
      #(10.0);
      @(negedge hclk);
      hresetn = 1'b1;
      if (round == 0) begin
        ahb_transfer(1'b1, REG_DICT_LO, 32'h1357_2468, 3'd2, data, status, 1'b1);
        if (status != AHB_OKAY) begin
          fail($sformatf("DICT_LO write in the first hclk cycle after the fabric reset ended %s", status.name()));
        end
        reg_expect(REG_DICT_LO, 32'hFFFF_FFFF, 32'h1357_2468);
      end else begin
        ahb_transfer(1'b0, REG_STATUS, '0, 3'd2, data, status, 1'b1);
        if (status != AHB_OKAY || data[31:0] !== 32'h3) begin
          fail($sformatf("STATUS read in the first hclk cycle after the fabric reset ended %s with %h, expected 3", status.name(), data));
        end
      end
    end
    core_cycles(20);
    check_quiet("first_access");
  endtask

  // line classes of the sweep's pages as the run writes them
  typedef enum int {
    CLASS_ZERO,
    CLASS_PATTERN,
    CLASS_REAL
  } line_class_e;

  logic [27:0] sweep_pages[$];

  // repeat values of dictionary index 0, which the run never loads
  value_t sweep_values[2] = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h8181_8181_8181_8181};
  line_class_e sweep_class[16][64];

  // Old data stays in the chunk under zero and pattern lines, as a line that was real
  // leaves it, so that such a line read from media returns the wrong data.
  function automatic void preload_interleaved(int k);
    logic [27:0] number = sweep_pages[k];
    logic [7:0] index = page_index(number);
    line_t vector = '0;
    logic [23:0] chunk = next_preload_chunk;
    next_preload_chunk++;
    void'(dictionary_value(index));
    for (int l = 0; l < page_lines; l++) begin
      sweep_class[k][l] = line_class_e'((l + k) % 3);
      media_memory[chunk_line_address(chunk, 6'(l))] = real_data(line_address(number, l), random64());
      if (sweep_class[k][l] != CLASS_ZERO) begin
        vector[l] = 1'b1;
      end
      if (sweep_class[k][l] == CLASS_PATTERN) begin
        vector[64 + l] = 1'b1;
      end
    end
    vector[161] = 1'b1;
    vector[160:153] = index;
    vector[152] = 1'b1;
    vector[151:128] = chunk;
    media_memory[vector_address(number)] = vector;
  endfunction

  function automatic void sweep_write(int k, int l, line_class_e kind);
    addr_t target = line_address(sweep_pages[k], l);
    case (kind)
      CLASS_ZERO: write_zero(target);
      CLASS_PATTERN: write_pattern(target, page_index(sweep_pages[k]));
      default: write_real(target);
    endcase
    sweep_class[k][l] = kind;
  endfunction

  // another line of the page in the given class
  function automatic int sweep_line_of(int k, int from, line_class_e kind, int other);
    for (int i = 0; i < page_lines; i++) begin
      int l = (from + i) % page_lines;
      if (l != other && sweep_class[k][l] == kind) begin
        return l;
      end
    end
    return (other + 1) % page_lines;
  endfunction

  // every line written and read back, and ops of one page or set meeting in the pipeline
  task automatic test_line_sweep();
    int pointer = 0;
    logic [27:0] missed_pages[$];
    logic [27:0] written_pages[$];
    for (int k = 0; k < 16; k++) begin
      int set = (1 << (k % 8)) ^ (k < 8 ? 0 : 8'hFF);
      sweep_pages.push_back(page_at(k % 8, set, 1 << (k + 1)));
      preload_interleaved(k);
    end
    for (int k = 0; k < 5 * slices; k++) begin
      missed_pages.push_back(page_at(k % 8, 200 + k / 8, 5));
      written_pages.push_back(page_at(k % 8, 200 + k / 8, 6));
      preload_page(missed_pages[k], 20, 20, 8'h00);
      preload_page(written_pages[k], 20, 20, 8'h00);
    end
    core_reset();
    start_up();
    configure(0);

    // each line changes class once in each direction
    for (int pass = 1; pass <= 2; pass++) begin
      for (int l = 0; l < page_lines; l += 4) begin
        foreach (sweep_pages[k]) begin
          for (int i = l; i < l + 4; i++) begin
            sweep_write(k, i, line_class_e'((i + k + 2 - pass) % 3));
          end
        end
      end
      drain("sweep: writes");

      // runs of eight from line 2, so that no line starts a run of both writes and reads
      for (int l = 2; l < page_lines + 2; l += 8) begin
        foreach (sweep_pages[k]) begin
          for (int i = l; i < l + 8; i++) begin
            read(line_address(sweep_pages[k], i % page_lines));
          end
        end
      end
      drain("sweep: reads");
    end

    // a write met by a read of its page
    for (int offset = -1; offset <= 4; offset++) begin
      for (int follower = 0; follower < 4; follower++) begin
        for (int kind = 0; kind < 3; kind++) begin
          int write_line[16];
          int read_line[16];
          foreach (sweep_pages[k]) begin
            write_line[k] = (pointer + 5 * k) % page_lines;
            read_line[k] = follower == 3 ? write_line[k]
                         : sweep_line_of(k, write_line[k] + 7, line_class_e'(follower), write_line[k]);
          end
          pointer += 3;
          for (int t = -1; t < 16 + 4; t++) begin
            if (t >= 0 && t < 16) begin
              sweep_write(t, write_line[t], line_class_e'((kind + t) % 3));
            end
            if (t - offset >= 0 && t - offset < 16) begin
              read(line_address(sweep_pages[t - offset], read_line[t - offset]));
            end
            @(posedge core_clk_out);
          end
          core_cycles(10);
        end
      end
    end
    drain("sweep: writes met by reads");

    // a read miss and a real write miss on two pages of one set
    for (int offset = -1; offset <= 3; offset++) begin
      int base = 8 * (offset + 1);
      for (int t = -1; t < slices + 3; t++) begin
        if (t >= 0 && t < slices) begin
          read(line_address(missed_pages[base + t], 30));
        end
        if (t - offset >= 0 && t - offset < slices) begin
          write_real(line_address(written_pages[base + t - offset], 40));
        end
        @(posedge core_clk_out);
      end
      core_cycles(10);
    end
    drain("sweep: two misses in a set");
    foreach (missed_pages[k]) begin
      read(line_address(missed_pages[k], 5));
      read(line_address(missed_pages[k], 30));
      read(line_address(written_pages[k], 5));
      read(line_address(written_pages[k], 40));
    end
    drain("sweep: reads after two misses in a set");

    // every table entry of every slice
    // The first round's media delay is longer than the writes take to offer, so all 40
    // entries of each slice hold a media access at once. In the second, entries wait to be
    // sent while responses arrive.
    foreach (sweep_values[round]) begin
      media_interval = round == 0 ? 1 : 2;
      media_delay_min = round == 0 ? 400 : 40;
      media_delay_max = round == 0 ? 400 : 80;
      media_lines_peak = media_lines_in_flight;
      for (int l = 0; l < 40; l++) begin
        for (int k = 0; k < 8; k++) begin
          write(line_address(sweep_pages[k], (l + 8 * round) % page_lines), repeat_line(sweep_values[round]));
          sweep_class[k][(l + 8 * round) % page_lines] = CLASS_REAL;
        end
      end
      drain("sweep: every table entry");
      if (round == 0 && media_lines_peak < 40 * slices) begin
        fail($sformatf("sweep: %0d line accesses in flight at media at most, expected 40 from each slice",
                       media_lines_peak));
      end
    end
    media_interval = 2;
    media_delay_min = 8;
    media_delay_max = 24;
    foreach (sweep_pages[k]) begin
      for (int l = 0; l < page_lines; l += 3) begin
        read(line_address(sweep_pages[k], l));
      end
    end
    drain("sweep: last reads");
    begin
      logic [27:0] targets[$];
      for (int k = 0; k < 8; k++) begin
        targets.push_back(sweep_pages[k]);
      end
      crowd_after_settle(targets, 1'b1);
    end
    check_quiet("line_sweep");
  endtask

  // random mixed traffic from a seed, with back-pressure on every channel
  task automatic test_random();
    logic [7:0] indices[4];
    int rounds = 4;
    rsp_ready_percent = 70;
    cmp_ready_percent = 80;
    media_rsp_ready_percent = 85;
    media_delay_min = 2;
    media_delay_max = 40 + random_below(40);
    media_reads_first = chance(50);
    for (int i = 0; i < 4; i++) begin
      indices[i] = 8'(random_below(256));
      void'(dictionary_value(indices[i]));
    end
    for (int slice = 0; slice < slices; slice++) begin
      for (int i = 0; i < 7; i++) begin
        logic [27:0] number = page_at(slice, i < 5 ? 140 : 141 + i, 50 + i);
        pages.push_back(number);
        case (random_below(3))
          0: preload_page(number, 64, 64, 8'h00);
          1: preload_page(number, 20, 40, indices[random_below(4)]);
          default: preload_page(number, 10, 10, 8'h00);
        endcase
      end
    end
    core_reset();
    start_up();
    configure(64);

    // a full FIFO refuses a push
    reg_expect(REG_FREE_COUNT, 32'h7F, 32'd64);
    reg_expect_error(1'b1, REG_FREE_PUSH, 32'h00ABCD, 3'd2);
    reg_expect(REG_FREE_COUNT, 32'h7F, 32'd64);
    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        @(posedge core_clk_out);
        if (read_queue.size() < 2 && chance(70, STREAM_READS)) begin
          read(line_address(pages[random_below(pages.size(), STREAM_READS)], random_below(64, STREAM_READS)));
        end
        if (write_queue.size() < 2 && chance(70, STREAM_WRITES)) begin
          addr_t target = line_address(pages[random_below(pages.size(), STREAM_WRITES)], random_below(64, STREAM_WRITES));
          int roll = random_below(100, STREAM_WRITES);
          if (roll < 25) begin
            write_zero(target);
          end else if (roll < 55) begin
            write_pattern(target, indices[random_below(4, STREAM_WRITES)]);
          end else if (roll < 60) begin
            write(target, repeat_line(value_with_hash(8'(random_below(256, STREAM_WRITES)), random64(STREAM_WRITES))));
          end else begin
            write_real(target, STREAM_WRITES);
          end
        end
      end
    join_none
    core_cycles(400 * rounds);
    traffic_on = 1'b0;
    begin
      logic [27:0] targets[$];
      for (int i = 0; i < pages.size(); i += 7) begin
        targets.push_back(pages[i]);
      end
      crowd_after_settle(targets, 1'b0);
    end

    // a flush whose first step in each slice follows a chunk grant
    begin
      logic [31:0] count;
      logic [31:0] left;
      int unsigned delay_min = media_delay_min;
      int unsigned delay_max = media_delay_max;
      int polls = 0;
      media_delay_min = 300;
      media_delay_max = 300;
      reg_read(REG_FREE_COUNT, count);
      for (int slice = 0; slice < slices; slice++) begin
        write_real(line_address(page_at(slice, 230, 9), 7));
      end
      do begin
        reg_read(REG_FREE_COUNT, left);
        polls++;
      end while (left[6:0] + 7'd8 != count[6:0] && polls < 100);
      if (left[6:0] + 7'd8 != count[6:0]) begin
        fail($sformatf("FREE_COUNT %0d after eight chunk grants from %0d", left[6:0], count[6:0]));
      end
      flush();
      media_delay_min = delay_min;
      media_delay_max = delay_max;
    end
    check_all("random");
  endtask

  // CMD.CLEAR and FLUSH against late media answers, with +case=NAME for one case alone
  string flush_case = "";
  logic [27:0] late_line_pages[$];
  line_t late_line_vectors[$];
  line_t late_line_data[$];
  logic [27:0] late_vector_pages[$];
  logic [27:0] busy_pages[$];

  // one dictionary entry for every pattern line, to keep the set-up short
  logic [7:0] flush_index = 8'h5C;

  function automatic bit flush_case_on(string name);
    return flush_case == "" || flush_case == name;
  endfunction

  // table line writes that the media have not acknowledged
  function automatic longint unsigned vector_writes_open();
    return media_vector_writes - media_vector_write_acks;
  endfunction

  task automatic test_flush();
    void'($value$plusargs("case=%s", flush_case));
    if (!flush_case_on("clear") && !flush_case_on("late_line") && !flush_case_on("late_vector")
        && !flush_case_on("busy_media")) begin
      fail($sformatf("unknown case '%s'", flush_case));
      return;
    end

    // pages in sets of their own, half of the first group without a chunk
    void'(dictionary_value(flush_index));
    for (int k = 0; k < 32; k++) begin
      logic [27:0] number = page_at(k % 8, 8 * k + k % 8, 20);
      late_line_pages.push_back(number);
      preload_page(number, 32, k % 2 == 0 ? 64 : 48, flush_index);
      late_line_vectors.push_back(media_memory[vector_address(number)]);
    end
    for (int k = 0; k < 24; k++) begin
      int slice = k % 8;
      int set = k < 8 ? 247 - slice : k < 16 ? 231 - slice : 100 + slice;
      logic [27:0] number = page_at(slice, set, 21);
      late_vector_pages.push_back(number);
      preload_page(number, 64, 64, 8'h00);
    end
    for (int k = 0; k < 48; k++) begin
      int slice = k % 8;
      int row = k / 8;
      int set = row < 3 ? 255 - row : 40 + 70 * (row - 3) + slice;
      logic [27:0] number = page_at(slice, set, 22);
      busy_pages.push_back(number);
      preload_page(number, 20, 40, flush_index);
    end
    core_reset();
    start_up();
    if (flush_case_on("clear")) begin
      clear_late_acks();
    end
    configure(40);
    if (flush_case_on("late_line")) begin
      flush_late_line();
    end
    if (flush_case_on("late_vector")) begin
      flush_late_vector();
    end
    if (flush_case_on("busy_media")) begin
      flush_busy_media();
    end
    check_quiet("flush");
  endtask

  // Credits come back 1 to 4 cycles after each request and table line writes are
  // acknowledged late, so that far more writes can be outstanding than the port has
  // credits, up to all 64, 100 or 600 writes of a round.
  task automatic clear_late_acks();
    int sizes[3] = '{64, 100, 600};
    int delays[3] = '{300, 300, 700};
    int last = sizes[2];
    media_interval = 1;
    media_credit_mode = CREDIT_AFTER_ARRIVAL;
    set_bases();
    foreach (sizes[round]) begin
      longint unsigned sent_before = media_vector_writes;
      longint unsigned open;
      int left = 0;
      media_vector_write_delay = delays[round];
      media_vector_writes_peak = 0;
      for (int number = 0; number < sizes[round]; number++) begin
        media_memory[vector_address(28'(number))] = {350'd0, 1'b1, 8'(number), 1'b1, 24'hC00000 + 24'(number),
                                                      64'hFFFF_0000_0000_FFFF, 64'hFFFF_FFFF_0000_FFFF};
      end
      reg_write(REG_VT_PAGES, 32'(sizes[round]));
      reg_write(REG_CMD, 32'd2);
      wait_state_clear(2, "clear");
      open = vector_writes_open();
      if (open > 0) begin
        fail($sformatf("clear of %0d pages: STATE[2] read clear with %0d of %0d table line writes unacknowledged",
                       sizes[round], open, media_vector_writes - sent_before));
      end
      if (media_vector_writes - sent_before != longint'(sizes[round])) begin
        fail($sformatf("clear of %0d pages: %0d table line writes", sizes[round], media_vector_writes - sent_before));
      end
      for (int number = 0; number < sizes[round]; number++) begin
        if (media_memory[vector_address(28'(number))] != '0) begin
          left++;
        end
      end
      if (left > 0) begin
        fail($sformatf("clear of %0d pages: %0d table lines not zero", sizes[round], left));
      end
      $display("clear of %0d pages: %0d table line writes outstanding at most", sizes[round], media_vector_writes_peak);
    end

    // the first reads, of the pages cleared last, at once after the enable
    host_enable();
    for (int number = last - 16; number < last; number++) begin
      read(line_address(28'(number), number % 64));
    end
    drain("clear: first reads");
    media_interval = 2;
    media_credit_mode = CREDIT_AT_SERVICE;
    media_vector_write_delay = 0;
  endtask

  // Every write to line 3 has completed, and its chunk line write waits 1,500 cycles for
  // its acknowledge while everything else is answered in 10, when FLUSH is written.
  task automatic flush_late_line();
    foreach (late_line_pages[k]) begin
      read(line_address(late_line_pages[k], 0));
    end
    drain("late line: warm-up");
    media_delay_min = 10;
    media_delay_max = 10;
    media_line_write_delay = 1500;
    foreach (late_line_pages[k]) begin
      addr_t target = line_address(late_line_pages[k], 3);
      serial++;
      late_line_data.push_back(real_data(target, serial));
      write(target, late_line_data[k]);
    end
    drain("late line: completions");
    flush();
    check_late_lines();
    while (media_lines_in_flight > 0) begin
      @(posedge core_clk_out);
    end
    media_line_write_delay = 0;
    media_delay_min = 8;
    media_delay_max = 24;
  endtask

  // each table line as preloaded, with line 3 real in the page's chunk
  function automatic void check_late_lines();
    int missing = 0;
    string example = "";
    foreach (late_line_pages[k]) begin
      logic [27:0] number = late_line_pages[k];
      addr_t key = vector_address(number);
      line_t vector = '0;
      line_t expected = late_line_vectors[k];
      line_t data = '0;
      logic [23:0] chunk = page(number).chunk;
      if (media_memory.exists(key)) begin
        vector = media_memory[key];
      end
      if (media_memory.exists(chunk_line_address(chunk, 6'd3))) begin
        data = media_memory[chunk_line_address(chunk, 6'd3)];
      end
      expected[3] = 1'b1;
      expected[67] = 1'b0;
      expected[152] = 1'b1;
      expected[151:128] = chunk;
      if (!page_has_chunk(number) || vector != expected || data != late_line_data[k]) begin
        if (missing == 0) begin
          example = $sformatf("page %h: line 3 nonzero %b pattern %b, chunk %b/%h, expected 1 0 1/%h",
                              number, vector[3], vector[67], vector[152], vector[151:128], chunk);
          if (data != late_line_data[k]) begin
            example = {example, ", data not in the chunk"};
          end
        end
        missing++;
      end
    end
    if (missing > 0) begin
      fail($sformatf("flush with line writes acknowledged late: STATE[1] read clear with %0d of %0d table lines lacking their completed write (%s)",
                     missing, late_line_pages.size(), example));
    end
  endfunction

  // the flush's writebacks acknowledged when STATE[1] reads clear
  function automatic void check_flush_acks(string what, longint unsigned sent_before);
    longint unsigned open = vector_writes_open();
    if (open > 0) begin
      fail($sformatf("%s: STATE[1] read clear with %0d of the flush's %0d writebacks unacknowledged",
                     what, open, media_vector_writes - sent_before));
    end
  endfunction

  // pages made dirty by pattern writes and left quiet, table line writes acknowledged 600 cycles late
  task automatic flush_late_vector();
    longint unsigned sent_before;
    longint unsigned sent_at_clear;
    longint unsigned start;
    foreach (late_vector_pages[k]) begin
      read(line_address(late_vector_pages[k], 0));
    end
    drain("late vector: warm-up");
    foreach (late_vector_pages[k]) begin
      write_pattern(line_address(late_vector_pages[k], 5), flush_index);
    end
    drain("late vector: pattern writes");
    core_cycles(int'(SETTLE_CYCLES) + 10);
    media_vector_write_delay = 600;
    sent_before = media_vector_writes;
    start = cycle;
    flush();
    check_flush_acks("flush with table line writes acknowledged late", sent_before);
    foreach (late_vector_pages[k]) begin
      addr_t key = vector_address(late_vector_pages[k]);
      if (!media_arrivals.exists(key) || media_arrivals[key][$] < start) begin
        fail($sformatf("late vector: page %h not written back by the flush", late_vector_pages[k]));
      end
    end
    sent_at_clear = media_vector_writes;
    core_cycles(200);
    if (media_vector_writes != sent_at_clear) begin
      fail("flush with table line writes acknowledged late: writeback sent after STATE[1] read clear");
    end
    media_vector_write_delay = 0;
  endtask

  // Reads and writes offered at 0.8 a cycle each to pages one a set, so that no miss or
  // eviction occurs and every writeback is the flush's, with each media credit returned
  // only after its answer 40 cycles late, so that the media ports hold back every request.
  // Zero and pattern writes to lines 0 to 39 make the pages dirty, and they have all
  // completed when the flush starts. The writes that go on meanwhile are real writes to
  // the real lines 40 to 63, which leave the vectors as the flush finds them, so that a
  // writeback sent late still carries the page as it is. Each slice has pages in its last
  // three sets, so that their writebacks are the flush's last steps.
  typedef enum int {
    BUSY_IDLE,
    BUSY_READS,
    BUSY_DIRTYING,
    BUSY_REAL_WRITES
  } busy_traffic_e;

  busy_traffic_e busy_traffic = BUSY_IDLE;

  task automatic flush_busy_media();
    longint unsigned sent_before;
    longint unsigned sent_at_clear;
    longint unsigned clear_cycle;
    foreach (busy_pages[k]) begin
      read(line_address(busy_pages[k], 0));
    end
    drain("busy media: warm-up");
    media_delay_min = 40;
    media_delay_max = 40;
    media_credit_mode = CREDIT_AT_ANSWER;
    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        @(posedge core_clk_out);
        if (busy_traffic != BUSY_IDLE && read_queue.size() < 2 && chance(80, STREAM_READS)) begin
          logic [27:0] number = busy_pages[random_below(busy_pages.size(), STREAM_READS)];
          if (chance(15, STREAM_READS)) begin
            read(line_address(number, 40 + random_below(24, STREAM_READS)));
          end else begin
            read(line_address(number, random_below(64, STREAM_READS)));
          end
        end
        if ((busy_traffic == BUSY_DIRTYING || busy_traffic == BUSY_REAL_WRITES)
            && write_queue.size() < 2 && chance(80, STREAM_WRITES)) begin
          logic [27:0] number = busy_pages[random_below(busy_pages.size(), STREAM_WRITES)];
          if (busy_traffic == BUSY_REAL_WRITES) begin
            write_real(line_address(number, 40 + random_below(24, STREAM_WRITES)), STREAM_WRITES);
          end else if (chance(50, STREAM_WRITES)) begin
            write_zero(line_address(number, random_below(40, STREAM_WRITES)));
          end else begin
            write_pattern(line_address(number, random_below(40, STREAM_WRITES)), flush_index);
          end
        end
      end
    join_none
    busy_traffic = BUSY_DIRTYING;
    core_cycles(300);
    busy_traffic = BUSY_READS;
    while (write_queue.size() > 0 || host_wr_valid || writes_outstanding > 0) begin
      @(posedge core_clk_out);
    end
    busy_traffic = BUSY_REAL_WRITES;
    core_cycles(100);
    sent_before = media_vector_writes;
    flush();
    check_flush_acks("flush under media back-pressure", sent_before);

    // the traffic goes on for a while and then stops, which lets a writeback that waits for credits go
    sent_at_clear = media_vector_writes;
    clear_cycle = cycle;
    core_cycles(200);
    busy_traffic = BUSY_IDLE;
    drain("busy media");
    core_cycles(100);
    if (media_vector_writes != sent_at_clear) begin
      longint unsigned first = cycle;
      foreach (busy_pages[k]) begin
        addr_t key = vector_address(busy_pages[k]);
        longint unsigned times[$];
        if (media_arrivals.exists(key)) begin
          times = media_arrivals[key];
        end
        foreach (times[i]) begin
          if (times[i] >= clear_cycle && times[i] < first) begin
            first = times[i];
          end
        end
      end
      fail($sformatf("flush under media back-pressure: %0d of the flush's %0d writebacks sent after STATE[1] read clear, the first %0d cycles after",
                     media_vector_writes - sent_at_clear, media_vector_writes - sent_before, first - clear_cycle));
    end
    traffic_on = 1'b0;
    media_credit_mode = CREDIT_AT_SERVICE;
    media_delay_min = 8;
    media_delay_max = 24;
  endtask

  // pages on one slice and set: the first is page A or B, the rest crowd its ways
  function automatic void set_of_pages(int set, ref logic [27:0] group[$], input int slice = 7);
    group.delete();
    for (int i = 0; i < 6; i++) begin
      group.push_back(page_at(slice, set, 1 + i));
      if (i > 0) begin
        preload_page(group[i], 48, 48, 8'h00);
      end
    end
  endfunction

  // reads of the other pages of a set until the given page's table line is written
  task automatic evict(ref logic [27:0] group[$], input bit require, input string what);
    addr_t key = vector_address(group[0]);
    int earlier = media_arrivals.exists(key) ? media_arrivals[key].size() : 0;
    for (int round = 0; round < 3; round++) begin
      for (int i = 1; i < group.size(); i++) begin
        read(line_address(group[i], 10 + round));
        core_cycles(2);
      end
      core_cycles(60);
      if (media_arrivals.exists(key) && media_arrivals[key].size() > earlier) begin
        return;
      end
    end
    if (require) begin
      fail($sformatf("%s: page %h never written back while its set was crowded", what, group[0]));
    end
  endtask

  function automatic int arrivals(addr_t key);
    return media_arrivals.exists(key) ? media_arrivals[key].size() : 0;
  endfunction

  // the testbench cases of the message model and of the slice pipeline
  // model, each on its own set
  task automatic test_models();
    logic [27:0] fill_set[$];
    logic [27:0] serial_set[$];
    logic [27:0] overwrite_set[$];
    logic [27:0] chunk_set[$];
    logic [27:0] pinned_set[$];
    logic [27:0] index_set[$];
    logic [27:0] empty_set[$];
    logic [27:0] zero_set[$];
    logic [27:0] read_set[$];
    logic [27:0] stall_set[$];
    logic [27:0] squash_set[$];
    logic [27:0] match_set[$];
    logic [27:0] held_set[$];
    logic [27:0] replay_set[$];
    logic [7:0] first_index = 8'h17;
    logic [7:0] second_index = 8'h71;
    addr_t key;
    longint unsigned mark;
    int seen;
    void'(dictionary_value(first_index));
    void'(dictionary_value(second_index));
    set_of_pages(11, fill_set);
    set_of_pages(12, serial_set);
    set_of_pages(13, overwrite_set);
    set_of_pages(14, chunk_set);
    set_of_pages(15, pinned_set);
    set_of_pages(16, index_set);
    set_of_pages(17, empty_set);
    preload_page(overwrite_set[0], 0, 0, 8'h00);
    set_of_pages(201, zero_set, 6);
    set_of_pages(202, read_set, 6);
    set_of_pages(203, stall_set, 6);
    set_of_pages(204, squash_set, 6);
    set_of_pages(205, match_set, 6);
    set_of_pages(206, held_set, 6);
    set_of_pages(207, replay_set, 6);
    preload_page(zero_set[0], 5, 6, first_index);
    preload_page(read_set[0], 5, 6, first_index);
    preload_page(replay_set[0], 5, 8, first_index);
    preload_page(squash_set[0], 0, 0, 8'h00);
    preload_page(match_set[0], 0, 0, 8'h00);
    preload_page(held_set[0], 32, 32, 8'h00);
    media_reads_first = 1'b1;
    media_delay_min = 2;
    media_delay_max = 12;
    core_reset();
    start_up();
    configure(0);

    // pinned_vector_waits_for_grant
    read(line_address(pinned_set[0], 5));
    drain("pinned: page cached");
    key = vector_address(pinned_set[0]);
    seen = arrivals(key);
    write_real(line_address(pinned_set[0], 0));
    for (int i = 1; i < 5; i++) begin
      read(line_address(pinned_set[i], 20));
    end
    core_cycles(200);
    push_chunks(1);
    drain("pinned: grant");
    core_cycles(40);
    begin
      addr_t written = chunk_line_address(page(pinned_set[0]).chunk, 6'd0);
      longint unsigned acknowledged = media_write_acks.exists(written) ? media_write_acks[written][0] : 0;
      for (int i = seen; i < arrivals(key); i++) begin
        if (media_arrivals[key][i] < acknowledged) begin
          fail("pinned_vector_waits_for_grant: table line of B accessed before its line write was acknowledged");
        end
      end
      if (acknowledged == 0) begin
        fail("pinned_vector_waits_for_grant: line write of B never acknowledged");
      end
    end
    read(line_address(pinned_set[0], 0));
    drain("pinned: read back");
    settle("pinned");
    reg_expect(REG_FREE_COUNT, 32'h7F, 32'd0);

    // empty_free_fifo
    begin
      longint unsigned answered;
      longint unsigned completed = writes_completed;
      write_real(line_address(empty_set[0], 0));
      core_cycles(60);
      read(line_address(empty_set[0], 0));
      core_cycles(300);
      if (writes_completed == completed) begin
        fail("empty_free_fifo: write not completed while waiting for a chunk");
      end
      if (reads_outstanding == 0) begin
        fail("empty_free_fifo: read returned before the chunk was pushed");
      end
      answered = reads_answered;
      push_chunks(1);
      drain("empty_free_fifo");
      if (reads_answered != answered + 1) begin
        fail("empty_free_fifo: read not answered after the push");
      end
    end

    // one_chunk_per_page and pattern_index_conflict
    push_chunks(2);
    settle("chunks pushed");
    write_real(line_address(chunk_set[0], 0));
    write_real(line_address(chunk_set[0], 1));
    drain("one_chunk_per_page");
    read(line_address(chunk_set[0], 0));
    read(line_address(chunk_set[0], 1));
    drain("one_chunk_per_page reads");
    settle("one_chunk_per_page");
    reg_expect(REG_FREE_COUNT, 32'h7F, 32'd1);
    mark = media_line_writes;
    write_pattern(line_address(index_set[0], 0), first_index);
    write_pattern(line_address(index_set[0], 1), second_index);
    drain("pattern_index_conflict");
    read(line_address(index_set[0], 0));
    read(line_address(index_set[0], 1));
    drain("pattern_index_conflict reads");
    settle("pattern_index_conflict");
    if (media_line_writes != mark + 1) begin
      fail($sformatf("pattern_index_conflict: %0d line writes, expected 1", media_line_writes - mark));
    end
    reg_expect(REG_FREE_COUNT, 32'h7F, 32'd0);
    if (kind_of(line_address(index_set[0], 1)) != KIND_REAL) begin
      fail("pattern_index_conflict: reference model did not keep the second line real");
    end

    // overwrite_holds_entry
    write_real(line_address(overwrite_set[0], 0));
    drain("overwrite: first write");
    settle("overwrite: first acknowledge");
    begin
      longint unsigned completed = writes_completed;
      write_real(line_address(overwrite_set[0], 0));
      while (writes_completed == completed) begin
        @(posedge core_clk_out);
      end
      read(line_address(overwrite_set[0], 0));
      drain("overwrite_holds_entry");
    end

    // bypass_pattern_then_zero
    read(line_address(zero_set[0], 0));
    drain("bypass_pattern_then_zero: cached");
    write_zero(line_address(zero_set[0], 5));
    drain("bypass_pattern_then_zero: pattern line overwritten");
    write_pattern(line_address(zero_set[0], 0), second_index);
    write_zero(line_address(zero_set[0], 1));
    drain("bypass_pattern_then_zero");
    read(line_address(zero_set[0], 0));
    read(line_address(zero_set[0], 1));
    drain("bypass_pattern_then_zero reads");

    // bypass_pattern_then_read and dictionary_index_replay
    read(line_address(read_set[0], 0));
    read(line_address(replay_set[0], 0));
    drain("pattern then read: cached");
    write_zero(line_address(read_set[0], 5));
    write_zero(line_address(replay_set[0], 5));
    write_zero(line_address(replay_set[0], 6));
    write_zero(line_address(replay_set[0], 7));
    drain("pattern then read: pattern lines overwritten");
    write_pattern(line_address(read_set[0], 0), second_index);
    @(posedge core_clk_out);
    read(line_address(read_set[0], 0));
    drain("bypass_pattern_then_read");
    write_pattern(line_address(replay_set[0], 0), second_index);
    @(posedge core_clk_out);
    read(line_address(replay_set[0], 0));
    drain("dictionary_index_replay");

    // the same with the read offered 0 to 7 cycles after the write, on pages of slice 0, so
    // that in some round the read is in the stage behind the write that changes the index
    for (int delay = 0; delay < 8; delay++) begin
      logic [27:0] number = page_at(0, 220 + delay, 3);
      preload_page(number, 5, 8, first_index);
      read(line_address(number, 0));
      drain("replay sweep: cached");
      for (int l = 5; l < 8; l++) begin
        write_zero(line_address(number, l));
      end
      drain("replay sweep: pattern lines overwritten");
      write_pattern(line_address(number, 0), second_index);
      core_cycles(delay);
      read(line_address(number, 0));
      drain("replay sweep");
    end

    // stall_two_pages
    read(line_address(stall_set[1], 50));
    write_zero(line_address(stall_set[2], 50));
    drain("stall_two_pages");
    read(line_address(stall_set[1], 50));
    read(line_address(stall_set[2], 50));
    drain("stall_two_pages reads");
    for (int i = 1; i <= 2; i++) begin
      if (arrivals(vector_address(stall_set[i])) != 1) begin
        fail($sformatf("stall_two_pages: page %h filled %0d times", stall_set[i], arrivals(vector_address(stall_set[i]))));
      end
    end

    // squash_write_order
    write_zero(line_address(squash_set[0], 0));
    write_pattern(line_address(squash_set[0], 0), first_index);
    drain("squash_write_order");
    read(line_address(squash_set[0], 0));
    drain("squash_write_order read");

    // allocation_match
    read(line_address(match_set[0], 1));
    drain("allocation_match: cached");
    write_real(line_address(match_set[0], 0));
    write_real(line_address(match_set[0], 0));
    drain("allocation_match");
    settle("allocation_match acknowledges");
    read(line_address(match_set[0], 0));
    drain("allocation_match read");

    // pin_held_way
    read(line_address(held_set[0], 1));
    drain("pin_held_way: cached");
    key = vector_address(held_set[0]);
    seen = arrivals(key);
    hold_address = chunk_line_address(page(held_set[0]).chunk, 6'd40);
    hold_armed = 1'b1;
    write_real(line_address(held_set[0], 40));
    core_cycles(20);
    for (int i = 1; i < 5; i++) begin
      read(line_address(held_set[i], 30));
    end
    drain("pin_held_way");
    while (!media_write_acks.exists(hold_address)) begin
      @(posedge core_clk_out);
    end
    for (int i = seen; i < arrivals(key); i++) begin
      if (media_arrivals[key][i] < media_write_acks[hold_address][0]) begin
        fail("pin_held_way: page written back while its line write was outstanding");
      end
    end
    hold_armed = 1'b0;
    read(line_address(held_set[0], 40));
    drain("pin_held_way read");
    begin
      logic [27:0] targets[$];
      targets.push_back(zero_set[0]);
      targets.push_back(squash_set[0]);
      crowd_after_settle(targets, 1'b1);
    end

    // fill_waits_for_writeback
    write_pattern(line_address(fill_set[0], 0), first_index);
    drain("fill: page dirty");
    hold_address = vector_address(fill_set[0]);
    hold_armed = 1'b1;
    evict(fill_set, 1'b1, "fill_waits_for_writeback");
    read(line_address(fill_set[0], 0));
    drain("fill_waits_for_writeback");
    hold_armed = 1'b0;

    // writeback_waits_for_writeback
    write_pattern(line_address(serial_set[0], 0), second_index);
    drain("serial: page dirty");
    hold_address = vector_address(serial_set[0]);
    hold_armed = 1'b1;
    reg_write(REG_CMD, 32'd1);
    key = vector_address(serial_set[0]);
    seen = arrivals(key);
    while (arrivals(key) == seen) begin
      @(posedge core_clk_out);
    end
    write_zero(line_address(serial_set[0], 0));
    drain("serial: dirty again");
    evict(serial_set, 1'b0, "writeback_waits_for_writeback");
    core_cycles(int'(hold_cycles) + 100);
    read(line_address(serial_set[0], 0));
    drain("writeback_waits_for_writeback");
    hold_armed = 1'b0;
    check_quiet("models");
  endtask

  // both resets, then every setting, count, queue and media line of the testbench
  // as at time zero, and the random streams reseeded
  task automatic restart_bench();
    @(negedge hclk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait (core_rst_n_out === 1'b0);
    #(2 * ref_period_ns);
    traffic_on = 1'b0;
    rate_watch = 1'b0;

    host_enabled = 1'b0;
    media_reads_first = 1'b0;
    media_interval = 2;
    media_delay_min = 8;
    media_delay_max = 24;
    rsp_ready_percent = 100;
    cmp_ready_percent = 100;
    media_rsp_ready_percent = 100;
    media_vector_write_delay = 0;
    media_line_write_delay = 0;
    media_credit_mode = CREDIT_AT_SERVICE;
    media_credit_delay_min = 1;
    media_credit_delay_max = 4;
    hold_armed = 1'b0;
    hold_cycles = 200;
    media_hold = 1'b0;
    media_hold_reads = 0;
    media_release_cycle = 0;

    read_queue.delete();
    write_queue.delete();
    reads_accepted = 0;
    writes_accepted = 0;
    reads_answered = 0;
    writes_completed = 0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    worst_read_latency = 0;
    media_requests = '{0, 0};
    media_vector_reads = 0;
    media_vector_writes = 0;
    media_line_reads = 0;
    media_line_writes = 0;
    media_vector_write_acks = 0;
    media_vector_writes_peak = 0;
    media_lines_in_flight = 0;
    media_lines_peak = 0;
    media_arrivals.delete();
    media_write_acks.delete();
    media_memory.delete();
    reset_all();
    checked_writebacks = 0;

    for (int i = 0; i < dictionary_size; i++) begin
      dictionary_values[i] = '0;
      dictionary_used[i] = 1'b0;
    end
    dict_index_shadow = 0;
    next_chunk = 24'h5A5A00;
    next_preload_chunk = 24'h800000;
    serial = 0;
    pages.delete();
    cold_pages.delete();
    chunked_pages.delete();
    chunkless_pages.delete();
    emptied_pages.delete();
    squash_pages.delete();
    squash_gap_pages.delete();
    fill_pages.delete();
    sweep_pages.delete();
    late_line_pages.delete();
    late_line_vectors.delete();
    late_line_data.delete();
    late_vector_pages.delete();
    busy_pages.delete();
    watch_clear();
    seed_random(seed);
    test_start_ns = $realtime;
  endtask

endmodule
