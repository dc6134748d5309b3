package zle_tb_pkg;

  typedef logic [511:0] line_t;
  typedef logic [33:0] addr_t;
  typedef logic [63:0] value_t;

  typedef struct {
    addr_t addr;
    line_t data;
  } request_t;

  // loop bounds kept in variables, so that the simulator does not unroll every loop
  int page_lines = 64;
  int slices = 8;
  int dictionary_size = 256;
  int line_words = 8;

  // run state
  int unsigned errors = 0;
  string first_error = "";
  longint unsigned cycle = 0;
  int unsigned error_limit = 10;

  // run settings
  logic [27:0] vt_base = 28'h0000010;
  logic [27:0] chunk_base = 28'h0500000;
  bit host_enabled = 1'b0;
  bit media_reads_first = 1'b0;
  int unsigned media_interval = 2;
  int unsigned media_delay_min = 8;
  int unsigned media_delay_max = 24;
  int unsigned rsp_ready_percent = 100;
  int unsigned cmp_ready_percent = 100;
  int unsigned media_rsp_ready_percent = 100;

  // fixed response delays of table line and chunk line writes, 0 for the random delay
  int unsigned media_vector_write_delay = 0;
  int unsigned media_line_write_delay = 0;

  // when the media return a request credit
  typedef enum int {
    CREDIT_AT_SERVICE,
    CREDIT_AT_ANSWER,
    CREDIT_AFTER_ARRIVAL
  } credit_mode_e;

  credit_mode_e media_credit_mode = CREDIT_AT_SERVICE;
  int unsigned media_credit_delay_min = 1;
  int unsigned media_credit_delay_max = 4;
  int fault = 0;

  // host request queues, offered in order
  request_t read_queue[$];
  request_t write_queue[$];

  // host counters
  longint unsigned reads_accepted = 0;
  longint unsigned writes_accepted = 0;
  longint unsigned reads_answered = 0;
  longint unsigned writes_completed = 0;
  longint unsigned reads_outstanding = 0;
  longint unsigned writes_outstanding = 0;
  int unsigned worst_read_latency = 0;
  longint unsigned media_requests[2] = '{0, 0};
  longint unsigned media_vector_reads = 0;
  longint unsigned media_vector_writes = 0;
  longint unsigned media_line_reads = 0;
  longint unsigned media_line_writes = 0;
  longint unsigned media_vector_write_acks = 0;
  longint unsigned media_vector_writes_peak = 0;

  // chunk line accesses from arrival to the response's transfer, over both ports
  int unsigned media_lines_in_flight = 0;
  int unsigned media_lines_peak = 0;

  // +trace_page=N prints every event on one page
  bit trace_on = 1'b0;
  logic [27:0] trace_page = '0;

  bit verbose = 1'b0;

  function automatic void note(string message);
    if (verbose) begin
      $display("note cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void trace(logic [27:0] page, string message);
    if (trace_on && page == trace_page) begin
      $display("trace cycle %0d page %h: %s", cycle, page, message);
    end
  endfunction

  // media access log, and one table line whose next write is held back
  longint unsigned media_arrivals[addr_t][$];
  longint unsigned media_write_acks[addr_t][$];
  addr_t hold_address = '0;
  bit hold_armed = 1'b0;
  int unsigned hold_cycles = 200;

  // every media response held until a count of line reads has arrived, then
  // offered by both ports from the cycle after
  bit media_hold = 1'b0;
  longint unsigned media_hold_reads = 0;
  longint unsigned media_release_cycle = 0;

  // media contents, shared by both ports
  line_t media_memory[addr_t];

  // the reason goes out before $error, which ends a Verilator run at once
  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= error_limit) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $error("%s", message);
    end
  endfunction

  // xorshift generators seeded by the run, so that every simulator repeats it
  // Reads, writes, the host's ready and each media port draw from streams of their own,
  // so that the requests a run offers stay the same when another build starts the core
  // clock a cycle earlier or later.
  typedef enum int {
    STREAM_TEST,
    STREAM_READS,
    STREAM_WRITES,
    STREAM_HOST,
    STREAM_MEDIA0,
    STREAM_MEDIA1
  } stream_e;

  localparam int STREAMS = 6;
  longint unsigned random_state[STREAMS];

  function automatic void seed_random(longint unsigned seed);
    for (int i = 0; i < STREAMS; i++) begin
      random_state[i] = (seed + 64'(i) * 64'hD1B5_4A32_D192_ED03) ^ 64'h9E37_79B9_7F4A_7C15;
      if (random_state[i] == 0) begin
        random_state[i] = 1;
      end
    end
  endfunction

  function automatic longint unsigned random64(stream_e stream = STREAM_TEST);
    longint unsigned state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int unsigned random_below(int unsigned bound, stream_e stream = STREAM_TEST);
    if (bound == 0) begin
      return 0;
    end
    return int'(random64(stream) % longint'(bound));
  endfunction

  function automatic bit chance(int unsigned percent, stream_e stream = STREAM_TEST);
    return random_below(100, stream) < percent;
  endfunction

  // address fields
  function automatic logic [27:0] page_of(addr_t addr);
    return addr[33:6];
  endfunction

  function automatic logic [5:0] line_in_page(addr_t addr);
    return addr[5:0];
  endfunction

  function automatic logic [2:0] slice_of(addr_t addr);
    return addr[8:6];
  endfunction

  function automatic addr_t line_address(logic [27:0] page, int line);
    return {page, 6'(line)};
  endfunction

  // page of a given slice, set and vector tag
  function automatic logic [27:0] page_at(int slice, int set, int vtag);
    return {17'(vtag), 8'(set), 3'(slice)};
  endfunction

  // data classes
  function automatic logic [7:0] value_hash(value_t value);
    logic [7:0] hash = 8'h00;
    for (int i = 0; i < 8; i++) begin
      hash ^= value[8*i +: 8];
    end
    return hash;
  endfunction

  function automatic line_t repeat_line(value_t value);
    return {8{value}};
  endfunction

  function automatic bit is_repeat(line_t data);
    for (int i = 1; i < 8; i++) begin
      if (data[64*i +: 64] != data[63:0]) begin
        return 1'b0;
      end
    end
    return data[63:0] != 64'd0;
  endfunction

  // a value whose hash is the given dictionary index
  function automatic value_t value_with_hash(logic [7:0] index, longint unsigned salt);
    value_t value = {salt[55:0], 8'h00} | 64'h0100_0000_0000_0000;
    value[7:0] = value_hash(value) ^ index;
    return value;
  endfunction

  // line data that no repeat or zero test matches, tagged for tracing
  function automatic line_t real_data(addr_t addr, longint unsigned serial, stream_e stream = STREAM_TEST);
    line_t data;
    data[63:0] = {serial[29:0], addr};
    for (int i = 1; i < line_words; i++) begin
      data[64*i +: 64] = random64(stream);
    end
    data[127:64] = ~data[63:0];
    return data;
  endfunction

  // media addresses
  function automatic addr_t vector_address(logic [27:0] page);
    return addr_t'({vt_base, 6'd0}) + addr_t'(page);
  endfunction

  function automatic addr_t chunk_line_address(logic [23:0] chunk, logic [5:0] line);
    return addr_t'({chunk_base, 6'd0}) + addr_t'({chunk, line});
  endfunction

  function automatic bit in_vector_table(addr_t addr, output logic [27:0] page);
    addr_t offset = addr - addr_t'({vt_base, 6'd0});
    page = offset[27:0];
    return addr >= addr_t'({vt_base, 6'd0}) && offset < 34'h1000_0000;
  endfunction

  function automatic bit in_chunk_area(addr_t addr, output logic [23:0] chunk, output logic [5:0] line);
    addr_t offset = addr - addr_t'({chunk_base, 6'd0});
    chunk = offset[29:6];
    line = offset[5:0];
    return addr >= addr_t'({chunk_base, 6'd0}) && offset < 34'h4000_0000;
  endfunction

endpackage
