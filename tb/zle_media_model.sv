module zle_media_model #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [33:0]  req_addr,
  input  logic [23:0]  req_tag,
  input  logic [511:0] req_data,
  output logic         req_credit,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [23:0]  rsp_tag,
  output logic [511:0] rsp_data
);

  import zle_tb_pkg::*;
  import zle_ref_model::*;

  // The unit's outputs are sampled at the falling edge and this model's outputs change a little
  // after the rising edge, so that the order in which a simulator runs this model and the
  // unit's registers at one edge cannot change what either sees.
  localparam real OUTPUT_DELAY_NS = 0.1;

  logic rst_n_s;
  logic req_valid_s;
  logic req_write_s;
  logic [33:0] req_addr_s;
  logic [23:0] req_tag_s;
  logic [511:0] req_data_s;
  logic rsp_ready_s;

  // reset and idle until the first falling edge after time zero, where the
  // unit's asynchronous clears may not have settled yet
  initial begin
    rst_n_s = 1'b0;
    req_valid_s = 1'b0;
    rsp_ready_s = 1'b0;
  end

  always @(negedge clk) if ($time > 0) begin
    rst_n_s = rst_n;
    req_valid_s = req_valid;
    req_write_s = req_write;
    req_addr_s = req_addr;
    req_tag_s = req_tag;
    req_data_s = req_data;
    rsp_ready_s = rsp_ready;
  end

  localparam int SLOTS = 16;
  localparam stream_e STREAM = PORT == 0 ? STREAM_MEDIA0 : STREAM_MEDIA1;

  typedef struct {
    logic write;
    addr_t addr;
    logic [23:0] tag;
    line_t data;
    longint unsigned due;
    longint unsigned held_until;
    credit_mode_e credit_mode;
  } entry_t;

  entry_t waiting[$];
  entry_t served[$];
  entry_t presented;
  int inflight[addr_t];
  bit tags[logic [23:0]];
  longint unsigned next_service = 0;
  int credits = SLOTS;
  longint unsigned credit_times[$];

  // +fault=media_credit counts one credit fewer than the unit holds, for the bench's own test
  int credit_fault = 0;

  initial begin
    string fault_name;
    if ($value$plusargs("fault=%s", fault_name) && fault_name == "media_credit") begin
      credit_fault = 1;
    end
  end
  bit corrupted = 1'b0;

  function automatic void arrive();
    entry_t entry;
    logic [27:0] page;
    logic [23:0] chunk;
    logic [5:0] line;
    entry.write = req_write_s;
    entry.addr = req_addr_s;
    entry.tag = req_tag_s;
    entry.data = req_data_s;
    entry.due = 0;
    entry.held_until = 0;
    entry.credit_mode = media_credit_mode;
    media_requests[PORT]++;
    media_arrivals[req_addr_s].push_back(cycle);
    if (hold_armed && req_write_s && req_addr_s == hold_address) begin
      entry.held_until = cycle + hold_cycles;
      hold_armed = 1'b0;
    end
    if ($isunknown({req_write_s, req_addr_s, req_tag_s})) begin
      fail($sformatf("media%0d request with unknown fields", PORT));
      return;
    end
    if (credits == 0) begin
      fail($sformatf("media%0d request sent without a credit", PORT));
    end else begin
      credits--;
    end
    if (entry.credit_mode == CREDIT_AFTER_ARRIVAL) begin
      schedule_credit(cycle + media_credit_delay_min
                      + random_below(media_credit_delay_max - media_credit_delay_min + 1, STREAM));
    end
    if (req_addr_s[0] != 1'(PORT)) begin
      fail($sformatf("media line %h sent to port %0d", req_addr_s, PORT));
    end
    if (tags.exists(req_tag_s)) begin
      fail($sformatf("media%0d tag %h reused while outstanding", PORT, req_tag_s));
    end
    if (inflight.exists(req_addr_s) && inflight[req_addr_s] > 0) begin
      fail($sformatf("second media access to line %h while one is in flight", req_addr_s));
    end
    if (in_vector_table(req_addr_s, page)) begin
      if (req_write_s) begin
        media_vector_writes++;
        if (media_vector_writes - media_vector_write_acks > media_vector_writes_peak) begin
          media_vector_writes_peak = media_vector_writes - media_vector_write_acks;
        end
        media_vector_write(page, req_data_s);
      end else begin
        media_vector_reads++;
        trace(page, "media vector read");
      end
    end else if (in_chunk_area(req_addr_s, chunk, line)) begin
      if (req_write_s) begin
        media_line_writes++;
        if ($isunknown(req_data_s)) begin
          fail($sformatf("media write to line %h with unknown data", req_addr_s));
        end
        media_line_write(chunk, line, req_data_s);
      end else begin
        media_line_reads++;
        media_line_read(req_addr_s, req_tag_s);
        if (media_hold && media_line_reads >= media_hold_reads) begin
          media_hold = 1'b0;
          media_release_cycle = cycle + 1;
        end
      end
    end else begin
      fail($sformatf("media access to line %h, outside the vector table and the chunk area", req_addr_s));
    end
    if (in_chunk_area(req_addr_s, chunk, line)) begin
      media_lines_in_flight++;
      if (media_lines_in_flight > media_lines_peak) begin
        media_lines_peak = media_lines_in_flight;
      end
    end
    tags[req_tag_s] = 1'b1;
    if (inflight.exists(req_addr_s)) begin
      inflight[req_addr_s]++;
    end else begin
      inflight[req_addr_s] = 1;
    end
    waiting.push_back(entry);
  endfunction

  function automatic void schedule_credit(longint unsigned due);
    int position = credit_times.size();
    while (position > 0 && credit_times[position - 1] > due) begin
      position--;
    end
    credit_times.insert(position, due);
  endfunction

  function automatic int pick_waiting();
    int first = -1;
    foreach (waiting[i]) begin
      if (waiting[i].held_until <= cycle) begin
        if (media_reads_first && !waiting[i].write) begin
          return i;
        end
        if (first < 0) begin
          first = i;
        end
      end
    end
    return first;
  endfunction

  // writes land and reads take their data when served; the response follows later
  function automatic void serve();
    int index = pick_waiting();
    entry_t entry;
    logic [27:0] page;
    logic [23:0] chunk;
    logic [5:0] line;
    if (index < 0) begin
      return;
    end
    entry = waiting[index];
    waiting.delete(index);
    if (entry.credit_mode == CREDIT_AT_SERVICE) begin
      schedule_credit(cycle);
    end
    if (entry.write) begin
      media_memory[entry.addr] = entry.data;
    end else begin
      // a line never written reads as zero; an if, since a conditional operator on this
      // width reads the array first, which adds the key with the array's random default
      if (media_memory.exists(entry.addr)) begin
        entry.data = media_memory[entry.addr];
      end else begin
        entry.data = '0;
      end
      if (fault == 1 && !corrupted && in_chunk_area(entry.addr, chunk, line)) begin
        entry.data[0] = ~entry.data[0];
        corrupted = 1'b1;
      end
    end
    entry.due = cycle + media_delay_min + random_below(media_delay_max - media_delay_min + 1, STREAM);
    if (entry.write && media_reads_first) begin
      entry.due += media_delay_max;
    end
    if (entry.write && media_vector_write_delay > 0 && in_vector_table(entry.addr, page)) begin
      entry.due = cycle + media_vector_write_delay;
    end
    if (entry.write && media_line_write_delay > 0 && in_chunk_area(entry.addr, chunk, line)) begin
      entry.due = cycle + media_line_write_delay;
    end
    served.push_back(entry);
  endfunction

  function automatic int pick_served();
    int best = -1;
    foreach (served[i]) begin
      if (served[i].due <= cycle && (best < 0 || served[i].due < served[best].due)) begin
        best = i;
      end
    end
    return best;
  endfunction

  function automatic void retire(entry_t entry);
    logic [27:0] page;
    logic [23:0] chunk;
    logic [5:0] line;
    tags.delete(entry.tag);
    inflight[entry.addr]--;
    if (entry.write) begin
      media_write_acks[entry.addr].push_back(cycle);
    end
    if (entry.write && in_vector_table(entry.addr, page)) begin
      media_vector_write_acks++;
    end
    if (in_chunk_area(entry.addr, chunk, line)) begin
      media_lines_in_flight--;
    end
    if (entry.write && in_chunk_area(entry.addr, chunk, line)) begin
      media_line_acknowledged(chunk, line);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n_s === 1'b0 && (req_valid_s === 1'b1 || rsp_ready_s === 1'b1)) begin
      fail($sformatf("media%0d request valid or response ready high in core reset", PORT));
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1 || rst_n_s !== 1'b1) begin
      waiting.delete();
      served.delete();
      inflight.delete();
      tags.delete();
      media_lines_in_flight = 0;
      next_service = 0;
      credits = SLOTS - credit_fault;
      credit_times.delete();
      req_credit <= #(OUTPUT_DELAY_NS) 1'b0;
      rsp_valid <= #(OUTPUT_DELAY_NS) 1'b0;
      rsp_tag <= #(OUTPUT_DELAY_NS) '0;
      rsp_data <= #(OUTPUT_DELAY_NS) '0;
    end else begin
      int index;

      // response transfer
      if (rsp_valid && rsp_ready_s === 1'b1) begin
        retire(presented);
        if (presented.credit_mode == CREDIT_AT_ANSWER) begin
          schedule_credit(cycle);
        end
      end

      // request
      if (req_valid_s === 1'b1) begin
        arrive();
      end else if (req_valid_s !== 1'b0) begin
        fail($sformatf("media%0d request valid unknown", PORT));
      end

      // service at the port's bandwidth
      if (cycle >= next_service && pick_waiting() >= 0) begin
        serve();
        next_service = cycle + media_interval;
      end

      // one credit pulse a cycle
      if (credit_times.size() > 0 && credit_times[0] <= cycle) begin
        void'(credit_times.pop_front());
        credits++;
        req_credit <= #(OUTPUT_DELAY_NS) 1'b1;
      end else begin
        req_credit <= #(OUTPUT_DELAY_NS) 1'b0;
      end

      // next response
      if (!rsp_valid || rsp_ready_s === 1'b1) begin
        index = media_hold || cycle < media_release_cycle ? -1 : pick_served();
        if (index >= 0 && chance(media_rsp_ready_percent, STREAM)) begin
          presented = served[index];
          served.delete(index);
          rsp_valid <= #(OUTPUT_DELAY_NS) 1'b1;
          rsp_tag <= #(OUTPUT_DELAY_NS) presented.tag;
          rsp_data <= #(OUTPUT_DELAY_NS) presented.write ? line_t'(random64(STREAM)) : presented.data;
        end else begin
          rsp_valid <= #(OUTPUT_DELAY_NS) 1'b0;
        end
      end
    end
  end

endmodule
