// Feed-forward filter with its delay line and the feedback partial sum.
module dfe_ffe
  import dfe_pkg::*;
#(
  parameter int FFE_TAPS = 6
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              core_reset,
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
  logic valid_clk;
  logic line_clk;
  logic product_clk;
  logic partial_clk;
  logic line_valid;
  logic product_valid;

  dfe_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (advance | core_reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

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
  always_ff @(posedge valid_clk) begin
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
  // Position i holds x(k + c - i) once symbol k has shifted in.
  logic [FFE_TAPS-1:0][SAMPLE_BITS-1:0] line_i;
  logic [FFE_TAPS-1:0][SAMPLE_BITS-1:0] line_q;
  symbol_tag_t                          line_tag;

  always_ff @(posedge line_clk) begin
    line_i[0] <= sample_i;
    line_q[0] <= sample_q;
    for (int position = 1; position < FFE_TAPS; position++) begin
      line_i[position] <= line_i[position - 1];
      line_q[position] <= line_q[position - 1];
    end
    line_tag <= symbol_tag;
  end

  // F2 PRODUCTS
  logic signed [22:0]         product_i [FFE_TAPS];
  logic signed [22:0]         product_q [FFE_TAPS];
  logic signed [22:0]         next_product_i [FFE_TAPS];
  logic signed [22:0]         next_product_q [FFE_TAPS];
  logic [FFE_TAPS-1:0]        product_negative_i;
  logic [FFE_TAPS-1:0]        product_negative_q;
  symbol_tag_t                product_tag;

  always_comb begin
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
      next_product_i[tap] = $signed(ffe_tap_i[tap]) * $signed(line_i[tap]) - $signed(ffe_tap_q[tap]) * $signed(line_q[tap]);
      next_product_q[tap] = $signed(ffe_tap_i[tap]) * $signed(line_q[tap]) + $signed(ffe_tap_q[tap]) * $signed(line_i[tap]);
    end
  end

  always_ff @(posedge product_clk) begin
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
      product_i[tap] <= next_product_i[tap];
      product_q[tap] <= next_product_q[tap];
      product_negative_i[tap] <= line_i[tap][SAMPLE_BITS-1];
      product_negative_q[tap] <= line_q[tap][SAMPLE_BITS-1];
    end
    product_tag <= line_tag;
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
  // because |2c - 7| is 1, 2 + 1, 4 + 1 or 8 - 1. The sum starts at 512, the
  // rounding offset of the slicer input.
  logic [26:0] next_partial_i;
  logic [26:0] next_partial_q;

  function automatic logic [26:0] level_part(
    input logic [TAP_BITS-1:0] tap,
    input logic [2:0]          code,
    input logic                zero,
    input logic [1:0]          shift,
    input logic                negate,
    input logic                upper
  );
    logic [1:0]  magnitude;
    logic [26:0] copy;
    logic        subtract;
    magnitude = code[2] ? code[1:0] : ~code[1:0];
    copy = 27'($signed(tap));
    subtract = negate ^ ~code[2];
    if (upper) begin
      copy = (magnitude == 2'd0) ? 27'd0 : copy << magnitude;
    end else begin
      subtract = subtract ^ (magnitude == 2'd3);
    end
    copy = copy << (5 + shift);
    if (zero) begin
      copy = 27'd0;
    end
    return subtract ? -copy : copy;
  endfunction

  always_comb begin
    next_partial_i = 27'd512;
    next_partial_q = 27'd512;
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
      next_partial_i = next_partial_i + 27'(product_i[tap]);
      next_partial_q = next_partial_q + 27'(product_q[tap]);
    end
    for (int age = 2; age <= 4; age++) begin
      for (int upper = 0; upper < 2; upper++) begin
        next_partial_i = next_partial_i + level_part(feedback_tap_i[age], older_code_i[age], older_zero[age], scale_shift, 1'b1, upper[0]);
        next_partial_i = next_partial_i + level_part(feedback_tap_q[age], older_code_q[age], older_zero[age], scale_shift, 1'b0, upper[0]);
        next_partial_q = next_partial_q + level_part(feedback_tap_i[age], older_code_q[age], older_zero[age], scale_shift, 1'b1, upper[0]);
        next_partial_q = next_partial_q + level_part(feedback_tap_q[age], older_code_i[age], older_zero[age], scale_shift, 1'b1, upper[0]);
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
