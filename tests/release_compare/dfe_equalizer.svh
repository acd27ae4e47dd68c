  // The equalizer holds the coefficient store, whose rules apply at its ports.
  `include "dfe_coef_store.svh"

  // SEQUENCER
  // chunk_modulation belongs to the chunk in progress. The sequencer sets it
  // at the load of the switch (specification, "Channel switch", edge 5) and
  // clears it in reset, and holds it in every other cycle.
  reg [1:0] modulation_before = 2'd0;
  reg       load_before = 1'b0;
  reg       reset_before = 1'b0;

  always @(posedge clk) begin
    modulation_before <= chunk_modulation;
    load_before <= advance && sw_load;
    reset_before <= core_reset;
  end

  always @* begin
    if (started && reset_before) assume (chunk_modulation == 2'd0);
    else if (started && !load_before) assume (chunk_modulation == modulation_before);
  end

  // A load comes at edge 5 of the switch, eight advancing edges after the
  // last main shift of the chunk before it (specification, "Channel
  // switch"), so no symbol of that chunk is still in F2 to L. The main
  // shift at the load edge itself belongs to the new chunk.
  reg [3:0] since_main = 4'd15;   // advancing edges since the last main shift

  always @(posedge clk) begin
    if (core_reset) since_main <= 4'd15;
    else if (advance && f1_main) since_main <= 4'd1;
    else if (advance && since_main != 4'd15) since_main <= since_main + 4'd1;
  end

  always @* if (advance && sw_load) assume (since_main >= 4'd8);

  // DECISION OUTPUT
  // The decision output takes dw_data only in a cycle with dw_valid, so
  // the word is compared in those cycles alone.
`define COMPARE_dw_data_WHEN gold_dw_valid
