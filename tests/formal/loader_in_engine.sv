// ============================================================================
// loader_in_engine.sv : loader with the engine's void port ties
// ============================================================================

module loader_in_engine
  import lob_pkg::*;
#(
  parameter int SLOTS = 26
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

  output logic                          win_req,
  output logic [SLOT_W-1:0]             win_ladder,
  output logic [8:0]                    win_slot,
  output logic [2:0]                    win_tag,
  output logic [QTY_W-1:0]              win_qty,
  input  logic                          win_grant
);

  // The engine drives job_set and void_ladder from one register
  // (shift_valid) and names the job's ladder as the voided one. The loader's
  // open-bit clear relies on that, so the tie belongs to the unit proven.
  eng_loader #(
    .SLOTS (SLOTS)
  ) u_loader (
    .clk                (clk),
    .rst                (rst),
    .flush              (flush),
    .job_set            (job_set),
    .job_ladder         (job_ladder),
    .job_low            (job_low),
    .job_high           (job_high),
    .job_cancel         (job_cancel),
    .cancel_ladder      (cancel_ladder),
    .job_open           (job_open),
    .sum_req            (sum_req),
    .sum_addr           (sum_addr),
    .sum_grant          (sum_grant),
    .sum_row            (sum_row),
    .sum_valid          (sum_valid),
    .bm_req             (bm_req),
    .bm_ladder          (bm_ladder),
    .bm_group           (bm_group),
    .bm_grant           (bm_grant),
    .bm_word            (bm_word),
    .hold               (hold),
    .f_valid            (f_valid),
    .f_ready            (f_ready),
    .f_addr             (f_addr),
    .f_tag              (f_tag),
    .f_rsp_valid        (f_rsp_valid),
    .f_rsp_data         (f_rsp_data),
    .f_rsp_tag          (f_rsp_tag),
    .f_rsp_parity_error (f_rsp_parity_error),
    .parity_event       (parity_event),
    .parity_ladder      (parity_ladder),
    .void_tick          (void_tick),
    .void_tick_ladder   (void_tick_ladder),
    .void_tick_value    (void_tick_value),
    .void_ladder        (job_set),
    .void_ladder_index  (job_ladder),
    .win_req            (win_req),
    .win_ladder         (win_ladder),
    .win_slot           (win_slot),
    .win_tag            (win_tag),
    .win_qty            (win_qty),
    .win_grant          (win_grant)
  );

endmodule
