// Coefficient SRAMs C0 to C4 with the word map, the initialisation sweep and the AXI access.
module dfe_coef_store
  import dfe_pkg::*;
#(
  parameter int FFE_TAPS = 6
) (
  input  logic                              clk,
  input  logic                              core_reset,
  input  logic                              rst_n,       // reset port, read by the checks only
  input  logic                              scan_en,
  input  logic                              advance,

  // SWITCH
  input  logic                              sw_write_back,
  input  logic [8:0]                        sw_write_modem,
  input  logic                              sw_read,
  input  logic [8:0]                        sw_read_modem,
  input  logic [2:0]                        cursor,

  // LIVE WORD
  input  logic [FFE_TAPS-1:0][TAP_BITS-1:0] ffe_tap_i,
  input  logic [FFE_TAPS-1:0][TAP_BITS-1:0] ffe_tap_q,
  input  logic [4:1][TAP_BITS-1:0]          feedback_tap_i,
  input  logic [4:1][TAP_BITS-1:0]          feedback_tap_q,
  input  logic [4:1][2:0]                   write_code_i,
  input  logic [4:1][2:0]                   write_code_q,

  // READ WORD
  output logic [FFE_TAPS-1:0][TAP_BITS-1:0] read_ffe_tap_i,
  output logic [FFE_TAPS-1:0][TAP_BITS-1:0] read_ffe_tap_q,
  output logic [4:1][TAP_BITS-1:0]          read_feedback_tap_i,
  output logic [4:1][TAP_BITS-1:0]          read_feedback_tap_q,
  output logic [4:1][2:0]                   read_code_i,
  output logic [4:1][2:0]                   read_code_q,

  // AXI ACCESS
  input  logic                              coef_request,
  input  logic                              coef_write,
  input  logic [8:0]                        coef_modem,
  input  logic [3:0]                        coef_half,
  input  logic [31:0]                       coef_write_data,
  input  logic [3:0]                        coef_write_strobe,
  input  logic                              coef_allow,
  output logic                              coef_done,
  output logic [31:0]                       coef_read_data,

  input  logic                              sweep_request,
  input  logic                              sequencer_idle,
  output logic                              init_busy
);

  localparam int MEMORIES = 5;

  // WORD MAP
  function automatic logic [WORD_BITS-1:0] word_of(
    input logic [FFE_TAPS-1:0][TAP_BITS-1:0] tap_i,
    input logic [FFE_TAPS-1:0][TAP_BITS-1:0] tap_q,
    input logic [4:1][TAP_BITS-1:0]          first_i,
    input logic [4:1][TAP_BITS-1:0]          first_q,
    input logic [4:1][2:0]                   code_i,
    input logic [4:1][2:0]                   code_q
  );
    logic [WORD_BITS-1:0] word;
    word = '0;
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
      word[24 * tap +: TAP_BITS] = tap_i[tap];
      word[24 * tap + 12 +: TAP_BITS] = tap_q[tap];
    end
    for (int age = 2; age <= 4; age++) begin
      word[24 * FFE_TAPS + 24 * (age - 2) +: TAP_BITS] = first_i[age];
      word[24 * FFE_TAPS + 24 * (age - 2) + 12 +: TAP_BITS] = first_q[age];
    end
    word[272 +: TAP_BITS] = first_i[1];
    word[284 +: TAP_BITS] = first_q[1];
    for (int age = 1; age <= 4; age++) begin
      word[296 + 6 * (age - 1) +: 3] = code_i[age];
      word[299 + 6 * (age - 1) +: 3] = code_q[age];
    end
    return word;
  endfunction

  logic [WORD_BITS-1:0] live_word;
  logic [WORD_BITS-1:0] default_word;
  logic [WORD_BITS-1:0] read_word;

  assign live_word = word_of(ffe_tap_i, ffe_tap_q, feedback_tap_i, feedback_tap_q, write_code_i, write_code_q);

  always_comb begin
    default_word = '0;
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
      if (cursor == tap)
        default_word[24 * tap +: TAP_BITS] = 12'h400;
    end
  end

  always_comb begin
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
      read_ffe_tap_i[tap] = read_word[24 * tap +: TAP_BITS];
      read_ffe_tap_q[tap] = read_word[24 * tap + 12 +: TAP_BITS];
    end
    for (int age = 2; age <= 4; age++) begin
      read_feedback_tap_i[age] = read_word[24 * FFE_TAPS + 24 * (age - 2) +: TAP_BITS];
      read_feedback_tap_q[age] = read_word[24 * FFE_TAPS + 24 * (age - 2) + 12 +: TAP_BITS];
    end
    read_feedback_tap_i[1] = read_word[272 +: TAP_BITS];
    read_feedback_tap_q[1] = read_word[284 +: TAP_BITS];
    for (int age = 1; age <= 4; age++) begin
      read_code_i[age] = read_word[296 + 6 * (age - 1) +: 3];
      read_code_q[age] = read_word[299 + 6 * (age - 1) +: 3];
    end
  end

  // INITIALISATION SWEEP
  // The sweep after reset starts at once. One asked for by a cursor write
  // holds init_busy from the write on and starts once no chunk is in flight,
  // so that no write-back lands after it.
  logic       sweep_clk;
  logic       sweep_running;
  logic [8:0] sweep_modem;
  logic       sweep_write;
  logic       sweep_last;

  assign sweep_last = sweep_running & (sweep_modem == 9'd511);

  dfe_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (init_busy | sweep_request | core_reset),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (core_reset) begin
      init_busy <= 1'b1;
      sweep_running <= 1'b1;
      sweep_modem <= 9'd0;
    end else begin
      init_busy <= sweep_request | ~sweep_last;
      if (sweep_running) begin
        sweep_running <= ~sweep_last;
        sweep_modem <= sweep_modem + 9'd1;
      end else begin
        sweep_running <= init_busy & sequencer_idle;
      end
    end
  end

  assign sweep_write = sweep_running & ~core_reset;

  // AXI ACCESS
  // A read takes three edges: the SRAM read, the capture of the half beside
  // its SRAM, and coef_done. Writes and halves 10 to 15 finish at the first
  // edge. The captured half is selected into coef_read_data without a
  // register, because the capture and the coefficient address hold until
  // the configuration takes the data at coef_done.
  logic        access_clk;
  logic        access_start;
  logic        access_real;
  logic        access_capture;
  logic        access_select;
  logic [2:0]  access_memory;
  logic        access_upper;
  logic [31:0] capture [MEMORIES];

  assign access_start = coef_request & coef_allow & ~init_busy & ~core_reset & ~access_capture & ~access_select & ~coef_done;
  assign access_real = coef_half < 4'd10;
  assign access_memory = 3'(coef_half >> 1);
  assign access_upper = coef_half[0];

  dfe_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_start | access_capture | access_select | coef_done | core_reset),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (core_reset) begin
      access_capture <= 1'b0;
      access_select <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      access_capture <= access_start & access_real & ~coef_write;
      access_select <= access_capture;
      coef_done <= access_start & ~(access_real & ~coef_write) | access_select;
    end
  end

  always_comb begin
    coef_read_data = 32'd0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (access_memory == 3'(memory)) begin
        coef_read_data = capture[memory];
      end
    end
  end

  // SRAM PORTS
  // The sweep runs while no chunk is in flight, and coef_allow keeps the AXI
  // access clear of the switch, so the three never meet.
  logic [8:0]           address;
  logic [MEMORIES-1:0]  enable;
  logic                 write;
  logic [WORD_BITS-1:0] write_data;
  logic [WORD_BITS-1:0] write_mask;
  logic [63:0]          strobe_mask;
  logic                 switch_write;
  logic                 switch_read;

  assign switch_write = advance & sw_write_back;
  assign switch_read = advance & sw_read;

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      strobe_mask[position] = coef_write_strobe[(position % 32) / 8] & ((position >= 32) == access_upper);
    end
  end

  always_comb begin
    address = coef_modem;
    enable = '0;
    write = 1'b0;
    write_data = {MEMORIES{coef_write_data, coef_write_data}};
    write_mask = '0;
    if (sweep_write) begin
      address = sweep_modem;
      enable = '1;
      write = 1'b1;
      write_data = default_word;
      write_mask = '1;
    end else if (switch_write) begin
      address = sw_write_modem;
      enable = '1;
      write = 1'b1;
      write_data = live_word;
      write_mask = '1;
    end else if (switch_read) begin
      address = sw_read_modem;
      enable = '1;
    end else if (access_start & access_real) begin
      enable[access_memory] = 1'b1;
      write = coef_write;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if (access_memory == memory)
          write_mask[64 * memory +: 64] = strobe_mask;
      end
    end
  end

  // MEMORIES
  logic [63:0] read_data [MEMORIES];

  dfe_sram_512x64 u_c0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[0]),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .write_mask (write_mask[63:0]),
    .read_data  (read_data[0])
  );

  dfe_sram_512x64 u_c1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[1]),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:64]),
    .write_mask (write_mask[127:64]),
    .read_data  (read_data[1])
  );

  dfe_sram_512x64 u_c2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[2]),
    .write      (write),
    .address    (address),
    .write_data (write_data[191:128]),
    .write_mask (write_mask[191:128]),
    .read_data  (read_data[2])
  );

  dfe_sram_512x64 u_c3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[3]),
    .write      (write),
    .address    (address),
    .write_data (write_data[255:192]),
    .write_mask (write_mask[255:192]),
    .read_data  (read_data[3])
  );

  dfe_sram_512x64 u_c4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[4]),
    .write      (write),
    .address    (address),
    .write_data (write_data[319:256]),
    .write_mask (write_mask[319:256]),
    .read_data  (read_data[4])
  );

  assign read_word = {read_data[4], read_data[3], read_data[2], read_data[1], read_data[0]};

  // AXI CAPTURE
  // Each SRAM has its own capture register beside its pins, so A_DOUT meets
  // only the half select before a register.
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_capture
    logic        capture_clk;
    logic [31:0] value;

    dfe_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (access_capture & (access_memory == 3'(memory)) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      value <= access_upper ? read_data[memory][63:32] : read_data[memory][31:0];
    end

    assign capture[memory] = value;
  end

  // CONTRACT WITH THE SEQUENCER
  // The checks hold off while the rst_n port is low and until core_reset reads
  // 0. The register alone is not enough, because from a random power-on state
  // it can read 0 before the port has reached it.
  no_switch_in_sweep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_reset !== 1'b0) !(sweep_running && (switch_write || switch_read)));
  no_sweep_without_busy : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_reset !== 1'b0) !(sweep_running && !init_busy));
  no_request_in_sweep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_reset !== 1'b0) !(sweep_request && init_busy));
  captured_half_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_reset !== 1'b0) access_select |=> coef_done && $stable(coef_read_data));
  no_switch_in_read : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_reset !== 1'b0) !((access_start && access_real || access_capture) && (switch_write || switch_read)));

endmodule
