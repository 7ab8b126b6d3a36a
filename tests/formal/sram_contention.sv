// ============================================================================
// sram_contention.sv : formal harness for the command read wait
// ============================================================================

// Invariants of one clock crossing FIFO
// ============================================================================
// Every pointer copy lies between the read pointer and the write pointer in
// the order the synchronizers pass it along, and each copy is at most two
// increments behind the register it samples, because neither clock has
// more than two edges between two edges of the other.
module fifo_check (
  input  logic       live,
  input  logic [4:0] write_pointer,
  input  logic [4:0] write_gray,
  input  logic [4:0] read_meta,
  input  logic [4:0] read_in_write,
  input  logic [4:0] seen_read,
  input  logic [4:0] read_pointer,
  input  logic [4:0] read_gray,
  input  logic [4:0] read_ahead,
  input  logic [4:0] read_gray_ahead,
  input  logic [4:0] read_beyond,
  input  logic [4:0] read_gray_beyond,
  input  logic [4:0] write_meta,
  input  logic [4:0] write_in_read,
  input  logic       more_kept_late,
  input  logic       more_taken_late,
  input  logic       valid_late
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  function automatic int distance(input logic [4:0] from, input logic [4:0] to);
    return int'(5'(to - from));
  endfunction

  logic [4:0] write_seen;
  logic [4:0] write_taken;
  logic [4:0] read_seen;
  logic [4:0] read_taken;

  assign write_seen  = from_gray(write_meta);
  assign write_taken = from_gray(write_in_read);
  assign read_seen   = from_gray(read_meta);
  assign read_taken  = from_gray(read_in_write);

  // pointer registers
  always_comb if (live) begin
    assert (write_gray == to_gray(write_pointer));
    assert (read_gray == to_gray(read_pointer));
    assert (read_ahead == read_pointer + 5'd1);
    assert (read_gray_ahead == to_gray(read_ahead));
    assert (read_beyond == read_pointer + 5'd2);
    assert (read_gray_beyond == to_gray(read_beyond));
  end

  // write pointer on its way to the reader
  always_comb if (live) begin
    assert (distance(write_seen, write_pointer) <= 2);
    assert (distance(write_taken, write_seen) <= 2);
    assert (distance(read_pointer, write_taken) <= distance(read_pointer, write_seen));
    assert (distance(read_pointer, write_seen) <= distance(read_pointer, write_pointer));
    assert (distance(read_pointer, write_pointer) <= 16);
  end

  // read pointer on its way to the writer
  always_comb if (live) begin
    assert (distance(read_seen, read_pointer) <= 2);
    assert (distance(read_taken, read_seen) <= 2);
    assert (distance(seen_read, read_taken) <= 2);
    assert (distance(read_taken, read_pointer) <= distance(read_taken, write_pointer));
    assert (distance(read_seen, read_pointer) <= distance(read_taken, read_pointer));
    assert (distance(seen_read, read_pointer) <= 6);
  end

  // flags compared a cycle ahead
  always_comb if (live) begin
    assert (more_kept_late == (write_in_read != read_gray));
    assert (more_taken_late == (write_in_read != read_gray_ahead));
    if (valid_late) assert (write_in_read != read_gray);
  end

endmodule

// ============================================================================
// Engines and controller
// ============================================================================
module sram_contention
  import lob_pkg::*;
#(
  parameter int GRADE      = 8,
  parameter bit COINCIDING = 1'b0,
  parameter int INTERVAL   = 22,
  parameter bit ALONE      = 1'b0,
  parameter int LIMIT      = 32,
  parameter int LEAST      = 0,
  parameter int REACH      = 0
) (
  input  logic [1:0]      start_free,
  input  logic [1:0]      start_side,
  input  logic [1:0][1:0] start_kind,
  input  logic [1:0]      start_write,
  input  logic [1:0]      hold_more,
  input  logic [3:0]      refill_free,
  input  logic [3:0]      fill_free
);

  localparam logic [1:0] FAST = 2'd0;
  localparam logic [1:0] PATH = 2'd1;
  localparam logic [1:0] HOLD = 2'd2;

  logic book_clk;
  logic sram_clk;
  logic live;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // One step is half an sram_clk cycle. sram_clk rises at every even step,
  // and book_clk rises either with an sram_clk edge or between two of them,
  // in the order that the two frequencies give over their common period:
  // 4 sram_clk cycles to 3 book_clk cycles on grade 8, 3 to 2 on grade 7.
  // The RTL has no delays, so only that order matters, and every phase gives
  // one of two orders, with coinciding edges or without.
  //
  // The resets are simulated ahead of the proof for 128 steps, with the
  // traffic held off until then, so the proof starts from the state after
  // them with no unknown input taken in.
  step_clocks u_clocks (
    .grade_7    (GRADE == 7),
    .coinciding (COINCIDING),
    .book_clk   (book_clk),
    .sram_clk   (sram_clk),
    .settled    (live)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic [1:0] book_reset = 2'b11;
  logic [1:0] sram_reset = 2'b11;

  always_ff @(posedge book_clk) book_reset <= {book_reset[0], 1'b0};
  always_ff @(posedge sram_clk) sram_reset <= {sram_reset[0], 1'b0};

  // ==========================================================================
  // Controller
  // ==========================================================================
  logic [3:0]            m_valid;
  logic [3:0]            m_ready;
  logic [3:0]            m_write;
  logic [3:0][16:0]      m_addr;
  logic [3:0][TAG_W-1:0] m_tag;
  logic [3:0]            m_rsp_valid;
  logic [3:0][TAG_W-1:0] m_rsp_tag;
  logic [3:0]            f_valid;
  logic [3:0]            f_ready;
  logic [3:0]            f_rsp_valid;
  logic                  pin_ce_n;
  logic                  pin_we_n;
  logic [18:0]           pin_a;

  sram_ctrl #(
    .ISSUE_REGISTER (GRADE == 7)
  ) dut (
    .book_clk           (book_clk),
    .rst_book           (book_reset[1]),
    .sram_clk           (sram_clk),
    .sram_capture_clk   (sram_clk),
    .rst_sram           (sram_reset[1]),
    .sram_lost          (),
    .m_valid            (m_valid),
    .m_ready            (m_ready),
    .m_write            (m_write),
    .m_addr             (m_addr),
    .m_wdata            ('0),
    .m_tag              (m_tag),
    .m_rsp_valid        (m_rsp_valid),
    .m_rsp_data         (),
    .m_rsp_tag          (m_rsp_tag),
    .m_rsp_parity_error (),
    .f_valid            (f_valid),
    .f_ready            (f_ready),
    .f_addr             ('0),
    .f_tag              ('0),
    .f_rsp_valid        (f_rsp_valid),
    .f_rsp_data         (),
    .f_rsp_tag          (),
    .f_rsp_parity_error (),
    .reg_stb            (1'b0),
    .reg_we             (1'b0),
    .reg_addr           ('0),
    .reg_wdata          ('0),
    .reg_rdata          (),
    .pin_clk            (),
    .pin_a              (pin_a),
    .pin_dq_in          ('0),
    .pin_dq_out         (),
    .pin_dq_oe_n        (),
    .pin_ce_n           (pin_ce_n),
    .pin_we_n           (pin_we_n),
    .pin_adv_ld_n       (),
    .pin_oe_n           (),
    .pin_bw_n           (),
    .pin_zz             ()
  );

  // Every free choice passes through live
  logic [1:0] start;
  logic [3:0] refill;
  logic [3:0] fill;

  assign start  = start_free & {2{live}};
  assign refill = refill_free & {4{live}};
  assign fill   = fill_free & {4{live}};

  // ==========================================================================
  // Commands of a segment
  // ==========================================================================
  logic [1:0]      busy;
  logic [1:0]      side;
  logic [1:0][1:0] kind;
  logic [1:0]      writes;
  logic [1:0][4:0] age;
  logic [1:0]      answered;
  logic [1:0][1:0] tail;
  logic [1:0][4:0] since_start;
  logic [1:0]      command_end;
  logic [1:0]      segment_ready;
  logic [1:0]      answer;
  logic [3:0]      command_read;
  logic [3:0]      write_due;
  logic [3:0]      request_last;
  logic [3:0]      refill_allowed;
  logic [3:0][1:0] refills_out;
  logic [3:0]      ended_since;
  logic [3:0][2:0] fills_out;
  logic [3:0]      fill_last;

  initial begin
    busy        = '0;
    since_start = '1;
    write_due   = '0;
    refills_out = '0;
    fills_out   = '0;
  end

  for (genvar segment = 0; segment < 2; segment++) begin : g_segment
    assign command_end[segment] = busy[segment]
        && ((kind[segment] == FAST && age[segment] == 5'd5)
         || (kind[segment] == PATH && answered[segment] && tail[segment] == 2'd3)
         || (kind[segment] == HOLD && age[segment] >= 5'd2 && !hold_more[segment]));

    assign segment_ready[segment] = !busy[segment] || command_end[segment];

    assign answer[segment] = |(m_rsp_valid[2*segment +: 2] & ~{m_rsp_tag[2*segment+1][TAG_W-1],
                                                                m_rsp_tag[2*segment][TAG_W-1]});

    // Engines 0 and 1 are segment 0, engines 2 and 3 segment 1. The decoder
    // of a segment hands a command to one of its two engines only while the
    // other is ready, so a segment runs one command at a time
    // (specification Sections 6 and 7.1).
    always_comb assume (!start[segment] || (live && segment_ready[segment]));

    // Messages reach the engine no closer than one message interval, 256 ns
    // inside a datagram, less the arrival jitter of 2 book cycles
    // (specification Sections 3 and 12.1).
    always_comb assume (!start[segment] || int'(since_start[segment]) + 1 >= INTERVAL);

    if (ALONE && segment == 1) begin : g_quiet
      always_comb assume (!start[segment]);
    end

    always_ff @(posedge book_clk) begin
      if (age[segment] != 5'd31)         age[segment]         <= age[segment] + 5'd1;
      if (since_start[segment] != 5'd31) since_start[segment] <= since_start[segment] + 5'd1;
      if (answer[segment]) begin
        answered[segment] <= 1'b1;
        tail[segment]     <= 2'd1;
      end else if (answered[segment] && tail[segment] != 2'd3) begin
        tail[segment] <= tail[segment] + 2'd1;
      end
      if (command_end[segment])
        busy[segment] <= 1'b0;
      if (start[segment]) begin
        busy[segment]        <= 1'b1;
        side[segment]        <= start_side[segment];
        kind[segment]        <= start_kind[segment];
        writes[segment]      <= start_write[segment] && start_kind[segment] != HOLD && !ALONE;
        age[segment]         <= '0;
        since_start[segment] <= '0;
        answered[segment]    <= 1'b0;
        tail[segment]        <= '0;
      end
    end

    always_comb assume (start_kind[segment] != 2'd3);
  end

  // ==========================================================================
  // Request port of an engine
  // ==========================================================================
  // The engine's one request register carries, in this order of precedence,
  // the command's read in DECIDE (age 2), the command's write in the cycle
  // after END, and refill reads in the cycles left (ladder_engine.sv).
  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    localparam int SEGMENT = engine / 2;
    logic own;

    assign own = busy[SEGMENT] && side[SEGMENT] == 1'(engine % 2);

    assign command_read[engine] = own && kind[SEGMENT] == PATH && age[SEGMENT] == 5'd2;

    // A refill read is loaded only in a cycle when the register is empty and
    // the command does not own the port (READ to DECIDE), so it never sits
    // beside another request or right behind one (specification Section
    // 7.4, ladder_engine.sv).
    assign refill_allowed[engine] = live && !ALONE && !command_read[engine] && !write_due[engine]
                                    && !request_last[engine]
                                    && !(own && age[SEGMENT] >= 5'd1 && age[SEGMENT] <= 5'd3);

    always_comb assume (!refill[engine] || refill_allowed[engine]);

    // One refill read is awaited at a time. An abort by a command of the
    // ladder lets the next read go out before the abandoned one is answered
    // (specification Section 7.4).
    always_comb assume (!refill[engine] || refills_out[engine] == 2'd0
                        || (refills_out[engine] == 2'd1 && ended_since[engine]));

    // The loader keeps at most four fills in flight and requests one at most
    // every other cycle (specification Section 7.2, eng_loader.sv).
    always_comb assume (!fill[engine] || (live && !ALONE && fills_out[engine] < 3'd4 && !fill_last[engine]));

    assign m_valid[engine] = command_read[engine] || write_due[engine] || refill[engine];
    assign m_write[engine] = write_due[engine];
    assign m_addr[engine]  = {command_read[engine], 16'd0};
    assign m_tag[engine]   = {!command_read[engine] && !write_due[engine], 15'd0};
    assign f_valid[engine] = fill[engine];

    always_ff @(posedge book_clk) begin
      request_last[engine] <= m_valid[engine];
      fill_last[engine]    <= fill[engine];
      write_due[engine]    <= own && command_end[SEGMENT] && writes[SEGMENT];
      if (own && command_end[SEGMENT])
        ended_since[engine] <= 1'b1;
      if (refill[engine])
        ended_since[engine] <= 1'b0;
      refills_out[engine] <= refills_out[engine] + 2'(refill[engine] && m_ready[engine])
                             - 2'(m_rsp_valid[engine] && m_rsp_tag[engine][TAG_W-1]);
      fills_out[engine]   <= fills_out[engine] + 3'(fill[engine] && f_ready[engine])
                             - 3'(f_rsp_valid[engine]);
    end

    // The controller must never refuse a request of the engines
    always_comb if (live && m_valid[engine]) assert (m_ready[engine]);
    always_comb if (live && f_valid[engine]) assert (f_ready[engine]);
  end

  // ==========================================================================
  // Invariants of the controller
  // ==========================================================================
  // These hold in every state after the resets. They tie the controller's
  // queues and counters to the requests in flight, so that the induction
  // starts only from states that the traffic can reach.
  always_comb assert (live);

  always_comb
    if (live) begin
      assert (!dut.book_hold && !dut.sram_hold && !dut.book_down && !dut.sram_down);
      assert (!dut.book_down_seen && !dut.sram_down_seen && !dut.sram_reset);
      assert (dut.book_hold_age == '0 && dut.sram_hold_age == '0);
    end

`define FIFO_CHECK(name, path) \
  fifo_check name ( \
    .live             (live), \
    .write_pointer    (path.write_pointer), \
    .write_gray       (path.write_gray), \
    .read_meta        (path.read_meta), \
    .read_in_write    (path.read_in_write), \
    .seen_read        (path.wr_seen_read), \
    .read_pointer     (path.read_pointer), \
    .read_gray        (path.read_gray), \
    .read_ahead       (path.read_ahead), \
    .read_gray_ahead  (path.read_gray_ahead), \
    .read_beyond      (path.read_beyond), \
    .read_gray_beyond (path.read_gray_beyond), \
    .write_meta       (path.write_meta), \
    .write_in_read    (path.write_in_read), \
    .more_kept_late   (path.more_kept_late), \
    .more_taken_late  (path.more_taken_late), \
    .valid_late       (path.valid_late) \
  );

  `FIFO_CHECK(u_fill_response_check, dut.u_fill_response)

  function automatic logic [5:0] distance(input logic [4:0] from, input logic [4:0] to);
    return {1'b0, 5'(to - from)};
  endfunction

  // Where a request can be once the arbiter has taken it from its queue
  function automatic logic holds(input logic valid, input logic write, input logic fill, input logic [1:0] place,
                                 input logic tag_top, input int engine, input int what);
    if (!valid || place != 2'(engine)) return 1'b0;
    case (what)
      0:       return !fill && !write && !tag_top;
      1:       return !fill && !write && tag_top;
      2:       return !fill && write;
      default: return fill;
    endcase
  endfunction

  // every access of the pipeline that has yet to answer, by engine and kind
  function automatic logic [2:0] in_pipeline(input int engine, input int what);
    logic [2:0] total;
    total = 3'(holds(dut.pending.valid, dut.pending.write, dut.pending.fill, dut.pending.engine,
                     dut.pending.tag[TAG_W-1], engine, what));
    if (GRADE == 7)
      total += 3'(holds(dut.g_issue_register.issue_late.valid, dut.g_issue_register.issue_late.write,
                        dut.g_issue_register.issue_late.fill, dut.g_issue_register.issue_late.engine,
                        dut.g_issue_register.issue_late.tag[TAG_W-1], engine, what));
    total += 3'(holds(dut.stage_1.valid, dut.stage_1.write, dut.stage_1.fill, dut.stage_1.engine,
                      dut.stage_1.tag[TAG_W-1], engine, what));
    total += 3'(holds(dut.stage_2.valid, dut.stage_2.write, dut.stage_2.fill, dut.stage_2.engine,
                      dut.stage_2.tag[TAG_W-1], engine, what));
    total += 3'(holds(dut.stage_3.valid, dut.stage_3.write, dut.stage_3.fill, dut.stage_3.engine,
                      dut.stage_3.tag[TAG_W-1], engine, what));
    total += 3'(holds(dut.stage_4.valid, dut.stage_4.write, dut.stage_4.fill, dut.stage_4.engine,
                      dut.stage_4.tag[TAG_W-1], engine, what));
    return total;
  endfunction

  // grants
  always_comb
    if (live) begin
      assert ($countones({dut.message_grant, dut.fill_grant}) <= 1);
      assert ((dut.message_grant != '0 || dut.fill_grant != '0) == (dut.read_granted || dut.write_granted));
      assert (!(dut.read_granted && dut.write_granted));
      assert (dut.write_granted == |(dut.message_grant & dut.message_head_write));
      if (dut.pending.valid) assert (!dut.read_granted && !dut.write_granted);
    end

  // Only the bits that steer the arbiter or name a response are compared:
  // the class {write, command} at the top of a message entry, the address
  // bit 16 that marks a command read on the pins, and tag bit 15.
  localparam int MESSAGE_W = 2 + 17 + 32;

  for (genvar engine = 0; engine < 4; engine++) begin : g_check
    localparam int SEGMENT = engine / 2;

    `FIFO_CHECK(u_message_check, dut.g_engine[engine].u_message)
    `FIFO_CHECK(u_fill_check, dut.g_engine[engine].u_fill)
    `FIFO_CHECK(u_response_check, dut.g_engine[engine].u_message_response)

    logic [4:0]           read_pointer;
    logic [4:0]           write_pointer;
    logic [MESSAGE_W-1:0] head;
    logic [MESSAGE_W-1:0] second;
    logic [MESSAGE_W-1:0] late;
    logic [1:0]           head_top;
    logic [1:0]           second_top;
    logic                 kept;
    logic                 taken;
    logic [5:0]           queued [3];
    logic [5:0]           answers [2];
    logic [5:0]           fills_queued;
    logic [5:0]           fills_answering;

    assign read_pointer  = dut.g_engine[engine].u_message.read_pointer;
    assign write_pointer = dut.g_engine[engine].u_message.write_pointer;
    assign head          = dut.g_engine[engine].u_message.g_distributed.memory[read_pointer[3:0]];
    assign second        = dut.g_engine[engine].u_message.g_distributed.memory[4'(read_pointer[3:0] + 4'd1)];
    assign late          = dut.g_engine[engine].u_message.data_late;
    assign head_top      = head[MESSAGE_W-1 -: 2];
    assign second_top    = second[MESSAGE_W-1 -: 2];
    assign kept          = dut.g_engine[engine].u_message.more_kept_late;
    assign taken         = dut.g_engine[engine].u_message.more_taken_late;

    // head copies of the message queue
    always_comb
      if (live) begin
        if (kept) begin
          assert (late[MESSAGE_W-1 -: 2] == head_top);
          assert (late[MESSAGE_W-3] == head[MESSAGE_W-3]);
          assert (late[TAG_W-1] == head[TAG_W-1]);
          assert (dut.g_engine[engine].message_taken_class
                  == ({3{taken}} & {second_top[1], second_top[0], second_top == 2'b00}));
        end
        assert (dut.g_engine[engine].message_kept_class
                == ({3{kept}} & {head_top[1], head_top[0] || (head_top == 2'b00 && taken && second_top[0]),
                                 head_top == 2'b00}));
        if (dut.message_grant[engine]) assert (kept);
        if (dut.fill_grant[engine]) assert (dut.fill_head_valid[engine]);
      end

    // Entries of the message queue by kind: command read, refill read, write.
    // A command read has address bit 16 set and tag bit 15 clear, a refill
    // read the reverse.
    always_comb begin
      queued = '{6'd0, 6'd0, 6'd0};
      for (int i = 0; i < 16; i++) begin
        logic [MESSAGE_W-1:0] entry;
        entry = dut.g_engine[engine].u_message.g_distributed.memory[4'(read_pointer[3:0] + 4'(i))];
        if (6'(i) < distance(read_pointer, write_pointer)) begin
          if (entry[MESSAGE_W-1])      queued[2] += 6'd1;
          else if (entry[MESSAGE_W-2]) queued[0] += 6'd1;
          else                         queued[1] += 6'd1;
          if (!entry[MESSAGE_W-1] && live)
            assert (entry[MESSAGE_W-2] == entry[MESSAGE_W-3] && entry[MESSAGE_W-2] == !entry[TAG_W-1]);
        end
      end
    end

    // responses on their way back, by kind
    always_comb begin
      logic [4:0] first;
      logic [4:0] last;
      first   = dut.g_engine[engine].u_message_response.read_pointer;
      last    = dut.g_engine[engine].u_message_response.write_pointer;
      answers = '{6'd0, 6'd0};
      for (int i = 0; i < 16; i++) begin
        logic [36+TAG_W-1:0] entry;
        entry = dut.g_engine[engine].u_message_response.g_distributed.memory[4'(first[3:0] + 4'(i))];
        if (6'(i) < distance(first, last)) begin
          if (entry[TAG_W-1]) answers[1] += 6'd1;
          else                answers[0] += 6'd1;
        end
      end
    end

    // fills in flight
    always_comb begin
      logic [4:0] first;
      logic [4:0] last;
      fills_queued = distance(dut.g_engine[engine].u_fill.read_pointer, dut.g_engine[engine].u_fill.write_pointer);
      first = dut.u_fill_response.read_pointer;
      last  = dut.u_fill_response.write_pointer;
      fills_answering = 6'(dut.fill_response_write && dut.fill_engine == 2'(engine));
      for (int i = 0; i < 16; i++) begin
        logic [2+32+TAG_W:0] entry;
        entry = dut.u_fill_response.g_block.memory[4'(first[3:0] + 4'(i))];
        if (6'(i) < distance(first, last) && entry[2+32+TAG_W -: 2] == 2'(engine))
          fills_answering += 6'd1;
      end
    end

    logic command_out;

    assign command_out = busy[SEGMENT] && side[SEGMENT] == 1'(engine % 2) && kind[SEGMENT] == PATH
                         && age[SEGMENT] >= 5'd3 && !answered[SEGMENT];

    // accounting against the requests that the engine has made
    always_comb
      if (live) begin
        assert (queued[0] + 6'(in_pipeline(engine, 0)) + answers[0] == 6'(command_out));
        assert (queued[1] + 6'(in_pipeline(engine, 1)) + answers[1] == 6'(refills_out[engine]));
        assert (fills_queued + 6'(in_pipeline(engine, 3)) + fills_answering == 6'(fills_out[engine]));
        assert (queued[2] <= 6'd2);
        assert (7'(dut.g_engine[engine].writes_accepted - dut.g_engine[engine].writes_issued) == 7'(queued[2]));
        assert (dut.g_engine[engine].writes_accepted_next == dut.g_engine[engine].writes_accepted + 7'd1);
        assert (5'(dut.g_engine[engine].message_granted - dut.g_engine[engine].u_message_response.write_pointer)
                == 5'(in_pipeline(engine, 0) + in_pipeline(engine, 1)));
      end
  end

  always_comb
    if (live) begin
      logic [4:0] fills_granted;
      fills_granted = 5'(dut.fill_response_write);
      for (int engine = 0; engine < 4; engine++) fills_granted += 5'(in_pipeline(engine, 3));
      assert (5'(dut.fill_granted - dut.u_fill_response.write_pointer) == fills_granted);
    end

  // ==========================================================================
  // Wait of each segment's command read
  // ==========================================================================
  logic [1:0] command_taken;
  logic [1:0] waiting;

  assign command_taken = {|(command_read[3:2] & m_ready[3:2]), |(command_read[1:0] & m_ready[1:0])};

  // n counts the sram_clk edges after the book_clk edge that accepts a
  // segment's command read, up to the edge that puts its address on the
  // pins. A segment has at most one command read in flight, and its address
  // carries bit 16 set, so the pins identify it.
  logic [31:0]     wait_state;
  logic [31:0]     wait_next;
  logic            book_last;
  logic            sram_last;
  logic [1:0]      taken_last;
  logic [1:0][5:0] count;
  logic            book_rise;
  logic            sram_rise;
  logic [1:0]      issued;
  logic [1:0]      reached;

  global_register u_wait_state (
    .next  (wait_next),
    .state (wait_state)
  );

  assign book_last  = wait_state[0];
  assign sram_last  = wait_state[1];
  assign taken_last = wait_state[3:2];
  assign waiting    = wait_state[5:4];
  assign count      = wait_state[17:6];
  assign book_rise  = book_clk && !book_last;
  assign sram_rise  = sram_clk && !sram_last;

  always_comb begin
    wait_next       = '0;
    wait_next[0]    = book_clk;
    wait_next[1]    = sram_clk;
    wait_next[3:2]  = command_taken;
    wait_next[5:4]  = waiting;
    wait_next[17:6] = count;
    for (int segment = 0; segment < 2; segment++)
      if (book_rise && taken_last[segment]) begin
        wait_next[4 + segment]        = 1'b1;
        wait_next[6 + 6*segment +: 6] = '0;
      end else if (issued[segment]) begin
        wait_next[4 + segment] = 1'b0;
      end else if (waiting[segment] && sram_rise) begin
        wait_next[6 + 6*segment +: 6] = count[segment] + 6'd1;
      end
  end

  for (genvar segment = 0; segment < 2; segment++) begin : g_wait
    assign issued[segment] = waiting[segment] && sram_rise && !pin_ce_n && pin_we_n && pin_a[16]
                             && pin_a[18] == 1'(segment);

    // A command read still ahead of the pins is exactly the one watched
    logic [1:0] ahead;

    assign ahead = 2'(g_check[2*segment].queued[0]) + 2'(g_check[2*segment+1].queued[0])
                 + 2'(dut.pending.valid && !dut.pending.write && !dut.pending.fill && !dut.pending.tag[TAG_W-1]
                      && dut.pending.engine[1] == 1'(segment));

    if (GRADE == 7) begin : g_late
      logic late;

      assign late = dut.g_issue_register.issue_late.valid && !dut.g_issue_register.issue_late.write
                    && !dut.g_issue_register.issue_late.fill && !dut.g_issue_register.issue_late.tag[TAG_W-1]
                    && dut.g_issue_register.issue_late.engine[1] == 1'(segment);

      always_comb
        if (live) begin
          assert (ahead + 2'(late) <= 2'd1);
          if (waiting[segment] && !issued[segment]) assert (ahead + 2'(late) == 2'd1);
          if (ahead + 2'(late) == 2'd1) assert (waiting[segment] || (book_rise && taken_last[segment]));
        end
    end else begin : g_direct
      always_comb
        if (live) begin
          assert (ahead <= 2'd1);
          if (waiting[segment] && !issued[segment]) assert (ahead == 2'd1);
          if (ahead == 2'd1) assert (waiting[segment] || (book_rise && taken_last[segment]));
        end
    end

    // bound
    always_comb
      if (waiting[segment]) assert (count[segment] < 6'(LIMIT));

    always_comb
      if (issued[segment]) assert (count[segment] + 6'd1 >= 6'(LEAST));

    assign reached[segment] = issued[segment] && count[segment] + 6'd1 == 6'(REACH);
  end

  // reach
  always_comb cover (reached != 2'b00);


endmodule
