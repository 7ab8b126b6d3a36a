// ============================================================================
// ladder_engine_ref.sv : reference ladder book of one engine
// ============================================================================

package ladder_engine_ref_pkg;
  import lob_pkg::*;

  localparam int     MAX_SLOTS      = 32;
  localparam int     BID_ANCHOR     = 383;
  localparam int     ASK_ANCHOR     = 128;
  localparam int     RECENTER_DRIFT = 64;
  localparam longint QTY_MAX        = 64'hFFFF_FFFF;

  typedef enum int {
    LEVEL_OK,
    LEVEL_OVERFLOW,
    LEVEL_BELOW_ZERO,
    LEVEL_REDUCE_EMPTY
  } level_result_t;

  // ==========================================================================
  // Book of one side, every slot
  // ==========================================================================
  class ladder_book;
    int          side;
    int          slots;
    int unsigned qty      [MAX_SLOTS][TICKS];
    int          ticks    [int][$];
    bit          stale    [MAX_SLOTS];
    bit          refresh  [MAX_SLOTS];
    bit          has_base [MAX_SLOTS];
    int          base     [MAX_SLOTS];
    longint      recenters;
    longint      below_zero;
    longint      reduce_empty;
    longint      overflow;

    function new(int side, int slots);
      this.side  = side;
      this.slots = slots;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < MAX_SLOTS; s++) begin
        clear(s);
        stale[s]   = 1'b1;
        refresh[s] = 1'b0;
      end
      clear_counters();
    endfunction

    function void clear_counters();
      recenters    = 0;
      below_zero   = 0;
      reduce_empty = 0;
      overflow     = 0;
    endfunction

    function void clear(int s);
      foreach (ticks[s][i]) qty[s][ticks[s][i]] = 0;
      ticks.delete(s);
      has_base[s] = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Sorted tick list
    // ------------------------------------------------------------------------
    function int lower_bound(int s, int tick);
      int low  = 0;
      int high = ticks[s].size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (ticks[s][middle] < tick) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    // Edit the list as a copy. An insert or delete made in place on a queue
    // held in an array is lost in this Verilator release.
    function void put(int s, int tick, int unsigned value);
      int list [$];
      if (value != 0 && qty[s][tick] == 0) begin
        list = ticks[s];
        list.insert(lower_bound(s, tick), tick);
        ticks[s] = list;
      end else if (value == 0 && qty[s][tick] != 0) begin
        list = ticks[s];
        list.delete(lower_bound(s, tick));
        ticks[s] = list;
      end
      qty[s][tick] = value;
    endfunction

    // ------------------------------------------------------------------------
    // Level update rules
    // ------------------------------------------------------------------------
    function level_result_t apply(eng_op_t op, int s, int tick, int unsigned amount);
      longint now;
      now = qty[s][tick];
      case (op)
        OP_ADD: begin
          if (now + longint'(amount) > QTY_MAX) begin
            put(s, tick, 32'hFFFF_FFFF);
            overflow++;
            return LEVEL_OVERFLOW;
          end
          put(s, tick, 32'(now + longint'(amount)));
        end
        OP_REDUCE: begin
          if (now == 0) begin
            reduce_empty++;
            return LEVEL_REDUCE_EMPTY;
          end
          if (longint'(amount) > now) begin
            put(s, tick, 0);
            below_zero++;
            return LEVEL_BELOW_ZERO;
          end
          put(s, tick, 32'(now - longint'(amount)));
        end
        OP_SET: put(s, tick, amount);
        default: ;
      endcase
      return LEVEL_OK;
    endfunction

    // ------------------------------------------------------------------------
    // Best levels
    // ------------------------------------------------------------------------
    function int count(int s);
      return ticks[s].size();
    endfunction

    // n-th best tick, or -1
    function int nth(int s, int n);
      int size = ticks[s].size();
      if (n < 0 || n >= size) return -1;
      return side == 0 ? ticks[s][size - 1 - n] : ticks[s][n];
    endfunction

    function int best(int s);
      return nth(s, 0);
    endfunction

    // deepest level
    function int worst(int s);
      int size = ticks[s].size();
      if (size == 0) return -1;
      return side == 0 ? ticks[s][0] : ticks[s][size - 1];
    endfunction

    function side_record_t record(int s);
      side_record_t r;
      int n;
      r = '0;
      n = ticks[s].size() < LEVELS ? ticks[s].size() : LEVELS;
      r.count = 4'(n);
      for (int i = 0; i < n; i++) begin
        r.level[i].tick = TICK_W'(nth(s, i));
        r.level[i].qty  = qty[s][nth(s, i)];
      end
      return r;
    endfunction

    // ------------------------------------------------------------------------
    // Window anchor
    // ------------------------------------------------------------------------
    function int anchor_offset();
      return side == 0 ? BID_ANCHOR : ASK_ANCHOR;
    endfunction

    // Called at the end of every command that changes the ladder. The first
    // level after a clear always recenters.
    function bit recenter(int s);
      int top;
      int distance;
      top = best(s);
      if (top < 0) return 1'b0;
      distance = top - (base[s] + anchor_offset());
      if (distance < 0) distance = -distance;
      if (has_base[s] && distance <= RECENTER_DRIFT) return 1'b0;
      base[s]     = top - anchor_offset();
      has_base[s] = 1'b1;
      recenters++;
      return 1'b1;
    endfunction

    function bit in_window(int s, int tick);
      return has_base[s] && tick >= base[s] && tick < base[s] + WIN_TICKS;
    endfunction

    function logic [MAX_SLOTS-1:0] stale_vector();
      logic [MAX_SLOTS-1:0] v;
      v = '0;
      for (int s = 0; s < slots; s++) v[s] = stale[s];
      return v;
    endfunction
  endclass

endpackage
