// Feed-forward filter with its delay line and the feedback partial sum.
module dfe_ffe
  import dfe_pkg::*;
#(
  parameter int FFE_TAPS = 6
) (
  input  logic                              clk,
  input  logic                              advance_clk,        // gated by advance in the equalizer
  input  logic                              scan_en,
  input  logic                              core_reset,
  input  logic                              rst_n,              // reset port, read by the checks only
  input  logic                              advance,

  // SAMPLE FEEDER
  input  logic                              sample_shift,       // a sample enters the delay line
  input  logic                              symbol_valid,       // and completes the window of a symbol
  input  logic [SAMPLE_BITS-1:0]            sample_i,
  input  logic [SAMPLE_BITS-1:0]            sample_q,
  input  symbol_tag_t                       symbol_tag,

  // TAPS AND DECISIONS
  input  logic [FFE_TAPS-1:0][TAP_BITS-1:0] ffe_tap_i,
  input  logic [FFE_TAPS-1:0][TAP_BITS-1:0] ffe_tap_q,
  input  logic [4:2][TAP_BITS-1:0]          feedback_tap_i,
  input  logic [4:2][TAP_BITS-1:0]          feedback_tap_q,
  input  logic [4:1][2:0]                   history_code_i,     // newest decision in entry 1
  input  logic [4:1][2:0]                   history_code_q,
  input  logic [4:1]                        history_zero,       // D is 0 before the burst start

  // F3 REGISTER
  output logic                              partial_valid,
  output symbol_tag_t                       partial_tag,
  output logic [26:0]                       partial_sum_i,      // r(k) + 512, in 2^-10 sample LSB
  output logic [26:0]                       partial_sum_q,
  output logic [FFE_TAPS-1:0]               partial_negative_i, // sample signs of the window
  output logic [FFE_TAPS-1:0]               partial_negative_q
);

  // CLOCK GATES
  logic line_clk;
  logic product_clk;
  logic partial_clk;
  logic line_valid;
  logic product_valid;

  dfe_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (advance & sample_shift | core_reset),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  dfe_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance & line_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  dfe_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (advance & product_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  // VALID BITS
  always_ff @(posedge advance_clk) begin
    if (core_reset) begin
      line_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      line_valid <= symbol_valid;
      product_valid <= line_valid;
      partial_valid <= product_valid;
    end
  end

  // F1 DELAY LINE
  // Position i holds x(k + c - i) once symbol k has shifted in, as x_i, the
  // sum and difference of its parts and the sign of x_q, which is all that
  // the products and the updates read.
  logic [FFE_TAPS-1:0][SAMPLE_BITS-1:0] line_i;
  logic [FFE_TAPS-1:0]                  line_negative_q;
  logic [FFE_TAPS-1:0][SAMPLE_BITS:0]   line_sum;         // x_i + x_q
  logic [FFE_TAPS-1:0][SAMPLE_BITS:0]   line_difference;  // x_q - x_i
  symbol_tag_t                          line_tag;

  always_ff @(posedge line_clk) begin
    line_i[0] <= sample_i;
    line_negative_q[0] <= sample_q[SAMPLE_BITS-1];
    line_sum[0] <= (SAMPLE_BITS + 1)'($signed(sample_i)) + (SAMPLE_BITS + 1)'($signed(sample_q));
    line_difference[0] <= (SAMPLE_BITS + 1)'($signed(sample_q)) - (SAMPLE_BITS + 1)'($signed(sample_i));
    for (int position = 1; position < FFE_TAPS; position++) begin
      line_i[position] <= line_i[position - 1];
      line_negative_q[position] <= line_negative_q[position - 1];
      line_sum[position] <= line_sum[position - 1];
      line_difference[position] <= line_difference[position - 1];
    end
    line_tag <= symbol_tag;
  end

  // F2 PRODUCTS
  // Three real products per tap: k1 = x_i (w_i + w_q), k2 = w_q (x_i + x_q)
  // and k3 = w_i (x_q - x_i), so that w x = (k1 - k2) + j (k1 + k3). Each
  // kind is summed over the taps here, in KIND_BITS, which hold every sum
  // exactly (25 bits for four taps, 26 for eight), and F3 combines the
  // three sums.
  localparam int KIND_BITS = 22 + $clog2(FFE_TAPS + 1);

  logic [KIND_BITS-1:0] shared_sum;      // sum of k1
  logic [KIND_BITS-1:0] real_sum;        // sum of k2
  logic [KIND_BITS-1:0] imaginary_sum;   // sum of k3
  logic [KIND_BITS-1:0] next_shared_sum;
  logic [KIND_BITS-1:0] next_real_sum;
  logic [KIND_BITS-1:0] next_imaginary_sum;
  logic [FFE_TAPS-1:0] product_negative_i;
  logic [FFE_TAPS-1:0] product_negative_q;
  symbol_tag_t         product_tag;

  always_comb begin
    next_shared_sum = '0;
    next_real_sum = '0;
    next_imaginary_sum = '0;
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
      next_shared_sum = next_shared_sum + KIND_BITS'($signed(line_i[tap]) * ($signed(ffe_tap_i[tap]) + $signed(ffe_tap_q[tap])));
      next_real_sum = next_real_sum + KIND_BITS'($signed(ffe_tap_q[tap]) * $signed(line_sum[tap]));
      next_imaginary_sum = next_imaginary_sum + KIND_BITS'($signed(ffe_tap_i[tap]) * $signed(line_difference[tap]));
    end
  end

  always_ff @(posedge product_clk) begin
    shared_sum <= next_shared_sum;
    real_sum <= next_real_sum;
    imaginary_sum <= next_imaginary_sum;
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
      product_negative_i[tap] <= line_i[tap][SAMPLE_BITS-1];
      product_negative_q[tap] <= line_negative_q[tap];
    end
    product_tag <= line_tag;
  end

  // F2 CHECKS
  // The line's parts must describe one sample, and the three sums must give
  // the complex products summed over the taps. The checks wait for the rst_n
  // port as well, because from a random start core_reset can read 0 first.
  always_ff @(posedge clk) begin
    if (rst_n && !core_reset && advance && line_valid) begin
      logic signed [SAMPLE_BITS:0] window_q;
      logic signed [KIND_BITS-1:0] direct_i;
      logic signed [KIND_BITS-1:0] direct_q;
      direct_i = '0;
      direct_q = '0;
      for (int tap = 0; tap < FFE_TAPS; tap++) begin
        window_q = $signed(line_sum[tap]) - $signed(line_i[tap]);
        assert (window_q >= -512 && window_q <= 511 && window_q[SAMPLE_BITS] == line_negative_q[tap]
                && $signed(line_difference[tap]) == window_q - $signed(line_i[tap]));
        direct_i = direct_i + $signed(ffe_tap_i[tap]) * $signed(line_i[tap]) - $signed(ffe_tap_q[tap]) * window_q;
        direct_q = direct_q + $signed(ffe_tap_i[tap]) * window_q + $signed(ffe_tap_q[tap]) * $signed(line_i[tap]);
      end
      assert (next_shared_sum - next_real_sum == direct_i && next_shared_sum + next_imaginary_sum == direct_q);
    end
  end

  // F3 FEEDBACK DECISIONS
  // The first symbol of a chunk has no decision in L beside it, so its
  // feedback reads the history one place further back.
  logic [4:2][2:0] older_code_i;
  logic [4:2][2:0] older_code_q;
  logic [4:2]      older_zero;
  logic [1:0]      scale_shift;

  always_comb begin
    for (int age = 2; age <= 4; age++) begin
      older_code_i[age] = partial_valid ? history_code_i[age - 1] : history_code_i[age];
      older_code_q[age] = partial_valid ? history_code_q[age - 1] : history_code_q[age];
      older_zero[age] = partial_valid ? history_zero[age - 1] : history_zero[age];
    end
  end

  always_comb begin
    case (product_tag.modulation)
      MOD_QPSK:  scale_shift = 2'd2;
      MOD_QAM16: scale_shift = 2'd1;
      default:   scale_shift = 2'd0;
    endcase
  end

  // F3 ADDER TREE
  // Each feedback product b D enters the tree as two shifted copies of b,
  // because |2c - 7| is 1, 2 + 1, 4 + 1 or 8 - 1. The copies are multiples of
  // 32, so they are summed on bits 26:5, and a negated copy enters inverted
  // with its +1 among the carries into bit 5. The sum starts at 512, the
  // rounding offset of the slicer input.
  logic [26:0] next_partial_i;
  logic [26:0] next_partial_q;

  function automatic logic [22:0] level_part(
    input logic [21:0] scaled,          // b S
    input logic [2:0]  code,
    input logic        zero,
    input logic        negate,
    input logic        upper
  );
    logic [1:0]  magnitude;
    logic [21:0] copy;
    logic        subtract;
    magnitude = code[2] ? code[1:0] : ~code[1:0];
    copy = scaled;
    subtract = negate ^ ~code[2];
    if (upper) begin
      copy = (magnitude == 2'd0) ? 22'd0 : copy << magnitude;
    end else begin
      subtract = subtract ^ (magnitude == 2'd3);
    end
    if (zero) begin
      copy = 22'd0;
      subtract = 1'b0;
    end
    return {copy ^ {22{subtract}}, subtract};
  endfunction

  // Each tap is scaled by S once, for the four copies that read it.
  logic [4:2][21:0]           scaled_tap_i;
  logic [4:2][21:0]           scaled_tap_q;
  logic [2:4][1:0][3:0][22:0] part;  // age, copy, term: I of b_I, I of b_Q, Q of b_I, Q of b_Q

  always_comb begin
    for (int age = 2; age <= 4; age++) begin
      scaled_tap_i[age] = 22'($signed(feedback_tap_i[age])) << scale_shift;
      scaled_tap_q[age] = 22'($signed(feedback_tap_q[age])) << scale_shift;
      for (int upper = 0; upper < 2; upper++) begin
        part[age][upper][0] = level_part(scaled_tap_i[age], older_code_i[age], older_zero[age], 1'b1, upper[0]);
        part[age][upper][1] = level_part(scaled_tap_q[age], older_code_q[age], older_zero[age], 1'b0, upper[0]);
        part[age][upper][2] = level_part(scaled_tap_i[age], older_code_q[age], older_zero[age], 1'b1, upper[0]);
        part[age][upper][3] = level_part(scaled_tap_q[age], older_code_i[age], older_zero[age], 1'b1, upper[0]);
      end
    end
  end

  always_comb begin
    next_partial_i = 27'd512 + 27'($signed(shared_sum)) - 27'($signed(real_sum));
    next_partial_q = 27'd512 + 27'($signed(shared_sum)) + 27'($signed(imaginary_sum));
    for (int age = 2; age <= 4; age++) begin
      for (int upper = 0; upper < 2; upper++) begin
        for (int term = 0; term < 2; term++) begin
          next_partial_i = next_partial_i + {part[age][upper][term][22:1], 5'd0} + {21'd0, part[age][upper][term][0], 5'd0};
          next_partial_q = next_partial_q + {part[age][upper][term + 2][22:1], 5'd0} + {21'd0, part[age][upper][term + 2][0], 5'd0};
        end
      end
    end
  end

  // F3 REGISTER
  always_ff @(posedge partial_clk) begin
    partial_sum_i <= next_partial_i;
    partial_sum_q <= next_partial_q;
    partial_negative_i <= product_negative_i;
    partial_negative_q <= product_negative_q;
    partial_tag <= product_tag;
  end

endmodule
