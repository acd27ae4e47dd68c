// AXI4-Lite slave that hands one access at a time to the core by a four-phase handshake.
module dfe_axil_slave (
  input  logic        aclk,
  input  logic        axi_reset,
  input  logic        scan_en,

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

  output logic        axi_request,
  output logic        axi_write,
  output logic [11:2] axi_address,
  output logic [31:0] axi_write_data,
  output logic [3:0]  axi_write_strobe,
  input  logic        core_ack,
  input  logic [31:0] core_read_data,
  input  logic        core_busy
);

  // INPUT VALIDS
  logic awvalid_seen;
  logic wvalid_seen;
  logic arvalid_seen;

  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      awvalid_seen <= 1'b0;
      wvalid_seen <= 1'b0;
      arvalid_seen <= 1'b0;
    end else begin
      awvalid_seen <= s_axi_awvalid;
      wvalid_seen <= s_axi_wvalid;
      arvalid_seen <= s_axi_arvalid;
    end
  end

  // ACCEPTANCE
  // Ready rises for one cycle only after valid was seen at the last edge.
  // A master holds valid until the transfer, so the transfer happens at the
  // edge that ends that cycle and the address and data are taken there.
  logic write_accept;
  logic read_accept;
  logic idle;
  logic start_write;
  logic start_read;

  assign idle = ~write_accept & ~read_accept & ~axi_request & ~s_axi_bvalid & ~s_axi_rvalid & ~core_ack & ~core_busy;
  assign start_write = idle & awvalid_seen & wvalid_seen;
  assign start_read = idle & arvalid_seen & ~(awvalid_seen & wvalid_seen);

  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      write_accept <= 1'b0;
      read_accept <= 1'b0;
    end else begin
      write_accept <= start_write;
      read_accept <= start_read;
    end
  end

  assign s_axi_awready = write_accept;
  assign s_axi_wready = write_accept;
  assign s_axi_arready = read_accept;

  // REQUEST TO THE CORE
  logic response;
  logic request_clock;
  logic address_clock;
  logic data_clock;

  assign response = axi_request & core_ack;

  dfe_clock_gate u_request_gate (
    .clk         (aclk),
    .enable      (write_accept | read_accept | core_ack | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (axi_reset) begin
      axi_request <= 1'b0;
    end else if (write_accept | read_accept) begin
      axi_request <= 1'b1;
    end else if (core_ack) begin
      axi_request <= 1'b0;
    end
  end

  dfe_clock_gate u_address_gate (
    .clk         (aclk),
    .enable      (write_accept | read_accept | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (axi_reset) begin
      axi_write <= 1'b0;
      axi_address <= '0;
    end else if (write_accept) begin
      axi_write <= 1'b1;
      axi_address <= s_axi_awaddr[11:2];
    end else begin
      axi_write <= 1'b0;
      axi_address <= s_axi_araddr[11:2];
    end
  end

  dfe_clock_gate u_data_gate (
    .clk         (aclk),
    .enable      (write_accept | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (axi_reset) begin
      axi_write_data <= '0;
      axi_write_strobe <= '0;
    end else begin
      axi_write_data <= s_axi_wdata;
      axi_write_strobe <= s_axi_wstrb;
    end
  end

  // RESPONSES
  // bready and rready reach the valid registers through one gate and are
  // not registered first, so that no response repeats.
  logic read_data_clock;

  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= s_axi_bvalid ? ~s_axi_bready : (response & axi_write);
      s_axi_rvalid <= s_axi_rvalid ? ~s_axi_rready : (response & ~axi_write);
    end
  end

  dfe_clock_gate u_read_data_gate (
    .clk         (aclk),
    .enable      ((response & ~axi_write) | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (axi_reset) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= core_read_data;
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

endmodule
