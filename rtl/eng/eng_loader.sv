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

  input  logic [SLOTS-1:0][3:0]         epoch,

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

  input  logic                          void_tick,
  input  logic [SLOT_W-1:0]             void_tick_ladder,
  input  logic [TICK_W-1:0]             void_tick_value,
  input  logic                          void_ladder,
  input  logic [SLOT_W-1:0]             void_ladder_index,

  output logic                          win_req,
  output logic [SLOT_W-1:0]             win_ladder,
  output logic [SLOTS-1:0]              win_select,
  output logic [8:0]                    win_slot,
  output logic [2:0]                    win_tag,
  output logic [QTY_W-1:0]              win_qty,
  input  logic                          win_grant
);

  localparam int LIST = 4;

  // ==========================================================================
  // Jobs
  // ==========================================================================
  // Jobs wait in a queue of eight in distributed RAM. A job carries the
  // ladder's epoch, and one whose ladder has recentered again is skipped,
  // because the newer job covers it. A ladder's open bit stays set until
  // its latest job is done, and a recenter of an open ladder loads the whole
  // window. A job that finds the queue full is dropped, which leaves its
  // ticks on the SRAM path and its ladder open.
  localparam int JOBS = 8;

  typedef struct packed {
    logic [SLOT_W-1:0]  ladder;
    logic [TICK_W-1:0]  low;
    logic [TICK_W-1:0]  high;
    logic [3:0]         epoch;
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

  logic [3:0]         job_write;
  logic [3:0]         job_read;
  logic               job_push;
  logic               job_waiting;
  job_t               job_in;
  job_t               job_head;
  job_t               job_next;
  logic               job_current;
  logic               job_live;
  logic [SLOTS-1:0]   open;

  state_t             state;
  logic [SLOT_W-1:0]  ladder;
  logic [3:0]         job_epoch;
  logic [TICK_W-1:0]  cursor;
  logic [TICK_W-1:0]  last;
  logic [63:0]        summary;
  logic [63:0]        word;
  logic               word_empty;
  logic [5:0]         position;
  logic [2:0]         word_due;
  logic               replaced;
  logic               allocate;

  assign job_in      = {job_ladder, job_low, job_high, epoch[job_ladder]};
  assign job_push    = job_set && job_write - job_read != 4'(JOBS);
  assign job_waiting = job_write != job_read;
  assign job_current = job_next.epoch == epoch[job_next.ladder];
  assign job_open    = open;

  eng_lutram #(
    .WIDTH ($bits(job_t)),
    .DEPTH (JOBS)
  ) u_jobs (
    .clk     (clk),
    .wr_en   (job_push),
    .wr_addr (job_write[2:0]),
    .wr_data (job_in),
    .rd_addr (job_read[2:0]),
    .rd_data (job_head)
  );

  // A new job or a clear of the active ladder stops the scan a cycle later.
  // A fill taken in that cycle carries the old epoch and is dropped, and a
  // clear leaves fills harmless, because an empty level's quantity is never
  // used.
  always_ff @(posedge clk)
    replaced <= state != A_IDLE && ((job_set && job_ladder == ladder)
                                   || (job_cancel && cancel_ladder == ladder));

  always_ff @(posedge clk) begin
    if (job_push)
      job_write <= job_write + 1'b1;
    if (state == A_IDLE && job_waiting)
      job_read <= job_read + 1'b1;

    if (state == A_NEXT && cursor[11:6] == last[11:6] && job_epoch == epoch[ladder])
      open[ladder] <= 1'b0;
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
  // rest are read and scanned one tick a cycle, and only occupied ticks are
  // fetched, because a word that was never written may fail its parity.
  logic [63:0] range_mask;

  always_ff @(posedge clk)
    for (int i = 0; i < 64; i++)
      range_mask[i] <= 6'(i) >= cursor[5:0] && (cursor[11:6] != last[11:6] || 6'(i) <= last[5:0]);

  assign sum_req   = state == A_SUMMARY;
  assign sum_addr  = ladder;
  logic group_live;

  always_ff @(posedge clk)
    group_live <= summary[cursor[11:6]];

  assign bm_req    = state == A_GROUP && group_live;
  assign bm_ladder = ladder;
  assign bm_group  = cursor[11:6];

  always_ff @(posedge clk) begin
    word_due <= {word_due[1:0], bm_req && bm_grant};

    case (state)
      A_IDLE:
        if (job_waiting) begin
          job_next <= job_head;
          state    <= A_PICK;
        end

      A_PICK: begin
        job_live <= job_current;
        state    <= A_START;
      end

      // a job whose ladder has recentered since is skipped
      A_START:
        if (job_live) begin
          ladder    <= job_next.ladder;
          job_epoch <= job_next.epoch;
          cursor    <= job_next.low;
          last      <= job_next.high;
          state     <= A_SUMMARY;
        end else begin
          state <= A_IDLE;
        end

      A_SUMMARY:
        if (sum_grant) begin
          summary <= sum_valid[ladder] ? sum_row : '0;
          state   <= A_TEST;
        end

      // the group's summary bit is taken a cycle after the cursor moves
      A_TEST: state <= A_GROUP;

      A_GROUP:
        if (!group_live)
          state <= A_NEXT;
        else if (bm_grant)
          state <= A_WORD;

      // The emptiness of the word is kept a step ahead of the shift
      A_WORD:
        if (word_due[2]) begin
          word       <= bm_word & range_mask;
          word_empty <= (bm_word & range_mask) == '0;
          position   <= '0;
          state      <= A_SCAN;
        end

      A_SCAN:
        if (word_empty) begin
          state <= A_NEXT;
        end else if (!word[0] || allocate) begin
          word       <= word >> 1;
          word_empty <= word[63:1] == '0;
          position   <= position + 1'b1;
        end

      A_NEXT:
        if (cursor[11:6] == last[11:6]) begin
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
  // the responses need not be matched. A message write to the same tick or
  // a recenter of the ladder voids an entry, and the head is written into
  // the window only if it is still valid and its epoch is the ladder's.
  logic [LIST-1:0]                 entry_valid;
  logic [LIST-1:0]                 entry_void;
  logic [LIST-1:0]                 entry_ready;
  logic [LIST-1:0][SLOT_W-1:0]     entry_ladder;
  logic [LIST-1:0][TICK_W-1:0]     entry_tick;
  logic [LIST-1:0][3:0]            entry_epoch;
  logic [LIST-1:0][QTY_W-1:0]      entry_data;
  logic [LIST-1:0]                 epoch_old;
  logic [2:0]                      write_index;
  logic [2:0]                      read_index;
  logic [1:0]                      head;
  logic                            list_full;
  logic                            head_current;
  logic                            head_drop;
  logic                            head_ready;
  logic [TICK_W-1:0]               scan_tick;
  logic [TICK_W-1:0]               head_tick;

  function automatic logic voided(input logic [SLOT_W-1:0] entry_ladder_in,
                                  input logic [TICK_W-1:0] entry_tick_in);
    return (void_tick && void_tick_ladder == entry_ladder_in && void_tick_value == entry_tick_in)
        || (void_ladder && void_ladder_index == entry_ladder_in);
  endfunction

  assign scan_tick = {cursor[11:6], position};
  assign allocate  = state == A_SCAN && word[0] && !list_full && !f_valid && !hold && !replaced && !flush;

  // The list is taken as full a cycle after it has room again
  always_ff @(posedge clk)
    list_full <= write_index - read_index >= 3'(LIST - 1) || allocate;

  // Each entry's epoch is compared with its ladder's a cycle late. Fill
  // writes wait out the cycle in which an epoch changes and the one after.
  always_ff @(posedge clk)
    for (int i = 0; i < LIST; i++)
      epoch_old[i] <= entry_epoch[i] != epoch[entry_ladder[i]];

  // The window write request is a register, and the head pops when it is
  // granted. A void that arrives while the request is up comes with a
  // message write to the window, which takes the port in that cycle, so the
  // stale request is never granted.
  assign head         = read_index[1:0];
  assign head_tick    = entry_tick[head];
  assign head_current = !entry_void[head] && !epoch_old[head];
  assign head_drop    = entry_valid[head] && entry_ready[head] && !head_current;
  assign head_ready   = entry_valid[head] && entry_ready[head] && head_current
                     && !voided(entry_ladder[head], head_tick);


  always_ff @(posedge clk) begin
    win_req    <= head_ready && !(win_req && win_grant) && !flush;
    win_ladder <= entry_ladder[head];
    win_select <= SLOTS'(1) << entry_ladder[head];
    win_slot   <= head_tick[8:0];
    win_tag    <= head_tick[11:9];
    win_qty    <= entry_data[head];
    if (rst)
      win_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (f_valid && f_ready)
      f_valid <= 1'b0;

    for (int i = 0; i < LIST; i++)
      if (entry_valid[i] && voided(entry_ladder[i], entry_tick[i]))
        entry_void[i] <= 1'b1;

    if (f_rsp_valid) begin
      entry_data[f_rsp_tag[1:0]]  <= f_rsp_data;
      entry_ready[f_rsp_tag[1:0]] <= 1'b1;
    end

    if (head_drop || (win_req && win_grant)) begin
      entry_valid[head] <= 1'b0;
      read_index        <= read_index + 1'b1;
    end

    if (allocate) begin
      entry_valid[write_index[1:0]]  <= 1'b1;
      entry_void[write_index[1:0]]   <= voided(ladder, scan_tick);
      entry_ready[write_index[1:0]]  <= 1'b0;
      entry_ladder[write_index[1:0]] <= ladder;
      entry_tick[write_index[1:0]]   <= scan_tick;
      entry_epoch[write_index[1:0]]  <= job_epoch;
      write_index <= write_index + 1'b1;
      f_valid     <= 1'b1;
      f_addr      <= {ladder, scan_tick};
      f_tag       <= TAG_W'(write_index[1:0]);
    end

    if (rst || flush) begin
      f_valid     <= 1'b0;
      write_index <= '0;
      read_index  <= '0;
      entry_valid <= '0;
    end
  end

endmodule
