module zle_ingress
  import zle_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   host_enable,

  input  logic                   host_rd_valid,
  output logic                   host_rd_ready,
  input  logic [LINE_ADDR_W-1:0] host_rd_addr,
  input  logic [HOST_TAG_W-1:0]  host_rd_tag,

  input  logic                   host_wr_valid,
  output logic                   host_wr_ready,
  input  logic [LINE_ADDR_W-1:0] host_wr_addr,
  input  logic [HOST_TAG_W-1:0]  host_wr_tag,
  input  logic [DATA_W-1:0]      host_wr_data,

  output logic                   rd_valid,
  output logic [LINE_ADDR_W-1:0] rd_addr,
  output logic [HOST_TAG_W-1:0]  rd_tag,
  input  logic                   rd_credit,

  output logic                   wr_valid,
  output logic [2:0]             wr_op,
  output logic [LINE_ADDR_W-1:0] wr_addr,
  output logic [HOST_TAG_W-1:0]  wr_tag,
  output logic [WBUF_IDX_W-1:0]  wr_entry,
  output logic [VALUE_W-1:0]     wr_value,
  input  logic [1:0]             wr_credit,

  output logic                   wbuf_write_valid,
  output logic [WBUF_IDX_W-1:0]  wbuf_write_entry,
  output logic [DATA_W-1:0]      wbuf_write_data,
  input  logic [1:0]             wbuf_free_valid,
  input  logic [1:0][WBUF_IDX_W-1:0] wbuf_free_entry,

  input  logic                   rsp_done,
  input  logic                   cmp_done,
  output logic                   idle
);

  localparam int CREDIT_W = 4;
  localparam int WBUF_CREDIT_W = WBUF_IDX_W + 1;
  localparam int OUTSTANDING_W = HOST_TAG_W + 1;
  localparam int WORDS = DATA_W / VALUE_W;
  localparam int REQUEST_W = HOST_TAG_W + LINE_ADDR_W + DATA_W;

  logic enable_pipe_q;
  logic enable_q;

  // read lane
  logic                rd_ready_q;
  logic                rd_push;
  logic [CREDIT_W-1:0] rd_credits;
  logic [CREDIT_W-1:0] rd_credits_base;
  logic                rd_room_after_push;
  logic                rd_room_idle;

  // write lane, stage 1 at the pins
  logic                     wr_ready_q;
  logic                     wr_push;
  logic [CREDIT_W-1:0]      lane_credits;
  logic [CREDIT_W-1:0]      lane_credits_base;
  logic [WBUF_CREDIT_W-1:0] wbuf_credits;
  logic [WBUF_CREDIT_W-1:0] wbuf_credits_base;
  logic                     given_back_q;
  logic                     wr_room_after_push;
  logic                     wr_room_idle;
  logic                     w1_valid;
  logic [LINE_ADDR_W-1:0]   w1_addr;
  logic [HOST_TAG_W-1:0]    w1_tag;
  logic [DATA_W-1:0]        w1_data;
  logic [WORDS-1:0]         w1_nonzero;
  logic [WORDS-2:0]         w1_equal;

  // write lane, stage 2 in the north corridor
  logic                   w2_valid;
  logic [LINE_ADDR_W-1:0] w2_addr;
  logic [HOST_TAG_W-1:0]  w2_tag;
  logic [DATA_W-1:0]      w2_data;
  logic [VALUE_W-1:0]     w2_value;
  logic [WORDS-1:0]       w2_nonzero;
  logic [WORDS-2:0]       w2_equal;
  logic                   w2_alloc_valid;
  logic [WORDS-2:0]       w2_alloc_equal;
  logic                   alloc_take;
  logic                   w2_zero;
  logic                   w2_real;
  logic                   take;
  logic                   given_back;

  // write buffer entries
  logic [WBUF_ENTRIES-1:0] busy;
  logic [WBUF_ENTRIES-1:0] busy_next;
  logic [WBUF_IDX_W-1:0]   free_index;
  logic [WBUF_IDX_W-1:0]   next_index;
  logic [1:0]              free_q;
  logic [1:0][WBUF_IDX_W-1:0] free_entry_q;

  // outstanding host requests
  logic [OUTSTANDING_W-1:0] reads_outstanding;
  logic [OUTSTANDING_W-1:0] writes_outstanding;

  assign host_rd_ready = rd_ready_q;
  assign host_wr_ready = wr_ready_q;

  // read lane
  // The ready register is computed for both outcomes of this cycle's transfer, so the late
  // valid pin only selects between them.
  assign rd_push = host_rd_valid & rd_ready_q;
  assign rd_credits_base = rd_credits + CREDIT_W'(rd_credit);
  assign rd_room_after_push = rd_credits_base > CREDIT_W'(1);
  assign rd_room_idle = rd_credits_base != '0;

  // host_enable comes from the register block across the die, so its copy here is taken
  // through two registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_pipe_q <= 1'b0;
      enable_q <= 1'b0;
      rd_ready_q <= 1'b0;
      rd_credits <= '0;
      rd_valid <= 1'b0;
    end else begin
      enable_pipe_q <= host_enable;
      enable_q <= enable_pipe_q;
      rd_ready_q <= enable_q & (rd_push ? rd_room_after_push : rd_room_idle);
      rd_credits <= rd_credits_base - CREDIT_W'(rd_push);
      rd_valid <= rd_push;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= host_rd_addr;
    rd_tag <= host_rd_tag;
  end

  // write lane, stage 1
  // A write reserves a buffer entry when it is accepted, because its class is known only
  // two stages later. Zero and repeat writes give the reservation back at stage 2.
  assign wr_push = host_wr_valid & wr_ready_q;
  assign lane_credits_base = lane_credits + CREDIT_W'(wr_credit);
  assign wbuf_credits_base = wbuf_credits + WBUF_CREDIT_W'(given_back_q) + WBUF_CREDIT_W'(free_q[0]) + WBUF_CREDIT_W'(free_q[1]);
  assign wr_room_after_push = (lane_credits_base > CREDIT_W'(1)) & (wbuf_credits_base > WBUF_CREDIT_W'(1));
  assign wr_room_idle = (lane_credits_base != '0) & (wbuf_credits_base != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ready_q <= 1'b0;
      lane_credits <= '0;
      wbuf_credits <= WBUF_CREDIT_W'(WBUF_ENTRIES);
      w1_valid <= 1'b0;
    end else begin
      wr_ready_q <= enable_q & (wr_push ? wr_room_after_push : wr_room_idle);
      lane_credits <= lane_credits_base - CREDIT_W'(wr_push);
      wbuf_credits <= wbuf_credits_base - WBUF_CREDIT_W'(wr_push);
      w1_valid <= wr_push;
    end
  end

  // The pin register loads whenever ready is high, since the valid pin arrives too late
  // for a clock gate.
  zle_gated_reg #(
    .WIDTH(REQUEST_W)
  ) u_w1 (
    .clk(clk),
    .enable(wr_ready_q),
    .test_enable(scan_en),
    .d({host_wr_tag, host_wr_addr, host_wr_data}),
    .q({w1_tag, w1_addr, w1_data})
  );

  // zero and repeat detection, first half
  for (genvar word = 0; word < WORDS; word++) begin : g_nonzero
    assign w1_nonzero[word] = |w1_data[VALUE_W*word +: VALUE_W];
  end

  for (genvar word = 0; word < WORDS - 1; word++) begin : g_equal
    assign w1_equal[word] = w1_data[VALUE_W*word +: VALUE_W] == w1_data[VALUE_W*(word+1) +: VALUE_W];
  end

  // write lane, stage 2
  // The valid and the equal flags are held twice, once for the lanes toward the hub and the
  // write buffer and once beside the entry allocation, since the two are far apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
      w2_alloc_valid <= 1'b0;
    end else begin
      w2_valid <= w1_valid;
      w2_alloc_valid <= w1_valid;
    end
  end

  // Only the data goes on along the north corridor toward the write buffer. The request and
  // a copy of its first word are registered apart from it, for the lane into the hub. They
  // load in every cycle, since the hub takes them only with the valid.
  always_ff @(posedge clk) begin
    w2_nonzero <= w1_nonzero;
    w2_equal <= w1_equal;
    w2_alloc_equal <= w1_equal;
    w2_tag <= w1_tag;
    w2_addr <= w1_addr;
    w2_value <= w1_data[VALUE_W-1:0];
  end

  zle_gated_reg #(
    .WIDTH(DATA_W)
  ) u_w2 (
    .clk(clk),
    .enable(w1_valid),
    .test_enable(scan_en),
    .d(w1_data),
    .q(w2_data)
  );

  // detection, second half
  assign w2_zero = ~|w2_nonzero;
  assign w2_real = ~&w2_equal;
  assign take = w2_valid & w2_real;
  assign given_back = w2_valid & ~w2_real;

  assign wbuf_write_valid = take;
  assign wbuf_write_entry = free_index;
  assign wbuf_write_data = w2_data;

  // entry allocation
  assign alloc_take = w2_alloc_valid & ~&w2_alloc_equal;

  always_comb begin
    busy_next = busy;
    if (alloc_take) begin
      busy_next[free_index] = 1'b1;
    end
    for (int port = 0; port < 2; port++) begin
      if (free_q[port]) begin
        busy_next[free_entry_q[port]] = 1'b0;
      end
    end
  end

  always_comb begin
    next_index = '0;
    for (int entry = WBUF_ENTRIES - 1; entry >= 0; entry--) begin
      if (!busy_next[entry]) begin
        next_index = WBUF_IDX_W'(unsigned'(entry));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      free_index <= '0;
      free_q <= '0;
      given_back_q <= 1'b0;
    end else begin
      busy <= busy_next;
      free_index <= next_index;
      free_q <= wbuf_free_valid;
      given_back_q <= given_back;
    end
  end

  always_ff @(posedge clk) begin
    free_entry_q <= wbuf_free_entry;
  end

  // write lane toward the hub, which registers it
  assign wr_valid = w2_valid;
  assign wr_op = w2_real ? WR_REAL : (w2_zero ? WR_ZERO : WR_REPEAT);
  assign wr_addr = w2_addr;
  assign wr_tag = w2_tag;
  assign wr_entry = free_index;
  assign wr_value = w2_value;

  // idle status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_outstanding <= '0;
      writes_outstanding <= '0;
      idle <= 1'b0;
    end else begin
      reads_outstanding <= reads_outstanding + OUTSTANDING_W'(rd_valid) - OUTSTANDING_W'(rsp_done);
      writes_outstanding <= writes_outstanding + OUTSTANDING_W'(w1_valid) - OUTSTANDING_W'(cmp_done);
      idle <= (reads_outstanding == '0) & (writes_outstanding == '0) & (busy == '0);
    end
  end

endmodule
