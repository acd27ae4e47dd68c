// Runs whose first feedback tap is loaded at its limits, so that the loop's b1 multiples are clamped.
`timescale 1ns/1ps

package dfe_clamp_tests_pkg;
  import dfe_tb_pkg::*;
  import dfe_bench_tests_pkg::*;

  class dfe_clamp_tests extends dfe_bench_tests;

    function new(virtual dfe_tb_if bus);
      super.new(bus);
    endfunction

    // Each modem starts from the default main tap and b1 at one limit in I
    // and Q. Both step shifts are 0, so every update moves b1 by a whole
    // error and a 64-QAM burst drives it into its limits again and again.
    task test_clamp();
      bit [319:0]  word;
      burst_record bursts[$];
      int          limits[2] = '{12'h7ff, 12'h800};

      start_traffic(16'h0008, {CTRL_RESET[31:12], 8'h00, CTRL_RESET[3:0]});
      foreach (limits[n]) begin
        word = '0;
        word[24 * cursor_used() +: 12] = 12'h400;
        word[272 +: 12] = 12'(limits[n]);
        word[284 +: 12] = 12'(limits[n]);
        coef_write_word(60 + n, word);
        bursts.push_back(plan_burst(3, 60 + n, 2, 512, 16, 1'b0));
      end
      wait_idle(40000);
      foreach (bursts[n])
        if (!bursts[n].finished)
          fail($sformatf("clamp burst %0d did not finish", n));
      check_coef_word(60, "after the clamped bursts");
      check_coef_word(61, "after the clamped bursts");
      require(words_checked == 1026, "1026 words");
    endtask

    task run_clamp();
      if ($value$plusargs("period_ns=%f", period_ns) == 0)
        period_ns = 8.695;
      drive_offset = 0.3 * period_ns;
      test_offset = 0.55 * period_ns;
      sample_offset = 0.5 * period_ns;
      init_state();
      fork
        edge_loop();
      join_none
      void'($value$plusargs("seed=%d", seed));
      random = new(32'(seed) * 32'h9E37_79B9 + 32'h2545);
      load_channel();
      test_name = "clamp";
      $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
      power_on_reset();
      test_clamp();
      if (!traffic_done())
        fail("traffic left over at the end of the run");
      end_run();
    endtask

  endclass

endpackage

module dfe_clamp_tb;
  import dfe_clamp_tests_pkg::*;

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
  dfe_clamp_tests bench;

  initial begin
    bench = new(bus);
    bench.run_clamp();
  end

endmodule
