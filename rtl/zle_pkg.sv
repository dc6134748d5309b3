package zle_pkg;

  // sizing
  localparam int SLICE_ENTRIES = 40;
  localparam int SLICES = 8;
  localparam int RD_CREDITS = SLICE_ENTRIES / 2;
  localparam int WR_CREDITS = SLICE_ENTRIES / 2;
  localparam int RSP_CREDITS = 4;
  localparam int MREQ_CREDITS = 4;
  localparam int MEDIA_CREDITS = 16;
  localparam int WBUF_ENTRIES = 16;
  localparam int FREE_FIFO_DEPTH = 64;
  localparam int SCAN_CHAINS_SLICE = 4;
  localparam int SCAN_CHAINS_TOP_CORE = 3;
  localparam int SCAN_CHAINS = SLICES * SCAN_CHAINS_SLICE + SCAN_CHAINS_TOP_CORE + 1;

  // host address fields, as bits of the 34-bit line address (byte address [39:6])
  localparam int LINE_ADDR_W = 34;
  localparam int HOST_TAG_W = 12;
  localparam int LINE_W = 6;
  localparam int SLICE_SEL_LO = 6;
  localparam int SLICE_SEL_W = 3;
  localparam int SET_LO = 9;
  localparam int SET_W = 8;
  localparam int VTAG_LO = 17;
  localparam int VTAG_W = 17;
  localparam int PAGE_W = 28;

  // slice request address: {vector tag, set, line}
  localparam int SLICE_PAGE_W = VTAG_W + SET_W;
  localparam int SLICE_ADDR_W = SLICE_PAGE_W + LINE_W;

  // vector and dictionary
  localparam int PLANE_W = 128;
  localparam int META_W = 64;
  localparam int VALUE_W = 64;
  localparam int DICT_IDX_W = 8;
  localparam int CHUNK_W = 24;
  localparam int WBUF_IDX_W = $clog2(WBUF_ENTRIES);
  localparam int ENTRY_IDX_W = $clog2(SLICE_ENTRIES);
  localparam int ID_W = 6;

  // meta word fields
  localparam int META_VALID = 0;
  localparam int META_DIRTY = 1;
  localparam int META_FILL_PENDING = 2;
  localparam int META_CHUNK_REQUESTED = 3;
  localparam int META_CHUNK_VALID = 4;
  localparam int META_DICT_VALID = 5;
  localparam int META_AGE_LO = 6;
  localparam int META_AGE_W = 2;
  localparam int META_TAG_LO = 8;
  localparam int META_CHUNK_LO = 25;
  localparam int META_DICT_LO = 49;

  // media vector word, bits [191:0] of the 512-bit table line
  localparam int MVEC_NONZERO_LO = 0;
  localparam int MVEC_PATTERN_LO = 64;
  localparam int MVEC_CHUNK_LO = 128;
  localparam int MVEC_CHUNK_VALID = 152;
  localparam int MVEC_DICT_LO = 153;
  localparam int MVEC_DICT_VALID = 161;
  localparam int VEC_BEATS = 3;

  // media ports
  localparam int MEDIA_TAG_W = 24;
  localparam int DATA_W = 512;

  // write lane operations
  typedef enum logic [2:0] {
    WR_ZERO   = 3'd0,
    WR_REAL   = 3'd1,
    WR_REPEAT = 3'd2,
    WR_DICT   = 3'd4,
    WR_FLUSH  = 3'd5
  } wr_op_e;

  // slice response kinds
  typedef enum logic [1:0] {
    RSP_WRITE_DONE   = 2'd0,
    RSP_READ_ZERO    = 2'd1,
    RSP_READ_PATTERN = 2'd2,
    RSP_FLUSH_DONE   = 2'd3
  } rsp_kind_e;

  // A slice answers a dictionary load with RSP_FLUSH_DONE and this tag, which the hub
  // gives the load's first beat. The flush's own answer carries tag 0.
  localparam logic [HOST_TAG_W-1:0] DICT_DONE_TAG = HOST_TAG_W'(1);

  // slice media requests
  typedef enum logic [2:0] {
    MREQ_LINE_READ    = 3'd0,
    MREQ_LINE_WRITE   = 3'd1,
    MREQ_LINE_REPEAT  = 3'd2,
    MREQ_VEC_READ     = 3'd3,
    MREQ_VEC_WRITE    = 3'd4,
    MREQ_CHUNK        = 3'd5
  } mreq_kind_e;

  // slice media responses
  typedef enum logic [2:0] {
    MRSP_LINE_READ_DONE = 3'd0,
    MRSP_LINE_WRITE_ACK = 3'd1,
    MRSP_VEC_BEAT       = 3'd2,
    MRSP_VEC_WRITE_ACK  = 3'd3,
    MRSP_CHUNK_GRANT    = 3'd4
  } mrsp_kind_e;

endpackage
