// Runs in which the sample FIFO holds lane 0 samples at a chunk start, a burst end, an overflow, a disable, a reset, a scan shift, a flush race, a lost mark and a draining queue.
`timescale 1ns/1ps

package dfe_fifo_hold_tests_pkg;
  import dfe_tb_pkg::*;
  import dfe_bench_tests_pkg::*;

  class dfe_fifo_hold_tests extends dfe_bench_tests;

    // One sample every 40 cycles on a paced channel, so that waiting for
    // two more samples instead of a flush costs 80 cycles. A chunk's first
    // decision comes well inside that once its last sample has arrived.
    localparam real PACE = 40.0;
    localparam int  START_LIMIT = 36;

    function new(virtual dfe_tb_if bus);
      super.new(bus);
    endfunction

    function void pace(int ch);
      channel_interval[ch] = PACE;
      channel_due[ch] = real'(cycle);
    endfunction

    task wait_sent(burst_record b, int count, int limit);
      longint start;
      start = cycle;
      while (b.samples_sent < count) begin
        next_cycle();
        if (cycle - start > limit) begin
          fail($sformatf("burst %0d: %0d samples not sent after %0d cycles", b.id, count, limit));
          end_run();
        end
      end
    endtask

    // Cycles from the transfer of the last sample that chunk q reads to
    // the chunk's first decision. The burst's first sample lies at the
    // channel's FIFO position given, which sets the lanes.
    task check_start(burst_record b, int position, int q, string where);
      int     last;
      int     latency;
      longint start;

      last = CHUNK * q + CHUNK - 1 + cursor_used();
      if (last > b.length - 1)
        last = b.length - 1;
      while (b.sample_cycle.size() <= last)
        next_cycle();
      start = cycle;
      while (b.decisions <= CHUNK * q) begin
        next_cycle();
        if (cycle - start > 1000) begin
          fail($sformatf("%s: chunk %0d of burst %0d did not start", where, q, b.id));
          end_run();
        end
      end
      latency = int'(cycle - b.sample_cycle[last]);
      $display("%s: chunk %0d starts %0d cycles after sample %0d (lane %0d)", where, q, latency, last,
               (position + last) % 3);
      if (latency > START_LIMIT)
        fail($sformatf("%s: chunk %0d of burst %0d started %0d cycles after its last sample, limit %0d",
                       where, q, b.id, latency, START_LIMIT));
    endtask

    // TEST: CHUNK START
    // A paced burst from position 0: the last samples of chunks 1, 2, 4
    // and 5 lie in lanes 0 and 1, so they are held when the chunk is due.
    task test_chunk_start();
      burst_record b;

      start_traffic(16'h0001, CTRL_RESET);
      pace(0);
      b = plan_burst(0, 5, 2, 400, 16, 1'b1);
      for (int q = 1; q < 6; q++)
        check_start(b, 0, q, "chunk start");
      wait_idle(4000);
      require(b.finished, "the paced burst");
    endtask

    // TEST: BURST END
    // Channel 0 ends a burst on lane 0 with the next burst behind it, and
    // then channel 1 ends one on lane 0 with nothing behind. Each runs
    // alone, so that no other chunk delays the one measured.
    task test_burst_end();
      burst_record first;
      burst_record behind;
      burst_record alone;

      start_traffic(16'h0003, CTRL_RESET);
      pace(0);
      first = plan_burst(0, 6, 1, 199, 16, 1'b1);
      behind = plan_burst(0, 7, 2, 100, 8, 1'b1);
      check_start(first, 0, 3, "burst end, burst behind");
      check_start(behind, 199, 1, "burst behind");
      wait_idle(6000);

      pace(1);
      alone = plan_burst(1, 8, 0, 139, 0, 1'b1);
      check_start(alone, 0, 2, "burst end, nothing behind");
      wait_idle(6000);
      require(first.finished && behind.finished && alone.finished, "three bursts");
    endtask

    // TEST: OVERFLOW
    // Channel 0 overflows with its output stalled, three times with the
    // lanes shifted by a short burst, so that lanes are held at the empty
    // in at least two of them. A burst after each must be exact.
    task test_hold_overflow();
      burst_record victim;
      burst_record after;
      logic [31:0] value;
      longint      start;

      start_traffic(16'h0003, CTRL_RESET);
      for (int r = 0; r < 3; r++) begin
        void'(plan_burst(0, 20 + r, 0, 31 + r, 0, 1'b1));
        void'(plan_random_burst(1, 30 + r, 200, 0, 30, 1'b1));
        wait_idle(4000);

        victim = plan_burst(0, 10, 2, 400, 16, 1'b1);
        wait_decisions(decisions_total + 70, 4000);
        dec_ready_mode = READY_HOLD;
        sample_cap[0] = 100000;
        overflow_allowed[0] = 1'b1;
        start = cycle;
        value = '0;
        while (value[0] !== 1'b1) begin
          axi_read(ADDR_STATUS, value);
          if (cycle - start > 3000) begin
            fail("STATUS.overflow of channel 0 not set after 3000 stalled cycles");
            end_run();
          end
        end
        while (victim.samples_sent < victim.length)
          next_cycle();
        wait_cycles(20);
        dec_ready_mode = READY_ALWAYS;
        sample_cap[0] = 150;
        wait_idle(8000);
        if (!victim.aborted)
          fail("overflowed burst ended without an aborted energy word");
        overflow_allowed[0] = 1'b0;
        axi_write(ADDR_STATUS, 32'h0000_0001);
        write_chan_en(16'h0003);

        pace(0);
        after = plan_burst(0, 40 + r, 1, 150, 12, 1'b1);
        wait_idle(8000);
        channel_interval[0] = 0.0;
        require(after.finished, "the burst after the overflow");
      end
      check_register(ADDR_STATUS, 32'h0, "STATUS after the overflows");
      require(bursts_aborted == 3, "three aborted bursts");
    endtask

    // TEST: DISABLE
    // Channel 0 stops sending just after a lane 0 sample, which stays held,
    // and is cleared in CHAN_EN, twice. A burst after each must be exact.
    task test_hold_disable();
      burst_record b;
      burst_record after;
      int          cut_before;

      cut_before = bursts_cut;
      start_traffic(16'h0003, CTRL_RESET);
      for (int r = 1; r < 3; r++) begin
        pace(0);
        b = plan_burst(0, 50 + r, 2, 300, 16, 1'b1);
        void'(plan_random_burst(1, 60 + r, 150, 0, 30, 1'b1));
        wait_sent(b, 88 + 3 * r, 8000);
        channel_hold[0] = 1'b1;
        channel_interval[0] = 0.0;
        write_chan_en(cfg_chan_en & ~16'h0001);
        release_channel_samples(0);
        wait_cycles(400);
        cut_channel_bursts(0);
        channel_hold[0] = 1'b0;
        wait_samples_sent(0, 4000);
        wait_idle(8000);
        write_chan_en(16'h0003);
        after = plan_burst(0, 70 + r, 0, 140, 10, 1'b1);
        wait_idle(6000);
        require(after.finished, "the burst after the disable");
      end
      require(bursts_cut - cut_before == 2, "two bursts cut by clearing CHAN_EN");
      check_register(ADDR_STATUS, 32'h0, "STATUS after the disables");
    endtask

    // TEST: RESET
    // rst_n falls just after a lane 0 sample, which stays held; traffic
    // after the initialisation must be exact from position 0.
    task test_hold_reset();
      burst_record b;
      burst_record after;

      start_traffic(16'h0001, CTRL_RESET);
      pace(0);
      b = plan_burst(0, 80, 2, 300, 16, 1'b1);
      wait_sent(b, 88, 8000);
      next_cycle();
      dec_ready_mode = READY_HOLD;
      core_reset_assert();
      wait_cycles(4);
      core_state_after_reset();
      core_reset_release();
      dec_ready_mode = READY_ALWAYS;
      wait_core_ready(2000);
      check_reset_timing("reset with held lanes");

      start_traffic(16'h0001, CTRL_RESET);
      pace(0);
      after = plan_burst(0, 81, 1, 200, 16, 1'b1);
      for (int q = 1; q < 3; q++)
        check_start(after, 0, q, "after the reset");
      wait_idle(6000);
      require(after.finished, "the burst after the reset");
    endtask

    // TEST: SCAN
    // A paced burst from position 0 on channel 0. Past the first chunk, the
    // first chunk whose last sample lies in lane 2 starts before the next
    // sample comes, so that sample, in lane 0, is held while the chunk is
    // fed. scan_en rises two edges after the held sample is stored, and both
    // resets fall at the same edge, because the shifted state must be reset.
    // The SRAM wrapper's check fails if an SRAM is enabled while scan_en is
    // high.
    task test_hold_scan();
      burst_record b;
      burst_record after;
      int          chunk;
      int          held_index;

      start_traffic(16'h0001, CTRL_RESET);
      pace(0);
      b = plan_burst(0, 90, 2, 400, 16, 1'b1);
      chunk = 1;
      while ((CHUNK * chunk + CHUNK + cursor_used()) % 3 != 0)
        chunk++;
      held_index = CHUNK * chunk + CHUNK + cursor_used();
      check_start(b, 0, chunk, "scan shift");
      while (b.sample_cycle.size() <= held_index)
        next_cycle();
      wait_cycles(2);
      if (b.samples_sent != held_index + 1 || b.decisions <= CHUNK * chunk || b.decisions >= CHUNK * (chunk + 1))
        fail($sformatf("scan shift: %0d samples sent and %0d decisions when sample %0d should be held in chunk %0d",
                       b.samples_sent, b.decisions, held_index, chunk));
      vif.scan_en = 1'b1;
      core_reset_assert();
      vif.aresetn = 1'b0;
      axi_master_drop();
      wait_cycles(12);
      vif.scan_en = 1'b0;
      wait_cycles(3);
      core_state_after_reset();
      core_reset_release();
      next_aclk_cycle();
      vif.aresetn = 1'b1;
      wait_core_ready(2000);
      check_reset_timing("reset after the scan shift");

      start_traffic(16'h0003, CTRL_RESET);
      pace(0);
      after = plan_burst(0, 92, 2, 200, 16, 1'b1);
      void'(plan_random_burst(1, 93, 150, 0, 30, 1'b1));
      for (int q = 1; q < 3; q++)
        check_start(after, 0, q, "after the scan shift");
      wait_idle(6000);
      require(after.finished, "the burst after the scan shift");
    endtask

    // TEST: FLUSH RACE
    // Channel 0 sends in every cycle, so a chunk that has exactly its
    // samples with the last one held is followed at once by the lane 1
    // sample of the same word, and a registered flush finds nothing left to
    // write. Channel 1, on the same SRAM, then ends a paced burst on lane 0
    // with nothing behind, and its last chunk must still start in time.
    task test_flush_race();
      burst_record fast;
      burst_record last;

      start_traffic(16'h0003, CTRL_RESET);
      channel_interval[0] = 1.0;
      channel_due[0] = real'(cycle);
      fast = plan_burst(0, 100, 2, 600, 16, 1'b1);
      wait_sent(fast, fast.length, 8000);
      channel_interval[0] = 0.0;

      pace(1);
      last = plan_burst(1, 101, 1, 139, 8, 1'b1);
      check_start(last, 0, 2, "burst end on lane 0 after a flush race");
      wait_idle(8000);
      require(fast.finished && last.finished, "the bursts around a flush race");
    endtask

    // TEST: LOST MARK
    // Burst A on channel 0 ends on lane 0, so its last sample is held while
    // its last chunk waits behind a stalled output. The mark of burst B is
    // lost, and the mark of burst C drops B. The drop must not empty the
    // channel: A completes from its held sample, B counts once as a framing
    // error and C starts from its own first sample.
    task test_lost_mark();
      burst_record ahead;
      burst_record lost;
      burst_record behind;

      start_traffic(16'h0001, CTRL_RESET);
      sample_cap[0] = 185;
      dec_ready_mode = READY_HOLD;
      ahead = plan_burst(0, 110, 2, 151, 16, 1'b1);
      lost = plan_unstarted(0, 111, 40, -1, 0);
      behind = plan_burst(0, 112, 1, 90, 8, 1'b1);
      lost.dropped_by = behind;
      expected_framing++;
      wait_transferred(behind, 1, 4000);
      require(ahead.decisions < ahead.length, "the last chunk of the burst ahead still waiting at the drop");
      wait_cycles(10);
      dec_ready_mode = READY_ALWAYS;
      wait_idle(6000);
      sample_cap[0] = 150;
      require(ahead.finished && behind.finished, "the bursts around a lost mark");
      check_counters("after a lost mark behind a held sample");
    endtask

    // TEST: QUEUE EDGE
    // Channel 0 streams chunks from F0 while channel 1 sends to F0 in every
    // cycle, so writes meet reads and queue, and samples of channel 1 arrive
    // in the cycle its last queued entry is written.
    task test_queue_edge();
      burst_record reader;
      burst_record writer;

      start_traffic(16'h0007, CTRL_RESET);
      sample_cap[1] = 185;
      reader = plan_burst(0, 120, 2, 400, 16, 1'b1);
      void'(plan_burst(2, 124, 1, 400, 16, 1'b1));
      wait_decisions(70, 4000);
      channel_interval[1] = 1.0;
      channel_due[1] = real'(cycle);
      writer = plan_burst(1, 121, 1, 600, 16, 1'b1);
      wait_sent(writer, writer.length, 8000);
      channel_interval[1] = 0.0;
      void'(plan_burst(0, 122, 0, 300, 8, 1'b1));
      channel_interval[1] = 1.0;
      channel_due[1] = real'(cycle);
      void'(plan_burst(1, 123, 2, 300, 8, 1'b1));
      wait_idle(10000);
      channel_interval[1] = 0.0;
      sample_cap[1] = 150;
      require(reader.finished && writer.finished, "the bursts of the queue edge run");
    endtask

    task run_hold();
      string name;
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
      if ($value$plusargs("test=%s", name) == 0)
        name = "chunk_start";
      test_name = name;
      $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
      power_on_reset();
      case (name)
        "chunk_start": test_chunk_start();
        "burst_end": test_burst_end();
        "overflow": test_hold_overflow();
        "disable": test_hold_disable();
        "reset": test_hold_reset();
        "scan": test_hold_scan();
        "flush_race": test_flush_race();
        "lost_mark": test_lost_mark();
        "queue_edge": test_queue_edge();
        default: fail($sformatf("no test %s", name));
      endcase
      if (!traffic_done())
        fail("traffic left over at the end of the run");
      end_run();
    endtask

  endclass

endpackage

module dfe_fifo_hold_tb;
  import dfe_fifo_hold_tests_pkg::*;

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

  dfe_fifo_hold_tests bench;

  // RUN
  initial begin
    bench = new(bus);
    bench.run_hold();
  end

endmodule
