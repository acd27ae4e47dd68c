// Adaptive decision-feedback equalizer for 16 DOCSIS upstream channels.
module fermont_dfe #(
  parameter int FFE_TAPS = 4
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [3:0]  smp_channel,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic        smp_first,
  input  logic [2:0]  smp_burst,

  input  logic        dsc_valid,
  output logic        dsc_ready,
  input  logic [31:0] dsc_data,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET REGISTERS
  // Each reset is registered twice at its port; the first stage also lets
  // smp_ready rise at the edge at which the core leaves reset.
  logic reset_stage;
  logic core_reset;
  logic axi_reset_stage;
  logic axi_reset;

  always_ff @(posedge clk) begin
    reset_stage <= ~rst_n;
    core_reset <= reset_stage;
  end

  always_ff @(posedge aclk) begin
    axi_reset_stage <= ~aresetn;
    axi_reset <= axi_reset_stage;
  end

  // INTERNAL NETS
  logic         arrival_valid;
  logic [3:0]   arrival_channel;
  logic         arrival_first;
  logic [2:0]   arrival_burst;
  logic         arrival_store;
  logic [15:0]  channel_full;
  logic [15:0]  write_pending;
  logic [15:0]  write_queued;
  logic [15:0]  flush_request;
  logic         empty_request;
  logic [3:0]   empty_channel;

  logic         feed_idle;
  logic         feed_ending;
  logic         feed_start;
  logic [3:0]   feed_channel;
  logic [2:0]   feed_back;
  logic [2:0]   feed_lead;
  logic [6:0]   feed_stored;
  logic [2:0]   feed_trail;
  logic [6:0]   feed_advance;
  logic [6:0]   feed_release;
  logic [3:0]   buffer_count;
  logic [19:0]  buffer_sample;
  logic         buffer_pop;

  logic         advance;
  logic         f1_shift;
  logic         f1_main;
  dfe_pkg::symbol_tag_t f1_tag;
  logic         sw_write_back;
  logic [8:0]   sw_write_modem;
  logic         sw_read;
  logic [8:0]   sw_read_modem;
  logic         sw_load;
  logic         sw_load_default;
  logic         sw_first_chunk;
  logic [2:0]   cursor;
  logic [1:0]   chunk_modulation;
  logic         coef_allow;
  logic         dw_valid;
  logic [31:0]  dw_data;
  logic         init_busy;
  logic         sweep_request;
  logic         sequencer_idle;

  logic         abort_request;
  logic [3:0]   abort_channel;
  logic         abort_started;
  logic         abort_done;

  logic [2:0]   ctrl_cursor;
  logic [3:0]   mu_train;
  logic [3:0]   mu_track;
  logic [15:0]  chan_enable;
  logic [255:0] preamble;
  logic [15:0]  overflow_event;
  logic [15:0]  length_event;
  logic         invalid_event;
  logic         framing_event;
  logic         drop_event;
  logic         discard_event;

  logic         coef_request;
  logic         coef_write;
  logic [8:0]   coef_modem;
  logic [3:0]   coef_half;
  logic [31:0]  coef_write_data;
  logic [3:0]   coef_write_strobe;
  logic         coef_done;
  logic [31:0]  coef_read_data;

  logic         axi_request;
  logic         axi_write;
  logic [11:2]  axi_address;
  logic [31:0]  axi_write_data;
  logic [3:0]   axi_write_strobe;
  logic         core_ack;
  logic [31:0]  core_read_data;
  logic         core_busy;

  // SAMPLE FIFO
  dfe_sample_fifo u_sample_fifo (
    .clk             (clk),
    .core_reset      (core_reset),
    .reset_stage     (reset_stage),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_channel     (smp_channel),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_first       (smp_first),
    .smp_burst       (smp_burst),
    .arrival_valid   (arrival_valid),
    .arrival_channel (arrival_channel),
    .arrival_first   (arrival_first),
    .arrival_burst   (arrival_burst),
    .arrival_store   (arrival_store),
    .channel_full    (channel_full),
    .write_pending   (write_pending),
    .write_queued    (write_queued),
    .flush_request   (flush_request),
    .empty_request   (empty_request),
    .empty_channel   (empty_channel),
    .feed_idle       (feed_idle),
    .feed_ending     (feed_ending),
    .feed_start      (feed_start),
    .feed_channel    (feed_channel),
    .feed_back       (feed_back),
    .feed_lead       (feed_lead),
    .feed_stored     (feed_stored),
    .feed_trail      (feed_trail),
    .feed_advance    (feed_advance),
    .feed_release    (feed_release),
    .buffer_count    (buffer_count),
    .buffer_sample   (buffer_sample),
    .buffer_pop      (buffer_pop)
  );

  // SEQUENCER
  dfe_sequencer #(
    .FFE_TAPS (FFE_TAPS)
  ) u_sequencer (
    .clk              (clk),
    .core_reset       (core_reset),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .dsc_valid        (dsc_valid),
    .dsc_ready        (dsc_ready),
    .dsc_data         (dsc_data),
    .arrival_valid    (arrival_valid),
    .arrival_channel  (arrival_channel),
    .arrival_first    (arrival_first),
    .arrival_burst    (arrival_burst),
    .arrival_store    (arrival_store),
    .channel_full     (channel_full),
    .write_pending    (write_pending),
    .write_queued     (write_queued),
    .flush_request    (flush_request),
    .empty_request    (empty_request),
    .empty_channel    (empty_channel),
    .feed_idle        (feed_idle),
    .feed_ending      (feed_ending),
    .feed_start       (feed_start),
    .feed_channel     (feed_channel),
    .feed_back        (feed_back),
    .feed_lead        (feed_lead),
    .feed_stored      (feed_stored),
    .feed_trail       (feed_trail),
    .feed_advance     (feed_advance),
    .feed_release     (feed_release),
    .buffer_count     (buffer_count),
    .buffer_pop       (buffer_pop),
    .ctrl_cursor      (ctrl_cursor),
    .mu_train         (mu_train),
    .mu_track         (mu_track),
    .chan_enable      (chan_enable),
    .preamble         (preamble),
    .init_busy        (init_busy),
    .sequencer_idle   (sequencer_idle),
    .overflow_event   (overflow_event),
    .length_event     (length_event),
    .invalid_event    (invalid_event),
    .framing_event    (framing_event),
    .drop_event       (drop_event),
    .discard_event    (discard_event),
    .advance          (advance),
    .f1_shift         (f1_shift),
    .f1_main          (f1_main),
    .f1_tag           (f1_tag),
    .sw_write_back    (sw_write_back),
    .sw_write_modem   (sw_write_modem),
    .sw_read          (sw_read),
    .sw_read_modem    (sw_read_modem),
    .sw_load          (sw_load),
    .sw_load_default  (sw_load_default),
    .sw_first_chunk   (sw_first_chunk),
    .cursor           (cursor),
    .chunk_modulation (chunk_modulation),
    .coef_allow       (coef_allow),
    .abort_request    (abort_request),
    .abort_channel    (abort_channel),
    .abort_started    (abort_started),
    .abort_done       (abort_done)
  );

  // EQUALIZER
  dfe_equalizer #(
    .FFE_TAPS (FFE_TAPS)
  ) u_equalizer (
    .clk               (clk),
    .core_reset        (core_reset),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .f1_shift          (f1_shift),
    .f1_main           (f1_main),
    .f1_sample         (buffer_sample),
    .f1_tag            (f1_tag),
    .sw_write_back     (sw_write_back),
    .sw_write_modem    (sw_write_modem),
    .sw_read           (sw_read),
    .sw_read_modem     (sw_read_modem),
    .sw_load           (sw_load),
    .sw_load_default   (sw_load_default),
    .sw_first_chunk    (sw_first_chunk),
    .cursor            (cursor),
    .chunk_modulation  (chunk_modulation),
    .dw_valid          (dw_valid),
    .dw_data           (dw_data),
    .coef_request      (coef_request),
    .coef_write        (coef_write),
    .coef_modem        (coef_modem),
    .coef_half         (coef_half),
    .coef_write_data   (coef_write_data),
    .coef_write_strobe (coef_write_strobe),
    .coef_allow        (coef_allow),
    .coef_done         (coef_done),
    .coef_read_data    (coef_read_data),
    .sweep_request     (sweep_request),
    .sequencer_idle    (sequencer_idle),
    .init_busy         (init_busy)
  );

  // DECISION OUTPUT
  dfe_decision_out u_decision_out (
    .clk           (clk),
    .core_reset    (core_reset),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dw_valid      (dw_valid),
    .dw_data       (dw_data),
    .abort_request (abort_request),
    .abort_channel (abort_channel),
    .abort_started (abort_started),
    .abort_done    (abort_done),
    .advance       (advance),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .dec_ready     (dec_ready)
  );

  // CONFIGURATION
  dfe_config #(
    .FFE_TAPS (FFE_TAPS)
  ) u_config (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .axi_request       (axi_request),
    .axi_write         (axi_write),
    .axi_address       (axi_address),
    .axi_write_data    (axi_write_data),
    .axi_write_strobe  (axi_write_strobe),
    .core_ack          (core_ack),
    .core_read_data    (core_read_data),
    .core_busy         (core_busy),
    .init_busy         (init_busy),
    .ctrl_cursor       (ctrl_cursor),
    .sweep_request     (sweep_request),
    .mu_train          (mu_train),
    .mu_track          (mu_track),
    .chan_enable       (chan_enable),
    .preamble          (preamble),
    .overflow_event    (overflow_event),
    .length_event      (length_event),
    .invalid_event     (invalid_event),
    .framing_event     (framing_event),
    .drop_event        (drop_event),
    .discard_event     (discard_event),
    .coef_request      (coef_request),
    .coef_write        (coef_write),
    .coef_modem        (coef_modem),
    .coef_half         (coef_half),
    .coef_write_data   (coef_write_data),
    .coef_write_strobe (coef_write_strobe),
    .coef_done         (coef_done),
    .coef_read_data    (coef_read_data)
  );

  // AXI4-LITE SLAVE
  dfe_axil_slave u_axil_slave (
    .aclk             (aclk),
    .axi_reset        (axi_reset),
    .scan_en          (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .axi_request      (axi_request),
    .axi_write        (axi_write),
    .axi_address      (axi_address),
    .axi_write_data   (axi_write_data),
    .axi_write_strobe (axi_write_strobe),
    .core_ack         (core_ack),
    .core_read_data   (core_read_data),
    .core_busy        (core_busy)
  );

  // SCAN PORTS
  // The chains are stitched in layout; the RTL leaves them open.
  assign scan_out = 8'd0;

endmodule
