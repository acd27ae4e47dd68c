// Self-checking top-level testbench of the equalizer.
`timescale 1ns/1ps

module fermont_dfe_tb;
  import dfe_bench_tests_pkg::*;

  dfe_tb_if bus ();

  fermont_dfe dut (
    .clk           (bus.clk),
    .aclk          (bus.aclk),
    .rst_n         (bus.rst_n),
    .aresetn       (bus.aresetn),
    .smp_valid     (bus.smp_valid),
    .smp_ready     (bus.smp_ready),
    .smp_channel   (bus.smp_channel),
    .smp_i         (bus.smp_i),
    .smp_q         (bus.smp_q),
    .smp_first     (bus.smp_first),
    .smp_burst     (bus.smp_burst),
    .dsc_valid     (bus.dsc_valid),
    .dsc_ready     (bus.dsc_ready),
    .dsc_data      (bus.dsc_data),
    .dec_valid     (bus.dec_valid),
    .dec_ready     (bus.dec_ready),
    .dec_data      (bus.dec_data),
    .s_axi_awvalid (bus.s_axi_awvalid),
    .s_axi_awready (bus.s_axi_awready),
    .s_axi_awaddr  (bus.s_axi_awaddr),
    .s_axi_wvalid  (bus.s_axi_wvalid),
    .s_axi_wready  (bus.s_axi_wready),
    .s_axi_wdata   (bus.s_axi_wdata),
    .s_axi_wstrb   (bus.s_axi_wstrb),
    .s_axi_bvalid  (bus.s_axi_bvalid),
    .s_axi_bready  (bus.s_axi_bready),
    .s_axi_bresp   (bus.s_axi_bresp),
    .s_axi_arvalid (bus.s_axi_arvalid),
    .s_axi_arready (bus.s_axi_arready),
    .s_axi_araddr  (bus.s_axi_araddr),
    .s_axi_rvalid  (bus.s_axi_rvalid),
    .s_axi_rready  (bus.s_axi_rready),
    .s_axi_rdata   (bus.s_axi_rdata),
    .s_axi_rresp   (bus.s_axi_rresp),
    .scan_en       (bus.scan_en),
    .scan_in       (bus.scan_in),
    .scan_out      (bus.scan_out)
  );

  // CLOCKS
  // aclk toggles in the same time step as each clk rise, so both clocks'
  // registers sample the same old values.
  real period_ns = 8.695;

  initial begin
    bus.clk = 1'b0;
    bus.aclk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 8.695;
    forever begin
      #(period_ns / 2.0);
      bus.clk = 1'b1;
      bus.aclk = ~bus.aclk;
      #(period_ns / 2.0);
      bus.clk = 1'b0;
    end
  end

  // RUN
  dfe_bench_tests bench;

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
