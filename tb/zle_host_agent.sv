module zle_host_agent (
  input  logic         clk,
  input  logic         rst_n,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [33:0]  rd_addr,
  output logic [11:0]  rd_tag,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [33:0]  wr_addr,
  output logic [11:0]  wr_tag,
  output logic [511:0] wr_data,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [11:0]  rsp_tag,
  input  logic [511:0] rsp_data,
  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic [11:0]  cmp_tag
);

  import zle_tb_pkg::*;
  import zle_ref_model::*;

  // The unit's outputs are sampled at the falling edge and this model's outputs change a little
  // after the rising edge, so that the order in which a simulator runs this model and the
  // unit's registers at one edge cannot change what either sees.
  localparam real OUTPUT_DELAY_NS = 0.1;

  logic rst_n_s;
  logic rd_ready_s;
  logic wr_ready_s;
  logic rsp_valid_s;
  logic [11:0] rsp_tag_s;
  logic [511:0] rsp_data_s;
  logic cmp_valid_s;
  logic [11:0] cmp_tag_s;

  // reset and idle until the first falling edge after time zero, where the
  // unit's asynchronous clears may not have settled yet
  initial begin
    rst_n_s = 1'b0;
    rd_ready_s = 1'b0;
    wr_ready_s = 1'b0;
    rsp_valid_s = 1'b0;
    cmp_valid_s = 1'b0;
  end

  always @(negedge clk) if ($time > 0) begin
    rst_n_s = rst_n;
    rd_ready_s = rd_ready;
    wr_ready_s = wr_ready;
    rsp_valid_s = rsp_valid;
    rsp_tag_s = rsp_tag;
    rsp_data_s = rsp_data;
    cmp_valid_s = cmp_valid;
    cmp_tag_s = cmp_tag;
  end

  bit read_tag_busy[4096];
  bit write_tag_busy[4096];
  int next_read_tag = 0;
  int next_write_tag = 0;

  function automatic int free_tag(ref bit busy[4096], ref int next);
    for (int i = 0; i < 4096; i++) begin
      int tag = (next + i) % 4096;
      if (!busy[tag]) begin
        next = (tag + 1) % 4096;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void drop_all();
    for (int i = 0; i < 4096; i++) begin
      read_tag_busy[i] = 1'b0;
      write_tag_busy[i] = 1'b0;
    end
    reads_outstanding = 0;
    writes_outstanding = 0;
    read_queue.delete();
    write_queue.delete();
  endfunction

  initial begin
    drop_all();
  end

  always @(posedge clk) begin
    if (rst_n_s === 1'b0 && (rd_ready_s === 1'b1 || wr_ready_s === 1'b1)) begin
      fail("host request ready high in core reset");
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1 || rst_n_s !== 1'b1) begin
      drop_all();
      rd_valid <= #(OUTPUT_DELAY_NS) 1'b0;
      wr_valid <= #(OUTPUT_DELAY_NS) 1'b0;
      rsp_ready <= #(OUTPUT_DELAY_NS) 1'b0;
      cmp_ready <= #(OUTPUT_DELAY_NS) 1'b0;
      rd_addr <= #(OUTPUT_DELAY_NS) '0;
      rd_tag <= #(OUTPUT_DELAY_NS) '0;
      wr_addr <= #(OUTPUT_DELAY_NS) '0;
      wr_tag <= #(OUTPUT_DELAY_NS) '0;
      wr_data <= #(OUTPUT_DELAY_NS) '0;
    end else begin
      int tag;
      bit read_free;
      bit write_free;
      request_t request;

      if ($isunknown({rd_ready_s, wr_ready_s, rsp_valid_s, cmp_valid_s})) begin
        fail("host handshake output unknown after reset");
      end
      if (!host_enabled && (rd_ready_s === 1'b1 || wr_ready_s === 1'b1)) begin
        fail("host request ready high before HOST_ENABLE");
      end

      // read requests
      read_free = !rd_valid;
      if (rd_valid && rd_ready_s) begin
        read_accept(rd_tag, rd_addr);
        reads_accepted++;
        reads_outstanding++;
        read_free = 1'b1;
      end
      if (read_free) begin
        tag = read_queue.size() > 0 ? free_tag(read_tag_busy, next_read_tag) : -1;
        if (tag >= 0) begin
          request = read_queue.pop_front();
          read_tag_busy[tag] = 1'b1;
          rd_valid <= #(OUTPUT_DELAY_NS) 1'b1;
          rd_addr <= #(OUTPUT_DELAY_NS) request.addr;
          rd_tag <= #(OUTPUT_DELAY_NS) 12'(tag);
        end else begin
          rd_valid <= #(OUTPUT_DELAY_NS) 1'b0;
        end
      end

      // write requests
      write_free = !wr_valid;
      if (wr_valid && wr_ready_s) begin
        write_accept(wr_tag, wr_addr, wr_data);
        writes_accepted++;
        writes_outstanding++;
        write_free = 1'b1;
      end
      if (write_free) begin
        tag = write_queue.size() > 0 ? free_tag(write_tag_busy, next_write_tag) : -1;
        if (tag >= 0) begin
          request = write_queue.pop_front();
          write_tag_busy[tag] = 1'b1;
          wr_valid <= #(OUTPUT_DELAY_NS) 1'b1;
          wr_addr <= #(OUTPUT_DELAY_NS) request.addr;
          wr_tag <= #(OUTPUT_DELAY_NS) 12'(tag);
          wr_data <= #(OUTPUT_DELAY_NS) request.data;
        end else begin
          wr_valid <= #(OUTPUT_DELAY_NS) 1'b0;
        end
      end

      // read responses
      if (rsp_valid_s && rsp_ready) begin
        int latency;
        if ($isunknown({rsp_tag_s, rsp_data_s})) begin
          fail("read response with unknown tag or data");
        end
        latency = read_response(rsp_tag_s, rsp_data_s);
        if (latency > worst_read_latency) begin
          worst_read_latency = latency;
        end
        read_tag_busy[rsp_tag_s] = 1'b0;
        reads_answered++;
        reads_outstanding--;
      end
      rsp_ready <= #(OUTPUT_DELAY_NS) chance(rsp_ready_percent, STREAM_HOST);

      // write completions
      if (cmp_valid_s && cmp_ready) begin
        if ($isunknown(cmp_tag_s)) begin
          fail("write completion with unknown tag");
        end
        write_complete(cmp_tag_s);
        write_tag_busy[cmp_tag_s] = 1'b0;
        writes_completed++;
        writes_outstanding--;
      end
      cmp_ready <= #(OUTPUT_DELAY_NS) chance(cmp_ready_percent, STREAM_HOST);
    end
  end

endmodule
