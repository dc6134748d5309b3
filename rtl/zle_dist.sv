module zle_dist
  import zle_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               in_rd_valid,
  input  logic [LINE_ADDR_W-1:0]             in_rd_addr,
  input  logic [HOST_TAG_W-1:0]              in_rd_tag,
  output logic                               in_rd_credit,

  input  logic                               in_wr_valid,
  input  logic [2:0]                         in_wr_op,
  input  logic [LINE_ADDR_W-1:0]             in_wr_addr,
  input  logic [HOST_TAG_W-1:0]              in_wr_tag,
  input  logic [WBUF_IDX_W-1:0]              in_wr_entry,
  input  logic [VALUE_W-1:0]                 in_wr_value,
  output logic [1:0]                         in_wr_credit,

  output logic [SLICES-1:0]                  slice_rd_valid,
  output logic [SLICES-1:0][SLICE_ADDR_W-1:0] slice_rd_addr,
  output logic [SLICES-1:0][HOST_TAG_W-1:0]   slice_rd_tag,
  input  logic [SLICES-1:0]                  slice_rd_credit,

  output logic [SLICES-1:0]                  slice_wr_valid,
  output logic [SLICES-1:0][2:0]             slice_wr_op,
  output logic [SLICES-1:0][VALUE_W-1:0]     slice_wr_payload,
  input  logic [SLICES-1:0]                  slice_wr_credit,

  input  logic [SLICES-1:0]                  slice_rsp_valid,
  input  logic [SLICES-1:0][1:0]             slice_rsp_kind,
  input  logic [SLICES-1:0][HOST_TAG_W-1:0]  slice_rsp_tag,
  input  logic [SLICES-1:0][VALUE_W-1:0]     slice_rsp_value,
  output logic [SLICES-1:0]                  slice_rsp_credit,

  input  logic                               dict_load_valid,
  output logic                               dict_load_ready,
  input  logic [DICT_IDX_W-1:0]              dict_load_index,
  input  logic [VALUE_W-1:0]                 dict_load_value,
  input  logic                               flush_start,
  output logic                               flush_busy,
  output logic                               sweep_busy,

  output logic                               el_valid,
  output logic                               el_pattern,
  output logic [HOST_TAG_W-1:0]              el_tag,
  output logic [VALUE_W-1:0]                 el_value,
  input  logic                               el_credit,

  output logic                               host_cmp_valid,
  input  logic                               host_cmp_ready,
  output logic [HOST_TAG_W-1:0]              host_cmp_tag,
  output logic                               cmp_done
);

  localparam int RD_DEPTH = 4;
  localparam int WR_DEPTH = 8;
  localparam int WR_COUNT_W = $clog2(WR_DEPTH + 1);
  localparam int CMP_DEPTH = 4;
  localparam int EL_CREDIT_W = 3;
  localparam int SLICE_CREDIT_W = 5;
  localparam int RSP_PTR_W = $clog2(RSP_CREDITS);
  localparam int SLICE_W = SLICE_SEL_W;
  localparam int CORNERS = SLICES / 2;

  typedef struct packed {
    logic [LINE_ADDR_W-1:0] addr;
    logic [HOST_TAG_W-1:0]  tag;
  } rd_entry_t;

  typedef struct packed {
    logic [2:0]             op;
    logic [LINE_ADDR_W-1:0] addr;
    logic [HOST_TAG_W-1:0]  tag;
    logic [WBUF_IDX_W-1:0]  entry;
    logic [VALUE_W-1:0]     value;
  } wr_entry_t;

  typedef struct packed {
    logic                  pattern;
    logic [HOST_TAG_W-1:0] tag;
    logic [VALUE_W-1:0]    value;
  } rsp_read_t;

  typedef struct packed {
    logic                  flush;
    logic [HOST_TAG_W-1:0] tag;
  } rsp_write_t;

  // merge order after a grant, for each slice the slices that go ahead of it
  function automatic logic [SLICES-1:0][SLICES-1:0] ahead_after(input logic [SLICES-1:0] grant);
    ahead_after = '0;
    for (int winner = 0; winner < SLICES; winner++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int other = 0; other < SLICES; other++) begin
          if (grant[winner] && (((other - winner - 1) & (SLICES - 1)) < ((slice - winner - 1) & (SLICES - 1)))) begin
            ahead_after[slice][other] = 1'b1;
          end
        end
      end
    end
  endfunction

  // read lane
  rd_entry_t                             rd_queue [RD_DEPTH];
  logic [1:0]                            rd_head;
  logic [1:0]                            rd_tail;
  logic [2:0]                            rd_count;
  rd_entry_t                             rd_incoming;
  rd_entry_t                             rd_next;
  logic                                  rd_next_valid;
  logic [SLICE_W-1:0]                    rd_slice;
  logic [SLICE_ADDR_W-1:0]               rd_slice_addr;
  logic                                  rd_send;
  logic [2:0]                            rd_owed;
  logic [3:0]                            rd_owed_total;
  logic [SLICES-1:0][SLICE_CREDIT_W-1:0] rd_credits;
  logic [SLICES-1:0]                     rd_has_credit;
  logic [CORNERS-1:0][SLICE_ADDR_W-1:0]  corner_rd_addr;
  logic [CORNERS-1:0][HOST_TAG_W-1:0]    corner_rd_tag;

  // write lane
  wr_entry_t [WR_DEPTH-1:0]              wr_queue;
  logic [WR_COUNT_W-1:0]                 wr_count;
  logic [1:0][SLICE_W-1:0]               wr_slice;
  logic [1:0][SLICE_ADDR_W-1:0]          wr_slice_addr;
  logic [1:0][VALUE_W-1:0]               host_payload;
  logic [1:0]                            host_go;
  logic [1:0]                            host_repeat;
  logic [1:0]                            removed;
  logic [3:0]                            wr_owed;
  logic [4:0]                            wr_owed_total;
  logic [SLICES-1:0]                     wr_open;
  logic [SLICES-1:0][SLICE_CREDIT_W-1:0] wr_credits;
  logic [SLICES-1:0]                     wr_has_credit;
  logic [SLICES-1:0]                     sweep_done;
  logic [SLICES-1:0]                     second_q;
  logic [SLICES-1:0][1:0]                second_source_q;
  logic [1:0][VALUE_W-1:0]               repeat_value_q;
  logic [1:0][SLICES-1:0]                host_first;
  logic [SLICES-1:0]                     first_beat;

  // dictionary loads and flush
  logic                                  dict_start;
  logic                                  dict_busy;
  logic [SLICES-1:0]                     dict_pending;
  logic [SLICES-1:0]                     dict_waiting;
  logic [SLICES-1:0]                     dict_done;
  logic [SLICES-1:0]                     dict_go;
  logic [DICT_IDX_W-1:0]                 dict_index_q;
  logic [VALUE_W-1:0]                    dict_value_q;
  logic [CORNERS-1:0][VALUE_W-1:0]       corner_dict_value;
  logic                                  flush_accept;
  logic [SLICES-1:0]                     flush_pending;
  logic [SLICES-1:0]                     flush_waiting;
  logic [SLICES-1:0]                     flush_go;
  logic [SLICES-1:0]                     flush_done;

  // responses
  rsp_read_t                             rsp_reads [SLICES][RSP_CREDITS];
  rsp_write_t                            rsp_writes [SLICES][RSP_CREDITS];
  logic [SLICES-1:0][RSP_PTR_W-1:0]      rsp_read_head;
  logic [SLICES-1:0][RSP_PTR_W-1:0]      rsp_read_tail;
  logic [SLICES-1:0][RSP_PTR_W:0]        rsp_read_count;
  logic [SLICES-1:0][RSP_PTR_W-1:0]      rsp_write_head;
  logic [SLICES-1:0][RSP_PTR_W-1:0]      rsp_write_tail;
  logic [SLICES-1:0][RSP_PTR_W:0]        rsp_write_count;
  rsp_read_t [SLICES-1:0]                rsp_read_next;
  rsp_write_t [SLICES-1:0]               rsp_write_next;
  logic [SLICES-1:0]                     read_request;
  logic [SLICES-1:0]                     write_request;
  logic [SLICES-1:0]                     read_grant;
  logic [SLICES-1:0]                     write_grant;
  logic [SLICES-1:0][2:0]                rsp_owed;
  rsp_read_t                             read_pick;
  rsp_write_t                            write_pick;
  logic [EL_CREDIT_W-1:0]                el_credits;
  logic [EL_CREDIT_W-1:0]                el_credits_base;
  logic                                  el_open_q;
  logic [SLICES-1:0][SLICES-1:0]         read_ahead_q;
  logic [SLICES-1:0][SLICES-1:0]         write_ahead_q;

  // completions
  logic                                  cmp_merge_valid;
  logic [HOST_TAG_W-1:0]                 cmp_merge_tag;
  logic [HOST_TAG_W-1:0]                 cmp_queue [CMP_DEPTH];
  logic [1:0]                            cmp_head;
  logic [1:0]                            cmp_tail;
  logic [2:0]                            cmp_count;
  logic [2:0]                            cmp_count_kept;
  logic [2:0]                            cmp_count_popped;
  logic [1:0]                            cmp_head_next;
  logic [2:0]                            cmp_credits;
  logic [2:0]                            cmp_credits_base;
  logic                                  cmp_open_q;
  logic                                  cmp_load;
  logic                                  cmp_pop;
  logic                                  cmp_return;
  logic                                  cmp_valid;

  // read lane queue
  // Every request is written at the tail. One that finds the queue empty may also go to its
  // slice at once, and then leaves the queue in the same cycle.
  assign rd_incoming = '{addr: in_rd_addr, tag: in_rd_tag};
  assign rd_next = (rd_count != '0) ? rd_queue[rd_head] : rd_incoming;
  assign rd_next_valid = (rd_count != '0) | in_rd_valid;
  assign rd_slice = rd_next.addr[SLICE_SEL_LO +: SLICE_SEL_W];
  assign rd_slice_addr = {rd_next.addr[VTAG_LO +: VTAG_W], rd_next.addr[SET_LO +: SET_W], rd_next.addr[0 +: LINE_W]};
  assign rd_send = rd_next_valid & rd_has_credit[rd_slice];
  assign rd_owed_total = {1'b0, rd_owed} + 4'(rd_send);

  always_ff @(posedge clk) begin
    if (in_rd_valid) begin
      rd_queue[rd_tail] <= rd_incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_head <= '0;
      rd_tail <= '0;
      rd_count <= '0;
      rd_owed <= 3'(RD_DEPTH);
      in_rd_credit <= 1'b0;
      slice_rd_valid <= '0;
    end else begin
      rd_head <= rd_head + 2'(rd_send);
      rd_tail <= rd_tail + 2'(in_rd_valid);
      rd_count <= rd_count + 3'(in_rd_valid) - 3'(rd_send);
      rd_owed <= 3'(rd_owed_total - 4'(rd_owed_total != '0));
      in_rd_credit <= rd_owed_total != '0;
      slice_rd_valid <= rd_send ? SLICES'(1) << rd_slice : '0;
    end
  end

  // distribution registers for reads, one for each hub corner
  // The slices meet the hub in pairs (7 and 0, 1 and 2, 3 and 4, 5 and 6), and each pair
  // takes its own copy. A copy loads the head of the lane in every cycle, sent or not,
  // since a slice takes it only with its own valid, so neither the valid nor the credit
  // check reaches the copies.
  always_ff @(posedge clk) begin
    for (int corner = 0; corner < CORNERS; corner++) begin
      corner_rd_addr[corner] <= rd_slice_addr;
      corner_rd_tag[corner] <= rd_next.tag;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_rd_corner
    assign slice_rd_addr[slice] = corner_rd_addr[((slice + 1) % SLICES) / 2];
    assign slice_rd_tag[slice] = corner_rd_tag[((slice + 1) % SLICES) / 2];
  end

  // write lane queue
  // The two oldest writes can leave in one cycle, to different slices. A write never passes
  // an older one to its own slice, so writes to one line stay in order, and the lane catches
  // up after a cycle in which a slice was busy with a second beat.
  for (genvar lane = 0; lane < 2; lane++) begin : g_wr_lane
    assign wr_slice[lane] = wr_queue[lane].addr[SLICE_SEL_LO +: SLICE_SEL_W];
    assign wr_slice_addr[lane] = {wr_queue[lane].addr[VTAG_LO +: VTAG_W], wr_queue[lane].addr[SET_LO +: SET_W], wr_queue[lane].addr[0 +: LINE_W]};
    assign host_payload[lane] = VALUE_W'({wr_queue[lane].entry, wr_queue[lane].tag, wr_slice_addr[lane]});
    assign host_repeat[lane] = wr_queue[lane].op == WR_REPEAT;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_first
      assign host_first[lane][slice] = host_go[lane] & (wr_slice[lane] == SLICE_W'(slice));
    end
  end

  assign host_go[0] = (wr_count != '0) & wr_open[wr_slice[0]];
  assign host_go[1] = (wr_count > WR_COUNT_W'(1)) & wr_open[wr_slice[1]] & (wr_slice[1] != wr_slice[0]);
  assign removed = 2'(host_go[0]) + 2'(host_go[1]);
  assign wr_owed_total = {1'b0, wr_owed} + 5'(removed);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WR_DEPTH; entry++) begin
      if (in_wr_valid & (WR_COUNT_W'(entry) == wr_count - WR_COUNT_W'(removed))) begin
        wr_queue[entry] <= '{op: in_wr_op, addr: in_wr_addr, tag: in_wr_tag, entry: in_wr_entry, value: in_wr_value};
      end else if (host_go[0] & host_go[1]) begin
        if (entry < WR_DEPTH - 2) begin
          wr_queue[entry] <= wr_queue[entry+2];
        end
      end else if (host_go[0] | (host_go[1] & (entry > 0))) begin
        if (entry < WR_DEPTH - 1) begin
          wr_queue[entry] <= wr_queue[entry+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_count <= '0;
      wr_owed <= 4'(WR_DEPTH);
      in_wr_credit <= '0;
    end else begin
      wr_count <= wr_count + WR_COUNT_W'(in_wr_valid) - WR_COUNT_W'(removed);
      wr_owed <= 4'(wr_owed_total - ((wr_owed_total > 5'd1) ? 5'd2 : wr_owed_total));
      in_wr_credit <= (wr_owed_total > 5'd1) ? 2'd2 : 2'(wr_owed_total);
    end
  end

  // write lane scheduling
  // A second beat goes out in the cycle after its first. Dictionary loads and flush commands
  // go ahead of host writes to the same slice.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_wr_slot
    assign dict_go[slice] = dict_pending[slice] & ~second_q[slice] & wr_has_credit[slice];
    assign flush_go[slice] = flush_pending[slice] & ~dict_pending[slice] & ~second_q[slice] & wr_has_credit[slice];
    assign wr_open[slice] = ~second_q[slice] & ~dict_pending[slice] & ~flush_pending[slice] & wr_has_credit[slice];
    assign first_beat[slice] = dict_go[slice] | flush_go[slice] | host_first[0][slice] | host_first[1][slice];
  end

  // second beats take the dictionary value or the value of a repeat write from lane 0 or 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_wr_valid <= '0;
      second_q <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_wr_valid[slice] <= second_q[slice] | first_beat[slice];
        second_q[slice] <= dict_go[slice] | (host_first[0][slice] & host_repeat[0]) | (host_first[1][slice] & host_repeat[1]);
      end
    end
  end

  // A first beat's fields are chosen by what waits for the slice, not by whether it goes,
  // since the slice takes them only with its valid. Lane 1 is taken where lane 0 is for
  // another slice. This keeps the credit checks and the lane pairing off the payload's
  // select.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (second_q[slice]) begin
        case (second_source_q[slice])
          2'd0: slice_wr_payload[slice] <= corner_dict_value[((slice + 1) % SLICES) / 2];
          2'd1: slice_wr_payload[slice] <= repeat_value_q[0];
          default: slice_wr_payload[slice] <= repeat_value_q[1];
        endcase
      end else if (dict_pending[slice]) begin
        slice_wr_op[slice] <= WR_DICT;
        slice_wr_payload[slice] <= VALUE_W'({DICT_DONE_TAG, SLICE_ADDR_W'(dict_index_q)});
        second_source_q[slice] <= 2'd0;
      end else if (flush_pending[slice]) begin
        slice_wr_op[slice] <= WR_FLUSH;
        slice_wr_payload[slice] <= '0;
      end else if (wr_slice[0] != SLICE_W'(slice)) begin
        slice_wr_op[slice] <= wr_queue[1].op;
        slice_wr_payload[slice] <= host_payload[1];
        second_source_q[slice] <= 2'd2;
      end else begin
        slice_wr_op[slice] <= wr_queue[0].op;
        slice_wr_payload[slice] <= host_payload[0];
        second_source_q[slice] <= 2'd1;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (host_go[lane]) begin
        repeat_value_q[lane] <= wr_queue[lane].value;
      end
    end
  end

  // slice credits, and the end of each slice's reset sweep
  // A slice returns no credit until its sweep has ended, so its first credit on either lane
  // marks the end, however many credits the host holds.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    assign rd_has_credit[slice] = rd_credits[slice] != '0;
    assign wr_has_credit[slice] = wr_credits[slice] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_credits[slice] <= '0;
        wr_credits[slice] <= '0;
        sweep_done[slice] <= 1'b0;
      end else begin
        rd_credits[slice] <= rd_credits[slice] + SLICE_CREDIT_W'(slice_rd_credit[slice]) - SLICE_CREDIT_W'(rd_send & (rd_slice == SLICE_W'(slice)));
        wr_credits[slice] <= wr_credits[slice] + SLICE_CREDIT_W'(slice_wr_credit[slice]) - SLICE_CREDIT_W'(first_beat[slice]);
        sweep_done[slice] <= sweep_done[slice] | slice_rd_credit[slice] | slice_wr_credit[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
    end else begin
      sweep_busy <= ~&sweep_done;
    end
  end

  // dictionary load, broadcast to every slice
  // The load starts from the held valid. Ready is a one-cycle pulse once every slice has
  // answered that it has written the entry, and the register write completes after it.
  assign dict_start = dict_load_valid & ~dict_busy & ~dict_load_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dict_busy <= 1'b0;
      dict_pending <= '0;
      dict_waiting <= '0;
      dict_load_ready <= 1'b0;
    end else begin
      dict_busy <= dict_start | (dict_busy & ((dict_waiting & ~dict_done) != '0));
      dict_pending <= dict_start ? '1 : dict_pending & ~dict_go;
      dict_waiting <= dict_start ? '1 : dict_waiting & ~dict_done;
      dict_load_ready <= dict_busy & ((dict_waiting & ~dict_done) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (dict_start) begin
      dict_index_q <= dict_load_index;
      dict_value_q <= dict_load_value;
    end
  end

  // The value is copied for each hub corner, beside the write registers of its two slices,
  // in every cycle. A slice takes the value with its second beat, at least two edges after
  // the load starts, and the next load starts only after every slice has answered this
  // one, so a copy never changes under a second beat that still needs it.
  always_ff @(posedge clk) begin
    for (int corner = 0; corner < CORNERS; corner++) begin
      corner_dict_value[corner] <= dict_value_q;
    end
  end

  // flush command, broadcast to every slice
  assign flush_accept = flush_start & ~flush_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= '0;
      flush_waiting <= '0;
      flush_busy <= 1'b0;
    end else begin
      flush_pending <= flush_accept ? '1 : flush_pending & ~flush_go;
      flush_waiting <= flush_accept ? '1 : flush_waiting & ~flush_done;
      flush_busy <= flush_accept | ((flush_waiting & ~flush_done) != '0);
    end
  end

  // slice responses
  // Each slice's read responses and write completions wait in two queues, each in order,
  // so that neither kind waits behind the other. The slice's RSP_CREDITS cover both, and
  // a credit goes back for every response taken, at most one a cycle, as the slice sends.
  // Every response is written at its queue's tail. One that finds its queue empty can also
  // win its merge in the cycle it arrives, which the elided read latency needs, and then
  // leaves the queue in the same cycle. The answer to a flush never reaches the host and is
  // taken as soon as it heads the completion queue. The answer to a dictionary load is
  // taken as it arrives, joins no queue and takes no credit, so that the load never waits
  // on the host's completion port. Whether a queue holds a response, and whether the
  // completion queue's head is a flush's answer, are registered, so that the merges start
  // from flops and the slice's pins.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_rsp
    rsp_read_t          rsp_read_in;
    rsp_write_t         rsp_write_in;
    logic               in_read;
    logic               read_push;
    logic               write_push;
    logic               write_take;
    logic               command_done;
    logic               dict_in;
    logic [3:0]         rsp_owed_total;
    logic [RSP_PTR_W:0] read_count_in;
    logic [RSP_PTR_W:0] write_count_in;
    logic               read_held_q;
    logic               write_held_q;
    logic               flush_head_q;
    logic               flush_head;
    logic               flush_head_next;

    assign in_read = (slice_rsp_kind[slice] == RSP_READ_ZERO) | (slice_rsp_kind[slice] == RSP_READ_PATTERN);
    assign rsp_read_in = '{pattern: slice_rsp_kind[slice] == RSP_READ_PATTERN, tag: slice_rsp_tag[slice], value: slice_rsp_value[slice]};
    assign dict_in = (slice_rsp_kind[slice] == RSP_FLUSH_DONE) & (slice_rsp_tag[slice] == DICT_DONE_TAG);
    assign rsp_write_in = '{flush: slice_rsp_kind[slice] == RSP_FLUSH_DONE, tag: slice_rsp_tag[slice]};
    assign read_push = slice_rsp_valid[slice] & in_read;
    assign write_push = slice_rsp_valid[slice] & ~in_read & ~dict_in;

    assign rsp_read_next[slice] = read_held_q ? rsp_reads[slice][rsp_read_head[slice]] : rsp_read_in;
    assign rsp_write_next[slice] = write_held_q ? rsp_writes[slice][rsp_write_head[slice]] : rsp_write_in;
    assign flush_head = write_held_q ? flush_head_q : rsp_write_in.flush;
    assign read_request[slice] = (read_held_q | read_push) & el_open_q;
    assign write_request[slice] = (write_held_q | write_push) & ~flush_head & cmp_open_q;
    assign command_done = (write_held_q | write_push) & flush_head;
    assign flush_done[slice] = command_done;
    assign dict_done[slice] = slice_rsp_valid[slice] & dict_in;
    assign write_take = write_grant[slice] | command_done;
    assign rsp_owed_total = {1'b0, rsp_owed[slice]} + 4'(read_grant[slice]) + 4'(write_take);
    assign read_count_in = rsp_read_count[slice] + (RSP_PTR_W+1)'(read_push);
    assign write_count_in = rsp_write_count[slice] + (RSP_PTR_W+1)'(write_push);

    // flush flag at the completion queue's head after this cycle, formed for both outcomes
    // of the merge
    always_comb begin
      if (write_take) begin
        flush_head_next = (rsp_write_count[slice] > (RSP_PTR_W+1)'(1)) ? rsp_writes[slice][rsp_write_head[slice] + RSP_PTR_W'(1)].flush : rsp_write_in.flush;
      end else begin
        flush_head_next = flush_head;
      end
    end

    always_ff @(posedge clk) begin
      if (read_push) begin
        rsp_reads[slice][rsp_read_tail[slice]] <= rsp_read_in;
      end
      if (write_push) begin
        rsp_writes[slice][rsp_write_tail[slice]] <= rsp_write_in;
      end
      flush_head_q <= flush_head_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_read_head[slice] <= '0;
        rsp_read_tail[slice] <= '0;
        rsp_read_count[slice] <= '0;
        rsp_write_head[slice] <= '0;
        rsp_write_tail[slice] <= '0;
        rsp_write_count[slice] <= '0;
        read_held_q <= 1'b0;
        write_held_q <= 1'b0;
        rsp_owed[slice] <= 3'(RSP_CREDITS);
        slice_rsp_credit[slice] <= 1'b0;
      end else begin
        rsp_read_head[slice] <= rsp_read_head[slice] + RSP_PTR_W'(read_grant[slice]);
        rsp_read_tail[slice] <= rsp_read_tail[slice] + RSP_PTR_W'(read_push);
        rsp_read_count[slice] <= read_grant[slice] ? read_count_in - (RSP_PTR_W+1)'(1) : read_count_in;
        read_held_q <= read_grant[slice] ? read_count_in > (RSP_PTR_W+1)'(1) : read_count_in != '0;
        rsp_write_head[slice] <= rsp_write_head[slice] + RSP_PTR_W'(write_take);
        rsp_write_tail[slice] <= rsp_write_tail[slice] + RSP_PTR_W'(write_push);
        rsp_write_count[slice] <= write_take ? write_count_in - (RSP_PTR_W+1)'(1) : write_count_in;
        write_held_q <= write_take ? write_count_in > (RSP_PTR_W+1)'(1) : write_count_in != '0;
        rsp_owed[slice] <= 3'(rsp_owed_total - 4'(rsp_owed_total != '0));
        slice_rsp_credit[slice] <= rsp_owed_total != '0;
      end
    end
  end

  // round robin of both merges
  // Slice B goes ahead of slice A while ahead_q[A][B] is set. After a grant the slices above
  // the winner come first, from the next one up, so the order is registered as flags formed
  // from the one-hot grant, and a grant needs only one AND-OR level after the requests.
  // From reset the lowest slice comes first, as after a grant to the highest.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_grant
    assign read_grant[slice] = read_request[slice] & ((read_request & read_ahead_q[slice]) == '0);
    assign write_grant[slice] = write_request[slice] & ((write_request & write_ahead_q[slice]) == '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ahead_q <= ahead_after(SLICES'(1) << (SLICES - 1));
      write_ahead_q <= ahead_after(SLICES'(1) << (SLICES - 1));
    end else begin
      if (read_request != '0) begin
        read_ahead_q <= ahead_after(read_grant);
      end
      if (write_request != '0) begin
        write_ahead_q <= ahead_after(write_grant);
      end
    end
  end

  always_comb begin
    read_pick = '0;
    write_pick = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      read_pick = read_pick | (read_grant[slice] ? rsp_read_next[slice] : '0);
      write_pick = write_pick | (write_grant[slice] ? rsp_write_next[slice] : '0);
    end
  end

  // response merge registers
  // Whether a merge may take a response next cycle is registered beside its credit count,
  // formed for both outcomes of this cycle's merge.
  assign el_credits_base = el_credits + EL_CREDIT_W'(el_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      el_valid <= 1'b0;
      el_credits <= '0;
      el_open_q <= 1'b0;
      cmp_merge_valid <= 1'b0;
    end else begin
      el_valid <= read_grant != '0;
      el_credits <= el_credits_base - EL_CREDIT_W'(read_grant != '0);
      el_open_q <= (read_grant != '0) ? el_credits_base > EL_CREDIT_W'(1) : el_credits_base != '0;
      cmp_merge_valid <= write_grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant != '0) begin
      el_pattern <= read_pick.pattern;
      el_tag <= read_pick.tag;
      el_value <= read_pick.value;
    end
    if (write_grant != '0) begin
      cmp_merge_tag <= write_pick.tag;
    end
  end

  // completion queue and output register at the west pins
  assign host_cmp_valid = cmp_valid;
  assign cmp_load = ~cmp_valid | host_cmp_ready;
  assign cmp_pop = cmp_load & (cmp_count != '0);
  assign cmp_credits_base = cmp_credits + 3'(cmp_return);
  // host_cmp_ready arrives late in the cycle: it only selects between
  // counts that are made without it
  assign cmp_count_kept = cmp_count + 3'(cmp_merge_valid);
  assign cmp_count_popped = cmp_count_kept - 3'd1;
  assign cmp_head_next = cmp_head + 2'd1;

  always_ff @(posedge clk) begin
    if (cmp_merge_valid) begin
      cmp_queue[cmp_tail] <= cmp_merge_tag;
    end
    if (cmp_pop) begin
      host_cmp_tag <= cmp_queue[cmp_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_head <= '0;
      cmp_tail <= '0;
      cmp_count <= '0;
      cmp_credits <= 3'(CMP_DEPTH);
      cmp_open_q <= 1'b1;
      cmp_return <= 1'b0;
      cmp_valid <= 1'b0;
      cmp_done <= 1'b0;
    end else begin
      if (cmp_pop) begin
        cmp_head <= cmp_head_next;
      end
      cmp_tail <= cmp_tail + 2'(cmp_merge_valid);
      cmp_count <= cmp_pop ? cmp_count_popped : cmp_count_kept;
      cmp_credits <= cmp_credits_base - 3'(write_grant != '0);
      cmp_open_q <= (write_grant != '0) ? cmp_credits_base > 3'd1 : cmp_credits_base != '0;
      cmp_return <= cmp_pop;
      if (cmp_load) begin
        cmp_valid <= cmp_count != '0;
      end
      cmp_done <= cmp_valid & host_cmp_ready;
    end
  end

endmodule
