// ============================================================================
// pub_reader.sv : dirty flags and snapshot record reader
// ============================================================================

module pub_reader #(
  parameter int SLOTS = 24
) (
  input  logic                                      clk,
  input  logic                                      rst,

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------
  input  logic [3:0]                                commit_valid,
  input  logic [3:0][lob_pkg::SLOT_W-1:0]           commit_slot,
  input  logic [3:0][lob_pkg::SEQ_W-1:0]            applied_seq,
  input  logic [3:0][SLOTS-1:0]                     stale,
  input  logic [3:0][SLOTS-1:0]                     dirty_set,
  input  logic [3:0]                                clear_all,

  // --------------------------------------------------------------------------
  // Decoder table read ports, index segment
  // --------------------------------------------------------------------------
  output logic [1:0]                                table_read,
  output logic [lob_pkg::SLOT_W-1:0]                table_slot,
  output logic [1:0]                                table_field,
  input  logic [1:0]                                table_grant,
  input  logic [1:0][31:0]                          table_data,

  // --------------------------------------------------------------------------
  // Record stores
  // --------------------------------------------------------------------------
  input  logic [3:0][SLOTS-1:0]                     store_empty,
  output logic [3:0]                                read_select,
  output logic [lob_pkg::SLOT_W+1:0]                read_addr,
  input  logic [3:0][143:0]                         read_data,

  // --------------------------------------------------------------------------
  // Record FIFO
  // --------------------------------------------------------------------------
  output logic                                      fifo_write,
  output logic [4:0]                                fifo_word,
  output logic [63:0]                               fifo_data,
  output logic                                      fifo_commit,
  input  logic                                      fifo_space,
  input  logic                                      flush,
  input  logic                                      release_pulse,

  output logic [6:0]                                dirty_pending
);

  // The dirty flags are numbered segment * SLOTS + slot.
  localparam int INSTRUMENTS = 2 * SLOTS;
  localparam int GROUPS      = (INSTRUMENTS + 7) / 8;

  // Flat copy, because Icarus cannot index the packed array by loop
  // variables.
  logic [4*SLOTS-1:0] dirty_set_bits;

  assign dirty_set_bits = dirty_set;

  // ==========================================================================
  // Dirty flags
  // ==========================================================================
  logic [INSTRUMENTS-1:0] dirty;
  logic [INSTRUMENTS-1:0] dirty_raise;
  logic [INSTRUMENTS-1:0] dirty_drop;
  logic                   take;

  always_comb begin
    dirty_raise = '0;
    for (int seg = 0; seg < 2; seg++)
      for (int side = 0; side < 2; side++)
        for (int s = 0; s < SLOTS; s++)
          if (dirty_set_bits[(seg*2+side)*SLOTS+s] || clear_all[seg*2+side] ||
              (commit_valid[seg*2+side] && commit_slot[seg*2+side] == 5'(s)))
            dirty_raise[seg*SLOTS+s] = 1'b1;
  end

  // A raise in the cycle of the take wins over the drop.
  always_ff @(posedge clk) begin
    if (rst || release_pulse)
      dirty <= '1;
    else
      dirty <= (dirty & ~dirty_drop) | dirty_raise;
  end

  // --------------------------------------------------------------------------
  // Round-robin pick
  // --------------------------------------------------------------------------
  // A scan pointer visits one instrument a cycle and stops on the first dirty
  // one until the reader takes it, so instruments are taken in cyclic order
  // from the last one taken. A held pick cannot go stale, because only the
  // take clears a flag.
  logic [5:0]                 scan;
  logic                       scan_segment;
  logic [lob_pkg::SLOT_W-1:0] scan_slot;
  logic [5:0]                 pick_index;
  logic                       pick_segment;
  logic [lob_pkg::SLOT_W-1:0] pick_slot;
  logic                       pick_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan         <= '0;
      scan_segment <= 1'b0;
      scan_slot    <= '0;
      pick_valid   <= 1'b0;
    end else if (!pick_valid || take) begin
      pick_valid   <= dirty[scan];
      pick_index   <= scan;
      pick_segment <= scan_segment;
      pick_slot    <= scan_slot;
      if (scan_slot == lob_pkg::SLOT_W'(SLOTS - 1)) begin
        scan_slot    <= '0;
        scan_segment <= !scan_segment;
      end else begin
        scan_slot <= scan_slot + 1'b1;
      end
      scan <= (scan == 6'(INSTRUMENTS - 1)) ? 6'd0 : scan + 6'd1;
    end
  end

  always_comb begin
    dirty_drop = '0;
    if (take)
      dirty_drop[pick_index] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Pending count
  // --------------------------------------------------------------------------
  logic [GROUPS*8-1:0]   dirty_padded;
  logic [GROUPS-1:0][3:0] group_count;
  logic [GROUPS-1:0][3:0] group_sum;
  logic [6:0]            total_sum;

  always_comb begin
    dirty_padded = (GROUPS*8)'(dirty);
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int i = 0; i < 8; i++)
        group_sum[g] = group_sum[g] + 4'(dirty_padded[g*8+i]);
    end
    total_sum = '0;
    for (int g = 0; g < GROUPS; g++)
      total_sum = total_sum + 7'(group_count[g]);
  end

  always_ff @(posedge clk) begin
    group_count   <= group_sum;
    dirty_pending <= total_sum;
  end

  // ==========================================================================
  // Reader
  // ==========================================================================
  typedef enum logic [3:0] {
    S_IDLE,
    S_SETTLE,
    S_ISSUE,
    S_READ,
    S_LOAD,
    S_LEVELS,
    S_TABLE,
    S_HEADER,
    S_DONE
  } state_t;

  state_t                     state;
  logic [3:0]                 step;
  logic                       side;
  logic                       segment;
  logic [lob_pkg::SLOT_W-1:0] slot;
  logic [1:0]                 engine;
  logic                       conflict;
  logic                       sample;
  logic                       table_taken;

  assign engine = {segment, side};
  assign take   = state == S_IDLE && pick_valid && fifo_space && !flush;

  // A side is sampled only when no commit of this slot was made in the
  // sample cycle or the three before it and its engine is not clearing its
  // ladders in the sample cycle, because the store is still writing words 1
  // to 3. The history is kept here for the reader's own slot, and S_SETTLE
  // lets it fill after a take. A later commit writes each word after the
  // reader has read it.
  //
  // The sample is decided from registers alone: S_ISSUE tests the three
  // cycles before, and the first S_READ cycle tests the sample cycle itself
  // from commit_history and clear_seen. A read that fails that test is
  // dropped and the side is issued again. Its two words reach side_bits
  // before any word of the next read, which starts at least one cycle later.
  logic [3:0]      commit_hit;
  logic [11:0]     commit_history;
  logic [3:0]      clear_seen;
  logic [3:0]      engine_conflict;
  logic [3:0]      engine_late;
  logic            late_conflict;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      commit_hit[e]      = commit_valid[e] && commit_slot[e] == slot;
      engine_conflict[e] = |commit_history[e*3 +: 3];
      engine_late[e]     = commit_history[e*3] || clear_seen[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_history <= '0;
      clear_seen     <= '0;
    end else begin
      for (int e = 0; e < 4; e++)
        commit_history[e*3 +: 3] <= {commit_history[e*3 +: 2], commit_hit[e]};
      clear_seen <= clear_all;
    end
  end

  assign conflict      = engine_conflict[engine];
  assign late_conflict = engine_late[engine];
  assign sample        = state == S_ISSUE && !conflict;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state <= S_IDLE;
      step  <= '0;
      side  <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (take) begin
            state <= S_SETTLE;
            step  <= '0;
            side  <= 1'b0;
          end
        end
        S_SETTLE: begin
          step <= step + 4'd1;
          if (step == 4'd2)
            state <= S_ISSUE;
        end
        S_ISSUE: begin
          if (sample) begin
            state <= S_READ;
            step  <= 4'd1;
          end
        end
        S_READ: begin
          step <= step + 4'd1;
          if (step == 4'd1 && late_conflict)
            state <= S_ISSUE;
          else if (step == 4'd3)
            state <= S_LOAD;
        end
        S_LOAD: begin
          step <= step + 4'd1;
          if (step == 4'd6) begin
            state <= S_LEVELS;
            step  <= '0;
          end
        end
        S_LEVELS: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            step <= '0;
            if (side) begin
              state <= S_TABLE;
            end else begin
              state <= S_ISSUE;
              side  <= 1'b1;
            end
          end
        end
        S_TABLE: begin
          if (table_taken && table_field == 2'd3)
            state <= S_HEADER;
        end
        S_HEADER: begin
          step <= step + 4'd1;
          if (step == 4'd4)
            state <= S_DONE;
        end
        S_DONE: begin
          state <= S_IDLE;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      segment <= pick_segment;
      slot    <= pick_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Store reads
  // --------------------------------------------------------------------------
  // Words 0 to 3 are read in four consecutive cycles from the sample cycle.
  // Each store registers its EBR output, and the OR of the four store
  // outputs is registered again before side_bits, so a word reaches
  // side_bits three cycles after its address. Word 3 therefore lands in the
  // third S_LOAD cycle.
  logic         capture;
  logic [1:0]   capture_word;
  logic         fetch_valid;
  logic [1:0]   fetch_word;
  logic         merged_valid;
  logic [1:0]   merged_word;
  logic [143:0] merged;
  logic [443:0] side_bits;

  always_comb begin
    read_addr   = {slot, (state == S_READ) ? step[1:0] : 2'd0};
    read_select = '0;
    if (state == S_ISSUE || state == S_READ)
      read_select[engine] = 1'b1;
  end

  always_ff @(posedge clk) begin
    capture      <= sample || state == S_READ;
    capture_word <= read_addr[1:0];
    fetch_valid  <= capture;
    fetch_word   <= capture_word;
    merged_valid <= fetch_valid;
    merged_word  <= fetch_word;
    merged       <= read_data[0] | read_data[1] | read_data[2] | read_data[3];
  end

  always_ff @(posedge clk) begin
    if (merged_valid) begin
      case (merged_word)
        2'd0: side_bits[143:0]   <= merged;
        2'd1: side_bits[287:144] <= merged;
        2'd2: side_bits[431:288] <= merged;
        2'd3: side_bits[443:432] <= merged[11:0];
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Sequence point of each side
  // --------------------------------------------------------------------------
  logic [lob_pkg::SEQ_W-1:0] bid_seq;
  logic [lob_pkg::SEQ_W-1:0] ask_seq;
  logic                      bid_stale;
  logic                      ask_stale;
  logic                      side_empty;
  logic                      slot_stale;
  logic                      slot_empty;

  logic [SLOTS-1:0]          stale_row;
  logic [SLOTS-1:0]          empty_row;

  assign stale_row  = stale[engine];
  assign empty_row  = store_empty[engine];
  assign slot_stale = stale_row[slot];
  assign slot_empty = empty_row[slot];

  // Loaded in every issue cycle, so the last load is the sample cycle. This
  // keeps the late conflict decision off the enables.
  logic [lob_pkg::SEQ_W-1:0] side_seq;
  logic                      side_stale;

  always_ff @(posedge clk) begin
    if (state == S_ISSUE) begin
      side_seq   <= applied_seq[engine];
      side_stale <= slot_stale;
      side_empty <= slot_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_LOAD) begin
      if (side) begin
        ask_seq   <= side_seq;
        ask_stale <= side_stale;
      end else begin
        bid_seq   <= side_seq;
        bid_stale <= side_stale;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Instrument table entry
  // --------------------------------------------------------------------------
  // Read after both sides are sampled, so the entry is the one in force at
  // their sequence points or a later commit. Words 0 to 3 are the code, the
  // two halves of the limit-down price and the tick size.
  logic [31:0]                  entry_code;
  logic [lob_pkg::PRICE_W-1:0]  entry_limit_down;
  logic [15:0]                  entry_tick_size;
  logic                         entry_capture;
  logic [1:0]                   entry_field;
  logic [31:0]                  entry_word;

  assign table_read  = (state == S_TABLE) ? {segment, !segment} : 2'b00;
  assign table_slot  = slot;
  assign table_taken = state == S_TABLE && table_grant[segment];

  always_ff @(posedge clk) begin
    if (state != S_TABLE)
      table_field <= '0;
    else if (table_taken)
      table_field <= table_field + 2'd1;
  end

  always_ff @(posedge clk) begin
    entry_capture <= table_taken;
    entry_field   <= table_field;
  end

  assign entry_word = table_data[segment];

  always_ff @(posedge clk) begin
    if (entry_capture)
      case (entry_field)
        2'd0: entry_code              <= entry_word;
        2'd1: entry_limit_down[31:0]  <= entry_word;
        2'd2: entry_limit_down[63:32] <= entry_word;
        2'd3: entry_tick_size         <= entry_word[15:0];
      endcase
  end

  // --------------------------------------------------------------------------
  // Record words
  // --------------------------------------------------------------------------
  logic [3:0]  count;
  logic [3:0]  bid_count;
  logic [3:0]  ask_count;
  logic [43:0] level;

  assign count = side_empty ? 4'd0 : side_bits[443:440];
  always_comb begin
    level = '0;
    for (int i = 0; i < lob_pkg::LEVELS; i++)
      if (step == 4'(i))
        level = side_bits[i*44 +: 44];
  end

  always_ff @(posedge clk) begin
    if (state == S_LEVELS && step == 4'd0) begin
      if (side)
        ask_count <= count;
      else
        bid_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= state == S_LEVELS || state == S_HEADER;
    end
    fifo_word <= (state == S_LEVELS) ? 5'(step) + (side ? 5'd15 : 5'd5) : 5'(step);
    fifo_data <= '0;
    if (state == S_LEVELS) begin
      if (step < count)
        fifo_data <= {20'd0, level};
    end else begin
      case (step[2:0])
        3'd0: fifo_data <= {entry_code, 6'd0, ask_stale, bid_stale,
                            4'd0, bid_count, 4'd0, ask_count,
                            2'd0, segment, slot};
        3'd1: fifo_data <= bid_seq;
        3'd2: fifo_data <= ask_seq;
        3'd3: fifo_data <= entry_limit_down;
        3'd4: fifo_data <= {16'd0, entry_tick_size, 32'd0};
        default: fifo_data <= '0;
      endcase
    end
  end

  assign fifo_commit = state == S_DONE;

endmodule
