// Configuration, channel enables, preamble, counters and coefficient access in the core clock domain.
module dfe_config #(
  parameter int FFE_TAPS = 6
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         axi_request,
  input  logic         axi_write,
  input  logic [11:2]  axi_address,
  input  logic [31:0]  axi_write_data,
  input  logic [3:0]   axi_write_strobe,
  output logic         core_ack,
  output logic [31:0]  core_read_data,
  output logic         core_busy,
  input  logic         init_busy,

  output logic [2:0]   ctrl_cursor,
  output logic         sweep_request,
  output logic [3:0]   mu_train,
  output logic [3:0]   mu_track,
  output logic [15:0]  chan_enable,
  output logic [255:0] preamble,

  input  logic [15:0]  overflow_event,
  input  logic [15:0]  length_event,
  input  logic         invalid_event,
  input  logic         framing_event,
  input  logic         drop_event,
  input  logic         discard_event,

  output logic         coef_request,
  output logic         coef_write,
  output logic [8:0]   coef_modem,
  output logic [3:0]   coef_half,
  output logic [31:0]  coef_write_data,
  output logic [3:0]   coef_write_strobe,
  input  logic         coef_done,
  input  logic [31:0]  coef_read_data
);

  // REGISTER MAP
  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_CTRL = 10'h001;
  localparam logic [9:0] INDEX_CHAN_EN = 10'h002;
  localparam logic [9:0] INDEX_STATUS = 10'h003;
  localparam logic [9:0] INDEX_CNT_INVALID = 10'h004;
  localparam logic [9:0] INDEX_CNT_FRAMING = 10'h005;
  localparam logic [9:0] INDEX_CNT_DISCARD = 10'h006;
  localparam logic [9:0] INDEX_COEF_ADDR = 10'h008;
  localparam logic [9:0] INDEX_COEF_DATA = 10'h009;
  localparam logic [6:0] PREAMBLE_BLOCK = 7'h02;   // word indices 0x10 to 0x17

  localparam logic [23:0] ID_CODE = 24'h464401;
  localparam logic [3:0] REVISION = 4'd1;       // 0 in releases 1.0 to 1.2
  localparam logic [2:0] CURSOR_RESET = 3'd2;
  localparam logic [3:0] MU_TRAIN_RESET = 4'd4;
  localparam logic [3:0] MU_TRACK_RESET = 4'd8;
  localparam int COUNTERS = 3;

  // ACCESS SEQUENCE
  // A request that falls while the coefficient access runs was dropped by an
  // AXI reset. It gets no answer, and a new request raised before coef_done
  // is started afresh, so that it is never answered with the old result.
  logic request_withdrawn;
  logic coef_select;
  logic access_start;
  logic register_write;
  logic register_read;
  logic coef_answer;
  logic coef_start;
  logic access_clock;

  assign coef_select = axi_address == INDEX_COEF_DATA;
  assign access_start = axi_request & ~core_ack & ~coef_request & ~core_busy;
  assign register_write = access_start & axi_write & ~coef_select;
  assign register_read = access_start & ~axi_write & ~coef_select;
  assign coef_start = access_start & coef_select;
  assign coef_answer = coef_request & coef_done & axi_request & ~request_withdrawn;

  dfe_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_start | coef_request | core_ack | core_reset),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (core_reset) begin
      core_ack <= 1'b0;
      coef_request <= 1'b0;
      coef_write <= 1'b0;
      request_withdrawn <= 1'b0;
    end else begin
      if (coef_start) begin
        coef_request <= 1'b1;
        coef_write <= axi_write;
        request_withdrawn <= 1'b0;
      end else if (coef_request) begin
        coef_request <= ~coef_done;
        request_withdrawn <= request_withdrawn | ~axi_request;
      end

      if (register_write | register_read | coef_answer) begin
        core_ack <= 1'b1;
      end else if (~axi_request) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    core_busy <= core_reset | init_busy;
  end

  // WRITE DECODE
  logic [31:0] write_mask;
  logic        ctrl_write;
  logic        chan_write;
  logic        status_write;
  logic        coef_address_write;
  logic [7:0]  preamble_write;
  logic [15:0] close_event;
  logic        any_close;
  logic        any_overflow;
  logic        length_error;
  logic        mark_error;

  assign write_mask = {{8{axi_write_strobe[3]}}, {8{axi_write_strobe[2]}}, {8{axi_write_strobe[1]}}, {8{axi_write_strobe[0]}}};
  assign ctrl_write = register_write & (axi_address == INDEX_CTRL);
  assign chan_write = register_write & (axi_address == INDEX_CHAN_EN);
  assign status_write = register_write & (axi_address == INDEX_STATUS);
  assign coef_address_write = register_write & (axi_address == INDEX_COEF_ADDR);
  assign close_event = overflow_event | length_event;
  assign any_close = |close_event;
  assign any_overflow = |overflow_event;
  assign length_error = |length_event;
  assign mark_error = length_error | drop_event;

  for (genvar r = 0; r < 8; r++) begin : g_preamble_write
    assign preamble_write[r] = register_write & (axi_address[11:5] == PREAMBLE_BLOCK) & (axi_address[4:2] == 3'(r));
  end

  // CTRL
  // The cursor moves only while every channel is disabled, and a move
  // rewrites every modem's default word through the initialisation sweep.
  logic [31:0] ctrl_word;
  logic [2:0]  cursor_merged;
  logic        cursor_open;
  logic        ctrl_clock;

  assign ctrl_word = {20'd0, mu_track, mu_train, 1'b0, ctrl_cursor};
  assign cursor_merged = (ctrl_cursor & ~write_mask[2:0]) | (axi_write_data[2:0] & write_mask[2:0]);
  assign cursor_open = (chan_enable == 16'd0);
  assign sweep_request = ctrl_write & cursor_open & (cursor_merged != ctrl_cursor);

  dfe_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_write | core_reset),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clock)
  );

  always_ff @(posedge ctrl_clock) begin
    if (core_reset) begin
      ctrl_cursor <= CURSOR_RESET;
      mu_train <= MU_TRAIN_RESET;
      mu_track <= MU_TRACK_RESET;
    end else begin
      if (cursor_open) begin
        ctrl_cursor <= cursor_merged;
      end
      mu_train <= (mu_train & ~write_mask[7:4]) | (axi_write_data[7:4] & write_mask[7:4]);
      mu_track <= (mu_track & ~write_mask[11:8]) | (axi_write_data[11:8] & write_mask[11:8]);
    end
  end

  // CHANNEL ENABLES
  // An overflow or a length error in the cycle of a write wins, so the
  // channel stays off and its overflow bit or CNT_FRAMING tells software why.
  logic [15:0] chan_merged;
  logic        chan_clock;

  assign chan_merged = (chan_enable & ~write_mask[15:0]) | (axi_write_data[15:0] & write_mask[15:0]);

  dfe_clock_gate u_chan_gate (
    .clk         (clk),
    .enable      (chan_write | any_close | core_reset),
    .test_enable (scan_en),
    .gated_clk   (chan_clock)
  );

  always_ff @(posedge chan_clock) begin
    if (core_reset) begin
      chan_enable <= '0;
    end else if (chan_write) begin
      chan_enable <= chan_merged & ~close_event;
    end else begin
      chan_enable <= chan_enable & ~close_event;
    end
  end

  // STATUS
  logic [15:0] overflow;
  logic [15:0] overflow_clear;
  logic        status_clock;

  assign overflow_clear = status_write ? (axi_write_data[15:0] & write_mask[15:0]) : 16'd0;

  dfe_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_write | any_overflow | core_reset),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (core_reset) begin
      overflow <= '0;
    end else begin
      overflow <= (overflow & ~overflow_clear) | overflow_event;
    end
  end

  // COUNTERS
  // A write clears a counter whatever its data, and an event in the same
  // cycle is counted after the clear. A length error and a dropped burst
  // come from one marked sample and never meet, but either can meet a
  // descriptor framing error, so CNT_FRAMING may step by two.
  logic [15:0]         count [COUNTERS];
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clear;
  logic [1:0]          count_step [COUNTERS];

  assign count_event = {discard_event, framing_event | mark_error, invalid_event};
  assign count_step[0] = {1'b0, invalid_event};
  assign count_step[1] = {1'b0, framing_event} + {1'b0, mark_error};
  assign count_step[2] = {1'b0, discard_event};

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic [15:0] value;
    logic [16:0] sum;
    logic        count_clock;

    assign count_clear[n] = register_write & (axi_address == INDEX_CNT_INVALID + 10'(n));
    assign sum = {1'b0, value} + {15'd0, count_step[n]};

    dfe_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_event[n] | count_clear[n] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (core_reset) begin
        value <= '0;
      end else if (count_clear[n]) begin
        value <= 16'(count_step[n]);
      end else if (sum[16]) begin
        value <= 16'hFFFF;
      end else begin
        value <= sum[15:0];
      end
    end

    assign count[n] = value;
  end

  // COEFFICIENT ADDRESS
  // Each byte has its own gate, opened by the write and the byte's strobe,
  // so it loads the write data as it stands. The preamble bytes below do
  // the same.
  logic [12:0] coef_address;
  logic [7:0]  coef_address_low;
  logic [4:0]  coef_address_high;
  logic [31:0] write_data_next;
  logic        coef_low_clock;
  logic        coef_high_clock;

  assign write_data_next = core_reset ? 32'd0 : axi_write_data;
  assign coef_address = {coef_address_high, coef_address_low};
  assign coef_modem = coef_address[8:0];
  assign coef_half = coef_address[12:9];

  dfe_clock_gate u_coef_low_gate (
    .clk         (clk),
    .enable      ((coef_address_write & axi_write_strobe[0]) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (coef_low_clock)
  );

  dfe_clock_gate u_coef_high_gate (
    .clk         (clk),
    .enable      ((coef_address_write & axi_write_strobe[1]) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (coef_high_clock)
  );

  always_ff @(posedge coef_low_clock) begin
    coef_address_low <= write_data_next[7:0];
  end

  always_ff @(posedge coef_high_clock) begin
    coef_address_high <= write_data_next[12:8];
  end

  // COEFFICIENT WRITE DATA
  // The data and strobes are copied into the core when the access starts.
  // An AXI reset clears the slave's copy while the equalizer may still need
  // the fields held until coef_done.
  logic coef_data_clock;

  dfe_clock_gate u_coef_data_gate (
    .clk         (clk),
    .enable      (coef_start | core_reset),
    .test_enable (scan_en),
    .gated_clk   (coef_data_clock)
  );

  always_ff @(posedge coef_data_clock) begin
    coef_write_data <= write_data_next;
    coef_write_strobe <= core_reset ? 4'd0 : axi_write_strobe;
  end

  // PREAMBLE
  logic [31:0] preamble_word [8];

  for (genvar r = 0; r < 8; r++) begin : g_preamble
    for (genvar b = 0; b < 4; b++) begin : g_byte
      logic [7:0] value;
      logic       byte_clock;

      dfe_clock_gate u_preamble_gate (
        .clk         (clk),
        .enable      ((preamble_write[r] & axi_write_strobe[b]) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (byte_clock)
      );

      always_ff @(posedge byte_clock) begin
        value <= write_data_next[8*b +: 8];
      end

      assign preamble[32*r + 8*b +: 8] = value;
    end

    assign preamble_word[r] = preamble[32*r +: 32];
  end

  // READ DATA
  logic [31:0] register_data;
  logic        read_clock;

  always_comb begin
    register_data = 32'd0;
    case (axi_address)
      INDEX_ID: register_data = {ID_CODE, 4'(FFE_TAPS), REVISION};
      INDEX_CTRL: register_data = ctrl_word;
      INDEX_CHAN_EN: register_data = {16'd0, chan_enable};
      INDEX_STATUS: register_data = {15'd0, init_busy, overflow};
      INDEX_CNT_INVALID: register_data = {16'd0, count[0]};
      INDEX_CNT_FRAMING: register_data = {16'd0, count[1]};
      INDEX_CNT_DISCARD: register_data = {16'd0, count[2]};
      INDEX_COEF_ADDR: register_data = {19'd0, coef_address};
      default: begin
        if (axi_address[11:5] == PREAMBLE_BLOCK) begin
          register_data = preamble_word[axi_address[4:2]];
        end
      end
    endcase
  end

  dfe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (register_read | (coef_answer & ~coef_write) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (core_reset) begin
      core_read_data <= '0;
    end else if (coef_request) begin
      core_read_data <= coef_read_data;
    end else begin
      core_read_data <= register_data;
    end
  end

endmodule
