// ============================================================================
// sram_ctrl.sv : external SRAM controller for the four engines
// ============================================================================

module sram_ctrl
  import lob_pkg::*;
#(
  // A register between the grant and the pin registers, for a speed grade
  // whose fabric cannot carry the turnaround decision to the pins in one
  // cycle. It delays every access by one sram_clk cycle.
  parameter bit ISSUE_REGISTER = 1'b0
) (

  input  logic                  book_clk,
  input  logic                  rst_book,
  input  logic                  sram_clk,
  input  logic                  sram_capture_clk,
  input  logic                  rst_sram,
  output logic [3:0]            sram_lost,

  input  logic [3:0]            m_valid,
  output logic [3:0]            m_ready,
  input  logic [3:0]            m_write,
  input  logic [3:0][16:0]      m_addr,
  input  logic [3:0][31:0]      m_wdata,
  input  logic [3:0][TAG_W-1:0] m_tag,
  output logic [3:0]            m_rsp_valid,
  output logic [3:0][31:0]      m_rsp_data,
  output logic [3:0][TAG_W-1:0] m_rsp_tag,
  output logic [3:0]            m_rsp_parity_error,

  input  logic [3:0]            f_valid,
  output logic [3:0]            f_ready,
  input  logic [3:0][16:0]      f_addr,
  input  logic [3:0][TAG_W-1:0] f_tag,
  output logic [3:0]            f_rsp_valid,
  output logic [3:0][31:0]      f_rsp_data,
  output logic [3:0][TAG_W-1:0] f_rsp_tag,
  output logic [3:0]            f_rsp_parity_error,

  input  logic                  reg_stb,
  input  logic                  reg_we,
  input  logic [REG_AW-1:0]     reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,

  output logic                  pin_clk,
  output logic [18:0]           pin_a,
  input  logic [35:0]           pin_dq_in,
  output logic [35:0]           pin_dq_out,
  output logic [35:0]           pin_dq_oe_n,
  output logic                  pin_ce_n,
  output logic                  pin_we_n,
  output logic                  pin_adv_ld_n,
  output logic                  pin_oe_n,
  output logic [3:0]            pin_bw_n,
  output logic                  pin_zz
);

  // Writes counted for the fill barrier wrap at 128. A fill that has been
  // passed by AGE writes of its engine holds every write, so a waiting fill
  // lies between 16 writes behind and AGE + 2 ahead of the issued count and
  // the difference is never ambiguous.
  localparam int         COUNT_W     = 7;
  localparam int         AGE         = 32;
  localparam logic [5:0] HOLD_CYCLES = 6'd32;

  // A read carries its tag in the low half of the payload, a write its data.
  // The two class bits lead the entry, where the queue keeps a registered
  // copy of its head's.
  typedef struct packed {
    logic             write;
    logic             command;
    logic [16:0]      addr;
    logic [31:0]      payload;
  } message_t;

  typedef struct packed {
    logic [16:0]        addr;
    logic [TAG_W-1:0]   tag;
    logic [COUNT_W-1:0] writes_before;
  } fill_t;

  // A message response carries the word as read, and its parity is checked
  // in book_clk, which has the slack for the XOR tree.
  typedef struct packed {
    logic [35:0]      word;
    logic [TAG_W-1:0] tag;
  } message_response_t;

  typedef struct packed {
    logic [1:0]       engine;
    logic [31:0]      data;
    logic [TAG_W-1:0] tag;
    logic             parity_error;
  } fill_response_t;

  typedef struct packed {
    logic             valid;
    logic             write;
    logic             fill;
    logic [1:0]       engine;
    logic [16:0]      addr;
    logic [TAG_W-1:0] tag;
    logic             forward;
    logic [35:0]      word;
  } access_t;

  // The valid, write and fill bits of an access, the only fields that a
  // pipeline register resets
  typedef logic [2:0] access_class_t;

  function automatic access_class_t class_of(input access_t access);
    return {access.valid, access.write, access.fill};
  endfunction

  function automatic access_t with_class(input access_t access, input access_class_t class_bits);
    access_t merged;
    merged = access;
    {merged.valid, merged.write, merged.fill} = class_bits;
    return merged;
  endfunction

  function automatic logic [35:0] with_parity(input logic [31:0] data);
    logic [35:0] word;
    for (int b = 0; b < 4; b++)
      word[9*b +: 9] = {^data[8*b +: 8], data[8*b +: 8]};
    return word;
  endfunction

  function automatic logic [31:0] without_parity(input logic [35:0] word);
    logic [31:0] data;
    for (int b = 0; b < 4; b++)
      data[8*b +: 8] = word[9*b +: 8];
    return data;
  endfunction

  function automatic logic parity_bad(input logic [35:0] word);
    logic bad;
    bad = 1'b0;
    for (int b = 0; b < 4; b++)
      bad |= ^word[9*b +: 9];
    return bad;
  endfunction

  // grant[i] goes to request[i] when no request between first and i is set
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] first);
    logic [3:0][3:0] ahead;
    logic [3:0]      grant;
    case (first)
      2'd0:    ahead = {4'b0111, 4'b0011, 4'b0001, 4'b0000};
      2'd1:    ahead = {4'b0110, 4'b0010, 4'b0000, 4'b1110};
      2'd2:    ahead = {4'b0100, 4'b0000, 4'b1101, 4'b1100};
      default: ahead = {4'b0000, 4'b1011, 4'b1001, 4'b1000};
    endcase
    for (int i = 0; i < 4; i++)
      grant[i] = request[i] && (request & ahead[i]) == 4'b0000;
    return grant;
  endfunction

  // ==========================================================================
  // Domain resets
  // ==========================================================================
  // Each domain announces its own reset to the other with a down level that
  // lasts 32 of its cycles past the release. A side holds its half of every
  // crossing while either side is down. Its outgoing write pointers clear
  // only after it has held for 8 of its own cycles, when the other side,
  // which sees a down level within three of its cycles, holds as well. The
  // cleared pointers reach the other side long before its hold ends, so both
  // halves start again from empty.
  logic       book_down;
  logic [5:0] book_down_count;
  logic       sram_down_seen;
  logic       sram_down_seen_last;
  logic       book_hold;
  logic [7:0] book_hold_age;
  logic       book_clear;
  logic       book_open;

  logic       sram_down;
  logic [5:0] sram_down_count;
  logic       book_down_seen;
  logic       sram_hold;
  logic [7:0] sram_hold_age;
  logic       sram_clear;

  always_ff @(posedge book_clk or posedge rst_book)
    if (rst_book) begin
      book_down       <= 1'b1;
      book_down_count <= '0;
    end else if (book_down) begin
      book_down       <= book_down_count != HOLD_CYCLES - 6'd1;
      book_down_count <= book_down_count + 6'd1;
    end

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_sram_down_sync (
    .clk (book_clk),
    .rst (rst_book),
    .d   (sram_down),
    .q   (sram_down_seen)
  );

  always_ff @(posedge book_clk or posedge rst_book)
    if (rst_book) begin
      book_hold           <= 1'b1;
      sram_down_seen_last <= 1'b1;
      sram_lost           <= '0;
    end else begin
      book_hold           <= book_down || sram_down_seen;
      sram_down_seen_last <= sram_down_seen;
      sram_lost           <= {4{sram_down_seen && !sram_down_seen_last}};
    end

  // A request taken in the one cycle between the sram_clk reset showing here
  // and book_hold is lost with the rest and reported by sram_lost.
  assign book_open = !book_hold;

  always_ff @(posedge book_clk)
    book_hold_age <= {book_hold_age[6:0], book_down || sram_down_seen};

  assign book_clear = &book_hold_age;

  // rst_sram comes from a synchronizer that also serves the bridge across
  // the device, so it is retimed here through two flip-flops, and every
  // reset of this unit in sram_clk asserts two cycles after it.
  logic [1:0] reset_pipe;
  logic       sram_reset;

  initial reset_pipe = 2'b11;

  always_ff @(posedge sram_clk)
    reset_pipe <= {reset_pipe[0], rst_sram};

  assign sram_reset = reset_pipe[1];

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) begin
      sram_down       <= 1'b1;
      sram_down_count <= '0;
    end else if (sram_down) begin
      sram_down       <= sram_down_count != HOLD_CYCLES - 6'd1;
      sram_down_count <= sram_down_count + 6'd1;
    end

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_book_down_sync (
    .clk (sram_clk),
    .rst (sram_reset),
    .d   (book_down),
    .q   (book_down_seen)
  );

  // The pin registers have no reset and follow issue from the first clock
  // edge, so the hold that clears issue starts set at configuration
  initial sram_hold = 1'b1;

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) sram_hold <= 1'b1;
    else          sram_hold <= sram_down || book_down_seen;

  always_ff @(posedge sram_clk)
    sram_hold_age <= {sram_hold_age[6:0], sram_down || book_down_seen};

  assign sram_clear = &sram_hold_age;

  // ==========================================================================
  // Queues and grants in sram_clk
  // ==========================================================================
  message_t [3:0]          message_head;
  logic     [3:0]          message_head_write;
  fill_t    [3:0]          fill_head;
  logic     [3:0]          fill_head_valid;
  logic     [3:0]          command_request;
  logic     [3:0]          write_request;
  logic     [3:0]          other_request;
  logic     [3:0]          fill_request;
  logic     [3:0]          message_grant;
  logic     [3:0]          fill_grant;
  logic                    turnaround;
  logic     [1:0]          turn;
  logic     [3:0]          fill_old_next;
  logic                    fill_credit_next;

  message_response_t       message_response;
  fill_response_t          fill_response;
  logic [1:0]              fill_engine;
  logic [31:0]             fill_data;
  logic [TAG_W-1:0]        fill_tag;
  logic [3:0]              fill_byte_error;
  logic [3:0]              message_response_write;
  logic                    fill_response_write;
  logic                    fill_response_valid;
  fill_response_t          fill_response_out;
  logic [4:0]              fill_seen_read;
  logic [4:0]              fill_granted;

  access_t                 granted;
  access_t                 pending;
  access_t                 issue;
  access_t                 issue_pins;
  access_t                 next_on_pins;
  access_t                 stage_1;
  access_t                 stage_2;
  access_t                 stage_3;
  access_t                 stage_4;
  access_class_t           pending_class;
  access_t                 pending_fields;
  access_class_t [4:1]     stage_class;
  access_t       [4:1]     stage_fields;
  logic                    match_two;
  logic [35:0]             capture_word;
  logic [35:0]             read_word;
  logic                    check_valid;
  logic [35:0]             check_word;
  logic                    check_bad;
  logic [3:0]              check_bytes;
  logic                    read_parity_bad;
  logic [3:0]              count_event;

  // ==========================================================================
  // Per-engine queues
  // ==========================================================================
  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    logic                    message_accept;
    logic                    message_full;
    message_t                message_entry;
    logic                    fill_full;
    fill_t                   fill_entry;

    logic [COUNT_W-1:0]      writes_accepted;
    logic [COUNT_W-1:0]      writes_accepted_next;
    logic [COUNT_W-1:0]      writes_issued;
    logic [COUNT_W-1:0]      writes_ahead;

    logic [4:0]              message_seen_read;
    logic [4:0]              message_granted;
    logic                    message_credit_next;
    logic                    message_more_kept;
    logic                    message_more_taken;
    logic                    message_credit;
    logic [1:0]              message_head_class;
    logic [2:0]              message_kept_class;
    logic [2:0]              message_taken_class;
    logic                    message_open;

    logic                    message_response_valid;
    message_response_t       message_response_out;

    // ------------------------------------------------------------------------
    // Book side ports
    // ------------------------------------------------------------------------
    // A command's read raises m_valid late in the cycle, from an engine that
    // can be far across the device. m_write is high only with a request
    // from the engine's register, so the write count takes m_write alone,
    // and the queue stores its entry on m_ready, leaving m_valid only the
    // write pointer.
    assign m_ready[engine] = book_open && !message_full;
    assign f_ready[engine] = book_open && !fill_full;
    assign message_accept  = m_valid[engine] && m_ready[engine];

    assign message_entry.write   = m_write[engine];
    assign message_entry.command = !m_write[engine] && !m_tag[engine][TAG_W-1];

    assign message_head_write[engine] = message_head_class[1];
    assign message_entry.addr    = m_addr[engine];
    assign message_entry.payload = m_write[engine] ? m_wdata[engine] : 32'(m_tag[engine]);

    // A write accepted in the same cycle as the fill is counted ahead of it
    assign fill_entry.addr          = f_addr[engine];
    assign fill_entry.tag           = f_tag[engine];
    assign fill_entry.writes_before = m_write[engine] && m_ready[engine] ? writes_accepted_next : writes_accepted;

    always_ff @(posedge book_clk or posedge book_hold)
      if (book_hold) begin
        writes_accepted      <= '0;
        writes_accepted_next <= COUNT_W'(1);
      end else if (m_write[engine] && m_ready[engine]) begin
        writes_accepted      <= writes_accepted_next;
        writes_accepted_next <= writes_accepted_next + 1'b1;
      end

    // ------------------------------------------------------------------------
    // Request crossings
    // ------------------------------------------------------------------------
    sram_fifo #(
      .WIDTH ($bits(message_t))
    ) u_message (
      .wr_clk        (book_clk),
      .wr_hold       (book_hold),
      .wr_clear      (book_clear),
      .wr_valid      (message_accept),
      .wr_store      (m_ready[engine]),
      .wr_data       (message_entry),
      .wr_full       (message_full),
      .wr_seen_read  (),
      .rd_clk        (sram_clk),
      .rd_hold       (sram_hold),
      .rd_valid      (),
      .rd_data       (message_head[engine]),
      .rd_take       (message_grant[engine]),
      .rd_more_kept  (message_more_kept),
      .rd_more_taken (message_more_taken),
      .rd_head_top    (message_head_class),
      .rd_kept_class  (message_kept_class),
      .rd_taken_class (message_taken_class)
    );

    sram_fifo #(
      .WIDTH ($bits(fill_t))
    ) u_fill (
      .wr_clk        (book_clk),
      .wr_hold       (book_hold),
      .wr_clear      (book_clear),
      .wr_valid      (f_valid[engine] && f_ready[engine]),
      .wr_store      (f_valid[engine] && f_ready[engine]),
      .wr_data       (fill_entry),
      .wr_full       (fill_full),
      .wr_seen_read  (),
      .rd_clk        (sram_clk),
      .rd_hold       (sram_hold),
      .rd_valid      (fill_head_valid[engine]),
      .rd_data       (fill_head[engine]),
      .rd_take       (fill_grant[engine]),
      .rd_more_kept  (),
      .rd_more_taken (),
      .rd_head_top    (),
      .rd_kept_class  (),
      .rd_taken_class ()
    );

    // ------------------------------------------------------------------------
    // Fill barrier
    // ------------------------------------------------------------------------
    // writes_ahead counts the writes issued past the point where the head
    // fill was accepted. It is negative while a write accepted before the
    // fill is still queued, and the fill waits. The decision is registered,
    // which is safe because the issued count only grows. It is taken only
    // for a head that was valid in the cycle before and not granted.
    logic fill_clear;
    logic fill_old;

    always_ff @(posedge sram_clk or posedge sram_hold)
      if (sram_hold)
        writes_issued <= '0;
      else if (message_grant[engine] && message_head_write[engine])
        writes_issued <= writes_issued + 1'b1;

    assign writes_ahead = writes_issued - fill_head[engine].writes_before;

    always_ff @(posedge sram_clk or posedge sram_hold)
      if (sram_hold) begin
        fill_clear <= 1'b0;
        fill_old   <= 1'b0;
      end else begin
        fill_clear <= !fill_grant[engine] && fill_head_valid[engine] && !writes_ahead[COUNT_W-1];
        fill_old   <= fill_old_next[engine];
      end

    assign fill_old_next[engine] = !fill_grant[engine] && fill_head_valid[engine]
                                   && !writes_ahead[COUNT_W-1] && writes_ahead >= COUNT_W'(AGE);

    // ------------------------------------------------------------------------
    // Requests for the next grant
    // ------------------------------------------------------------------------
    // The grants are flip-flops, so each request is that of the next cycle.
    // A queue granted now asks with the class of its second entry, and a fill
    // only after its next head has been compared. Writes and refill reads
    // hold while a fill is aged.
    assign command_request[engine] = message_credit_next
                                     && (message_grant[engine] ? message_taken_class[1] : message_kept_class[1]);
    assign write_request[engine]   = message_open
                                     && (message_grant[engine] ? message_taken_class[2] : message_kept_class[2]);
    assign other_request[engine]   = message_open
                                     && (message_grant[engine] ? message_taken_class[0] : message_kept_class[0]);
    assign fill_request[engine]    = !fill_grant[engine] && fill_clear && fill_credit_next;

    // ------------------------------------------------------------------------
    // Message response crossing
    // ------------------------------------------------------------------------
    // A read is issued only while its response queue has room for it and
    // for every read still on its way, because a response is never refused.
    // Reads are counted when they issue, and the credit passes two registers,
    // so up to four grants are not yet in it and it stops at 12 of the 16
    // entries. A write waits for the credit too, which keeps the grant path
    // short.
    always_ff @(posedge sram_clk or posedge sram_hold)
      if (sram_hold)
        message_granted <= '0;
      else if (message_grant[engine] && !message_head_write[engine])
        message_granted <= message_granted + 1'b1;

    assign message_credit = 5'(message_granted - message_seen_read) < 5'd12;

    always_ff @(posedge sram_clk or posedge sram_hold)
      if (sram_hold) begin
        message_credit_next <= 1'b1;
        message_open        <= 1'b1;
      end else begin
        message_credit_next <= message_credit;
        message_open        <= message_credit && fill_old_next == 4'b0000;
      end

    // The read side is registered, because the engine it feeds can be far
    // across the device, and its valid flag is compared a cycle ahead, so the
    // register costs no cycle of the round trip.
    sram_fifo #(
      .WIDTH      ($bits(message_response_t)),
      .REGISTERED (1'b1),
      .FLAG_AHEAD (1'b1)
    ) u_message_response (
      .wr_clk        (sram_clk),
      .wr_hold       (sram_hold),
      .wr_clear      (sram_clear),
      .wr_valid      (message_response_write[engine] && !sram_hold),
      .wr_store      (message_response_write[engine] && !sram_hold),
      .wr_data       (message_response),
      .wr_full       (),
      .wr_seen_read  (message_seen_read),
      .rd_clk        (book_clk),
      .rd_hold       (book_hold),
      .rd_valid      (message_response_valid),
      .rd_data       (message_response_out),
      .rd_take       (m_rsp_valid[engine]),
      .rd_more_kept  (),
      .rd_more_taken (),
      .rd_head_top    (),
      .rd_kept_class  (),
      .rd_taken_class ()
    );

    assign m_rsp_valid[engine]        = message_response_valid && book_open;
    assign m_rsp_data[engine]         = without_parity(message_response_out.word);
    assign m_rsp_tag[engine]          = message_response_out.tag;
    assign m_rsp_parity_error[engine] = parity_bad(message_response_out.word);

    assign f_rsp_valid[engine] = fill_response_valid && book_open && fill_response_out.engine == 2'(engine);
    assign f_rsp_data[engine]  = fill_response_out.data;
    assign f_rsp_tag[engine]   = fill_response_out.tag;
    assign f_rsp_parity_error[engine] = fill_response_out.parity_error;
  end

  // ==========================================================================
  // Fill response crossing
  // ==========================================================================
  // Fills need no fixed latency, so the four engines share one crossing in
  // block RAM, and its registered read side hands over one response per book
  // cycle.
  always_ff @(posedge sram_clk or posedge sram_hold)
    if (sram_hold)
      fill_granted <= '0;
    else if (|fill_grant)
      fill_granted <= fill_granted + 1'b1;

  always_ff @(posedge sram_clk or posedge sram_hold)
    if (sram_hold) fill_credit_next <= 1'b1;
    else           fill_credit_next <= 5'(fill_granted - fill_seen_read) < 5'd12;

  sram_fifo #(
    .WIDTH      ($bits(fill_response_t)),
    .BLOCK_RAM  (1'b1)
  ) u_fill_response (
    .wr_clk        (sram_clk),
    .wr_hold       (sram_hold),
    .wr_clear      (sram_clear),
    .wr_valid      (fill_response_write && !sram_hold),
    .wr_store      (fill_response_write && !sram_hold),
    .wr_data       (fill_response),
    .wr_full       (),
    .wr_seen_read  (fill_seen_read),
    .rd_clk        (book_clk),
    .rd_hold       (book_hold),
    .rd_valid      (fill_response_valid),
    .rd_data       (fill_response_out),
    .rd_take       (fill_response_valid && book_open),
    .rd_more_kept  (),
    .rd_more_taken (),
    .rd_head_top    (),
    .rd_kept_class  (),
    .rd_taken_class ()
  );

  // ==========================================================================
  // Arbiter
  // ==========================================================================
  // Requests are taken in four classes, first to last: command reads, posted
  // writes, refill reads, then fills. A queue asks as a command read when
  // its head is one, or when its head is a refill read with a command read
  // behind it, so every grant of a class has the same direction. Within a
  // class the queues take a turn that advances every cycle, so no grant
  // restarts it. One access is issued per cycle. The grant is registered and
  // drives the pin registers straight from the queue heads in the cycle
  // after. Every request is one LUT from flip-flops, which the queues keep
  // exact a cycle ahead, and the direction of the grant is registered beside
  // it from the class, which keeps the turnaround compare to one LUT.
  //
  // A command read is marked by tag bit 15 low on a message read. An engine
  // holds at most one, and the engines of a segment take one command at a
  // time, so at most two command reads are queued at once.
  //
  // While any fill is aged, only the command reads go ahead of the fills. The
  // age takes effect a cycle late, which lets at most AGE + 2 writes pass a
  // fill.
  //
  // An access granted right after one in the other direction is taken from
  // its queue as usual, kept in pending and issued a cycle later, with no
  // grant in that cycle. The pins then carry a deselect between every read
  // and write, so the SRAM and the FPGA never drive DQ in adjacent cycles.
  // The queue takes stay on the grants alone, because a take that waited
  // for the direction compare made the longest path.
  logic command_any;
  logic write_any;
  logic other_any;
  logic fill_any;
  logic read_granted;
  logic write_granted;

  assign command_any = command_request != 4'b0000;
  assign write_any   = write_request != 4'b0000;
  assign other_any   = other_request != 4'b0000;
  assign fill_any    = fill_request != 4'b0000;

  always_ff @(posedge sram_clk or posedge sram_hold)
    if (sram_hold) begin
      message_grant <= '0;
      fill_grant    <= '0;
      read_granted  <= 1'b0;
      write_granted <= 1'b0;
      turn          <= '0;
    end else begin
      message_grant <= turnaround  ? 4'b0000
                     : command_any ? round_robin(command_request, turn)
                     : write_any   ? round_robin(write_request, turn)
                     :               round_robin(other_request, turn);
      fill_grant    <= turnaround || command_any || write_any || other_any ? 4'b0000
                     : round_robin(fill_request, turn);
      read_granted  <= !turnaround && (command_any || (!write_any && (other_any || fill_any)));
      write_granted <= !turnaround && !command_any && write_any;
      turn          <= turn + 2'd1;
    end

  always_comb begin
    turnaround = next_on_pins.valid && (next_on_pins.write ? read_granted : write_granted);

    granted       = '0;
    granted.valid = read_granted || write_granted;
    granted.fill  = |fill_grant;
    granted.write = write_granted;
    for (int engine = 0; engine < 4; engine++) begin
      granted.engine     |= {2{message_grant[engine] | fill_grant[engine]}} & 2'(engine);
      granted.addr       |= ({17{message_grant[engine]}} & message_head[engine].addr)
                          | ({17{fill_grant[engine]}} & fill_head[engine].addr);
      granted.tag        |= ({TAG_W{message_grant[engine]}} & message_head[engine].payload[TAG_W-1:0])
                          | ({TAG_W{fill_grant[engine]}} & fill_head[engine].tag);
      granted.word[31:0] |= {32{message_grant[engine]}} & message_head[engine].payload;
    end

    issue = pending.valid ? pending : granted;
    if (turnaround || sram_hold)
      issue.valid = 1'b0;
  end

  // Nothing is granted in the cycle after a turnaround, so pending is never
  // needed twice in a row.
  //
  // Only the class bits take the reset. The other fields are read only
  // beside a set valid bit, and leaving them without reset keeps the reset
  // off the LSR inputs of the tiles that the engines' LUT RAM write enables
  // need beside the controller.
  always_ff @(posedge sram_clk or posedge sram_hold)
    if (sram_hold)
      pending_class <= '0;
    else if (turnaround)
      pending_class <= class_of(granted);
    else
      pending_class[2] <= 1'b0;

  always_ff @(posedge sram_clk)
    if (turnaround)
      pending_fields <= granted;

  assign pending = with_class(pending_fields, pending_class);

  // ==========================================================================
  // Issue register
  // ==========================================================================
  // With ISSUE_REGISTER the access waits one cycle in issue_late on its way
  // to the pins, so the grant is compared with the access in issue_late,
  // which reaches the pins one cycle before it. Without it the grant goes to
  // the pins at the next edge and is compared with stage_1. Either way the
  // access compared is the one on the pins in the cycle before the grant's.
  if (ISSUE_REGISTER) begin : g_issue_register
    access_class_t issue_late_class;
    access_t       issue_late_fields;
    access_t       issue_late;

    always_ff @(posedge sram_clk or posedge sram_reset)
      if (sram_reset) issue_late_class <= '0;
      else            issue_late_class <= class_of(issue);

    always_ff @(posedge sram_clk)
      issue_late_fields <= issue;

    assign issue_late = with_class(issue_late_fields, issue_late_class);

    assign issue_pins   = issue_late;
    assign next_on_pins = issue_late;
  end else begin : g_issue_direct
    assign issue_pins   = issue;
    assign next_on_pins = stage_1;
  end

  // ==========================================================================
  // Access pipeline
  // ==========================================================================
  // stage_1 holds the access whose address is in the pin registers. Write
  // data goes to the pins from stage_2, two cycles after the address, and
  // read data is captured in the I/O cells three cycles after it, beside
  // stage_4.
  //
  // The SRAM stores a write when its data arrives, two cycles after its
  // address, and a read takes the array at its own address. A read issued
  // two cycles after a write to the same word would miss the write, so it
  // returns the write's data instead. The deselect between the two rules out
  // a distance of one cycle. The match is found when the read is in stage_1
  // and registered, and the write has moved on to stage_4 when its word is
  // taken.
  //
  // Only an sram_clk reset empties the pipeline. A flush for a book_clk reset
  // issues nothing new and lets the accesses already on the pins complete,
  // so a write is never cut between its address and its data.
  assign match_two = stage_3.valid && stage_3.write
                     && {stage_3.engine, stage_3.addr} == {stage_1.engine, stage_1.addr};

  //
  // As in pending, only the class bits take the reset.
  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset)
      stage_class <= '0;
    else
      stage_class <= {class_of(stage_3), class_of(stage_2), class_of(stage_1), class_of(issue_pins)};

  always_ff @(posedge sram_clk) begin
    stage_fields[1]         <= issue_pins;
    stage_fields[2]         <= stage_1;
    stage_fields[2].forward <= !stage_1.write && match_two;
    stage_fields[2].word    <= with_parity(stage_1.word[31:0]);
    stage_fields[3]         <= stage_2;
    if (stage_2.forward)
      stage_fields[3].word <= stage_4.word;
    stage_fields[4]         <= stage_3;
  end

  assign stage_1 = with_class(stage_fields[1], stage_class[1]);
  assign stage_2 = with_class(stage_fields[2], stage_class[2]);
  assign stage_3 = with_class(stage_fields[3], stage_class[3]);
  assign stage_4 = with_class(stage_fields[4], stage_class[4]);

  sram_pins u_pins (
    .sram_clk         (sram_clk),
    .sram_capture_clk (sram_capture_clk),
    .issue            (issue_pins.valid),
    .issue_write      (issue_pins.write),
    .issue_address    ({issue_pins.engine, issue_pins.addr}),
    .drive            (stage_2.valid && stage_2.write),
    .drive_word       (stage_2.word),
    .capture_word     (capture_word),
    .pin_clk          (pin_clk),
    .pin_a            (pin_a),
    .pin_dq_in        (pin_dq_in),
    .pin_dq_out       (pin_dq_out),
    .pin_dq_oe_n      (pin_dq_oe_n),
    .pin_ce_n         (pin_ce_n),
    .pin_we_n         (pin_we_n),
    .pin_adv_ld_n     (pin_adv_ld_n),
    .pin_oe_n         (pin_oe_n),
    .pin_bw_n         (pin_bw_n),
    .pin_zz           (pin_zz)
  );

  // ==========================================================================
  // Responses
  // ==========================================================================
  assign read_word = stage_4.forward ? stage_4.word : capture_word;

  assign message_response.word = read_word;
  assign message_response.tag  = stage_4.tag;

  // A fill response is registered once more on its way to the block RAM,
  // which lies far from the data pins. Its parity is checked there a byte at
  // a time, and the bytes are combined on the way into the block RAM. A
  // forwarded word carries the controller's own parity and is not checked.
  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) fill_response_write <= 1'b0;
    else            fill_response_write <= stage_4.valid && stage_4.fill;

  always_ff @(posedge sram_clk) begin
    fill_engine <= stage_4.engine;
    fill_data   <= without_parity(read_word);
    fill_tag    <= stage_4.tag;
    for (int b = 0; b < 4; b++)
      fill_byte_error[b] <= !stage_4.forward && ^capture_word[9*b +: 9];
  end

  assign fill_response.engine       = fill_engine;
  assign fill_response.data         = fill_data;
  assign fill_response.tag          = fill_tag;
  assign fill_response.parity_error = |fill_byte_error;

  for (genvar engine = 0; engine < 4; engine++) begin : g_response
    assign message_response_write[engine] = stage_4.valid && !stage_4.write && !stage_4.fill
                                            && stage_4.engine == 2'(engine);
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // The parity of every word read from the array is counted two cycles later
  // from its own copy, off the response path.
  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) begin
      check_valid <= 1'b0;
      check_bad   <= 1'b0;
    end else begin
      check_valid <= stage_4.valid && !stage_4.write && !stage_4.forward;
      check_bad   <= check_valid;
    end

  always_ff @(posedge sram_clk) begin
    check_word <= capture_word;
    for (int b = 0; b < 4; b++)
      check_bytes[b] <= ^check_word[9*b +: 9];
  end

  assign read_parity_bad = check_bad && check_bytes != 4'b0000;

  // Register the events beside their sources because u_regs can be placed far
  // from the pipeline. A count then lags its event by one more cycle.
  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) count_event <= '0;
    else            count_event <= {read_parity_bad,
                                    stage_1.valid && stage_1.fill,
                                    stage_1.valid && stage_1.write,
                                    stage_1.valid && !stage_1.write && !stage_1.fill};

  sram_regs u_regs (
    .sram_clk     (sram_clk),
    .sram_down    (sram_down),
    .reg_stb      (reg_stb),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .read_event   (count_event[0]),
    .write_event  (count_event[1]),
    .fill_event   (count_event[2]),
    .parity_event (count_event[3])
  );

endmodule
