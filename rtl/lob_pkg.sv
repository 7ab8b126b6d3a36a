// ============================================================================
// lob_pkg.sv : shared widths, records and stream formats
// ============================================================================

package lob_pkg;

  // ==========================================================================
  // Book geometry
  // ==========================================================================
  localparam int SLOT_W    = 5;
  localparam int TICK_W    = 12;
  localparam int TICKS     = 4096;
  localparam int WIN_TICKS = 512;
  localparam int LEVELS    = 10;
  localparam int SPARES    = 2;
  localparam int QTY_W     = 32;
  localparam int SEQ_W     = 64;
  localparam int PRICE_W   = 64;
  localparam int STAMP_W   = 17;
  localparam int TAG_W     = 16;
  localparam int SRAM_AW   = 19;

  // ==========================================================================
  // Book time stamps
  // ==========================================================================
  // A message entry keeps the low STAMP_LOW_W bits of its stamp, and the line
  // FIFO rebuilds the rest from the stamp of the datagram's header. Latencies
  // read from LATENCY_LIMIT up are reported as LATENCY_LIMIT.
  localparam int STAMP_LOW_W   = 9;
  localparam int STAMP_AGED    = 1 << (STAMP_W - 2);
  localparam int LATENCY_LIMIT = STAMP_AGED - 1;

  typedef logic [STAMP_W-1:0] stamp_t;

  // ==========================================================================
  // Feed message types
  // ==========================================================================
  localparam logic [2:0] MT_INVALID   = 3'd0;
  localparam logic [2:0] MT_ADD       = 3'd1;
  localparam logic [2:0] MT_REDUCE    = 3'd2;
  localparam logic [2:0] MT_REFRESH   = 3'd3;
  localparam logic [2:0] MT_HEARTBEAT = 3'd4;

  localparam int FLAG_BEGIN = 0;
  localparam int FLAG_END   = 1;

  // ==========================================================================
  // Line FIFO entry, receive parser to arbiter (144 bits)
  // ==========================================================================
  typedef struct packed {
    logic                 header;     // 1
    logic [SEQ_W-1:0]     seq;        // first message of the datagram
    logic [5:0]           count;      // 0..45
    logic [STAMP_W-1:0]   stamp;      // book time of the header
    logic [72-STAMP_W:0]  unused;
  } line_header_t;

  typedef struct packed {
    logic                   header;     // 0
    logic [2:0]             mtype;
    logic                   side;
    logic [1:0]             flags;
    logic [31:0]            instrument;
    logic [PRICE_W-1:0]     price;
    logic [QTY_W-1:0]       qty;
    logic [STAMP_LOW_W-1:0] stamp;      // low bits of the book time
  } line_message_t;

  typedef logic [143:0] line_entry_t;

  // ==========================================================================
  // Segment stream, arbiter to decoder
  // ==========================================================================
  typedef struct packed {
    logic                 gap;        // gap marker, message fields unused
    logic [SEQ_W-1:0]     seq;
    logic [2:0]           mtype;
    logic                 side;
    logic [1:0]           flags;
    logic [31:0]          instrument;
    logic [PRICE_W-1:0]   price;
    logic [QTY_W-1:0]     qty;
    logic [STAMP_W-1:0]   stamp;
  } seg_msg_t;

  // ==========================================================================
  // Engine command, decoder to both engines of a segment
  // ==========================================================================
  typedef enum logic [2:0] {
    OP_NONE   = 3'd0,   // sequence advance, refresh flags only
    OP_ADD    = 3'd1,
    OP_REDUCE = 3'd2,
    OP_SET    = 3'd3,   // level refresh, zero empties the level
    OP_GAP    = 3'd4,   // every ladder of the segment stale and dirty
    OP_CLEAR  = 3'd5    // table commit: clear both sides of one slot
  } eng_op_t;

  typedef struct packed {
    eng_op_t              op;
    logic                 seq_valid;  // 0 for OP_CLEAR
    logic [SEQ_W-1:0]     seq;
    logic                 slot_valid;
    logic [SLOT_W-1:0]    slot;
    logic                 side;
    logic [TICK_W-1:0]    tick;
    logic [QTY_W-1:0]     qty;
    logic                 refresh_begin;
    logic                 refresh_end;
    logic [STAMP_W-1:0]   stamp;
  } eng_cmd_t;

  // ==========================================================================
  // Side record, engine commit to record store (444 bits)
  // ==========================================================================
  typedef struct packed {
    logic [TICK_W-1:0]    tick;
    logic [QTY_W-1:0]     qty;
  } level_t;

  typedef struct packed {
    logic [3:0]           count;
    level_t [LEVELS-1:0]  level;      // level[0] is the best
  } side_record_t;

  // ==========================================================================
  // Register bus, target side of each domain
  // ==========================================================================
  localparam int REG_AW = 12;

  localparam logic [3:0] RD_BRIDGE = 4'h0;
  localparam logic [3:0] RD_SEG0   = 4'h1;
  localparam logic [3:0] RD_SEG1   = 4'h2;
  localparam logic [3:0] RD_BOOK   = 4'h3;
  localparam logic [3:0] RD_RX0    = 4'h4;
  localparam logic [3:0] RD_SRAM   = 4'h8;
  localparam logic [3:0] RD_TX     = 4'h9;

endpackage
