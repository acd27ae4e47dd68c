// Checks that no control output is unknown after both resets, idle and under a short stimulus.
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS = 8.695;
  localparam int RESET_CYCLES = 10;
  localparam int CHECK_FROM_CYCLE = 5;
  localparam int IDLE_CYCLES = 700;
  localparam int TAIL_CYCLES = 300;
  localparam int HANDSHAKE_LIMIT = 2000;
  localparam int REPORT_LIMIT = 20;
  localparam int BURST_SYMBOLS = 4;
  localparam logic [11:0] ADDR_CHAN_EN = 12'h008;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  logic        smp_valid = 1'b0;
  logic [3:0]  smp_channel = '0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        smp_first = 1'b0;
  logic        dsc_valid = 1'b0;
  logic [31:0] dsc_data = '0;
  logic        dec_ready = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rready = 1'b0;

  wire        smp_ready;
  wire        dsc_ready;
  wire        dec_valid;
  wire [31:0] dec_data;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire [7:0]  scan_out;

  fermont_dfe dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_channel   (smp_channel),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_first     (smp_first),
    .smp_burst     (3'd0),
    .dsc_valid     (dsc_valid),
    .dsc_ready     (dsc_ready),
    .dsc_data      (dsc_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // aclk turns at every rising edge of clk, so its rising edges fall on
  // every other one.
  int cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2);
      clk = 1'b1;
      aclk = ~aclk;
      cycle++;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  // OUTPUT CHECK
  // Outputs are read 0.2 periods before each rising edge of clk. The check
  // starts in reset, after the third edge of aclk that sees aresetn low:
  // Fermont-DFE interface, Contention, has every output low by then.
  string phase = "reset";
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int words = 0;

  function automatic void check_value(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = width == 32 ? '1 : (32'd1 << width) - 1;
    samples++;
    if ($isunknown(value & mask)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        if (width == 1) begin
          $display("%0.1f ns, cycle %0d (%s): %s is %b", $realtime, cycle, phase, name, value[0]);
        end else begin
          $display("%0.1f ns, cycle %0d (%s): %s is %h", $realtime, cycle, phase, name, value & mask);
        end
      end
    end
  endfunction

  function automatic void check_outputs();
    check_value("smp_ready", smp_ready, 1);
    check_value("dsc_ready", dsc_ready, 1);
    check_value("dec_valid", dec_valid, 1);
    check_value("s_axi_awready", s_axi_awready, 1);
    check_value("s_axi_wready", s_axi_wready, 1);
    check_value("s_axi_bvalid", s_axi_bvalid, 1);
    check_value("s_axi_arready", s_axi_arready, 1);
    check_value("s_axi_rvalid", s_axi_rvalid, 1);
    if (dec_valid === 1'b1) begin
      check_value("dec_data", dec_data, 32);
      words += dec_ready;
    end
    if (s_axi_bvalid === 1'b1) begin
      check_value("s_axi_bresp", s_axi_bresp, 2);
    end
    if (s_axi_rvalid === 1'b1) begin
      check_value("s_axi_rresp", s_axi_rresp, 2);
      check_value("s_axi_rdata", s_axi_rdata, 32);
    end
  endfunction

  always @(posedge clk) begin
    #(0.8 * PERIOD_NS);
    if (checking) begin
      check_outputs();
    end
  end

  // STIMULUS HELPERS
  // Inputs change 0.3 periods after a rising edge of clk, AXI inputs after
  // one that is also a rising edge of aclk. Handshakes are judged at the
  // same sample point as the outputs, never at the edge itself, where the
  // netlist's outputs may already have changed.
  task automatic next_cycle();
    @(posedge clk);
    #(0.3 * PERIOD_NS);
  endtask

  task automatic next_aclk_cycle();
    @(posedge aclk);
    #(0.3 * PERIOD_NS);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit responded;
    next_aclk_cycle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    address_taken = 1'b0;
    data_taken = 1'b0;
    for (int waited = 0; !(address_taken && data_taken); waited++) begin
      if (waited == HANDSHAKE_LIMIT) begin
        $fatal(1, "XCHECK FAIL: write to %h not accepted", address);
      end
      #(1.5 * PERIOD_NS);
      address_taken |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken |= s_axi_wvalid && s_axi_wready === 1'b1;
      #(0.5 * PERIOD_NS);
      s_axi_awvalid = s_axi_awvalid && !address_taken;
      s_axi_wvalid = s_axi_wvalid && !data_taken;
    end
    responded = 1'b0;
    for (int waited = 0; !responded; waited++) begin
      if (waited == HANDSHAKE_LIMIT) begin
        $fatal(1, "XCHECK FAIL: no response to the write to %h", address);
      end
      #(1.5 * PERIOD_NS);
      responded = s_axi_bvalid === 1'b1;
      #(0.5 * PERIOD_NS);
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    bit address_taken;
    bit returned;
    next_aclk_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    address_taken = 1'b0;
    for (int waited = 0; !address_taken; waited++) begin
      if (waited == HANDSHAKE_LIMIT) begin
        $fatal(1, "XCHECK FAIL: read of %h not accepted", address);
      end
      #(1.5 * PERIOD_NS);
      address_taken = s_axi_arready === 1'b1;
      #(0.5 * PERIOD_NS);
    end
    s_axi_arvalid = 1'b0;
    returned = 1'b0;
    for (int waited = 0; !returned; waited++) begin
      if (waited == HANDSHAKE_LIMIT) begin
        $fatal(1, "XCHECK FAIL: no data for the read of %h", address);
      end
      #(1.5 * PERIOD_NS);
      returned = s_axi_rvalid === 1'b1;
      data = s_axi_rdata;
      #(0.5 * PERIOD_NS);
    end
  endtask

  task automatic send_descriptor_beat(logic [31:0] beat);
    bit taken;
    dsc_valid = 1'b1;
    dsc_data = beat;
    taken = 1'b0;
    for (int waited = 0; !taken; waited++) begin
      if (waited == HANDSHAKE_LIMIT) begin
        $fatal(1, "XCHECK FAIL: descriptor beat %h not accepted", beat);
      end
      #(0.5 * PERIOD_NS);
      taken = dsc_ready === 1'b1;
      #(0.5 * PERIOD_NS);
    end
    dsc_valid = 1'b0;
  endtask

  task automatic send_sample(logic [9:0] in_phase, logic [9:0] quadrature);
    bit taken;
    smp_valid = 1'b1;
    smp_channel = 4'd0;
    smp_i = in_phase;
    smp_q = quadrature;
    taken = 1'b0;
    for (int waited = 0; !taken; waited++) begin
      if (waited == HANDSHAKE_LIMIT) begin
        $fatal(1, "XCHECK FAIL: sample not accepted");
      end
      #(0.5 * PERIOD_NS);
      taken = smp_ready === 1'b1;
      #(0.5 * PERIOD_NS);
    end
    smp_valid = 1'b0;
  endtask

  logic [31:0] read_data;

  // SEQUENCE
  initial begin
    repeat (CHECK_FROM_CYCLE) begin
      @(posedge clk);
    end
    checking = 1'b1;

    while (cycle < RESET_CYCLES) begin
      next_cycle();
    end
    next_aclk_cycle();
    rst_n = 1'b1;
    aresetn = 1'b1;
    phase = "idle after reset";
    repeat (IDLE_CYCLES) begin
      next_cycle();
    end

    // The ready inputs stay low while idle, so that no unknown valid is
    // cleared by a ready it does not see. One write then enables channel 0
    // and one read returns it, and one QPSK burst of four symbols follows,
    // with the default taps and no preamble.
    phase = "stimulus";
    dec_ready = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    axi_write(ADDR_CHAN_EN, 32'h0000_0001);
    axi_read(ADDR_CHAN_EN, read_data);
    next_cycle();
    send_descriptor_beat({1'b1, 9'd0, 4'd0, 2'd0, 8'd0, 1'b1, 7'd0});
    send_descriptor_beat({1'b0, 15'd0, 16'(BURST_SYMBOLS)});
    for (int symbol = 0; symbol < BURST_SYMBOLS; symbol++) begin
      smp_first = (symbol == 0);
      send_sample(symbol[0] ? 10'sd96 : -10'sd96, symbol[1] ? 10'sd96 : -10'sd96);
    end

    phase = "after stimulus";
    repeat (TAIL_CYCLES) begin
      next_cycle();
    end
    checking = 1'b0;

    // VERDICT
    $display("%0d output samples checked over %0d cycles, %0d unknown; %0d output words; CHAN_EN read %h",
             samples, cycle, unknown, words, read_data);
    if (unknown == 0 && words == BURST_SYMBOLS + 1 && read_data === 32'h0000_0001) begin
      $display("XCHECK PASS: no control output unknown from reset on");
      $finish;
    end
    if (unknown != 0) begin
      $error("XCHECK FAIL: %0d unknown output samples", unknown);
    end else begin
      $error("XCHECK FAIL: the stimulus did not run as planned");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 20000);
    $fatal(1, "XCHECK FAIL: time-out");
  end

endmodule
