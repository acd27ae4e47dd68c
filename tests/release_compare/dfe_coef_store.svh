  // START
  // The sweep after reset runs for 512 cycles, far beyond the depth, so a
  // run from reset would compare the sweep alone. Both versions start
  // instead from registers at zero, which is the idle state after the
  // sweep, and core_reset stays free, so a reset within the run is
  // still compared.
`define COMPARE_FROM_IDLE

  // CONFIGURATION
  // The configuration takes coef_read_data only at the coef_done of a read,
  // so the read data is compared in those cycles alone.
`define COMPARE_coef_read_data_WHEN gold_coef_done && !coef_write

  // SEQUENCER
  // The AXI access is granted only between switches (specification,
  // "Coefficient store"), and the sequencer keeps coef_allow low for four
  // cycles before every switch operation. We assume only the part that the
  // access needs, coef_allow low in the cycle of a switch operation and in
  // the one before, so a switch read while the read data waits for
  // coef_done is still compared.
  reg allow_before = 1'b0;

  always @(posedge clk) allow_before <= coef_allow;

  always @* if (advance && (sw_read || sw_write_back)) assume (!coef_allow && !allow_before);

  // CONFIGURATION
  // Only one AXI access is in progress at once (interface, "AXI read and
  // write waiting together"), so the request and its fields hold from the
  // start of an access until coef_done, and no cursor write asks for a
  // sweep while the access runs.
  reg        request_before = 1'b0;
  reg        done_before = 1'b0;
  reg [58:0] fields_before = 59'd0;
  wire [58:0] fields = {coef_write, coef_modem, coef_half, coef_write_data, coef_write_strobe};

  always @(posedge clk) begin
    request_before <= coef_request;
    done_before <= gold_coef_done;
    fields_before <= fields;
  end

  always @* begin
    if (request_before && !done_before) assume (coef_request && fields == fields_before);
    assume (!(sweep_request && coef_request));
  end
