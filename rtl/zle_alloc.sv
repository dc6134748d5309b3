module zle_alloc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic [23:0] push_chunk,
  output logic [6:0]  count,
  input  logic [7:0]  req_valid,
  input  logic [47:0] req_id,
  output logic        grant_valid,
  output logic [2:0]  grant_slice,
  output logic [5:0]  grant_id,
  output logic [23:0] grant_chunk,
  input  logic        grant_ready
);

  import zle_pkg::FREE_FIFO_DEPTH;
  import zle_pkg::SLICES;
  import zle_pkg::CHUNK_W;
  import zle_pkg::ID_W;

  localparam int FIFO_PTR_W = $clog2(FREE_FIFO_DEPTH);
  localparam int SLICE_W = $clog2(SLICES);
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_PTR_W = $clog2(QUEUE_DEPTH);

  logic                   push_valid_q;
  logic [CHUNK_W-1:0]     push_chunk_q;
  logic [CHUNK_W-1:0]     fifo [FREE_FIFO_DEPTH];
  logic [FIFO_PTR_W-1:0]  fifo_write_ptr;
  logic [FIFO_PTR_W-1:0]  fifo_read_ptr;
  logic                   fifo_empty;

  logic [ID_W-1:0]        queue [SLICES][QUEUE_DEPTH];
  logic [QUEUE_PTR_W-1:0] queue_write_ptr [SLICES];
  logic [QUEUE_PTR_W-1:0] queue_read_ptr [SLICES];
  logic [QUEUE_PTR_W:0]   queue_count [SLICES];
  logic [SLICES-1:0]      waiting;
  logic [SLICES-1:0]      queue_pop;

  logic [SLICE_W-1:0]     last_slice;
  logic [SLICE_W-1:0]     pick;
  logic [SLICE_W-1:0]     candidate;
  logic                   pick_valid;
  logic                   grant_free;
  logic                   grant_load;

  // free-chunk fifo
  // A pushed chunk lands in a register beside the fifo first, since it comes from the
  // register block in the south strip and fans out to every entry. It is counted when it
  // enters the fifo.
  assign fifo_empty = count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid_q <= 1'b0;
    end else begin
      push_valid_q <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      push_chunk_q <= push_chunk;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid_q) begin
      fifo[fifo_write_ptr] <= push_chunk_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      count <= '0;
    end else begin
      if (push_valid_q) begin
        fifo_write_ptr <= fifo_write_ptr + 1'b1;
      end
      if (grant_load) begin
        fifo_read_ptr <= fifo_read_ptr + 1'b1;
      end
      count <= count + 7'(push_valid_q) - 7'(grant_load);
    end
  end

  // request queues, one a slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    assign waiting[slice] = queue_count[slice] != '0;
    assign queue_pop[slice] = grant_load & (pick == SLICE_W'(slice));

    always_ff @(posedge clk) begin
      if (req_valid[slice]) begin
        queue[slice][queue_write_ptr[slice]] <= req_id[slice*ID_W +: ID_W];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write_ptr[slice] <= '0;
        queue_read_ptr[slice] <= '0;
        queue_count[slice] <= '0;
      end else begin
        if (req_valid[slice]) begin
          queue_write_ptr[slice] <= queue_write_ptr[slice] + 1'b1;
        end
        if (queue_pop[slice]) begin
          queue_read_ptr[slice] <= queue_read_ptr[slice] + 1'b1;
        end
        queue_count[slice] <= queue_count[slice] + (QUEUE_PTR_W+1)'(req_valid[slice]) - (QUEUE_PTR_W+1)'(queue_pop[slice]);
      end
    end
  end

  // round-robin pick, starting after the last slice served
  always_comb begin
    pick_valid = 1'b0;
    pick = last_slice;
    candidate = last_slice;
    for (int offset = 1; offset <= SLICES; offset++) begin
      candidate = last_slice + SLICE_W'(unsigned'(offset));
      if (!pick_valid && waiting[candidate]) begin
        pick_valid = 1'b1;
        pick = candidate;
      end
    end
  end

  // grant register
  assign grant_free = ~grant_valid | grant_ready;
  assign grant_load = grant_free & pick_valid & ~fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      last_slice <= '0;
    end else if (grant_load) begin
      grant_valid <= 1'b1;
      last_slice <= pick;
    end else if (grant_ready) begin
      grant_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_load) begin
      grant_slice <= pick;
      grant_id <= queue[pick][queue_read_ptr[pick]];
      grant_chunk <= fifo[fifo_read_ptr];
    end
  end

  // interface assumptions
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid_q && count >= 7'(FREE_FIFO_DEPTH)));
      for (int slice = 0; slice < SLICES; slice++) begin
        assert (!(req_valid[slice] && queue_count[slice] >= (QUEUE_PTR_W+1)'(QUEUE_DEPTH)));
      end
    end
  end

endmodule
