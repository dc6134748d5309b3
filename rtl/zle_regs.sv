module zle_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fabric_rst_n,
  input  logic        cfg_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic [7:0]  pll_cfg,
  output logic        core_hold,
  input  logic        pll_lock,
  input  logic        core_clk,
  input  logic        regs_rst_n,
  output logic        host_enable,
  output logic [27:0] vt_base,
  output logic [27:0] chunk_base,
  output logic [27:0] vt_pages,
  output logic        flush_start,
  output logic        clear_start,
  input  logic        sweep_busy,
  input  logic        flush_busy,
  input  logic        clear_busy,
  input  logic        idle,
  output logic        dict_load_valid,
  input  logic        dict_load_ready,
  output logic [7:0]  dict_load_index,
  output logic [63:0] dict_load_value,
  output logic        free_push_valid,
  output logic [23:0] free_push_chunk,
  input  logic [6:0]  free_count
);

  import zle_pkg::FREE_FIFO_DEPTH;
  import zle_pkg::CHUNK_W;
  import zle_pkg::PAGE_W;
  import zle_pkg::DICT_IDX_W;

  localparam logic [31:0] ID_VALUE = 32'h5A4C_0001;
  localparam logic [7:0] PLL_CFG_RESET = 8'h0E;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // fabric register words, haddr[3:2] at page 0x000
  localparam logic [1:0] WORD_ID = 2'd0;
  localparam logic [1:0] WORD_CORE_CTRL = 2'd1;
  localparam logic [1:0] WORD_PLL_CFG = 2'd2;
  localparam logic [1:0] WORD_STATUS = 2'd3;

  // core register words, haddr[5:2] at page 0x100
  localparam logic [3:0] WORD_CTRL = 4'd0;
  localparam logic [3:0] WORD_STATE = 4'd1;
  localparam logic [3:0] WORD_VT_BASE = 4'd2;
  localparam logic [3:0] WORD_CHUNK_BASE = 4'd3;
  localparam logic [3:0] WORD_VT_PAGES = 4'd4;
  localparam logic [3:0] WORD_CMD = 4'd5;
  localparam logic [3:0] WORD_DICT_INDEX = 4'd8;
  localparam logic [3:0] WORD_DICT_LO = 4'd9;
  localparam logic [3:0] WORD_DICT_HI = 4'd10;
  localparam logic [3:0] WORD_FREE_PUSH = 4'd12;
  localparam logic [3:0] WORD_FREE_COUNT = 4'd13;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND,
    BUS_LAUNCH,
    BUS_WAIT
  } bus_state_e;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_PERFORM,
    CORE_LOAD
  } core_state_e;

  // fabric side
  bus_state_e  bus_state;
  logic        access;
  logic        word_access;
  logic        fabric_page;
  logic        core_page;
  logic        core_mapped;
  logic        fabric_read_only;
  logic        core_read_only;
  logic        hold_forward;
  logic        pll_refused;
  logic        fabric_ok;
  logic        core_ok;
  logic        data_core;
  logic        data_write;
  logic [3:0]  data_word;
  logic        fabric_write_pending;
  logic        lock_status;
  logic [7:0]  pll_cfg_read;
  logic        core_released;
  logic        core_alive;
  logic        fabric_cross_rst_n;
  logic        launch;
  logic        request_toggle;
  logic        request_write;
  logic [3:0]  request_word;
  logic [31:0] request_wdata;
  logic        ack_sync;
  logic        response_ready;
  logic [31:0] response_rdata;

  // core side
  core_state_e core_state;
  logic        fabric_alive;
  logic        core_cross_rst_n;
  logic        request_sync;
  logic        request_seen;
  logic        take;
  logic        core_write;
  logic [3:0]  core_word;
  logic [31:0] core_wdata;
  logic        perform_write;
  logic        dict_hi_write;
  logic        dict_launch;
  logic        push_full;
  logic        complete;
  logic [31:0] read_value;
  logic        ack_toggle;
  logic [31:0] result_rdata;
  logic        result_error;
  logic [7:0]  dict_index;
  logic [31:0] dict_lo;
  logic [31:0] dict_hi;
  logic [3:0]  state_q;
  logic [6:0]  free_count_q;

  // reset and status synchronizers
  // The core half's own reset stage clears the fabric's copy. It falls with the
  // core reset, loss of lock included, without a core clock edge.
  zle_reset_sync #(
    .SCAN_BYPASS(1'b0)
  ) u_core_release_sync (
    .clk(hclk),
    .rst_n(regs_rst_n),
    .bypass(1'b0),
    .rst_n_sync(core_released)
  );

  // The copy can fall at any point of the hclk cycle. It is synchronized once more, so that
  // every bus state bit sees one value of core_alive.
  zle_sync u_core_alive_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(core_released),
    .q(core_alive)
  );

  zle_reset_sync #(
    .SCAN_BYPASS(1'b0)
  ) u_fabric_alive_sync (
    .clk(core_clk),
    .rst_n(fabric_rst_n),
    .bypass(1'b0),
    .rst_n_sync(fabric_alive)
  );

  // The lock status is cleared by the hresetn pin itself rather than its synchronized copy, so
  // that it is settled by the time the slave leaves a fabric reset and a core reset leaves it
  // standing.
  zle_sync u_lock_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(pll_lock),
    .q(lock_status)
  );

  assign fabric_cross_rst_n = fabric_rst_n & core_alive;
  assign core_cross_rst_n = regs_rst_n & fabric_alive;

  // address phase decode
  assign access = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_access = (ahb_hsize == SIZE_WORD) & (ahb_haddr[1:0] == 2'd0);
  assign fabric_page = ahb_haddr[11:4] == 8'h00;
  assign core_page = ahb_haddr[11:6] == 6'h04;

  always_comb begin
    case (ahb_haddr[5:2])
      WORD_CTRL,
      WORD_STATE,
      WORD_VT_BASE,
      WORD_CHUNK_BASE,
      WORD_VT_PAGES,
      WORD_CMD,
      WORD_DICT_INDEX,
      WORD_DICT_LO,
      WORD_DICT_HI,
      WORD_FREE_PUSH,
      WORD_FREE_COUNT: core_mapped = 1'b1;
      default: core_mapped = 1'b0;
    endcase
  end

  assign fabric_read_only = (ahb_haddr[3:2] == WORD_ID) | (ahb_haddr[3:2] == WORD_STATUS);
  assign core_read_only = (ahb_haddr[5:2] == WORD_STATE) | (ahb_haddr[5:2] == WORD_FREE_COUNT);

  // a PLL_CFG write may follow a CORE_CTRL write directly, so the hold bit comes from the
  // write data still in its data phase
  assign hold_forward = (fabric_write_pending & (data_word[1:0] == WORD_CORE_CTRL)) ? ahb_hwdata[0] : core_hold;
  assign pll_refused = ahb_hwrite & (ahb_haddr[3:2] == WORD_PLL_CFG) & ~hold_forward;

  assign fabric_ok = word_access & fabric_page & ~(ahb_hwrite & fabric_read_only) & ~pll_refused;
  assign core_ok = word_access & core_page & core_mapped & ~(ahb_hwrite & core_read_only) & core_alive;

  // bus state
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      bus_state <= BUS_IDLE;
      fabric_write_pending <= 1'b0;
      data_core <= 1'b0;
      data_word <= '0;
    end else begin
      fabric_write_pending <= 1'b0;
      case (bus_state)
        BUS_IDLE,
        BUS_ERROR_SECOND: begin
          if (access) begin
            data_core <= ~fabric_page;
            data_word <= ahb_haddr[5:2];
            if (fabric_ok) begin
              fabric_write_pending <= ahb_hwrite;
              bus_state <= BUS_IDLE;
            end else if (core_ok) begin
              bus_state <= BUS_LAUNCH;
            end else begin
              bus_state <= BUS_ERROR_FIRST;
            end
          end else begin
            bus_state <= BUS_IDLE;
          end
        end
        BUS_ERROR_FIRST: begin
          bus_state <= BUS_ERROR_SECOND;
        end
        BUS_LAUNCH: begin
          if (core_alive) begin
            bus_state <= BUS_WAIT;
          end else begin
            bus_state <= BUS_ERROR_FIRST;
          end
        end
        BUS_WAIT: begin
          if (!core_alive) begin
            bus_state <= BUS_ERROR_FIRST;
          end else if (response_ready) begin
            bus_state <= result_error ? BUS_ERROR_FIRST : BUS_IDLE;
          end
        end
        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (access & (bus_state == BUS_IDLE | bus_state == BUS_ERROR_SECOND)) begin
      data_write <= ahb_hwrite;
    end
  end

  // The bus state takes core_alive as data in more than one flip-flop, so core_alive may
  // change only just after an hclk edge, or while the slave is held in reset.
  always @(core_alive) begin
    assert (hclk || !hresetn || fabric_rst_n !== 1'b1);
  end

  // Ready is high while hresetn is low. Once the pin rises, ready stays low until the
  // synchronizer releases the slave, so that an access in the first cycle after a fabric reset
  // waits instead of being dropped.
  assign ahb_hreadyout = hresetn ? (fabric_rst_n & ((bus_state == BUS_IDLE) | (bus_state == BUS_ERROR_SECOND))) : 1'b1;
  assign ahb_hresp = ((bus_state == BUS_ERROR_FIRST) | (bus_state == BUS_ERROR_SECOND)) & fabric_rst_n;

  // fabric registers
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      core_hold <= 1'b0;
    end else if (fabric_write_pending & (data_word[1:0] == WORD_CORE_CTRL)) begin
      core_hold <= ahb_hwdata[0];
    end
  end

  // The PLL's copy sits beside the PLL and the read copy beside the read mux. Synthesis keeps
  // both, although they are equal.
  always_ff @(posedge hclk) begin
    if (!cfg_rst_n) begin
      pll_cfg <= PLL_CFG_RESET;
      pll_cfg_read <= PLL_CFG_RESET;
    end else if (fabric_write_pending & (data_word[1:0] == WORD_PLL_CFG)) begin
      pll_cfg <= ahb_hwdata[7:0];
      pll_cfg_read <= ahb_hwdata[7:0];
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = '0;
    if (data_core) begin
      ahb_hrdata = response_rdata;
    end else begin
      case (data_word[1:0])
        WORD_ID: ahb_hrdata = ID_VALUE;
        WORD_CORE_CTRL: ahb_hrdata[0] = core_hold;
        WORD_PLL_CFG: ahb_hrdata[7:0] = pll_cfg_read;
        WORD_STATUS: ahb_hrdata[1:0] = {core_alive, lock_status};
      endcase
    end
  end

  // crossing, fabric half
  assign launch = (bus_state == BUS_LAUNCH) & core_alive;

  always_ff @(posedge hclk) begin
    if (!fabric_cross_rst_n) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      request_write <= data_write;
      request_word <= data_word;
      request_wdata <= ahb_hwdata;
    end
  end

  zle_sync u_ack_sync (
    .clk(hclk),
    .rst_n(fabric_cross_rst_n),
    .d(ack_toggle),
    .q(ack_sync)
  );

  assign response_ready = ack_sync == request_toggle;

  always_ff @(posedge hclk) begin
    if ((bus_state == BUS_WAIT) & core_alive & response_ready) begin
      response_rdata <= result_rdata;
    end
  end

  // crossing, core half
  zle_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_cross_rst_n),
    .d(request_toggle),
    .q(request_sync)
  );

  assign take = (core_state == CORE_IDLE) & (request_sync != request_seen);

  always_ff @(posedge core_clk) begin
    if (take) begin
      core_write <= request_write;
      core_word <= request_word;
      core_wdata <= request_wdata;
    end
  end

  assign perform_write = (core_state == CORE_PERFORM) & core_write;
  assign dict_hi_write = perform_write & (core_word == WORD_DICT_HI);
  assign dict_launch = dict_hi_write & ~dict_load_valid;
  assign push_full = free_count_q >= 7'(FREE_FIFO_DEPTH);

  // a dictionary load is complete once its valid has fallen, so that the hub's ready reaches
  // only that one register
  assign complete = ((core_state == CORE_PERFORM) & ~dict_hi_write) | ((core_state == CORE_LOAD) & ~dict_load_valid);

  always_ff @(posedge core_clk) begin
    if (!core_cross_rst_n) begin
      core_state <= CORE_IDLE;
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
      flush_start <= 1'b0;
      clear_start <= 1'b0;
      free_push_valid <= 1'b0;
    end else begin
      flush_start <= perform_write & (core_word == WORD_CMD) & core_wdata[0] & ~state_q[1];
      clear_start <= perform_write & (core_word == WORD_CMD) & core_wdata[1] & ~state_q[2];
      free_push_valid <= perform_write & (core_word == WORD_FREE_PUSH) & ~push_full;
      case (core_state)
        CORE_IDLE: begin
          if (take) begin
            request_seen <= request_sync;
            core_state <= CORE_PERFORM;
          end
        end
        CORE_PERFORM: begin
          if (dict_launch) begin
            core_state <= CORE_LOAD;
          end else if (complete) begin
            ack_toggle <= request_seen;
            core_state <= CORE_IDLE;
          end
        end
        CORE_LOAD: begin
          if (complete) begin
            ack_toggle <= request_seen;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // status from the units, registered beside the read mux
  // A count seen a few cycles late is safe, because the next push reaches the core half only
  // after a round trip through the crossing.
  always_ff @(posedge core_clk) begin
    state_q <= {idle, clear_busy, flush_busy, sweep_busy};
    free_count_q <= free_count;
  end

  // read data and result
  always_comb begin
    read_value = '0;
    case (core_word)
      WORD_CTRL: read_value[0] = host_enable;
      WORD_STATE: read_value[3:0] = state_q;
      WORD_VT_BASE: read_value[27:0] = vt_base;
      WORD_CHUNK_BASE: read_value[27:0] = chunk_base;
      WORD_VT_PAGES: read_value[27:0] = vt_pages;
      WORD_DICT_INDEX: read_value[7:0] = dict_index;
      WORD_DICT_LO: read_value = dict_lo;
      WORD_DICT_HI: read_value = dict_hi;
      WORD_FREE_COUNT: read_value[6:0] = free_count_q;
      default: begin
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (complete) begin
      result_rdata <= read_value;
      result_error <= core_write & (core_word == WORD_FREE_PUSH) & push_full;
    end
  end

  always_ff @(posedge core_clk) begin
    if (perform_write & (core_word == WORD_FREE_PUSH)) begin
      free_push_chunk <= core_wdata[CHUNK_W-1:0];
    end
  end

  // core registers
  always_ff @(posedge core_clk) begin
    if (!regs_rst_n) begin
      host_enable <= 1'b0;
      vt_base <= '0;
      chunk_base <= '0;
      vt_pages <= '0;
      dict_index <= '0;
      dict_lo <= '0;
      dict_hi <= '0;
    end else if (perform_write) begin
      case (core_word)
        WORD_CTRL: host_enable <= core_wdata[0];
        WORD_VT_BASE: vt_base <= core_wdata[PAGE_W-1:0];
        WORD_CHUNK_BASE: chunk_base <= core_wdata[PAGE_W-1:0];
        WORD_VT_PAGES: vt_pages <= core_wdata[PAGE_W-1:0];
        WORD_DICT_INDEX: dict_index <= core_wdata[DICT_IDX_W-1:0];
        WORD_DICT_LO: dict_lo <= core_wdata;
        WORD_DICT_HI: begin
          if (dict_launch) begin
            dict_hi <= core_wdata;
            dict_index <= dict_index + 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // dictionary load, held until taken
  // only the core reset cancels an offered load, so a fabric reset never drops valid without
  // a transfer
  always_ff @(posedge core_clk) begin
    if (!regs_rst_n) begin
      dict_load_valid <= 1'b0;
    end else if (dict_launch) begin
      dict_load_valid <= 1'b1;
    end else if (dict_load_ready) begin
      dict_load_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (dict_launch) begin
      dict_load_index <= dict_index;
      dict_load_value <= {core_wdata, dict_lo};
    end
  end

endmodule
