// Equalizer datapath: feed-forward filter, decision loop, tap updates and coefficient store.
module dfe_equalizer
  import dfe_pkg::*;
#(
  parameter int FFE_TAPS = 6
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              rst_n,             // reset port, read by the checks only
  input  logic              scan_en,
  input  logic              advance,

  input  logic              f1_shift,
  input  logic              f1_main,
  input  logic [19:0]       f1_sample,
  input  symbol_tag_t       f1_tag,

  input  logic              sw_write_back,
  input  logic [8:0]        sw_write_modem,
  input  logic              sw_read,
  input  logic [8:0]        sw_read_modem,
  input  logic              sw_load,
  input  logic              sw_load_default,
  input  logic              sw_first_chunk,
  input  logic [2:0]        cursor,
  input  logic [1:0]        chunk_modulation,

  output logic              dw_valid,
  output logic [31:0]       dw_data,

  input  logic              coef_request,
  input  logic              coef_write,
  input  logic [8:0]        coef_modem,
  input  logic [3:0]        coef_half,
  input  logic [31:0]       coef_write_data,
  input  logic [3:0]        coef_write_strobe,
  input  logic              coef_allow,
  output logic              coef_done,
  output logic [31:0]       coef_read_data,

  input  logic              sweep_request,
  input  logic              sequencer_idle,
  output logic              init_busy
);

  // TAPS
  logic [FFE_TAPS-1:0][TAP_BITS-1:0] ffe_tap_i;
  logic [FFE_TAPS-1:0][TAP_BITS-1:0] ffe_tap_q;
  logic [4:1][TAP_BITS-1:0]          feedback_tap_i;
  logic [4:1][TAP_BITS-1:0]          feedback_tap_q;
  logic                              first_update;
  logic                              first_negative_i;
  logic                              first_negative_q;
  logic [12:0]                       first_floor_i;
  logic [12:0]                       first_floor_q;
  logic                              first_carry_i;
  logic                              first_carry_q;
  logic                              first_saturated_i;
  logic                              first_saturated_q;

  // COEFFICIENT WORD
  logic [FFE_TAPS-1:0][TAP_BITS-1:0] read_ffe_tap_i;
  logic [FFE_TAPS-1:0][TAP_BITS-1:0] read_ffe_tap_q;
  logic [4:1][TAP_BITS-1:0]          read_feedback_tap_i;
  logic [4:1][TAP_BITS-1:0]          read_feedback_tap_q;
  logic [4:1][2:0]                   read_code_i;
  logic [4:1][2:0]                   read_code_q;

  // DECISION HISTORY
  logic [4:1][2:0]                   history_code_i;
  logic [4:1][2:0]                   history_code_q;
  logic [4:1]                        history_zero;
  logic [4:1][2:0]                   write_code_i;
  logic [4:1][2:0]                   write_code_q;

  // F3 REGISTER
  logic                              partial_valid;
  symbol_tag_t                       partial_tag;
  logic [26:0]                       partial_sum_i;
  logic [26:0]                       partial_sum_q;
  logic [FFE_TAPS-1:0]               partial_negative_i;
  logic [FFE_TAPS-1:0]               partial_negative_q;

  // L REGISTER
  logic                              decided_valid;
  symbol_tag_t                       decided_tag;
  logic [16:0]                       decided_quotient_i;
  logic [16:0]                       decided_quotient_q;
  logic                              decided_tie_i;
  logic                              decided_tie_q;
  logic [FFE_TAPS-1:0]               decided_negative_i;
  logic [FFE_TAPS-1:0]               decided_negative_q;
  logic [4:1]                        decided_feedback_negative_i;
  logic [4:1]                        decided_feedback_negative_q;
  logic [4:1]                        decided_feedback_zero;

  // SHARED CLOCK GATE
  // The valid bits of the three stages load at every advancing edge, under
  // one gate.
  logic advance_clk;

  dfe_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance | core_reset),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // UNITS
  dfe_ffe #(
    .FFE_TAPS (FFE_TAPS)
  ) u_ffe (
    .clk                (clk),
    .advance_clk        (advance_clk),
    .scan_en            (scan_en),
    .core_reset         (core_reset),
    .rst_n              (rst_n),
    .advance            (advance),
    .sample_shift       (f1_shift),
    .symbol_valid       (f1_main),
    .sample_i           (f1_sample[9:0]),
    .sample_q           (f1_sample[19:10]),
    .symbol_tag         (f1_tag),
    .ffe_tap_i          (ffe_tap_i),
    .ffe_tap_q          (ffe_tap_q),
    .feedback_tap_i     (feedback_tap_i[4:2]),
    .feedback_tap_q     (feedback_tap_q[4:2]),
    .history_code_i     (history_code_i),
    .history_code_q     (history_code_q),
    .history_zero       (history_zero),
    .partial_valid      (partial_valid),
    .partial_tag        (partial_tag),
    .partial_sum_i      (partial_sum_i),
    .partial_sum_q      (partial_sum_q),
    .partial_negative_i (partial_negative_i),
    .partial_negative_q (partial_negative_q)
  );

  dfe_fbf_slicer #(
    .FFE_TAPS (FFE_TAPS)
  ) u_fbf_slicer (
    .clk                         (clk),
    .advance_clk                 (advance_clk),
    .scan_en                     (scan_en),
    .core_reset                  (core_reset),
    .rst_n                       (rst_n),
    .advance                     (advance),
    .load                        (sw_load),
    .load_first_chunk            (sw_first_chunk),
    .chunk_modulation            (chunk_modulation),
    .load_code_i                 (read_code_i),
    .load_code_q                 (read_code_q),
    .partial_valid               (partial_valid),
    .partial_tag                 (partial_tag),
    .partial_sum_i               (partial_sum_i),
    .partial_sum_q               (partial_sum_q),
    .partial_negative_i          (partial_negative_i),
    .partial_negative_q          (partial_negative_q),
    .first_tap_i                 (feedback_tap_i[1]),
    .first_tap_q                 (feedback_tap_q[1]),
    .first_update                (first_update),
    .first_negative_i            (first_negative_i),
    .first_negative_q            (first_negative_q),
    .first_floor_i               (first_floor_i),
    .first_floor_q               (first_floor_q),
    .first_carry_i               (first_carry_i),
    .first_carry_q               (first_carry_q),
    .first_saturated_i           (first_saturated_i),
    .first_saturated_q           (first_saturated_q),
    .history_code_i              (history_code_i),
    .history_code_q              (history_code_q),
    .history_zero                (history_zero),
    .write_code_i                (write_code_i),
    .write_code_q                (write_code_q),
    .decided_valid               (decided_valid),
    .decided_tag                 (decided_tag),
    .decided_quotient_i          (decided_quotient_i),
    .decided_quotient_q          (decided_quotient_q),
    .decided_tie_i               (decided_tie_i),
    .decided_tie_q               (decided_tie_q),
    .decided_negative_i          (decided_negative_i),
    .decided_negative_q          (decided_negative_q),
    .decided_feedback_negative_i (decided_feedback_negative_i),
    .decided_feedback_negative_q (decided_feedback_negative_q),
    .decided_feedback_zero       (decided_feedback_zero)
  );

  dfe_lms #(
    .FFE_TAPS (FFE_TAPS)
  ) u_lms (
    .clk                         (clk),
    .advance_clk                 (advance_clk),
    .scan_en                     (scan_en),
    .core_reset                  (core_reset),
    .advance                     (advance),
    .load                        (sw_load),
    .load_default_taps           (sw_load_default),
    .load_cursor                 (cursor),
    .load_ffe_tap_i              (read_ffe_tap_i),
    .load_ffe_tap_q              (read_ffe_tap_q),
    .load_feedback_tap_i         (read_feedback_tap_i),
    .load_feedback_tap_q         (read_feedback_tap_q),
    .decided_valid               (decided_valid),
    .decided_tag                 (decided_tag),
    .decided_code_i              (history_code_i[1]),
    .decided_code_q              (history_code_q[1]),
    .decided_quotient_i          (decided_quotient_i),
    .decided_quotient_q          (decided_quotient_q),
    .decided_tie_i               (decided_tie_i),
    .decided_tie_q               (decided_tie_q),
    .decided_negative_i          (decided_negative_i),
    .decided_negative_q          (decided_negative_q),
    .decided_feedback_negative_i (decided_feedback_negative_i),
    .decided_feedback_negative_q (decided_feedback_negative_q),
    .decided_feedback_zero       (decided_feedback_zero),
    .ffe_tap_i                   (ffe_tap_i),
    .ffe_tap_q                   (ffe_tap_q),
    .feedback_tap_i              (feedback_tap_i),
    .feedback_tap_q              (feedback_tap_q),
    .first_update                (first_update),
    .first_negative_i            (first_negative_i),
    .first_negative_q            (first_negative_q),
    .first_floor_i               (first_floor_i),
    .first_floor_q               (first_floor_q),
    .first_carry_i               (first_carry_i),
    .first_carry_q               (first_carry_q),
    .first_saturated_i           (first_saturated_i),
    .first_saturated_q           (first_saturated_q),
    .dw_valid                    (dw_valid),
    .dw_data                     (dw_data)
  );

  dfe_coef_store #(
    .FFE_TAPS (FFE_TAPS)
  ) u_coef_store (
    .clk                 (clk),
    .core_reset          (core_reset),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .sw_write_back       (sw_write_back),
    .sw_write_modem      (sw_write_modem),
    .sw_read             (sw_read),
    .sw_read_modem       (sw_read_modem),
    .cursor              (cursor),
    .ffe_tap_i           (ffe_tap_i),
    .ffe_tap_q           (ffe_tap_q),
    .feedback_tap_i      (feedback_tap_i),
    .feedback_tap_q      (feedback_tap_q),
    .write_code_i        (write_code_i),
    .write_code_q        (write_code_q),
    .read_ffe_tap_i      (read_ffe_tap_i),
    .read_ffe_tap_q      (read_ffe_tap_q),
    .read_feedback_tap_i (read_feedback_tap_i),
    .read_feedback_tap_q (read_feedback_tap_q),
    .read_code_i         (read_code_i),
    .read_code_q         (read_code_q),
    .coef_request        (coef_request),
    .coef_write          (coef_write),
    .coef_modem          (coef_modem),
    .coef_half           (coef_half),
    .coef_write_data     (coef_write_data),
    .coef_write_strobe   (coef_write_strobe),
    .coef_allow          (coef_allow),
    .coef_done           (coef_done),
    .coef_read_data      (coef_read_data),
    .sweep_request       (sweep_request),
    .sequencer_idle      (sequencer_idle),
    .init_busy           (init_busy)
  );

endmodule
