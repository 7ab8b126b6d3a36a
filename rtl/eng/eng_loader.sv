// ============================================================================
// eng_loader.sv : recenter loader and window fills in flight
// ============================================================================

module eng_loader
  import lob_pkg::*;
#(
  parameter int SLOTS = 24
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          flush,

  input  logic                          job_set,
  input  logic [SLOT_W-1:0]             job_ladder,
  input  logic [TICK_W-1:0]             job_low,
  input  logic [TICK_W-1:0]             job_high,
  input  logic                          job_cancel,
  input  logic [SLOT_W-1:0]             cancel_ladder,
  output logic [SLOTS-1:0]              job_open,

  output logic                          sum_req,
  output logic [SLOT_W-1:0]             sum_addr,
  input  logic                          sum_grant,
  input  logic [63:0]                   sum_row,
  input  logic [SLOTS-1:0]              sum_valid,

  output logic                          bm_req,
  output logic [SLOT_W-1:0]             bm_ladder,
  output logic [5:0]                    bm_group,
  input  logic                          bm_grant,
  input  logic [63:0]                   bm_word,

  input  logic                          hold,
  output logic                          f_valid,
  input  logic                          f_ready,
  output logic [16:0]                   f_addr,
  output logic [TAG_W-1:0]              f_tag,
  input  logic                          f_rsp_valid,
  input  logic [QTY_W-1:0]              f_rsp_data,
  input  logic [TAG_W-1:0]              f_rsp_tag,
  input  logic                          f_rsp_parity_error,
  output logic                          parity_event,
  output logic [SLOT_W-1:0]             parity_ladder,

  input  logic                          void_tick,
  input  logic [SLOT_W-1:0]             void_tick_ladder,
  input  logic [TICK_W-1:0]             void_tick_value,
  input  logic                          void_ladder,
  input  logic [SLOT_W-1:0]             void_ladder_index,

  output logic                          win_req,
  output logic [SLOT_W-1:0]             win_ladder,
  output logic [8:0]                    win_slot,
  output logic [2:0]                    win_tag,
  output logic [QTY_W-1:0]              win_qty,
  input  logic                          win_grant
);

  localparam int LIST   = 4;
  localparam int LIST_W = $clog2(LIST);
  localparam int JOBS   = 8;
  localparam int JOB_W  = $clog2(JOBS);

  // ==========================================================================
  // Jobs
  // ==========================================================================
  // Jobs wait in a queue of eight in distributed RAM. A job is stale once
  // its ladder has recentered again, because the newer job covers it, and a
  // stale job is skipped. Each queue place keeps its ladder in registers so
  // that a recenter marks every older job of that ladder at once. The marks
  // take the place of a ladder epoch and cannot wrap. A ladder's open bit
  // stays set until its latest job is done, and a recenter of an open ladder
  // loads the whole window. A job that finds the queue full is dropped,
  // which leaves its ticks on the SRAM path and its ladder open.
  typedef struct packed {
    logic [SLOT_W-1:0]  ladder;
    logic [TICK_W-1:0]  low;
    logic [TICK_W-1:0]  high;
  } job_t;

  typedef enum logic [3:0] {
    A_IDLE,
    A_PICK,
    A_START,
    A_SUMMARY,
    A_TEST,
    A_GROUP,
    A_WORD,
    A_SCAN,
    A_NEXT
  } state_t;

  logic [JOB_W:0]                job_write;
  logic [JOB_W:0]                job_read;
  logic                          job_push;
  logic                          job_waiting;
  job_t                          job_head;
  job_t                          job_next;
  logic [JOBS-1:0][SLOT_W-1:0]   queue_ladder;
  logic [JOBS-1:0]               queue_stale;
  logic                          job_stale;
  logic                          stale_now;
  logic                          job_live;
  logic [SLOTS-1:0]              open;

  (* fsm_encoding = "one-hot" *)
  state_t                        state;
  logic [TICK_W-1:0]             cursor;
  logic [63:0]                   summary;
  logic                          summary_valid;
  logic [63:0]                   word;
  logic                          word_empty;
  logic                          wanted;
  logic [5:0]                    position;
  logic                          last_group;
  logic [2:0]                    word_due;
  logic                          replaced;
  logic                          allocate;

  assign job_push    = job_set && job_write - job_read != (JOB_W+1)'(JOBS);
  assign job_waiting = job_write != job_read;
  assign job_open    = open;
  assign stale_now   = job_stale || (void_ladder && void_ladder_index == job_next.ladder);

  eng_lutram #(
    .WIDTH ($bits(job_t)),
    .DEPTH (JOBS)
  ) u_jobs (
    .clk     (clk),
    .wr_en   (job_push),
    .wr_addr (job_write[JOB_W-1:0]),
    .wr_data ({job_ladder, job_low, job_high}),
    .rd_addr (job_read[JOB_W-1:0]),
    .rd_data (job_head)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < JOBS; i++)
      if (void_ladder && void_ladder_index == queue_ladder[i])
        queue_stale[i] <= 1'b1;
    if (job_push) begin
      queue_ladder[job_write[JOB_W-1:0]] <= job_ladder;
      queue_stale[job_write[JOB_W-1:0]]  <= 1'b0;
    end
  end

  // A new job or a clear of the active ladder stops the scan a cycle later.
  // A fill taken in that cycle is voided by the recenter or the clear.
  always_ff @(posedge clk)
    replaced <= state != A_IDLE && ((job_set && job_ladder == job_next.ladder)
                                   || (job_cancel && cancel_ladder == job_next.ladder));

  always_ff @(posedge clk) begin
    if (job_push)
      job_write <= job_write + 1'b1;
    if (state == A_IDLE && job_waiting)
      job_read <= job_read + 1'b1;

    // A void of the ladder in this cycle is its job_set, whose set below
    // wins, so job_stale alone gates the clear.
    if (state == A_NEXT && last_group && !job_stale)
      open[job_next.ladder] <= 1'b0;
    if (job_cancel)
      open[cancel_ladder] <= 1'b0;
    if (job_set)
      open[job_ladder] <= 1'b1;

    if (rst || flush) begin
      job_write <= '0;
      job_read  <= '0;
      open      <= '0;
    end
  end

  // ==========================================================================
  // Scan of the covered range
  // ==========================================================================
  // Groups whose summary bit is clear hold no level and are skipped. The
  // rest are read and scanned one tick a cycle from bit 0, and only occupied
  // ticks inside the range are fetched, because a word that was never
  // written may fail its parity. The scan of the last group ends at the
  // range's last tick.
  logic [TICK_W-1:0] scan_tick;
  logic              group_live;
  logic              in_range;
  logic              range_end;
  logic              stepped;

  assign sum_req   = state == A_SUMMARY;
  assign sum_addr  = job_next.ladder;
  assign bm_req    = state == A_GROUP && group_live;
  assign bm_ladder = job_next.ladder;
  assign bm_group  = cursor[11:6];

  assign scan_tick = {cursor[11:6], position};
  assign stepped   = !wanted || allocate;

  // The range compares are registered flags for the tick under test, which
  // keeps them off the shift enable. last_group trails the cursor by a
  // cycle, and every cursor move is followed by SUMMARY or TEST, which do
  // not read it.
  always_ff @(posedge clk) begin
    group_live <= summary[cursor[11:6]] && summary_valid;
    last_group <= cursor[11:6] == job_next.high[11:6];
  end

  always_ff @(posedge clk) begin
    word_due <= {word_due[1:0], bm_req && bm_grant};

    job_stale <= stale_now;

    case (state)
      A_IDLE:
        if (job_waiting) begin
          job_next  <= job_head;
          job_stale <= queue_stale[job_read[JOB_W-1:0]]
                    || (void_ladder && void_ladder_index == job_head.ladder);
          state     <= A_PICK;
        end

      A_PICK: begin
        job_live <= !stale_now;
        state    <= A_START;
      end

      // a job whose ladder has recentered since is skipped
      A_START:
        if (job_live) begin
          cursor <= job_next.low;
          state  <= A_SUMMARY;
        end else begin
          state <= A_IDLE;
        end

      A_SUMMARY:
        if (sum_grant) begin
          summary       <= sum_row;
          summary_valid <= sum_valid[job_next.ladder];
          state         <= A_TEST;
        end

      // the group's summary bit is taken a cycle after the cursor moves
      A_TEST: state <= A_GROUP;

      A_GROUP:
        if (!group_live)
          state <= A_NEXT;
        else if (bm_grant)
          state <= A_WORD;

      // The emptiness of the word and the fetch of its bit 0 are kept a
      // step ahead of the shift. The shift registers also move in the cycle
      // that leaves SCAN, which keeps the exit test off their enables, and
      // nothing reads them again before the next word is loaded.
      A_WORD:
        if (word_due[2]) begin
          word       <= bm_word;
          word_empty <= bm_word == '0;
          wanted     <= bm_word[0] && cursor[5:0] == '0;
          position   <= '0;
          in_range   <= cursor[5:0] == '0;
          range_end  <= last_group && job_next.high[5:0] == '0;
          state      <= A_SCAN;
        end

      A_SCAN: begin
        if (word_empty || (stepped && range_end))
          state <= A_NEXT;
        if (stepped) begin
          word       <= word >> 1;
          word_empty <= word[63:1] == '0;
          wanted     <= word[1] && (in_range || position + 1'b1 == cursor[5:0]);
          position   <= position + 1'b1;
          in_range   <= in_range || position + 1'b1 == cursor[5:0];
          range_end  <= last_group && position + 1'b1 == job_next.high[5:0];
        end
      end

      A_NEXT:
        if (last_group) begin
          state <= A_IDLE;
        end else begin
          cursor <= {cursor[11:6] + 1'b1, 6'd0};
          state  <= A_TEST;
        end

      default: state <= A_IDLE;
    endcase

    if (rst || flush || replaced) begin
      state    <= A_IDLE;
      word_due <= '0;
    end
  end

  // ==========================================================================
  // Fills in flight
  // ==========================================================================
  // An in-order list of four fills. The fill port tag is the list index, so
  // the responses need not be matched, and their data wait in distributed
  // RAM. A message write to the same tick or a recenter of the ladder voids
  // an entry, as does a recenter between the job's start and the entry,
  // and the head is written into the window only if it is still valid.
  // A response with a parity error voids its entry too, so the slot keeps
  // its old tag and the tick stays on the SRAM path.
  logic [LIST-1:0]                 entry_valid;
  logic [LIST-1:0]                 entry_void;
  logic [LIST-1:0]                 entry_cleared;
  logic [LIST-1:0]                 entry_ready;
  logic [LIST-1:0][SLOT_W-1:0]     entry_ladder;
  logic [LIST-1:0][TICK_W-1:0]     entry_tick;
  logic [LIST-1:0]                 void_hit;
  logic [LIST_W:0]                 write_index;
  logic [LIST_W:0]                 read_index;
  logic [LIST_W-1:0]               head;
  logic [QTY_W-1:0]                head_data;
  logic                            list_full;
  logic                            head_drop;
  logic                            head_ready;
  logic [SLOT_W-1:0]               head_ladder;
  logic [TICK_W-1:0]               head_tick;
  logic                            scan_void;

  // The response comes straight from a block RAM far away, so it is
  // registered here before it writes the list or is looked up in it. A
  // response taken in a flush is dropped, as the list it belongs to is.
  logic                            rsp_valid;
  logic [QTY_W-1:0]                rsp_data;
  logic [LIST_W-1:0]               rsp_index;
  logic                            rsp_parity;

  always_ff @(posedge clk) begin
    rsp_valid  <= f_rsp_valid && !flush && !rst;
    rsp_data   <= f_rsp_data;
    rsp_index  <= f_rsp_tag[LIST_W-1:0];
    rsp_parity <= f_rsp_parity_error;
  end

  always_comb begin
    for (int i = 0; i < LIST; i++)
      void_hit[i] = (void_tick && void_tick_ladder == entry_ladder[i] && void_tick_value == entry_tick[i])
                 || (void_ladder && void_ladder_index == entry_ladder[i])
                 || (job_cancel && cancel_ladder == entry_ladder[i]);
    scan_void = (void_tick && void_tick_ladder == job_next.ladder && void_tick_value == scan_tick)
             || (job_cancel && cancel_ladder == job_next.ladder)
             || stale_now;
  end

  assign allocate = state == A_SCAN && wanted && !list_full && !f_valid && !hold
                 && !replaced && !flush;

  // The list is taken as full a cycle after it has room again. It is also
  // taken as full in the cycle after any allocation, so the count it was
  // registered from can never have grown by more than one, and every entry
  // can be used.
  always_ff @(posedge clk)
    list_full <= write_index - read_index >= (LIST_W+1)'(LIST) || allocate;

  // The head's ladder and tick are read from a copy in distributed RAM
  eng_lutram #(
    .WIDTH (SLOT_W + TICK_W),
    .DEPTH (LIST)
  ) u_place (
    .clk     (clk),
    .wr_en   (allocate),
    .wr_addr (write_index[LIST_W-1:0]),
    .wr_data ({job_next.ladder, scan_tick}),
    .rd_addr (head),
    .rd_data ({head_ladder, head_tick})
  );

  eng_lutram #(
    .WIDTH (QTY_W),
    .DEPTH (LIST)
  ) u_data (
    .clk     (clk),
    .wr_en   (rsp_valid),
    .wr_addr (rsp_index),
    .wr_data (rsp_data),
    .rd_addr (head),
    .rd_data (head_data)
  );

  // The window write request is a register, and the head pops when it is
  // granted. A void that arrives while the request is up comes with a
  // message write to the window, which takes the port in that cycle, so the
  // stale request is never granted.
  assign head       = read_index[LIST_W-1:0];
  assign head_drop  = entry_valid[head] && entry_ready[head] && entry_void[head];
  assign head_ready = entry_valid[head] && entry_ready[head] && !entry_void[head] && !void_hit[head];

  always_ff @(posedge clk) begin
    win_req    <= head_ready && !(win_req && win_grant) && !flush;
    win_ladder <= head_ladder;
    win_slot   <= head_tick[8:0];
    win_tag    <= head_tick[11:9];
    win_qty    <= head_data;
    if (rst)
      win_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (f_valid && f_ready)
      f_valid <= 1'b0;

    for (int i = 0; i < LIST; i++)
      if (void_hit[i]) begin
        entry_void[i]    <= 1'b1;
        entry_cleared[i] <= 1'b1;
      end

    if (rsp_valid)
      entry_ready[rsp_index] <= 1'b1;
    if (rsp_valid && rsp_parity)
      entry_void[rsp_index] <= 1'b1;

    if (head_drop || (win_req && win_grant)) begin
      entry_valid[head] <= 1'b0;
      read_index        <= read_index + 1'b1;
    end

    if (allocate) begin
      entry_valid[write_index[LIST_W-1:0]]  <= 1'b1;
      entry_void[write_index[LIST_W-1:0]]   <= scan_void;
      entry_cleared[write_index[LIST_W-1:0]] <= scan_void;
      entry_ready[write_index[LIST_W-1:0]]  <= 1'b0;
      entry_ladder[write_index[LIST_W-1:0]] <= job_next.ladder;
      entry_tick[write_index[LIST_W-1:0]]   <= scan_tick;
      write_index <= write_index + 1'b1;
      f_valid     <= 1'b1;
      f_addr      <= {job_next.ladder, scan_tick};
      f_tag       <= TAG_W'(write_index[LIST_W-1:0]);
    end

    if (rst || flush) begin
      f_valid     <= 1'b0;
      write_index <= '0;
      read_index  <= '0;
      entry_valid <= '0;
    end
  end

  // A fill of a level that a clear or a recenter has since voided is
  // dropped with its parity error, as a refill's response is, so an old
  // book's error never marks a refreshed side stale. The entry is looked up
  // from the registered response, and it cannot be reused in that cycle,
  // because it is freed at the earliest in the cycle after its response.
  always_ff @(posedge clk) begin
    parity_event  <= rsp_valid && rsp_parity && !flush && !entry_cleared[rsp_index];
    parity_ladder <= entry_ladder[rsp_index];
    if (rst)
      parity_event <= 1'b0;
  end

endmodule
