// Decision loop with the first feedback tap, rounding, slicer and training select.
module dfe_fbf_slicer
  import dfe_pkg::*;
#(
  parameter int FFE_TAPS = 6
) (
  input  logic                        clk,
  input  logic                        advance_clk,           // gated by advance in the equalizer
  input  logic                        scan_en,
  input  logic                        core_reset,
  input  logic                        rst_n,                 // reset port, read by the checks only
  input  logic                        advance,

  // CHUNK LOAD
  input  logic                        load,                  // A_DOUT is captured at this edge
  input  logic                        load_first_chunk,      // the history starts as zero
  input  logic [1:0]                  chunk_modulation,      // held from the load to the next load
  input  logic [4:1][2:0]             load_code_i,           // d(k-1) to d(k-4) of the coefficient word
  input  logic [4:1][2:0]             load_code_q,

  // F3 REGISTER
  input  logic                        partial_valid,
  input  symbol_tag_t                 partial_tag,
  input  logic [26:0]                 partial_sum_i,
  input  logic [26:0]                 partial_sum_q,
  input  logic [FFE_TAPS-1:0]         partial_negative_i,
  input  logic [FFE_TAPS-1:0]         partial_negative_q,

  // FIRST FEEDBACK TAP
  input  logic [TAP_BITS-1:0]         first_tap_i,           // b1
  input  logic [TAP_BITS-1:0]         first_tap_q,
  input  logic                        first_update,          // b1 takes its step at this edge
  input  logic                        first_negative_i,      // sign of a step that clamps b1
  input  logic                        first_negative_q,
  input  logic [12:0]                 first_floor_i,         // floor of the step
  input  logic [12:0]                 first_floor_q,
  input  logic                        first_carry_i,         // the step is the floor plus this bit
  input  logic                        first_carry_q,
  input  logic                        first_saturated_i,     // b1 + step is clamped
  input  logic                        first_saturated_q,

  // DECISION HISTORY
  output logic [4:1][2:0]             history_code_i,
  output logic [4:1][2:0]             history_code_q,
  output logic [4:1]                  history_zero,
  output logic [4:1][2:0]             write_code_i,          // for the write-back, 0 before the burst start
  output logic [4:1][2:0]             write_code_q,

  // L REGISTER
  output logic                        decided_valid,
  output symbol_tag_t                 decided_tag,
  output logic [16:0]                 decided_quotient_i,    // floor((s + 512) / 1024)
  output logic [16:0]                 decided_quotient_q,
  output logic                        decided_tie_i,         // a negative tie, so z is one below the quotient
  output logic                        decided_tie_q,
  output logic [FFE_TAPS-1:0]         decided_negative_i,
  output logic [FFE_TAPS-1:0]         decided_negative_q,
  output logic [4:1]                  decided_feedback_negative_i,
  output logic [4:1]                  decided_feedback_negative_q,
  output logic [4:1]                  decided_feedback_zero
);

  // LOAD STEPS
  // The loop register and the multiples of b1 are refilled one edge after the
  // load, because A_DOUT leaves no time for their decode or adders.
  logic reload;

  // CLOCK GATES
  logic decision_clk;
  logic history_clk;
  logic decided_clk;
  logic multiple_clk;

  dfe_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (advance & (partial_valid | reload) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  dfe_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (advance & (partial_valid | load) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  dfe_clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (advance & (load | reload | first_update)),
    .test_enable (scan_en),
    .gated_clk   (multiple_clk)
  );

  dfe_clock_gate u_decided_gate (
    .clk         (clk),
    .enable      (advance & partial_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (decided_clk)
  );

  // VALID BITS
  always_ff @(posedge advance_clk) begin
    if (core_reset) begin
      reload <= 1'b0;
      decided_valid <= 1'b0;
    end else begin
      reload <= load;
      decided_valid <= partial_valid;
    end
  end

  // MULTIPLES OF B1
  // Entry m holds b1 (2m + 1) S, which enters the sum at bit 5. They change at
  // the edge that changes b1: an update adds the multiples of the step, formed
  // beside the adder of b1, and a clamped b1 takes the limit's multiples. The
  // sums wrap in 17 bits, since an unclamped result fits.
  logic [3:0][16:0] multiple_i;
  logic [3:0][16:0] multiple_q;

  function automatic logic [1:0] scale_shift(input logic [1:0] modulation);
    case (modulation)
      MOD_QPSK:  return 2'd2;
      MOD_QAM16: return 2'd1;
      default:   return 2'd0;
    endcase
  endfunction

  function automatic logic [3:0][16:0] scaled_multiples(
    input logic [TAP_BITS-1:0] tap,
    input logic [1:0]          modulation
  );
    logic [16:0] single;
    logic [1:0]  shift;
    single = 17'($signed(tap));
    shift = scale_shift(modulation);
    return {((single << 3) - single) << shift, (single + (single << 2)) << shift, (single + (single << 1)) << shift, single << shift};
  endfunction

  // A reload forms the multiples of b1 S in the adders of the update, from
  // the zeros that the load leaves, so both share one set of adders.
  function automatic logic [3:0][16:0] stepped_multiples(
    input logic [3:0][16:0]     multiple,
    input logic [12:0]          floor,
    input logic                 carry,
    input logic [TAP_BITS-1:0]  tap,
    input logic                 fresh,
    input logic [1:0]           modulation
  );
    logic [16:0] step;
    logic [16:0] unit;
    step = (fresh ? 17'($signed(tap)) : 17'($signed(floor))) << scale_shift(modulation);
    unit = (carry & ~fresh) ? 17'd1 << scale_shift(modulation) : 17'd0;
    return {multiple[3] + (step << 3) - step + (unit << 3) - unit,
            multiple[2] + step + (step << 2) + unit + (unit << 2),
            multiple[1] + step + (step << 1) + unit + (unit << 1),
            multiple[0] + step + unit};
  endfunction

  function automatic logic [TAP_BITS-1:0] limit(input logic negative);
    return negative ? 12'h800 : 12'h7ff;
  endfunction

  always_ff @(posedge multiple_clk) begin
    if (load) begin
      multiple_i <= '0;
      multiple_q <= '0;
    end else begin
      if (first_saturated_i && !reload) begin
        multiple_i <= scaled_multiples(limit(first_negative_i), chunk_modulation);
      end else begin
        multiple_i <= stepped_multiples(multiple_i, first_floor_i, first_carry_i, first_tap_i, reload, chunk_modulation);
      end
      if (first_saturated_q && !reload) begin
        multiple_q <= scaled_multiples(limit(first_negative_q), chunk_modulation);
      end else begin
        multiple_q <= stepped_multiples(multiple_q, first_floor_q, first_carry_q, first_tap_q, reload, chunk_modulation);
      end
    end
  end

  // MULTIPLE CHECKS
  // Wherever the loop reads them, the multiples must equal b1 (2m + 1) S in
  // 17 bits. The checks wait for the rst_n port as well, because from a
  // random start core_reset can read 0 first.
  always_ff @(posedge clk) begin
    if (rst_n && !core_reset && advance && partial_valid) begin
      assert (multiple_i == scaled_multiples(first_tap_i, chunk_modulation)
              && multiple_q == scaled_multiples(first_tap_q, chunk_modulation));
    end
  end

  // DECISION REGISTER
  // The level of D(k - 1) as a negation and a one-hot magnitude 1, 3, 5 or 7,
  // all 0 for a D of 0. It is kept once for each of the four terms of
  // b1 D(k - 1), so that no bit of the loop drives more than one term.
  logic [3:0]      term_negate;       // entries 0 to 3: first I, second I, first Q, second Q
  logic [3:0][3:0] term_magnitude;

  // FIRST FEEDBACK TERM
  function automatic logic [21:0] select_multiple(
    input logic [3:0][16:0] multiple,
    input logic [3:0]       magnitude,
    input logic             negate
  );
    logic [16:0] chosen;
    chosen = 17'd0;
    for (int index = 0; index < 4; index++) begin
      chosen = chosen | (multiple[index] & {17{magnitude[index]}});
    end
    return 22'($signed(chosen ^ {17{negate}}));
  endfunction

  // PREFIX ADDER
  // Kogge-Stone carries in five levels, written out so that synthesis keeps a
  // fast adder in the loop.
  function automatic logic [21:0] prefix_sum(
    input logic [21:0] first,
    input logic [21:0] second,
    input logic        carry_in
  );
    logic [21:0] half_sum;
    logic [21:0] group_generate;
    logic [21:0] group_propagate;
    logic [21:0] carry;
    half_sum = first ^ second;
    group_generate = first & second;
    group_propagate = half_sum;
    group_generate[0] = group_generate[0] | group_propagate[0] & carry_in;
    for (int distance = 1; distance < 22; distance = distance * 2) begin
      for (int position = 21; position >= distance; position--) begin
        group_generate[position] = group_generate[position] | group_propagate[position] & group_generate[position - distance];
        group_propagate[position] = group_propagate[position] & group_propagate[position - distance];
      end
    end
    carry = {group_generate[20:0], carry_in};
    return half_sum ^ carry;
  endfunction

  // SLICER INPUT
  // s + 512 = r + 512 - b1 D(k - 1). The terms of b1 are multiples of 32, so
  // only bits 26:5 pass the carry-save row and the adder, and each negated term
  // gets its +1 as a carry into bit 5.
  logic [21:0] first_term_i;
  logic [21:0] second_term_i;
  logic [21:0] first_term_q;
  logic [21:0] second_term_q;
  logic [21:0] save_sum_i;
  logic [20:0] save_carry_i;
  logic [21:0] save_sum_q;
  logic [20:0] save_carry_q;
  logic [26:0] total_i;
  logic [26:0] total_q;

  assign first_term_i = select_multiple(multiple_i, term_magnitude[0], term_negate[0]);
  assign second_term_i = select_multiple(multiple_q, term_magnitude[1], term_negate[1]);
  assign first_term_q = select_multiple(multiple_i, term_magnitude[2], term_negate[2]);
  assign second_term_q = select_multiple(multiple_q, term_magnitude[3], term_negate[3]);

  assign save_sum_i = partial_sum_i[26:5] ^ first_term_i ^ second_term_i;
  assign save_carry_i = partial_sum_i[25:5] & first_term_i[20:0] | partial_sum_i[25:5] & second_term_i[20:0] | first_term_i[20:0] & second_term_i[20:0];
  assign save_sum_q = partial_sum_q[26:5] ^ first_term_q ^ second_term_q;
  assign save_carry_q = partial_sum_q[25:5] & first_term_q[20:0] | partial_sum_q[25:5] & second_term_q[20:0] | first_term_q[20:0] & second_term_q[20:0];

  assign total_i[26:5] = prefix_sum(save_sum_i, {save_carry_i, term_negate[0]}, term_negate[1]);
  assign total_q[26:5] = prefix_sum(save_sum_q, {save_carry_q, term_negate[2]}, term_negate[3]);
  assign total_i[4:0] = partial_sum_i[4:0];
  assign total_q[4:0] = partial_sum_q[4:0];

  // SLICER
  // z >= 64 m holds for t = s + 512 at t >= 65536 m when m > 0 and at
  // t > 65536 m when m <= 0, which is rounding with ties away from zero.
  logic [6:0] above_i;
  logic [6:0] above_q;

  function automatic logic [6:0] thresholds(input logic [26:0] total);
    logic [6:0] above;
    for (int step = -3; step <= 3; step++) begin
      if (step > 0) begin
        above[step + 3] = $signed(total) >= 27'(step * 65536);
      end else begin
        above[step + 3] = $signed(total) > 27'(step * 65536);
      end
    end
    return above;
  endfunction

  assign above_i = thresholds(total_i);
  assign above_q = thresholds(total_q);

  // Bit 3 of above is the sign, and the magnitude counts the thresholds
  // passed away from zero.
  function automatic logic [3:0] sliced_magnitude(
    input logic [6:0] above,
    input logic [1:0] modulation
  );
    logic [3:0] magnitude;
    case (modulation)
      MOD_QPSK: begin
        magnitude = 4'b0001;
      end
      MOD_QAM16: begin
        magnitude[0] = above[3] ? ~above[5] : above[1];
        magnitude[1] = above[3] ? above[5] : ~above[1];
        magnitude[3:2] = 2'b00;
      end
      default: begin
        magnitude[0] = above[3] ? ~above[4] : above[2];
        magnitude[1] = above[3] ? above[4] & ~above[5] : ~above[2] & above[1];
        magnitude[2] = above[3] ? above[5] & ~above[6] : ~above[1] & above[0];
        magnitude[3] = above[3] ? above[6] : ~above[0];
      end
    endcase
    return magnitude;
  endfunction

  // The thresholds form a thermometer, so the code is read off its edges.
  function automatic logic [2:0] sliced_code(
    input logic [6:0] above,
    input logic [1:0] modulation
  );
    logic [2:0] code;
    case (modulation)
      MOD_QPSK: begin
        code = {above[3], ~above[3], ~above[3]};
      end
      MOD_QAM16: begin
        code = {above[3], ~above[3], above[3] ? above[5] : above[1]};
      end
      default: begin
        code[2] = above[3];
        code[1] = above[3] ? above[5] : above[1];
        code[0] = above[0] & ~above[1] | above[2] & ~above[3] | above[4] & ~above[5] | above[6];
      end
    endcase
    return code;
  endfunction

  // PREAMBLE
  function automatic logic [3:0] corner_magnitude(input logic [1:0] modulation);
    case (modulation)
      MOD_QPSK:  return 4'b0001;
      MOD_QAM16: return 4'b0010;
      default:   return 4'b1000;
    endcase
  endfunction

  function automatic logic [2:0] corner_code(
    input logic       negative,
    input logic [1:0] modulation
  );
    case (modulation)
      MOD_QPSK:  return negative ? 3'd3 : 3'd4;
      MOD_QAM16: return negative ? 3'd2 : 3'd5;
      default:   return negative ? 3'd0 : 3'd7;
    endcase
  endfunction

  // RELOADED DECISION
  function automatic logic [3:0] code_magnitude(
    input logic [2:0] code,
    input logic       zero
  );
    logic [1:0] index;
    index = code[2] ? code[1:0] : ~code[1:0];
    return zero ? 4'b0000 : 4'b0001 << index;
  endfunction

  // DECISION SELECT
  logic       training;
  logic [2:0] next_code_i;
  logic [2:0] next_code_q;

  assign training = partial_tag.training;

  always_comb begin
    if (training) begin
      next_code_i = corner_code(partial_tag.preamble_negative_i, chunk_modulation);
      next_code_q = corner_code(partial_tag.preamble_negative_q, chunk_modulation);
    end else begin
      next_code_i = sliced_code(above_i, chunk_modulation);
      next_code_q = sliced_code(above_q, chunk_modulation);
    end
  end

  logic       next_positive_i;
  logic       next_positive_q;
  logic [3:0] next_magnitude_i;
  logic [3:0] next_magnitude_q;

  always_comb begin
    if (!partial_valid) begin
      next_positive_i = history_code_i[1][2];
      next_positive_q = history_code_q[1][2];
      next_magnitude_i = code_magnitude(history_code_i[1], history_zero[1]);
      next_magnitude_q = code_magnitude(history_code_q[1], history_zero[1]);
    end else if (training) begin
      next_positive_i = ~partial_tag.preamble_negative_i;
      next_positive_q = ~partial_tag.preamble_negative_q;
      next_magnitude_i = corner_magnitude(chunk_modulation);
      next_magnitude_q = corner_magnitude(chunk_modulation);
    end else begin
      next_positive_i = above_i[3];
      next_positive_q = above_q[3];
      next_magnitude_i = sliced_magnitude(above_i, chunk_modulation);
      next_magnitude_q = sliced_magnitude(above_q, chunk_modulation);
    end
  end

  // s_I takes -b1_I D_I and +b1_Q D_Q, and s_Q takes -b1_I D_Q and -b1_Q D_I.
  always_ff @(posedge decision_clk) begin
    term_negate <= {next_positive_i, next_positive_q, ~next_positive_q, next_positive_i};
    term_magnitude <= {next_magnitude_i, next_magnitude_q, next_magnitude_q, next_magnitude_i};
  end

  // DECISION HISTORY
  // Entry 1 duplicates the decision register as a code, and feeds F3, E, U
  // and the write-back, so that their load stays off the loop.
  always_ff @(posedge history_clk) begin
    if (load) begin
      history_code_i <= load_code_i;
      history_code_q <= load_code_q;
      history_zero <= {4{load_first_chunk}};
    end else begin
      history_code_i <= {history_code_i[3:1], next_code_i};
      history_code_q <= {history_code_q[3:1], next_code_q};
      history_zero <= {history_zero[3:1], 1'b0};
    end
  end

  always_comb begin
    for (int age = 1; age <= 4; age++) begin
      write_code_i[age] = history_zero[age] ? 3'd0 : history_code_i[age];
      write_code_q[age] = history_zero[age] ? 3'd0 : history_code_q[age];
    end
  end

  // L REGISTER
  always_ff @(posedge decided_clk) begin
    decided_tag <= partial_tag;
    decided_quotient_i <= total_i[26:10];
    decided_quotient_q <= total_q[26:10];
    decided_tie_i <= total_i[9:0] == 10'd0 && $signed(total_i) <= 0;
    decided_tie_q <= total_q[9:0] == 10'd0 && $signed(total_q) <= 0;
    decided_negative_i <= partial_negative_i;
    decided_negative_q <= partial_negative_q;
    for (int age = 1; age <= 4; age++) begin
      decided_feedback_negative_i[age] <= ~history_code_i[age][2];
      decided_feedback_negative_q[age] <= ~history_code_q[age][2];
    end
    decided_feedback_zero <= history_zero;
  end

endmodule
