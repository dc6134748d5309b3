module zle_merge
  import zle_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  east_rst_n,
  input  logic                                  scan_en,

  input  logic [PAGE_W-1:0]                     vt_base,
  input  logic [PAGE_W-1:0]                     chunk_base,
  input  logic [PAGE_W-1:0]                     vt_pages,
  input  logic                                  clear_start,
  output logic                                  clear_busy,

  input  logic [SLICES-1:0]                     mreq_valid,
  input  logic [SLICES-1:0][2:0]                mreq_kind,
  input  logic [SLICES-1:0][CHUNK_W+LINE_W-1:0] mreq_addr,
  input  logic [SLICES-1:0][ID_W-1:0]           mreq_id,
  input  logic [SLICES-1:0][VALUE_W-1:0]        mreq_data,
  output logic [SLICES-1:0]                     mreq_credit,

  output logic [SLICES-1:0]                     mrsp_valid,
  output logic [SLICES-1:0][2:0]                mrsp_kind,
  output logic [SLICES-1:0][ID_W-1:0]           mrsp_id,
  output logic [SLICES-1:0][VALUE_W-1:0]        mrsp_data,

  output logic [SLICES-1:0]                     chunk_req_valid,
  output logic [SLICES*ID_W-1:0]                chunk_req_id,
  input  logic                                  chunk_grant_valid,
  input  logic [SLICE_SEL_W-1:0]                chunk_grant_slice,
  input  logic [ID_W-1:0]                       chunk_grant_id,
  input  logic [CHUNK_W-1:0]                    chunk_grant_chunk,
  output logic                                  chunk_grant_ready,

  output logic [1:0][WBUF_IDX_W-1:0]            wbuf_read_entry,
  input  logic [1:0][DATA_W-1:0]                wbuf_read_data,
  output logic [1:0]                            wbuf_free_valid,
  output logic [1:0][WBUF_IDX_W-1:0]            wbuf_free_entry,

  output logic                                  md_valid,
  output logic [HOST_TAG_W-1:0]                 md_tag,
  output logic [DATA_W-1:0]                     md_data,
  input  logic                                  md_credit,

  output logic [1:0]                      media_req_valid,
  output logic [1:0]                      media_req_write,
  output logic [1:0][LINE_ADDR_W-1:0]     media_req_addr,
  output logic [1:0][MEDIA_TAG_W-1:0]     media_req_tag,
  output logic [1:0][DATA_W-1:0]          media_req_data,
  input  logic [1:0]                      media_req_credit,
  input  logic [1:0]                      media_rsp_valid,
  output logic [1:0]                      media_rsp_ready,
  input  logic [1:0][MEDIA_TAG_W-1:0]     media_rsp_tag,
  input  logic [1:0][DATA_W-1:0]          media_rsp_data
);

  localparam int PORTS = 2;
  localparam int MREQ_ADDR_W = CHUNK_W + LINE_W;
  localparam int SLICE_W = SLICE_SEL_W;
  localparam int VECTOR_W = VEC_BEATS * VALUE_W;
  localparam int WORDS = DATA_W / VALUE_W;
  localparam int PORT_CREDIT_W = $clog2(MEDIA_CREDITS) + 1;
  localparam int BUFFER_DEPTH = 3;
  localparam int ROUTE_DEPTH = 4;
  localparam int HEAD_GROUPS = (MEDIA_TAG_W + DATA_W + VALUE_W - 1) / VALUE_W;
  localparam int SOURCES = 3;
  localparam int GRANT_SOURCE = 2;
  localparam int CLEAR_W = PAGE_W + 1;

  // media tag fields
  localparam int TAG_SLICE_LO = 21;
  localparam int TAG_KIND_LO = 18;
  localparam int TAG_ID_LO = 12;
  localparam logic [2:0] TAG_CLEAR = 3'd7;

  // write data sources
  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_BUFFER = 2'd1;
  localparam logic [1:0] SOURCE_REPEAT = 2'd2;
  localparam logic [1:0] SOURCE_VECTOR = 2'd3;

  typedef struct packed {
    logic [2:0]             kind;
    logic [MREQ_ADDR_W-1:0] addr;
    logic [ID_W-1:0]        id;
    logic [VALUE_W-1:0]     data;
  } request_t;

  typedef struct packed {
    logic [SLICE_W-1:0] slice;
    logic [2:0]         kind;
    logic [ID_W-1:0]    id;
    logic [VECTOR_W-1:0] data;
  } route_t;

  // slice request queues
  request_t               request_queue [SLICES][MREQ_CREDITS];
  logic [2:0]             request_flags [SLICES][MREQ_CREDITS];
  logic [SLICES-1:0][1:0] request_head;
  logic [SLICES-1:0][1:0] request_tail;
  logic [SLICES-1:0][2:0] request_count;
  logic [SLICES-1:0][2:0] request_owed;
  request_t [SLICES-1:0]  first;
  logic [SLICES-1:0]      chunk_move;
  logic [SLICES-1:0]      media_ready;
  logic [SLICES-1:0]      port_select;
  logic [SLICES-1:0]      vector_write;
  logic [SLICES-1:0]      request_nonempty;
  logic [SLICES-1:0]      granted;

  // port arbitration and the lanes toward the east pins
  logic [1:0][SLICES-1:0]        port_request;
  logic [1:0][SLICES-1:0]        port_grant;
  logic [1:0][PORT_CREDIT_W-1:0] port_credits;
  logic [1:0]                    port_open;
  logic [1:0]                    issue;
  request_t [1:0]                pick_first;
  logic [1:0][SLICES-1:0]        port_take;
  logic [1:0][1:0]               gather_beat;
  logic [1:0][SLICE_W-1:0]       gather_slice;
  logic [1:0]                    gathering;
  logic [1:0]                    gather_take;
  logic [1:0]                    start_vector;
  logic [1:0][SLICE_W-1:0]       pick_slice;
  logic [1:0]                    pick_valid_q;
  logic [1:0][1:0]               pick_beat_q;
  logic [1:0][2:0]               pick_kind_q;
  logic [1:0][MREQ_ADDR_W-1:0]   pick_addr_q;
  logic [1:0][ID_W-1:0]          pick_id_q;
  logic [1:0][SLICE_W-1:0]       pick_slice_q;
  logic [1:0][VALUE_W-1:0]       pick_data_q;
  logic [1:0]                    pick_line_write;

  // landing, issue and request registers at the east pins
  logic [1:0]                    land_valid;
  logic [1:0][1:0]               land_beat;
  logic [1:0][2:0]               land_kind;
  logic [1:0][MREQ_ADDR_W-1:0]   land_addr;
  logic [1:0][ID_W-1:0]          land_id;
  logic [1:0][SLICE_W-1:0]       land_slice;
  logic [1:0][VALUE_W-1:0]       land_data;
  logic [1:0]                    land_line_write;
  logic [PAGE_W-1:0]             issue_table_base;
  logic [PAGE_W-1:0]             issue_chunk_base;
  logic [1:0]                    issue_credit_q;
  logic [1:0]                    issue_valid;
  logic [1:0]                    issue_write;
  logic [1:0][LINE_ADDR_W-1:0]   issue_addr;
  logic [1:0][MEDIA_TAG_W-1:0]   issue_tag;
  logic [1:0][1:0]               issue_source;
  logic [1:0][VECTOR_W-1:0]      issue_payload;
  logic [1:0][DATA_W-1:0]        port_data;
  logic [1:0]                    request_valid;
  logic [1:0]                    response_ready;

  // clear engine
  logic [PAGE_W-1:0]      clear_pages;
  logic [1:0][PAGE_W-1:0] clear_page;
  logic [1:0][PAGE_W-1:0] clear_left;
  logic [1:0]             clear_pending;
  logic [1:0]             clear_go;
  logic [1:0]             clear_ack;
  logic [PAGE_W-1:0]      clear_unacked;

  // response buffers at the east pins
  logic [1:0][BUFFER_DEPTH-1:0][MEDIA_TAG_W+DATA_W-1:0] buffer_entry;
  logic [1:0][1:0]                                      buffer_write;
  logic [1:0][1:0]                                      buffer_read;
  logic [1:0][1:0]                                      buffer_count;
  logic [1:0]                                           buffer_push;
  logic [1:0]                                           buffer_pop;
  logic [1:0][MEDIA_TAG_W-1:0]                          head_tag;
  logic [1:0][DATA_W-1:0]                               head_data;
  logic [1:0]                                           head_valid;
  logic [1:0][2:0]                                      head_kind;
  logic [1:0]                                           head_clear;
  logic [1:0]                                           head_line_read;
  logic [1:0]                                           head_fill;
  logic [1:0]                                           bus_request;
  logic [1:0]                                           bus_grant;
  logic                                                 bus_last;
  logic                                                 md_stage_valid;
  logic                                                 md_stage_port;
  logic [HOST_TAG_W-1:0]                                md_stage_tag;
  logic [1:0][DATA_W-1:0]                               md_stage_line;
  logic [2:0]                                           read_credits;

  // beats toward the hub, with one fill data bus for both ports
  logic [1:0][2:0]          back_credits;
  logic [1:0]               back_open;
  logic [1:0][1:0]          fill_beat_out;
  logic [1:0]               fill_request;
  logic [1:0]               fill_grant;
  logic [1:0]               fill_send;
  logic                     fill_last;
  logic [1:0]               back_send;
  logic [1:0]               back_valid;
  logic [1:0][2:0]          back_kind;
  logic [1:0][SLICE_W-1:0]  back_slice;
  logic [1:0][ID_W-1:0]     back_id;
  logic [VALUE_W-1:0]       back_fill_data;

  // route queues in the hub
  route_t          route_queue [PORTS][ROUTE_DEPTH];
  logic [1:0][1:0] route_head;
  logic [1:0][1:0] route_tail;
  logic [1:0][2:0] route_count;
  logic [1:0][1:0] route_fill_beat;
  logic [1:0]      route_arrive;
  logic [1:0]      route_push;
  logic [1:0]      route_pop;
  logic [1:0]      route_return;
  logic [1:0][1:0] route_beat;
  route_t [1:0]    route_next;

  // slice response lanes
  logic                            route_turn;
  logic [SLICES-1:0]               fill_lock;
  logic [SLICES-1:0]               fill_start;
  logic [SLICES-1:0]               fill_end;
  logic [SOURCES-1:0]              source_valid;
  logic [SOURCES-1:0][SLICE_W-1:0] source_slice;
  logic [1:0]                      source_busy;
  logic [SOURCES-1:0][2:0]         source_kind;
  logic [SOURCES-1:0][ID_W-1:0]    source_id;
  logic [SOURCES-1:0][VALUE_W-1:0] source_data;
  logic [SOURCES-1:0]              source_win;
  logic [SLICES-1:0]               lane_valid;
  logic [SLICES-1:0][2:0]          lane_kind;
  logic [SLICES-1:0][ID_W-1:0]     lane_id;
  logic [SLICES-1:0][VALUE_W-1:0]  lane_data;

  // slice request queues
  // Each entry keeps its kind decoded beside it, and the decode of the entry at the head is
  // registered, so that arbitration starts from flops.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_request
    logic [2:0] incoming_flags;
    logic [2:0] head_flags_q;
    logic       incoming_vector;
    logic [1:0] next_head;
    logic [2:0] count_in;
    logic [2:0] count_next;
    logic [2:0] flags_after_pop;
    logic [2:0] flags_kept;
    logic       has_head;
    logic       pop;
    logic [3:0] owed_total;

    assign first[slice] = request_queue[slice][request_head[slice]];
    assign has_head = request_count[slice] != '0;
    assign chunk_move[slice] = has_head & head_flags_q[2];
    assign vector_write[slice] = head_flags_q[1];
    assign port_select[slice] = head_flags_q[0];
    assign media_ready[slice] = has_head & ~head_flags_q[2];
    assign request_nonempty[slice] = has_head;
    assign incoming_vector = (mreq_kind[slice] == MREQ_VEC_READ) | (mreq_kind[slice] == MREQ_VEC_WRITE);
    assign incoming_flags[2] = mreq_kind[slice] == MREQ_CHUNK;
    assign incoming_flags[1] = mreq_kind[slice] == MREQ_VEC_WRITE;
    assign incoming_flags[0] = incoming_vector ? 1'(slice % 2) : mreq_addr[slice][0];
    assign granted[slice] = port_take[0][slice] | port_take[1][slice];
    assign pop = chunk_move[slice] | granted[slice];
    assign owed_total = {1'b0, request_owed[slice]} + 4'(pop);

    // the pointer and count are formed for both outcomes, so the grant only selects
    assign count_in = request_count[slice] + 3'(mreq_valid[slice]);
    assign next_head = pop ? request_head[slice] + 2'd1 : request_head[slice];
    assign count_next = pop ? count_in - 3'd1 : count_in;
    assign flags_after_pop = (request_count[slice] == 3'd1) ? incoming_flags : request_flags[slice][request_head[slice] + 2'd1];
    assign flags_kept = (request_count[slice] == '0) ? incoming_flags : head_flags_q;

    // chunk requests go to the allocator as soon as they reach the head
    assign chunk_req_valid[slice] = chunk_move[slice];
    assign chunk_req_id[ID_W*slice +: ID_W] = first[slice].id;

    // A vector's address is kept as its page, {vector tag, set, slice}, so that every media
    // address is a base times 64 plus the address field. Bit 0 of that sum picks the port.
    always_ff @(posedge clk) begin
      if (mreq_valid[slice]) begin
        request_queue[slice][request_tail[slice]] <= '{kind: mreq_kind[slice], addr: incoming_vector ? MREQ_ADDR_W'({mreq_addr[slice][SLICE_PAGE_W-1:0], SLICE_W'(slice)}) : mreq_addr[slice], id: mreq_id[slice], data: mreq_data[slice]};
        request_flags[slice][request_tail[slice]] <= incoming_flags;
      end
      head_flags_q <= pop ? flags_after_pop : flags_kept;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_head[slice] <= '0;
        request_tail[slice] <= '0;
        request_count[slice] <= '0;
        request_owed[slice] <= 3'(MREQ_CREDITS);
        mreq_credit[slice] <= 1'b0;
      end else begin
        request_head[slice] <= next_head;
        request_tail[slice] <= request_tail[slice] + 2'(mreq_valid[slice]);
        request_count[slice] <= count_next;
        request_owed[slice] <= 3'(owed_total - 4'(owed_total != '0));
        mreq_credit[slice] <= owed_total != '0;
      end
    end
  end

  // port arbitration in the hub
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign port_open[port] = port_credits[port] != '0;
    assign gathering[port] = gather_beat[port] != '0;
    assign clear_go[port] = clear_busy & clear_pending[port] & port_open[port] & ~gathering[port];
    assign port_request[port] = media_ready & (port ? port_select : ~port_select) & {SLICES{port_open[port] & ~clear_go[port] & ~gathering[port]}};
    assign issue[port] = clear_go[port] | (port_grant[port] != '0);
    assign gather_take[port] = gathering[port] & request_nonempty[gather_slice[port]];
    assign port_take[port] = gathering[port] ? (SLICES'(gather_take[port]) << gather_slice[port]) : port_grant[port];
    assign start_vector[port] = (port_grant[port] & vector_write) != '0;

    zle_arbiter #(
      .WIDTH(SLICES)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(port_request[port]),
      .grant(port_grant[port])
    );

    always_comb begin
      pick_first[port] = '0;
      pick_slice[port] = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (port_take[port][slice]) begin
          pick_first[port] = pick_first[port] | first[slice];
          pick_slice[port] = pick_slice[port] | SLICE_W'(slice);
        end
      end
    end

    // pick register in the hub
    // Every beat leaves for the east pins on its own, a vector write's second and third beats
    // in the cycles after its first, taken from the same slice while the port's arbitration
    // waits. A clear carries kind 7 and its page in the address field.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_valid_q[port] <= 1'b0;
        gather_beat[port] <= '0;
        port_credits[port] <= PORT_CREDIT_W'(MEDIA_CREDITS);
      end else begin
        pick_valid_q[port] <= issue[port] | gather_take[port];
        if (start_vector[port]) begin
          gather_beat[port] <= 2'd1;
        end else if (gather_take[port]) begin
          gather_beat[port] <= (gather_beat[port] == 2'(VEC_BEATS - 1)) ? '0 : gather_beat[port] + 2'd1;
        end
        port_credits[port] <= port_credits[port] + PORT_CREDIT_W'(issue_credit_q[port]) - PORT_CREDIT_W'(issue[port]);
      end
    end

    always_ff @(posedge clk) begin
      if (issue[port]) begin
        pick_beat_q[port] <= '0;
        pick_kind_q[port] <= clear_go[port] ? TAG_CLEAR : pick_first[port].kind;
        pick_addr_q[port] <= clear_go[port] ? MREQ_ADDR_W'(clear_page[port]) : pick_first[port].addr;
        pick_id_q[port] <= pick_first[port].id;
        pick_slice_q[port] <= pick_slice[port];
        gather_slice[port] <= pick_slice[port];
      end else if (gather_take[port]) begin
        pick_beat_q[port] <= gather_beat[port];
      end
      if (issue[port] | gather_take[port]) begin
        pick_data_q[port] <= pick_first[port].data;
      end
    end

    assign pick_line_write[port] = pick_valid_q[port] & (pick_kind_q[port] == MREQ_LINE_WRITE);
  end

  // write buffer release
  // Each port gives its line write's entry back from the pick register, two cycles ahead
  // of its read at the east pins. Ingress registers the release and writes the entry again
  // at the edge that ends the read at the earliest, and the request register still captures
  // the old data at that edge.
  assign wbuf_free_valid = pick_line_write;

  for (genvar port = 0; port < PORTS; port++) begin : g_release
    assign wbuf_free_entry[port] = pick_data_q[port][WBUF_IDX_W-1:0];
  end

  // landing registers
  // Port 0's beats reach the east strip through the channel beside the east slot, and port
  // 1's through the north strip, where its landing register sits.
  for (genvar port = 0; port < PORTS; port++) begin : g_landing
    logic                   valid_q;
    logic [1:0]             beat_q;
    logic [2:0]             kind_q;
    logic [MREQ_ADDR_W-1:0] addr_q;
    logic [ID_W-1:0]        id_q;
    logic [SLICE_W-1:0]     slice_q;
    logic [VALUE_W-1:0]     data_q;

    always_ff @(posedge clk) begin
      if (!east_rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= pick_valid_q[port];
      end
    end

    always_ff @(posedge clk) begin
      if (pick_valid_q[port]) begin
        beat_q <= pick_beat_q[port];
        kind_q <= pick_kind_q[port];
        addr_q <= pick_addr_q[port];
        id_q <= pick_id_q[port];
        slice_q <= pick_slice_q[port];
        data_q <= pick_data_q[port];
      end
    end

    assign land_valid[port] = valid_q;
    assign land_beat[port] = beat_q;
    assign land_kind[port] = kind_q;
    assign land_addr[port] = addr_q;
    assign land_id[port] = id_q;
    assign land_slice[port] = slice_q;
    assign land_data[port] = data_q;
  end

  // base registers, copied beside the issue registers
  always_ff @(posedge clk) begin
    issue_table_base <= vt_base;
    issue_chunk_base <= chunk_base;
  end

  // issue registers at the east pins
  for (genvar port = 0; port < PORTS; port++) begin : g_issue
    logic              vector;
    logic              clear;
    logic              line_read;
    logic              write;
    logic              last_beat;
    logic [PAGE_W-1:0] base;
    logic [1:0]        source;

    assign vector = (land_kind[port] == MREQ_VEC_READ) | (land_kind[port] == MREQ_VEC_WRITE);
    assign clear = land_kind[port] == TAG_CLEAR;
    assign line_read = land_kind[port] == MREQ_LINE_READ;
    assign write = (land_kind[port] == MREQ_LINE_WRITE) | (land_kind[port] == MREQ_LINE_REPEAT) | (land_kind[port] == MREQ_VEC_WRITE);
    assign last_beat = (land_kind[port] != MREQ_VEC_WRITE) | (land_beat[port] == 2'(VEC_BEATS - 1));
    assign base = (vector | clear) ? issue_table_base : issue_chunk_base;
    assign land_line_write[port] = land_valid[port] & (land_kind[port] == MREQ_LINE_WRITE);

    always_comb begin
      case (land_kind[port])
        MREQ_LINE_WRITE: source = SOURCE_BUFFER;
        MREQ_LINE_REPEAT: source = SOURCE_REPEAT;
        MREQ_VEC_WRITE: source = SOURCE_VECTOR;
        default: source = SOURCE_ZERO;
      endcase
    end

    always_ff @(posedge clk) begin
      if (!east_rst_n) begin
        issue_valid[port] <= 1'b0;
        issue_credit_q[port] <= 1'b0;
      end else begin
        issue_valid[port] <= land_valid[port] & last_beat;
        issue_credit_q[port] <= media_req_credit[port];
      end
    end

    always_ff @(posedge clk) begin
      if (land_valid[port] & (land_beat[port] == '0)) begin
        issue_write[port] <= clear | write;
        issue_addr[port] <= {base + PAGE_W'(land_addr[port][MREQ_ADDR_W-1:LINE_W]), land_addr[port][LINE_W-1:0]};
        issue_source[port] <= clear ? SOURCE_ZERO : source;
        if (clear) begin
          issue_tag[port] <= {SLICE_W'(0), TAG_CLEAR, land_addr[port][TAG_KIND_LO-1:0]};
        end else begin
          issue_tag[port] <= {land_slice[port], land_kind[port], land_id[port], line_read ? land_data[port][HOST_TAG_W-1:0] : HOST_TAG_W'(0)};
        end
      end
      for (int beat = 0; beat < VEC_BEATS; beat++) begin
        if (land_valid[port] & (land_beat[port] == 2'(beat))) begin
          issue_payload[port][VALUE_W*beat +: VALUE_W] <= land_data[port];
        end
      end
    end

    // request register at the east pins
    always_comb begin
      case (issue_source[port])
        SOURCE_BUFFER: port_data[port] = wbuf_read_data[port];
        SOURCE_REPEAT: port_data[port] = {WORDS{issue_payload[port][VALUE_W-1:0]}};
        SOURCE_VECTOR: port_data[port] = DATA_W'(issue_payload[port]);
        default: port_data[port] = '0;
      endcase
    end

    assign media_req_valid[port] = request_valid[port];

    always_ff @(posedge clk) begin
      if (!east_rst_n) begin
        request_valid[port] <= 1'b0;
      end else begin
        request_valid[port] <= issue_valid[port];
      end
    end

    always_ff @(posedge clk) begin
      if (issue_valid[port]) begin
        media_req_write[port] <= issue_write[port];
        media_req_addr[port] <= issue_addr[port];
        media_req_tag[port] <= issue_tag[port];
      end
    end

    zle_gated_reg #(
      .WIDTH(DATA_W)
    ) u_req_data (
      .clk(clk),
      .enable(issue_valid[port] & issue_write[port]),
      .test_enable(scan_en),
      .d(port_data[port]),
      .q(media_req_data[port])
    );
  end

  // write buffer reads, each port on its own read port
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (land_line_write[port]) begin
        wbuf_read_entry[port] <= land_data[port][WBUF_IDX_W-1:0];
      end
    end
  end

  // clear engine
  // Even pages go to port 0 and odd pages to port 1, since the table base is a multiple of
  // 64 lines. Each port counts down the pages it has left to send, and the engine counts
  // down the acknowledges it waits for, from the number of pages, since the requests
  // outstanding on a port have no bound.
  always_ff @(posedge clk) begin
    clear_pages <= vt_pages;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_pending <= '0;
      clear_left[0] <= '0;
      clear_left[1] <= '0;
      clear_page[0] <= '0;
      clear_page[1] <= '0;
      clear_unacked <= '0;
    end else if (clear_start & ~clear_busy) begin
      clear_busy <= 1'b1;
      clear_pending[0] <= clear_pages != '0;
      clear_pending[1] <= clear_pages > PAGE_W'(1);
      clear_left[0] <= PAGE_W'((CLEAR_W'(clear_pages) + CLEAR_W'(1)) >> 1);
      clear_left[1] <= clear_pages >> 1;
      clear_page[0] <= PAGE_W'(0);
      clear_page[1] <= PAGE_W'(1);
      clear_unacked <= clear_pages;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        clear_pending[port] <= clear_go[port] ? (clear_left[port] != PAGE_W'(1)) : (clear_left[port] != '0);
        clear_left[port] <= clear_left[port] - PAGE_W'(clear_go[port]);
        clear_page[port] <= clear_page[port] + PAGE_W'(2 * clear_go[port]);
      end
      clear_unacked <= clear_unacked - PAGE_W'(2'(clear_ack[0]) + 2'(clear_ack[1]));
      if (clear_unacked == '0) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // response buffers at the east pins
  // Ready is taken from the count before this edge's transfer, so the buffer keeps room
  // for the response that the partner may send while ready is falling. The head leaves as
  // one beat toward the hub, or three for a vector fill, which take the fill data bus.
  for (genvar port = 0; port < PORTS; port++) begin : g_buffer
    logic [1:0]              write_next;
    logic                    ready_next;
    logic [BUFFER_DEPTH-1:0] armed;
    logic                    fill_active;
    logic                    back_start;
    logic [1:0]              read_next;
    logic [HEAD_GROUPS-1:0][BUFFER_DEPTH-1:0] head_select;
    logic [MEDIA_TAG_W+DATA_W-1:0]            head_line;

    // The entry that the next response will take is armed a cycle ahead and takes the pins
    // in every cycle while armed, so the valid pin reaches no clock gate and moves only the
    // write pointer. An armed entry is always free, since ready falls while one is left.
    for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
      zle_gated_reg #(
        .WIDTH(MEDIA_TAG_W + DATA_W)
      ) u_entry (
        .clk(clk),
        .enable(armed[entry]),
        .test_enable(scan_en),
        .d({media_rsp_tag[port], media_rsp_data[port]}),
        .q(buffer_entry[port][entry])
      );
    end

    assign media_rsp_ready[port] = response_ready[port];
    assign buffer_push[port] = media_rsp_valid[port] & response_ready[port];
    assign head_valid[port] = buffer_count[port] != '0;

    // The head is selected by one-hot copies of the read pointer, one for each 64 bits of the
    // entry, so that no select fans out to the whole line.
    always_comb begin
      head_line = '0;
      for (int index = 0; index < MEDIA_TAG_W + DATA_W; index++) begin
        for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
          head_line[index] = head_line[index] | (head_select[index / VALUE_W][entry] & buffer_entry[port][entry][index]);
        end
      end
    end

    assign {head_tag[port], head_data[port]} = head_line;

    assign head_kind[port] = head_tag[port][TAG_KIND_LO +: 3];
    assign head_clear[port] = head_kind[port] == TAG_CLEAR;
    assign head_line_read[port] = head_kind[port] == MREQ_LINE_READ;
    assign head_fill[port] = head_kind[port] == MREQ_VEC_READ;
    assign back_open[port] = back_credits[port] != '0;
    assign fill_active = fill_beat_out[port] != '0;
    assign bus_request[port] = head_valid[port] & head_line_read[port] & back_open[port] & (read_credits != '0);
    assign fill_request[port] = head_valid[port] & head_fill[port] & ~fill_active & back_open[port] & (fill_beat_out[1-port] == '0);
    assign fill_send[port] = fill_grant[port] | fill_active;
    assign back_start = head_valid[port] & ~head_clear[port] & (head_line_read[port] ? bus_grant[port] : (head_fill[port] ? fill_grant[port] : back_open[port]));
    assign back_send[port] = back_start | fill_active | (head_valid[port] & head_clear[port]);
    assign buffer_pop[port] = back_send[port] & (~head_fill[port] | (fill_beat_out[port] == 2'(VEC_BEATS - 1)));

    assign write_next = buffer_push[port] ? ((buffer_write[port] == 2'(BUFFER_DEPTH - 1)) ? '0 : buffer_write[port] + 2'd1) : buffer_write[port];
    assign read_next = buffer_pop[port] ? ((buffer_read[port] == 2'(BUFFER_DEPTH - 1)) ? '0 : buffer_read[port] + 2'd1) : buffer_read[port];
    assign ready_next = buffer_count[port] <= 2'(BUFFER_DEPTH - 2);

    always_ff @(posedge clk) begin
      if (!east_rst_n) begin
        buffer_write[port] <= '0;
        buffer_read[port] <= '0;
        buffer_count[port] <= '0;
        response_ready[port] <= 1'b0;
        armed <= '0;
        head_select <= {HEAD_GROUPS{BUFFER_DEPTH'(1)}};
        back_credits[port] <= 3'(ROUTE_DEPTH);
        fill_beat_out[port] <= '0;
        back_valid[port] <= 1'b0;
      end else begin
        buffer_write[port] <= write_next;
        for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
          armed[entry] <= ready_next & (write_next == 2'(entry));
        end
        buffer_read[port] <= read_next;
        head_select <= {HEAD_GROUPS{BUFFER_DEPTH'(1) << read_next}};
        buffer_count[port] <= buffer_count[port] + 2'(buffer_push[port]) - 2'(buffer_pop[port]);
        response_ready[port] <= ready_next;
        back_credits[port] <= back_credits[port] + 3'(route_return[port]) - 3'(back_start);
        if (fill_send[port]) begin
          fill_beat_out[port] <= (fill_beat_out[port] == 2'(VEC_BEATS - 1)) ? '0 : fill_beat_out[port] + 2'd1;
        end
        back_valid[port] <= back_send[port];
      end
    end

    // beat register toward the hub
    always_ff @(posedge clk) begin
      if (back_send[port]) begin
        back_kind[port] <= head_kind[port];
        back_slice[port] <= head_tag[port][TAG_SLICE_LO +: SLICE_W];
        back_id[port] <= head_tag[port][TAG_ID_LO +: ID_W];
      end
    end
  end

  // fill data bus, taken by one port for the three beats of a fill
  assign fill_grant[0] = fill_request[0] & (~fill_request[1] | fill_last);
  assign fill_grant[1] = fill_request[1] & (~fill_request[0] | ~fill_last);

  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      fill_last <= 1'b0;
    end else if (fill_grant != '0) begin
      fill_last <= fill_grant[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (fill_send[port]) begin
        back_fill_data <= head_data[port][VALUE_W*fill_beat_out[port] +: VALUE_W];
      end
    end
  end

  // read data toward the host, one line a cycle from either port
  assign bus_grant[0] = bus_request[0] & (~bus_request[1] | bus_last);
  assign bus_grant[1] = bus_request[1] & (~bus_request[0] | ~bus_last);

  // The line is registered at the east pins and again in the north corridor, halfway to
  // the expansion. The media queue's credit reaches the count from the expansion's register
  // in one cycle, so a line's credit is back four cycles after its grant, and the queue's
  // four entries carry one line a cycle.
  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      bus_last <= 1'b0;
      md_stage_valid <= 1'b0;
      md_valid <= 1'b0;
      read_credits <= '0;
    end else begin
      if (bus_grant != '0) begin
        bus_last <= bus_grant[1];
      end
      md_stage_valid <= bus_grant != '0;
      md_valid <= md_stage_valid;
      read_credits <= read_credits + 3'(md_credit) - 3'(bus_grant != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (bus_grant != '0) begin
      md_stage_port <= bus_grant[1];
      md_stage_tag <= bus_grant[0] ? head_tag[0][HOST_TAG_W-1:0] : head_tag[1][HOST_TAG_W-1:0];
    end
    if (md_stage_valid) begin
      md_tag <= md_stage_tag;
    end
  end

  // Each port stages its own head, so that the grant reaches only clock gates, and a
  // registered port bit picks the line that leaves for the corridor.
  for (genvar port = 0; port < PORTS; port++) begin : g_md_stage
    zle_gated_reg #(
      .WIDTH(DATA_W)
    ) u_stage (
      .clk(clk),
      .enable(bus_grant[port]),
      .test_enable(scan_en),
      .d(head_data[port]),
      .q(md_stage_line[port])
    );
  end

  zle_gated_reg #(
    .WIDTH(DATA_W)
  ) u_md_data (
    .clk(clk),
    .enable(md_stage_valid),
    .test_enable(scan_en),
    .d(md_stage_port ? md_stage_line[1] : md_stage_line[0]),
    .q(md_data)
  );

  // route queues in the hub
  // A fill's three beats are written into the tail entry as they arrive, and the entry is
  // pushed with the third. A clear's acknowledge only counts down the clear engine.
  for (genvar port = 0; port < PORTS; port++) begin : g_route
    logic arrive_fill;

    assign route_arrive[port] = back_valid[port] & (back_kind[port] != TAG_CLEAR);
    assign arrive_fill = back_valid[port] & (back_kind[port] == MREQ_VEC_READ);
    assign route_push[port] = route_arrive[port] & (~arrive_fill | (route_fill_beat[port] == 2'(VEC_BEATS - 1)));

    // a clear's acknowledge is registered in the hub before it counts down the clear engine
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clear_ack[port] <= 1'b0;
      end else begin
        clear_ack[port] <= back_valid[port] & (back_kind[port] == TAG_CLEAR);
      end
    end

    always_comb begin
      route_next[port] = '0;
      for (int entry = 0; entry < ROUTE_DEPTH; entry++) begin
        if (route_head[port] == 2'(entry)) begin
          route_next[port] = route_queue[port][entry];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (route_arrive[port]) begin
        route_queue[port][route_tail[port]].slice <= back_slice[port];
        route_queue[port][route_tail[port]].kind <= back_kind[port];
        route_queue[port][route_tail[port]].id <= back_id[port];
      end
      for (int beat = 0; beat < VEC_BEATS; beat++) begin
        if (arrive_fill & (route_fill_beat[port] == 2'(beat))) begin
          route_queue[port][route_tail[port]].data[VALUE_W*beat +: VALUE_W] <= back_fill_data;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        route_head[port] <= '0;
        route_tail[port] <= '0;
        route_count[port] <= '0;
        route_fill_beat[port] <= '0;
        route_return[port] <= 1'b0;
        route_beat[port] <= '0;
      end else begin
        if (route_pop[port]) begin
          route_head[port] <= (route_head[port] == 2'(ROUTE_DEPTH - 1)) ? '0 : route_head[port] + 2'd1;
        end
        if (route_push[port]) begin
          route_tail[port] <= (route_tail[port] == 2'(ROUTE_DEPTH - 1)) ? '0 : route_tail[port] + 2'd1;
        end
        if (arrive_fill) begin
          route_fill_beat[port] <= (route_fill_beat[port] == 2'(VEC_BEATS - 1)) ? '0 : route_fill_beat[port] + 2'd1;
        end
        route_count[port] <= route_count[port] + 3'(route_push[port]) - 3'(route_pop[port]);
        route_return[port] <= route_pop[port];
        if (source_win[port] & (route_next[port].kind == MREQ_VEC_READ)) begin
          route_beat[port] <= (route_beat[port] == 2'(VEC_BEATS - 1)) ? '0 : route_beat[port] + 2'd1;
        end
      end
    end

    // a vector fill leaves as three beats in consecutive cycles
    assign route_pop[port] = source_win[port] & ((route_next[port].kind != MREQ_VEC_READ) | (route_beat[port] == 2'(VEC_BEATS - 1)));
    assign source_valid[port] = route_count[port] != '0;
    assign source_slice[port] = route_next[port].slice;
    assign source_busy[port] = route_beat[port] != '0;
    assign source_id[port] = route_next[port].id;

    always_comb begin
      source_data[port] = '0;
      for (int beat = 0; beat < VEC_BEATS; beat++) begin
        if ((route_next[port].kind == MREQ_VEC_READ) && (route_beat[port] == 2'(beat))) begin
          source_data[port] = route_next[port].data[VALUE_W*beat +: VALUE_W];
        end
      end
    end

    always_comb begin
      case (route_next[port].kind)
        MREQ_LINE_READ: source_kind[port] = MRSP_LINE_READ_DONE;
        MREQ_VEC_READ: source_kind[port] = MRSP_VEC_BEAT;
        MREQ_VEC_WRITE: source_kind[port] = MRSP_VEC_WRITE_ACK;
        default: source_kind[port] = MRSP_LINE_WRITE_ACK;
      endcase
    end
  end

  // chunk grants from the allocator
  // A grant goes out unless its slice is taking a vector fill. The lock is registered so
  // that the allocator's ready comes from flops.
  assign source_valid[GRANT_SOURCE] = chunk_grant_valid;
  assign source_slice[GRANT_SOURCE] = chunk_grant_slice;
  assign source_kind[GRANT_SOURCE] = MRSP_CHUNK_GRANT;
  assign source_id[GRANT_SOURCE] = chunk_grant_id;
  assign source_data[GRANT_SOURCE] = VALUE_W'(chunk_grant_chunk);
  assign chunk_grant_ready = ~fill_lock[chunk_grant_slice];
  assign source_win[GRANT_SOURCE] = source_valid[GRANT_SOURCE] & chunk_grant_ready;

  // slice response lanes
  // The two route queues take turns where they meet on one slice, after a grant, and a fill
  // in progress keeps its slice until the last beat.
  for (genvar source = 0; source < PORTS; source++) begin : g_source
    logic clash;
    logic granted_lane;

    assign clash = source_valid[1-source] & (source_slice[1-source] == source_slice[source]) & (source_busy[1-source] | (~source_busy[source] & (route_turn == 1'(1-source))));
    assign granted_lane = source_win[GRANT_SOURCE] & (chunk_grant_slice == source_slice[source]);
    assign source_win[source] = source_valid[source] & ~clash & ~granted_lane;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_lane
    logic [SOURCES-1:0] hit;

    for (genvar source = 0; source < SOURCES; source++) begin : g_hit
      assign hit[source] = source_win[source] & (source_slice[source] == SLICE_W'(slice));
    end

    always_comb begin
      lane_kind[slice] = '0;
      lane_id[slice] = '0;
      lane_data[slice] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (hit[source]) begin
          lane_kind[slice] = lane_kind[slice] | source_kind[source];
          lane_id[slice] = lane_id[slice] | source_id[source];
          lane_data[slice] = lane_data[slice] | source_data[source];
        end
      end
    end

    assign lane_valid[slice] = hit != '0;
    assign fill_start[slice] = (hit[0] & (route_next[0].kind == MREQ_VEC_READ) & (route_beat[0] == '0)) | (hit[1] & (route_next[1].kind == MREQ_VEC_READ) & (route_beat[1] == '0));
    assign fill_end[slice] = (hit[0] & route_pop[0]) | (hit[1] & route_pop[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_turn <= 1'b0;
      fill_lock <= '0;
      mrsp_valid <= '0;
    end else begin
      route_turn <= ~route_turn;
      fill_lock <= (fill_lock & ~fill_end) | fill_start;
      mrsp_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (lane_valid[slice]) begin
        mrsp_kind[slice] <= lane_kind[slice];
        mrsp_id[slice] <= lane_id[slice];
        mrsp_data[slice] <= lane_data[slice];
      end
    end
  end

endmodule
