// ============================================================================
// sram_fifo.sv : 16-entry distributed RAM FIFO between two clocks
// ============================================================================

module sram_fifo #(
  parameter int WIDTH            = 8,
  parameter bit REGISTERED_VALID = 1'b1
) (
  input  logic             wr_clk,
  input  logic             wr_hold,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [4:0]       wr_seen_read,

  input  logic             rd_clk,
  input  logic             rd_hold,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_take,
  output logic             rd_more_kept,
  output logic             rd_more_taken
);

  logic [WIDTH-1:0] memory [0:15];

  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] write_next;
  (* keep *) logic [4:0] read_meta;
  logic [4:0] read_in_write;

  logic [4:0] read_pointer;
  logic [4:0] read_gray;
  logic [4:0] read_next;
  (* keep *) logic [4:0] write_meta;
  logic [4:0] write_in_read;
  logic [4:0] read_following;
  logic [4:0] read_ahead;
  logic [4:0] read_gray_ahead;
  logic       more_now;
  logic       more_after_take;
  logic       valid_late;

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

  // ==========================================================================
  // Entry store
  // ==========================================================================
  always_ff @(posedge wr_clk)
    if (wr_valid)
      memory[write_pointer[3:0]] <= wr_data;

  assign read_following = rd_take ? read_ahead : read_pointer;

  // ==========================================================================
  // Write side
  // ==========================================================================
  assign write_next = write_pointer + 5'd1;

  always_ff @(posedge wr_clk or posedge wr_hold)
    if (wr_hold) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (wr_valid) begin
      write_pointer <= write_next;
      write_gray    <= to_gray(write_next);
    end

  always_ff @(posedge wr_clk or posedge wr_hold)
    if (wr_hold) begin
      read_meta     <= '0;
      read_in_write <= '0;
      wr_seen_read  <= '0;
    end else begin
      read_meta     <= read_gray;
      read_in_write <= read_meta;
      wr_seen_read  <= from_gray(read_in_write);
    end

  assign wr_full = write_gray == {~read_in_write[4:3], read_in_write[2:0]};

  // ==========================================================================
  // Read side
  // ==========================================================================
  // A registered valid flag shows a new entry one cycle after its pointer
  // has been synchronized. Both of its next values are compared before the
  // take is known, so the take only selects one. The combinational flag
  // saves that cycle where the reader is simple.
  assign read_next       = read_ahead + 5'd1;
  assign more_now        = write_in_read != read_gray;
  assign more_after_take = write_in_read != read_gray_ahead;
  assign rd_valid        = REGISTERED_VALID ? valid_late : more_now;
  assign rd_more_kept    = more_now;
  assign rd_more_taken   = more_after_take;

  // an entry is written two cycles before its pointer can be seen here
  assign rd_data = memory[read_pointer[3:0]];

  always_ff @(posedge rd_clk or posedge rd_hold)
    if (rd_hold) begin
      write_meta    <= '0;
      write_in_read <= '0;
    end else begin
      write_meta    <= write_gray;
      write_in_read <= write_meta;
    end

  // The pointer one ahead is kept in its own registers, so a take only
  // selects values that are already there.
  always_ff @(posedge rd_clk or posedge rd_hold)
    if (rd_hold) begin
      read_pointer    <= '0;
      read_gray       <= '0;
      read_ahead      <= 5'd1;
      read_gray_ahead <= 5'd1;
      valid_late      <= 1'b0;
    end else begin
      if (rd_take) begin
        read_pointer    <= read_ahead;
        read_gray       <= read_gray_ahead;
        read_ahead      <= read_next;
        read_gray_ahead <= to_gray(read_next);
      end
      valid_late <= rd_take ? more_after_take : more_now;
    end

endmodule
