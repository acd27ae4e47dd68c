// Tap registers with the error, the sign-data updates and the decision word.
module dfe_lms
  import dfe_pkg::*;
#(
  parameter int FFE_TAPS = 6
) (
  input  logic                              clk,
  input  logic                              advance_clk,          // gated by advance in the equalizer
  input  logic                              scan_en,
  input  logic                              core_reset,
  input  logic                              advance,

  // CHUNK LOAD
  input  logic                              load,                 // A_DOUT is captured at this edge
  input  logic                              load_default_taps,
  input  logic [2:0]                        load_cursor,          // at most FFE_TAPS - 1
  input  logic [FFE_TAPS-1:0][TAP_BITS-1:0] load_ffe_tap_i,
  input  logic [FFE_TAPS-1:0][TAP_BITS-1:0] load_ffe_tap_q,
  input  logic [4:1][TAP_BITS-1:0]          load_feedback_tap_i,
  input  logic [4:1][TAP_BITS-1:0]          load_feedback_tap_q,

  // L REGISTER
  input  logic                              decided_valid,
  input  symbol_tag_t                       decided_tag,
  input  logic [2:0]                        decided_code_i,       // D(k), from the decision history
  input  logic [2:0]                        decided_code_q,
  input  logic [16:0]                       decided_quotient_i,
  input  logic [16:0]                       decided_quotient_q,
  input  logic                              decided_tie_i,
  input  logic                              decided_tie_q,
  input  logic [FFE_TAPS-1:0]               decided_negative_i,
  input  logic [FFE_TAPS-1:0]               decided_negative_q,
  input  logic [4:1]                        decided_feedback_negative_i,
  input  logic [4:1]                        decided_feedback_negative_q,
  input  logic [4:1]                        decided_feedback_zero,

  // TAPS
  output logic [FFE_TAPS-1:0][TAP_BITS-1:0] ffe_tap_i,
  output logic [FFE_TAPS-1:0][TAP_BITS-1:0] ffe_tap_q,
  output logic [4:1][TAP_BITS-1:0]          feedback_tap_i,
  output logic [4:1][TAP_BITS-1:0]          feedback_tap_q,

  // FIRST FEEDBACK TAP UPDATE
  output logic                              first_update,         // b1 takes its step at this edge
  output logic                              first_negative_i,     // sign of the step's floor
  output logic                              first_negative_q,
  output logic [12:0]                       first_floor_i,        // the step's floor
  output logic [12:0]                       first_floor_q,
  output logic                              first_carry_i,        // the step is the floor plus this bit
  output logic                              first_carry_q,
  output logic                              first_saturated_i,    // b1 + step is clamped
  output logic                              first_saturated_q,

  // DECISION WORD
  output logic                              dw_valid,             // E register, taken at the next advancing edge
  output logic [31:0]                       dw_data
);

  // CLOCK GATES
  logic       error_clk;
  logic       ffe_clk;
  logic [4:1] feedback_clk;
  logic [4:1] error_feedback_zero;

  dfe_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (advance & decided_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  dfe_clock_gate u_ffe_gate (
    .clk         (clk),
    .enable      (advance & (load | dw_valid) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (ffe_clk)
  );

  for (genvar age = 1; age <= 4; age++) begin : g_feedback_gate
    dfe_clock_gate u_feedback_gate (
      .clk         (clk),
      .enable      (advance & (load | dw_valid & ~error_feedback_zero[age]) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (feedback_clk[age])
    );
  end

  // VALID BITS
  always_ff @(posedge advance_clk) begin
    if (core_reset) begin
      dw_valid <= 1'b0;
    end else begin
      dw_valid <= decided_valid;
    end
  end

  // ERROR
  // e = z - D with z = quotient - tie and D = 32 S (2c - 7).
  logic [1:0]  scale_shift;
  logic [17:0] level_i;
  logic [17:0] level_q;
  logic [17:0] error_i;
  logic [17:0] error_q;

  always_comb begin
    case (decided_tag.modulation)
      MOD_QPSK:  scale_shift = 2'd2;
      MOD_QAM16: scale_shift = 2'd1;
      default:   scale_shift = 2'd0;
    endcase
  end

  assign level_i = 18'($signed({1'b0, decided_code_i, 1'b1}) - 5'sd8) << (5 + scale_shift);
  assign level_q = 18'($signed({1'b0, decided_code_q, 1'b1}) - 5'sd8) << (5 + scale_shift);

  assign error_i = 18'($signed(decided_quotient_i)) - 18'(decided_tie_i) - level_i;
  assign error_q = 18'($signed(decided_quotient_q)) - 18'(decided_tie_q) - level_q;

  function automatic logic [7:0] saturate_error(input logic [17:0] value);
    if ($signed(value) > 127) begin
      return 8'sd127;
    end
    if ($signed(value) < -128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  // UPDATE STEPS
  // Every gradient component is plus or minus e_I + e_Q or e_I - e_Q, and
  // round(-v / 2^m) = -round(v / 2^m) with ties away from zero. Both are kept
  // as floor(v / 2^m) and a round-up bit, so that a tap adds the floor and the
  // bit, or the complement of the floor and the inverted bit. A floor is
  // clipped to 13 bits, which still drives every tap to the same saturated
  // value.
  logic [18:0] error_sum;
  logic [18:0] error_difference;

  // The sums are written out from the register fields, so that synthesis
  // can form each with one carry-propagate adder.
  assign error_sum = 19'($signed(decided_quotient_i)) + 19'($signed(decided_quotient_q)) - 19'(decided_tie_i) - 19'(decided_tie_q) - 19'($signed(level_i)) - 19'($signed(level_q));
  assign error_difference = 19'($signed(decided_quotient_i)) - 19'($signed(decided_quotient_q)) - 19'(decided_tie_i) + 19'(decided_tie_q) - 19'($signed(level_i)) + 19'($signed(level_q));

  function automatic logic [12:0] clipped_step(
    input logic [18:0] value,
    input logic [3:0]  shift
  );
    logic signed [18:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted > 4095) begin
      return 13'sd4095;
    end
    if (shifted < -4096) begin
      return -13'sd4096;
    end
    return shifted[12:0];
  endfunction

  // The half bit rounds up, except in a negative tie.
  function automatic logic round_up(
    input logic [18:0] value,
    input logic [3:0]  shift
  );
    logic [18:0] below_half;
    if (shift == 4'd0) begin
      return 1'b0;
    end
    below_half = value & ~({19{1'b1}} << (shift - 4'd1));
    return value[shift - 4'd1] & ~(value[18] & below_half == 19'd0);
  endfunction

  logic [12:0] next_sum_step;
  logic        next_sum_round;
  logic [12:0] next_difference_step;
  logic        next_difference_round;

  assign next_sum_step = clipped_step(error_sum, decided_tag.mu_shift);
  assign next_sum_round = round_up(error_sum, decided_tag.mu_shift);
  assign next_difference_step = clipped_step(error_difference, decided_tag.mu_shift);
  assign next_difference_round = round_up(error_difference, decided_tag.mu_shift);

  // FIRST FEEDBACK STEP
  // The step of b1 is registered apart, as the signed floor and its carry,
  // so that b1 and its multiples in the decision loop need only one adder at
  // the update. The loop's unit scales the floor by S itself.
  logic [12:0] next_first_floor_i;
  logic [12:0] next_first_floor_q;
  logic        next_first_carry_i;
  logic        next_first_carry_q;

  always_comb begin
    if (decided_feedback_negative_i[1] ^ decided_feedback_negative_q[1]) begin
      next_first_floor_i = next_difference_step ^ {13{decided_feedback_negative_i[1]}};
      next_first_carry_i = next_difference_round ^ decided_feedback_negative_i[1];
      next_first_floor_q = next_sum_step ^ {13{~decided_feedback_negative_q[1]}};
      next_first_carry_q = next_sum_round ^ ~decided_feedback_negative_q[1];
    end else begin
      next_first_floor_i = next_sum_step ^ {13{decided_feedback_negative_i[1]}};
      next_first_carry_i = next_sum_round ^ decided_feedback_negative_i[1];
      next_first_floor_q = next_difference_step ^ {13{~decided_feedback_negative_q[1]}};
      next_first_carry_q = next_difference_round ^ ~decided_feedback_negative_q[1];
    end
  end

  // E REGISTER
  logic [12:0]         sum_step;
  logic                sum_round;
  logic [12:0]         difference_step;
  logic                difference_round;
  logic [FFE_TAPS-1:0] error_negative_i;
  logic [FFE_TAPS-1:0] error_negative_q;
  logic [4:1]          error_feedback_negative_i;
  logic [4:1]          error_feedback_negative_q;

  always_ff @(posedge error_clk) begin
    dw_data <= {1'b0, decided_tag.first_of_burst, decided_tag.last_of_burst, decided_tag.channel, decided_tag.training,
                decided_code_q, decided_code_i, decided_tag.modulation, saturate_error(error_q), saturate_error(error_i)};
    sum_step <= next_sum_step;
    sum_round <= next_sum_round;
    difference_step <= next_difference_step;
    difference_round <= next_difference_round;
    first_floor_i <= next_first_floor_i;
    first_floor_q <= next_first_floor_q;
    first_carry_i <= next_first_carry_i;
    first_carry_q <= next_first_carry_q;
    error_negative_i <= decided_negative_i;
    error_negative_q <= decided_negative_q;
    error_feedback_negative_i <= decided_feedback_negative_i;
    error_feedback_negative_q <= decided_feedback_negative_q;
    error_feedback_zero <= decided_feedback_zero;
  end

  // TAP UPDATE
  // With g = e conj(sgn(v)), the in-phase part is e_I + e_Q when Re v and Im v
  // have the same sign and e_I - e_Q when they differ, negated when Re v < 0.
  // The quadrature part takes the other one, negated when Im v >= 0.
  function automatic logic [TAP_BITS-1:0] saturated_tap(input logic [13:0] total);
    if ($signed(total) > 2047) begin
      return 12'sd2047;
    end
    if ($signed(total) < -2048) begin
      return -12'sd2048;
    end
    return total[11:0];
  endfunction

  function automatic logic [TAP_BITS-1:0] stepped_tap(
    input logic [TAP_BITS-1:0] tap,
    input logic [12:0]         step,
    input logic                round,
    input logic                negate,
    input logic                descend          // feed-forward taps move against g
  );
    logic invert;
    invert = descend ^ negate;
    return saturated_tap(14'($signed(tap)) + 14'($signed(invert ? ~step : step)) + 14'(round ^ invert));
  endfunction

  function automatic logic [2*TAP_BITS-1:0] updated_tap(
    input logic [TAP_BITS-1:0] tap_i,
    input logic [TAP_BITS-1:0] tap_q,
    input logic                negative_i,
    input logic                negative_q,
    input logic [12:0]         step_of_sum,
    input logic                round_of_sum,
    input logic [12:0]         step_of_difference,
    input logic                round_of_difference,
    input logic                descend          // feed-forward taps move against g
  );
    logic [TAP_BITS-1:0] next_i;
    logic [TAP_BITS-1:0] next_q;
    if (negative_i ^ negative_q) begin
      next_i = stepped_tap(tap_i, step_of_difference, round_of_difference, negative_i, descend);
      next_q = stepped_tap(tap_q, step_of_sum, round_of_sum, ~negative_q, descend);
    end else begin
      next_i = stepped_tap(tap_i, step_of_sum, round_of_sum, negative_i, descend);
      next_q = stepped_tap(tap_q, step_of_difference, round_of_difference, ~negative_q, descend);
    end
    return {next_q, next_i};
  endfunction

  // FEED-FORWARD TAPS
  logic [FFE_TAPS-1:0][TAP_BITS-1:0] next_ffe_tap_i;
  logic [FFE_TAPS-1:0][TAP_BITS-1:0] next_ffe_tap_q;

  always_comb begin
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
      {next_ffe_tap_q[tap], next_ffe_tap_i[tap]} = updated_tap(ffe_tap_i[tap], ffe_tap_q[tap], error_negative_i[tap], error_negative_q[tap], sum_step, sum_round, difference_step, difference_round, 1'b1);
    end
  end

  always_ff @(posedge ffe_clk) begin
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
      if (!load) begin
        ffe_tap_i[tap] <= next_ffe_tap_i[tap];
        ffe_tap_q[tap] <= next_ffe_tap_q[tap];
      end else if (load_default_taps) begin
        ffe_tap_i[tap] <= (3'(tap) == load_cursor) ? 12'h400 : 12'h000;
        ffe_tap_q[tap] <= 12'h000;
      end else begin
        ffe_tap_i[tap] <= load_ffe_tap_i[tap];
        ffe_tap_q[tap] <= load_ffe_tap_q[tap];
      end
    end
  end

  // FEEDBACK TAPS
  // A tap whose decision is 0, before the burst start, keeps its value through
  // its clock gate.
  logic [4:1][TAP_BITS-1:0] next_feedback_tap_i;
  logic [4:1][TAP_BITS-1:0] next_feedback_tap_q;
  logic [13:0]              first_total_i;
  logic [13:0]              first_total_q;

  assign first_total_i = 14'($signed(feedback_tap_i[1])) + 14'($signed(first_floor_i)) + 14'(first_carry_i);
  assign first_total_q = 14'($signed(feedback_tap_q[1])) + 14'($signed(first_floor_q)) + 14'(first_carry_q);

  always_comb begin
    next_feedback_tap_i[1] = saturated_tap(first_total_i);
    next_feedback_tap_q[1] = saturated_tap(first_total_q);
    for (int age = 2; age <= 4; age++) begin
      {next_feedback_tap_q[age], next_feedback_tap_i[age]} = updated_tap(feedback_tap_i[age], feedback_tap_q[age], error_feedback_negative_i[age], error_feedback_negative_q[age], sum_step, sum_round, difference_step, difference_round, 1'b0);
    end
  end

  for (genvar age = 1; age <= 4; age++) begin : g_feedback_tap
    logic [TAP_BITS-1:0] tap_i;
    logic [TAP_BITS-1:0] tap_q;

    always_ff @(posedge feedback_clk[age]) begin
      if (!load) begin
        tap_i <= next_feedback_tap_i[age];
        tap_q <= next_feedback_tap_q[age];
      end else if (load_default_taps) begin
        tap_i <= 12'h000;
        tap_q <= 12'h000;
      end else begin
        tap_i <= load_feedback_tap_i[age];
        tap_q <= load_feedback_tap_q[age];
      end
    end

    assign feedback_tap_i[age] = tap_i;
    assign feedback_tap_q[age] = tap_q;
  end

  assign first_update = dw_valid & ~error_feedback_zero[1];
  assign first_negative_i = first_floor_i[12];
  assign first_negative_q = first_floor_q[12];
  assign first_saturated_i = first_total_i[13:11] != {3{first_total_i[13]}};
  assign first_saturated_q = first_total_q[13:11] != {3{first_total_q[13]}};

endmodule
