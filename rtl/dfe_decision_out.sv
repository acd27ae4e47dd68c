// Output stream of decision and energy words, with the output register and its skid entry.
module dfe_decision_out
  import dfe_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        rst_n,           // reset port, read by the checks only
  input  logic        scan_en,

  input  logic        dw_valid,
  input  logic [31:0] dw_data,

  input  logic        abort_request,
  input  logic [3:0]  abort_channel,
  input  logic        abort_started,
  output logic        abort_done,

  output logic        advance,

  output logic        dec_valid,
  output logic [31:0] dec_data,
  input  logic        dec_ready
);

  localparam int SUM_BITS = 26;
  localparam int TERM_BITS = 16;

  // DECISION WORD FIELDS
  logic              word_first;
  logic              word_last;
  logic [3:0]        word_channel;
  logic              word_training;
  logic signed [7:0] error_i;
  logic signed [7:0] error_q;

  assign word_first = dw_data[30];
  assign word_last = dw_data[29];
  assign word_channel = dw_data[28:25];
  assign word_training = dw_data[24];
  assign error_i = dw_data[7:0];
  assign error_q = dw_data[15:8];

  // WORD SELECTION
  logic                term_valid;        // a taken word's energy term waits to be added
  logic                energy_pending;    // a burst's last word was taken, its energy word is due
  logic [3:0]          term_channel;
  logic [SUM_BITS-1:0] sum_next;
  logic                take_decision;
  logic                take_energy;
  logic                take_abort;
  logic                push;
  logic [31:0]         energy_word;
  logic [31:0]         abort_word;
  logic [31:0]         word_in;

  // An abort word waits while a term is being added, because the shared
  // accumulator read then serves the term's channel.
  assign take_decision = advance & dw_valid;
  assign take_energy = advance & energy_pending & ~dw_valid;
  assign take_abort = advance & abort_request & ~abort_done & ~dw_valid & ~energy_pending & ~term_valid;
  assign push = take_decision | take_energy | take_abort;

  assign energy_word = {1'b1, 1'b0, term_channel, sum_next};
  assign abort_word = {1'b1, 1'b1, abort_channel, abort_started ? sum_next : {SUM_BITS{1'b0}}};

  always_comb begin
    if (dw_valid) begin
      word_in = dw_data;
    end else if (energy_pending) begin
      word_in = energy_word;
    end else begin
      word_in = abort_word;
    end
  end

  // ENERGY TERM
  logic signed [TERM_BITS-1:0] square_i;
  logic signed [TERM_BITS-1:0] square_q;
  logic [TERM_BITS-1:0]        term_d;
  logic [TERM_BITS-1:0]        term;
  logic                        term_first;
  logic                        term_training;     // the term's symbol lies in the preamble
  logic                        term_clock;
  logic                        pending_clock;

  assign square_i = error_i * error_i;
  assign square_q = error_q * error_q;
  assign term_d = TERM_BITS'(square_i) + TERM_BITS'(square_q);

  dfe_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (take_decision | core_reset),
    .test_enable (scan_en),
    .gated_clk   (term_clock)
  );

  always_ff @(posedge term_clock) begin
    if (core_reset) begin
      term <= '0;
      term_channel <= '0;
      term_first <= 1'b0;
      term_training <= 1'b0;
    end else begin
      term <= term_d;
      term_channel <= word_channel;
      term_first <= word_first;
      term_training <= word_training;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= take_decision;
    end
  end

  dfe_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      ((take_decision & word_last) | take_energy | core_reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (core_reset) begin
      energy_pending <= 1'b0;
    end else begin
      energy_pending <= (energy_pending & ~take_energy) | (take_decision & word_last);
    end
  end

  // ENERGY ACCUMULATORS
  // The sum is formed here and not one stage later, because an energy word
  // may be queued at the very edge that adds the burst's last term.
  logic [SUM_BITS-1:0] energy_sum [CHANNELS];
  logic [3:0]          sum_channel;
  logic [SUM_BITS-1:0] sum_base;
  logic [SUM_BITS-1:0] sum_addend;
  logic [SUM_BITS:0]   sum_wide;
  logic [SUM_BITS-1:0] energy_d;

  assign sum_channel = (term_valid | energy_pending) ? term_channel : abort_channel;
  assign sum_base = (term_valid & term_first) ? {SUM_BITS{1'b0}} : energy_sum[sum_channel];
  // A training symbol's term is not added, so that the sum counts the symbols
  // after the preamble only. Its word still clears the sum if it is the
  // burst's first, so a burst that ends inside its preamble sums to 0.
  assign sum_addend = (term_valid & ~term_training) ? SUM_BITS'(term) : {SUM_BITS{1'b0}};
  assign sum_wide = {1'b0, sum_base} + {1'b0, sum_addend};
  assign sum_next = sum_wide[SUM_BITS] ? {SUM_BITS{1'b1}} : sum_wide[SUM_BITS-1:0];
  assign energy_d = core_reset ? {SUM_BITS{1'b0}} : sum_next;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_energy
    logic [SUM_BITS-1:0] value;
    logic                energy_enable;
    logic                energy_clock;

    assign energy_enable = (term_valid & (term_channel == 4'(c))) | core_reset;

    dfe_clock_gate u_energy_gate (
      .clk         (clk),
      .enable      (energy_enable),
      .test_enable (scan_en),
      .gated_clk   (energy_clock)
    );

    always_ff @(posedge energy_clock) begin
      value <= energy_d;
    end

    assign energy_sum[c] = value;
  end

  // SKID ENTRY
  logic [31:0] skid_data;
  logic        skid_clock;

  dfe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push | core_reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (core_reset) begin
      skid_data <= '0;
    end else begin
      skid_data <= word_in;
    end
  end

  // OUTPUT REGISTER
  // dec_ready reaches the load enable through the one gate below and must
  // not be registered first: a registered ready would repeat or lose a word.
  // The skid entry is full exactly while advance is low, so a word is pushed
  // only when the entry has room for it.
  logic output_load;

  assign output_load = ~dec_valid | dec_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dec_valid <= 1'b0;
      dec_data <= '0;
      advance <= 1'b1;
    end else if (output_load) begin
      dec_valid <= ~advance | push;
      dec_data <= advance ? word_in : skid_data;
      advance <= 1'b1;
    end else begin
      advance <= advance & ~push;
    end
  end

  // ABORT HANDSHAKE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      abort_done <= 1'b0;
    end else begin
      abort_done <= take_abort;
    end
  end

  // OUTPUT CONTRACT
  // The check holds off while the rst_n port is low and until core_reset reads
  // 0. The register alone is not enough, because from a random power-on state
  // it can read 0 before the port has reached it.
  no_word_beside_energy : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_reset !== 1'b0) !(energy_pending && dw_valid && advance));

endmodule
