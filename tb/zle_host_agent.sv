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
    if (rst_n === 1'b0 && (rd_ready === 1'b1 || wr_ready === 1'b1)) begin
      fail("host request ready high in core reset");
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      drop_all();
      rd_valid <= 1'b0;
      wr_valid <= 1'b0;
      rsp_ready <= 1'b0;
      cmp_ready <= 1'b0;
      rd_addr <= '0;
      rd_tag <= '0;
      wr_addr <= '0;
      wr_tag <= '0;
      wr_data <= '0;
    end else begin
      int tag;
      bit read_free;
      bit write_free;
      request_t request;

      if ($isunknown({rd_ready, wr_ready, rsp_valid, cmp_valid})) begin
        fail("host handshake output unknown after reset");
      end
      if (!host_enabled && (rd_ready === 1'b1 || wr_ready === 1'b1)) begin
        fail("host request ready high before HOST_ENABLE");
      end

      // read requests
      read_free = !rd_valid;
      if (rd_valid && rd_ready) begin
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
          rd_valid <= 1'b1;
          rd_addr <= request.addr;
          rd_tag <= 12'(tag);
        end else begin
          rd_valid <= 1'b0;
        end
      end

      // write requests
      write_free = !wr_valid;
      if (wr_valid && wr_ready) begin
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
          wr_valid <= 1'b1;
          wr_addr <= request.addr;
          wr_tag <= 12'(tag);
          wr_data <= request.data;
        end else begin
          wr_valid <= 1'b0;
        end
      end

      // read responses
      if (rsp_valid && rsp_ready) begin
        int latency;
        if ($isunknown({rsp_tag, rsp_data})) begin
          fail("read response with unknown tag or data");
        end
        latency = read_response(rsp_tag, rsp_data);
        if (latency > worst_read_latency) begin
          worst_read_latency = latency;
        end
        read_tag_busy[rsp_tag] = 1'b0;
        reads_answered++;
        reads_outstanding--;
      end
      rsp_ready <= chance(rsp_ready_percent);

      // write completions
      if (cmp_valid && cmp_ready) begin
        if ($isunknown(cmp_tag)) begin
          fail("write completion with unknown tag");
        end
        write_complete(cmp_tag);
        write_tag_busy[cmp_tag] = 1'b0;
        writes_completed++;
        writes_outstanding--;
      end
      cmp_ready <= chance(cmp_ready_percent);
    end
  end

endmodule
