// ============================================================================
// latency_monitor.sv : book time and commit latency histogram
// ============================================================================

module latency_monitor
  import lob_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  output logic [STAMP_W-1:0]      book_time,
  output logic [STAMP_W-1:0]      book_time_gray,

  input  logic [3:0]              trace_commit,
  input  logic [3:0][STAMP_W-1:0] trace_commit_stamp,
  input  logic [6:0]              dirty_pending,

  input  logic                    reg_stb,
  input  logic                    reg_we,
  input  logic [REG_AW-1:0]       reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata
);

  localparam int BINS        = 64;
  localparam int QUEUE_DEPTH = 4;
  localparam int LATENCY_W   = STAMP_W - 2;

  // ==========================================================================
  // Book time
  // ==========================================================================
  // Free running with no reset, so the gray code never takes a step of more
  // than one bit while a receive line is sampling it.
  logic [STAMP_W-1:0] time_next;

  assign time_next = book_time + 1'b1;

  initial begin
    book_time      = '0;
    book_time_gray = '0;
  end

  always_ff @(posedge clk) begin
    book_time      <= time_next;
    book_time_gray <= time_next ^ (time_next >> 1);
  end

  // ==========================================================================
  // Commit queues
  // ==========================================================================
  // One queue per engine takes the latency of each commit in the cycle it
  // arrives. The histogram serves one event a cycle in turn, which leaves
  // room for register accesses, so nothing is lost while each engine commits
  // at most once every five cycles. A commit that finds its queue full is not
  // counted. A latency above LATENCY_LIMIT is taken as LATENCY_LIMIT, and the
  // line FIFOs keep every stamp young enough for that to hold.
  typedef struct packed {
    logic [LATENCY_W-1:0] latency;
    logic [5:0]           bin;
  } event_t;

  logic [3:0]         queue_ready;
  logic [3:0]         queue_pop;
  event_t [3:0]       queue_head;

  for (genvar e = 0; e < 4; e++) begin : g_queue
    event_t             entry [QUEUE_DEPTH];
    event_t             arriving;
    logic [STAMP_W-1:0] age;
    logic [2:0]         wr;
    logic [2:0]         rd;

    always_comb begin
      age              = book_time - trace_commit_stamp[e];
      arriving.latency = age > STAMP_W'(LATENCY_LIMIT)
                       ? LATENCY_W'(LATENCY_LIMIT) : age[LATENCY_W-1:0];
      arriving.bin     = age >= STAMP_W'(BINS - 1) ? 6'(BINS - 1) : age[5:0];
    end

    always_ff @(posedge clk) begin
      if (trace_commit[e] && (wr - rd) != 3'(QUEUE_DEPTH)) begin
        entry[wr[1:0]] <= arriving;
        wr             <= wr + 3'd1;
      end
      if (queue_pop[e])
        rd <= rd + 3'd1;
      if (rst) begin
        wr <= '0;
        rd <= '0;
      end
    end

    assign queue_ready[e] = wr != rd;
    assign queue_head[e]  = entry[rd[1:0]];
  end

  // ==========================================================================
  // Register decode
  // ==========================================================================
  logic scalar_addr;
  logic bin_addr;
  logic bin_read;
  logic bin_clear;

  assign scalar_addr = reg_addr[11:2] == 10'h000 && reg_addr[1:0] != 2'd3;
  assign bin_addr    = reg_addr[11:6] == 6'b0001_00;
  assign bin_read    = reg_stb && !reg_we && bin_addr;
  assign bin_clear   = reg_stb && reg_we && bin_addr;

  // ==========================================================================
  // Event pick
  // ==========================================================================
  // The queues are served in turn into one register ahead of the histogram
  logic                 pick_valid;
  logic                 pick_taken;
  logic [LATENCY_W-1:0] pick_latency;
  logic [5:0]           pick_bin;
  logic [1:0]           turn;
  logic [1:0]           next_engine;
  event_t               next_event;

  assign next_event = queue_head[next_engine];

  always_comb begin
    next_engine = turn;
    for (int step = 3; step >= 0; step--)
      if (queue_ready[2'(turn + 2'(step) + 2'd1)])
        next_engine = 2'(turn + 2'(step) + 2'd1);
    queue_pop = '0;
    if ((!pick_valid || pick_taken) && queue_ready[next_engine])
      queue_pop[next_engine] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (pick_taken)
      pick_valid <= 1'b0;
    if (|queue_pop) begin
      turn         <= next_engine;
      pick_valid   <= 1'b1;
      pick_latency <= next_event.latency;
      pick_bin     <= next_event.bin;
    end
    if (rst) begin
      turn       <= '0;
      pick_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Operation select
  // ==========================================================================
  // Register access first, then the sweep that empties every bin after a
  // reset, then the picked event
  typedef enum logic [1:0] {
    OP_INCREMENT,
    OP_CLEAR_BIN,
    OP_READ_BIN
  } op_kind_t;

  logic [6:0]           sweep_count;
  logic                 sweeping;

  logic                 op_valid;
  op_kind_t             op_kind;
  logic [5:0]           op_bin;
  logic [LATENCY_W-1:0] op_latency;

  assign sweeping = sweep_count < 7'(BINS);

  always_comb begin
    op_valid   = 1'b0;
    op_kind    = OP_INCREMENT;
    op_bin     = pick_bin;
    op_latency = pick_latency;
    pick_taken = 1'b0;

    if (bin_read || bin_clear) begin
      op_valid = 1'b1;
      op_kind  = OP_CLEAR_BIN;
      op_bin   = reg_addr[5:0];
      if (bin_read)
        op_kind = OP_READ_BIN;
    end else if (sweeping) begin
      op_valid = 1'b1;
      op_kind  = OP_CLEAR_BIN;
      op_bin   = sweep_count[5:0];
    end else if (pick_valid && !rst) begin
      op_valid   = 1'b1;
      pick_taken = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((sweeping && !bin_read && !bin_clear) || sweep_count == 7'(BINS))
      sweep_count <= sweep_count + 7'd1;
    if (rst)
      sweep_count <= '0;
  end

  // ==========================================================================
  // Histogram store
  // ==========================================================================
  (* ram_style = "block", no_rw_check *)
  logic [31:0] histogram [BINS];
  logic        write_enable;
  logic [5:0]  write_bin;
  logic [31:0] write_value;
  logic [31:0] read_value;

  initial
    for (int i = 0; i < BINS; i++)
      histogram[i] = '0;

  always_ff @(posedge clk) begin
    if (write_enable)
      histogram[write_bin] <= write_value;
    read_value <= histogram[op_bin];
  end

  // ==========================================================================
  // Read-modify-write pipeline
  // ==========================================================================
  // A bin read in the cycle of a write to it, or one cycle before, misses
  // that write, so its value is taken from the last two writes instead. A
  // register read of a bin that the sweep has not yet written returns zero.
  logic                 s1_valid;
  op_kind_t             s1_kind;
  logic [5:0]           s1_bin;
  logic [LATENCY_W-1:0] s1_latency;
  logic                 s1_zero;
  logic                 s1_from_last;

  logic                 s2_valid;
  op_kind_t             s2_kind;
  logic [5:0]           s2_bin;
  logic [LATENCY_W-1:0] s2_latency;
  logic [31:0]          s2_stored;
  logic                 s2_from_last;
  logic                 s2_from_older;

  logic                 last_valid;
  logic [5:0]           last_bin;
  logic [31:0]          last_value;
  logic [31:0]          older_value;

  logic                 s2_writes;
  logic [31:0]          s2_base;

  assign s2_writes = s2_valid && s2_kind != OP_READ_BIN;
  assign s2_base   = s2_from_last ? last_value : s2_from_older ? older_value : s2_stored;

  assign write_enable = s2_writes && !rst;
  assign write_bin    = s2_bin;
  assign write_value  = s2_kind == OP_INCREMENT ? s2_base + 32'd1 : '0;

  always_ff @(posedge clk) begin
    s1_valid     <= op_valid;
    s1_kind      <= op_kind;
    s1_bin       <= op_bin;
    s1_latency   <= op_latency;
    s1_zero      <= sweep_count <= 7'(BINS) && 7'(op_bin) + 7'd1 >= sweep_count;
    s1_from_last <= s2_writes && s2_bin == op_bin;

    s2_valid      <= s1_valid;
    s2_kind       <= s1_kind;
    s2_bin        <= s1_bin;
    s2_latency    <= s1_latency;
    s2_stored     <= read_value;
    s2_from_last  <= s2_writes && s2_bin == s1_bin;
    s2_from_older <= last_valid && last_bin == s1_bin;

    last_valid  <= write_enable;
    last_bin    <= write_bin;
    last_value  <= write_value;
    older_value <= last_value;

    if (rst) begin
      s1_valid    <= 1'b0;
      s2_valid    <= 1'b0;
      last_valid  <= 1'b0;
    end
  end

  // ==========================================================================
  // Maximum and count
  // ==========================================================================
  logic [LATENCY_W-1:0] latency_max;
  logic [31:0]          latency_count;
  logic [6:0]           dirty_count;

  always_ff @(posedge clk) begin
    dirty_count <= dirty_pending;

    if (s2_valid && s2_kind == OP_INCREMENT) begin
      latency_count <= latency_count + 32'd1;
      if (s2_latency > latency_max)
        latency_max <= s2_latency;
    end

    if (reg_stb && reg_we && reg_addr == 12'h000)
      latency_max <= '0;
    if (reg_stb && reg_we && reg_addr == 12'h001)
      latency_count <= '0;

    if (rst) begin
      latency_max   <= '0;
      latency_count <= '0;
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================
  logic [31:0] scalar_data;
  logic [31:0] bin_data;

  always_ff @(posedge clk) begin
    scalar_data <= '0;
    if (reg_stb && !reg_we && scalar_addr)
      case (reg_addr[1:0])
        2'd0:    scalar_data <= 32'(latency_max);
        2'd1:    scalar_data <= latency_count;
        default: scalar_data <= 32'(dirty_count);
      endcase
  end

  always_comb begin
    bin_data = s1_from_last ? last_value : read_value;
    if (s1_zero)
      bin_data = '0;
  end

  assign reg_rdata = s1_valid && s1_kind == OP_READ_BIN ? bin_data : scalar_data;

endmodule
