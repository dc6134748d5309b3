module zle_expand
  import zle_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  el_valid,
  input  logic                  el_pattern,
  input  logic [HOST_TAG_W-1:0] el_tag,
  input  logic [VALUE_W-1:0]    el_value,
  output logic                  el_credit,

  input  logic                  md_valid,
  input  logic [HOST_TAG_W-1:0] md_tag,
  input  logic [DATA_W-1:0]     md_data,
  output logic                  md_credit,

  output logic                  host_rsp_valid,
  input  logic                  host_rsp_ready,
  output logic [HOST_TAG_W-1:0] host_rsp_tag,
  output logic [DATA_W-1:0]     host_rsp_data,
  output logic                  rsp_done
);

  localparam int EL_DEPTH = 4;
  localparam int MD_DEPTH = 4;
  localparam int WORDS = DATA_W / VALUE_W;

  typedef struct packed {
    logic                  pattern;
    logic [HOST_TAG_W-1:0] tag;
    logic [VALUE_W-1:0]    value;
  } el_entry_t;

  // elided responses
  el_entry_t             el_queue [EL_DEPTH];
  logic [1:0]            el_head;
  logic [1:0]            el_tail;
  logic [2:0]            el_count;
  logic                  el_room;
  logic [2:0]            el_owed;
  logic [3:0]            el_owed_total;
  logic                  el_available;
  el_entry_t             el_next;
  logic                  el_pop;

  // media read data
  logic [HOST_TAG_W-1:0]                md_tags [MD_DEPTH];
  logic [MD_DEPTH-1:0][DATA_W-1:0]      md_lines;
  logic [1:0]                           md_head;
  logic [1:0]                           md_tail;
  logic [2:0]                           md_count;
  logic [2:0]                           md_owed;
  logic [3:0]                           md_owed_total;
  logic                                 md_available;
  logic [HOST_TAG_W-1:0]                md_next_tag;
  logic [DATA_W-1:0]                    md_next_data;
  logic                                 md_pop;

  // output
  logic                  last_elided;
  logic                  pick_elided;
  logic                  out_any;
  logic                  out_push;
  logic [HOST_TAG_W-1:0] out_tag;
  logic [DATA_W-1:0]     out_data;

  // host output stage
  logic                               skid_valid;
  logic [HOST_TAG_W+DATA_W-1:0]       skid_line;
  logic                               out_load;
  logic                               out_valid;
  logic [HOST_TAG_W+DATA_W-1:0]       out_next;

  // elided queue, the expansion input register of the elided read path
  // The tail entry takes the merge's output in every cycle while the queue has room, and
  // only the tail pointer follows el_valid, so the valid from the hub reaches no entry's
  // enable. A full queue has no free tail entry, and no response arrives while it is full.
  assign el_available = el_count != '0;
  assign el_next = el_queue[el_head];
  assign el_owed_total = {1'b0, el_owed} + 4'(el_pop);
  assign el_room = el_count != 3'(EL_DEPTH);

  always_ff @(posedge clk) begin
    if (el_room) begin
      el_queue[el_tail] <= '{pattern: el_pattern, tag: el_tag, value: el_value};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      el_head <= '0;
      el_tail <= '0;
      el_count <= '0;
      el_owed <= 3'(EL_DEPTH);
      el_credit <= 1'b0;
    end else begin
      el_head <= el_head + 2'(el_pop);
      el_tail <= el_tail + 2'(el_valid);
      el_count <= el_count + 3'(el_valid) - 3'(el_pop);
      el_owed <= 3'(el_owed_total - 4'(el_owed_total != '0));
      el_credit <= el_owed_total != '0;
    end
  end

  // media queue
  // Every arriving line is written at the tail. One that finds the queue empty may also go
  // straight to the output register, and then leaves the queue in the same cycle.
  assign md_available = (md_count != '0) | md_valid;
  assign md_next_tag = (md_count != '0) ? md_tags[md_head] : md_tag;
  assign md_next_data = (md_count != '0) ? md_lines[md_head] : md_data;
  assign md_owed_total = {1'b0, md_owed} + 4'(md_pop);

  for (genvar entry = 0; entry < MD_DEPTH; entry++) begin : g_md_entry
    zle_gated_reg #(
      .WIDTH(DATA_W)
    ) u_line (
      .clk(clk),
      .enable(md_valid & (md_tail == 2'(entry))),
      .test_enable(scan_en),
      .d(md_data),
      .q(md_lines[entry])
    );
  end

  always_ff @(posedge clk) begin
    if (md_valid) begin
      md_tags[md_tail] <= md_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_head <= '0;
      md_tail <= '0;
      md_count <= '0;
      md_owed <= 3'(MD_DEPTH);
      md_credit <= 1'b0;
    end else begin
      md_head <= md_head + 2'(md_pop);
      md_tail <= md_tail + 2'(md_valid);
      md_count <= md_count + 3'(md_valid) - 3'(md_pop);
      md_owed <= 3'(md_owed_total - 4'(md_owed_total != '0));
      md_credit <= md_owed_total != '0;
    end
  end

  // round robin between elided and media responses
  assign pick_elided = el_available & (~md_available | ~last_elided);
  assign out_any = el_available | md_available;

  // The queues hand a response on whenever the skid register is empty, whatever
  // host_rsp_ready is, so that the ready pin reaches only the registers at the pins.
  assign out_push = ~skid_valid & out_any;
  assign el_pop = ~skid_valid & pick_elided;
  assign md_pop = ~skid_valid & md_available & ~pick_elided;

  // expansion
  assign out_tag = pick_elided ? el_next.tag : md_next_tag;
  assign out_data = pick_elided ? (el_next.pattern ? {WORDS{el_next.value}} : '0) : md_next_data;

  // skid register
  // It loads while it is empty and the output register is full, and its line counts only
  // when host_rsp_ready was low at that edge, so the queues stop one cycle after the host.
  // Both enable terms are registers at the pins, to keep the queues' state off the gates.
  zle_gated_reg #(
    .WIDTH(HOST_TAG_W + DATA_W)
  ) u_skid (
    .clk(clk),
    .enable(out_valid & ~skid_valid),
    .test_enable(scan_en),
    .d({out_tag, out_data}),
    .q(skid_line)
  );

  // host output register
  assign out_load = ~out_valid | host_rsp_ready;
  assign out_next = skid_valid ? skid_line : {out_tag, out_data};

  // The register holds through its data input rather than a clock gate, because the ready
  // pin arrives too late for a gate that takes the clock ahead of the flops.
  always_ff @(posedge clk) begin
    if (out_load) begin
      {host_rsp_tag, host_rsp_data} <= out_next;
    end
  end

  assign host_rsp_valid = out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      last_elided <= 1'b0;
      rsp_done <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | out_any;
      end
      skid_valid <= out_valid & ~host_rsp_ready & (skid_valid | out_any);
      if (out_push) begin
        last_elided <= pick_elided;
      end
      rsp_done <= out_valid & host_rsp_ready;
    end
  end

endmodule
