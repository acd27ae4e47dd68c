// Runs in which a CTRL or PREAMBLE write meets a channel switch, short chunks follow each other, and a one-edge core reset meets a burst moving between its channel's slots.
`timescale 1ns/1ps

package dfe_switch_tests_pkg;
  import dfe_tb_pkg::*;
  import dfe_bench_tests_pkg::*;

  class dfe_switch_tests extends dfe_bench_tests;

    localparam int SWITCH_EDGES = 8;                    // last decision to the next chunk's first
    localparam logic [31:0] CTRL_SLOW = 32'h0000_0FF2;  // both step shifts 15
    localparam logic [31:0] CTRL_FAST = 32'h0000_0632;  // mu_train 3, mu_track 6

    // DECISION LOG
    longint log_cycle[$];
    int     log_channel[$];
    int     log_symbol[$];
    int     symbol_count[CHANNELS];

    // RUN STATE
    bit     ready_alternates = 1'b0;
    int     modem_count = 100;
    longint pulse_edge = -1;                            // first edge that saw rst_n low

    function new(virtual dfe_tb_if bus);
      super.new(bus);
    endfunction

    // Runs beside the test. Each decision taken at the port is logged with
    // its channel and its symbol in the burst, and dec_ready is toggled in
    // every cycle while ready_alternates is set.
    task watch_output();
      logic [31:0] word;
      int          ch;
      forever begin
        next_cycle();
        if (ready_alternates)
          dec_ready_mode = (dec_ready_mode == READY_HOLD) ? READY_ALWAYS : READY_HOLD;
        if (clk_view.dec_valid === 1'b1 && clk_view.dec_ready === 1'b1 && core_settled() &&
            clk_view.dec_data[31] === 1'b0) begin
          word = clk_view.dec_data;
          ch = int'(word[28:25]);
          if (word[30])
            symbol_count[ch] = 0;
          log_cycle.push_back(cycle);
          log_channel.push_back(ch);
          log_symbol.push_back(symbol_count[ch]);
          symbol_count[ch]++;
        end
      end
    endtask

    function longint decision_cycle(burst_record b, int symbol);
      for (int n = 0; n < log_cycle.size(); n++)
        if (log_channel[n] == b.channel && log_symbol[n] == symbol &&
            log_cycle[n] >= b.first_decision_cycle && log_cycle[n] <= b.last_decision_cycle)
          return log_cycle[n];
      return -1;
    endfunction

    function int take_modem();
      modem_count = (modem_count >= MODEMS - 1) ? 100 : modem_count + 1;
      return modem_count;
    endfunction

    task wait_decided(burst_record b, int count, int limit);
      longint start;
      start = cycle;
      while (b.decisions < count) begin
        next_cycle();
        if (cycle - start > limit) begin
          fail($sformatf("burst %0d: %0d of %0d decisions out after %0d cycles", b.id, b.decisions,
                         count, limit));
          report_waiting();
          end_run();
        end
      end
    endtask

    // MODEL VALUES
    // The model takes one CTRL and one PREAMBLE for a whole burst. Each burst
    // is therefore planned with the values that its chunks read, and every
    // write is placed so that no burst needs two values of a field it uses.
    function burst_record plan_reading(int ch, int modulation, int length, int preamble_length,
                                       int mu_train, int mu_track, bit [255:0] pattern);
      burst_record b;
      int          train;
      int          track;
      bit [255:0]  kept;
      train = cfg_mu_train;
      track = cfg_mu_track;
      kept = cfg_preamble;
      cfg_mu_train = mu_train;
      cfg_mu_track = mu_track;
      cfg_preamble = pattern;
      b = plan_burst(ch, take_modem(), modulation, length, preamble_length, 1'b1);
      cfg_mu_train = train;
      cfg_mu_track = track;
      cfg_preamble = kept;
      return b;
    endfunction

    // Words of a burst that differ from the model, as a note for the log
    function string differences(burst_record b);
      int count;
      int first;
      count = 0;
      first = -1;
      foreach (b.received[n])
        if (n < b.words.size() && b.received[n] !== b.words[n]) begin
          count++;
          if (first < 0)
            first = n;
        end
      if (count == 0)
        return "exact";
      return $sformatf("%0d words unlike the model, the first at symbol %0d", count, first);
    endfunction

    // TEST: CTRL AT SWITCH
    // Channels 0 and 1 take turns with 896-symbol bursts at step shifts of
    // 15, and CTRL is written with smaller shifts once the second chunk of
    // channel 0 has put out a given number of decisions. Both bursts are in
    // their preambles (128 and 64 symbols) up to that chunk and track after
    // it, so each reads the old mu_train and the new mu_track, and the chunk
    // of channel 1 that follows the write must already track with the new
    // shift. With dec_ready high a decision is taken 3 edges after it is
    // registered, so the next switch reads its word one edge after the
    // chunk's last decision is taken, well after the response.
    task write_in_chunk(int written_after);
      burst_record first;
      burst_record second;
      axi_request  write;
      longint      chunk_start;
      longint      chunk_last;
      int          after;

      write_ctrl(CTRL_SLOW);
      first = plan_reading(0, 1, 896, 128, cfg_mu_train, CTRL_FAST[11:8], cfg_preamble);
      second = plan_reading(1, 2, 896, 64, cfg_mu_train, CTRL_FAST[11:8], cfg_preamble);
      wait_decided(first, CHUNK + written_after, 4000);
      write = queue_write(ADDR_CTRL, CTRL_FAST, 4'hF);
      wait_request(write);
      note_ctrl_write(CTRL_FAST);
      wait_idle(8000);

      chunk_start = decision_cycle(first, CHUNK);
      chunk_last = decision_cycle(first, 2 * CHUNK - 1);
      after = -1;
      foreach (log_cycle[n])
        if (log_cycle[n] == chunk_last && n + 1 < log_cycle.size())
          after = n + 1;
      $display("CTRL written after %0d decisions at cycle %0d and answered at %0d, in the chunk of channel 0 from %0d to %0d; channel 0 %s, channel 1 %s",
               written_after, write.issue_cycle, write.done_cycle, chunk_start, chunk_last, differences(first),
               differences(second));
      require(chunk_start >= 0 && chunk_start < write.issue_cycle, "the write after the chunk's start");
      require(write.done_cycle + 4 <= chunk_last, "the response 4 cycles or more before the chunk's last decision");
      require(after >= 0 && log_channel[after] == 1 && log_symbol[after] == CHUNK,
              "the second chunk of channel 1 right after the chunk of the write");
      require(first.finished && second.finished, "both long bursts");
    endtask

    // A one-chunk burst on channel 0 streams with a burst of channel 1 ready
    // behind it. The output stops once stop_after decisions of the chunk are
    // out, and the write is issued and answered while it stays stopped.
    // While a decision of the chunk other than its last is on offer, the
    // decision after it fills the skid entry no later than the switch's
    // edge 2 and the pipeline stops there, so edge 4 comes after the
    // response. The burst of channel 1 reads the new values and the chunk on
    // channel 0 the old ones.
    task write_at_switch(int stop_after, bit alternate, bit preamble_write, logic [31:0] ctrl);
      burst_record chunk;
      burst_record behind;
      bit [255:0]  pattern;
      longint      stop_cycle;
      longint      issue_cycle;
      longint      done_cycle;
      axi_request  write;
      int          held;

      dec_ready_mode = READY_HOLD;
      chunk = plan_reading(0, random.below(3), CHUNK, 16, cfg_mu_train, cfg_mu_track, cfg_preamble);
      wait_transferred(chunk, CHUNK, 2000);
      if (preamble_write) begin
        pattern = random_preamble();
        behind = plan_reading(1, random.below(3), 150, 128, cfg_mu_train, cfg_mu_track, pattern);
      end else begin
        pattern = cfg_preamble;
        behind = plan_reading(1, random.below(3), 100, 40, ctrl[7:4], ctrl[11:8], pattern);
      end
      wait_transferred(behind, behind.length, 2000);
      wait_cycles(20);

      if (alternate)
        ready_alternates = 1'b1;
      else
        dec_ready_mode = READY_ALWAYS;
      wait_decided(chunk, stop_after, 2000);

      // dec_ready falls for the next edge already, so exactly stop_after are out
      ready_alternates = 1'b0;
      dec_ready_mode = READY_HOLD;
      vif.dec_ready = 1'b0;
      stop_cycle = cycle;
      wait_cycles(10);
      held = chunk.decisions;
      if (held != stop_after || held > CHUNK - 2 || clk_view.dec_valid !== 1'b1 ||
          clk_view.dec_data[31] !== 1'b0 || word_channel(clk_view.dec_data) != 0)
        fail($sformatf("bench: output stopped with %0d decisions of the chunk out and word %h on offer, not %0d and a decision of the chunk before its last",
                       held, clk_view.dec_data, stop_after));

      issue_cycle = cycle;
      if (preamble_write) begin
        write_preamble(pattern);
      end else begin
        write = queue_write(ADDR_CTRL, ctrl, 4'hF);
        wait_request(write);
        note_ctrl_write(ctrl);
      end
      done_cycle = cycle;
      while (cycle < stop_cycle + 140)
        next_cycle();
      require(chunk.decisions == held, "the output stopped through the write");
      dec_ready_mode = READY_ALWAYS;
      wait_idle(4000);
      $display("%0s written from cycle %0d to %0d with %0d decisions of the chunk out (%0s output); the next chunk's first decision at %0d, %s",
               preamble_write ? "PREAMBLE" : "CTRL", issue_cycle, done_cycle, held,
               alternate ? "alternate" : "full", behind.first_decision_cycle, differences(behind));
      require(chunk.finished && behind.finished && behind.first_decision_cycle > done_cycle,
              "the bursts around a write at a switch");
    endtask

    function logic [31:0] other_ctrl();
      return (cfg_mu_track == int'(CTRL_FAST[11:8])) ? CTRL_SLOW : CTRL_FAST;
    endfunction

    task test_ctrl_at_switch();
      start_traffic(16'h0003, CTRL_SLOW);
      for (int written_after = 34; written_after <= 46; written_after += 2)
        write_in_chunk(written_after);

      // stopped 10 decisions before the chunk's end, at full rate
      write_at_switch(CHUNK - 10, 1'b0, 1'b0, other_ctrl());
      write_at_switch(CHUNK - 10, 1'b0, 1'b0, other_ctrl());

      // stopped later, with the output taking a word every other cycle
      for (int stop = CHUNK - 9; stop <= CHUNK - 2; stop++)
        write_at_switch(stop, 1'b1, 1'b0, other_ctrl());
      check_counters("at the end");
      require(bursts_finished == 34, "34 bursts");
    endtask

    // TEST: PREAMBLE AT SWITCH
    // As above, with the next chunk the first of a burst with a 128-symbol
    // preamble and all eight PREAMBLE registers written during the stop.
    task test_preamble_at_switch();
      start_traffic(16'h0003, CTRL_RESET);
      for (int stop = CHUNK - 10; stop <= CHUNK - 2; stop++)
        write_at_switch(stop, 1'b1, 1'b1, CTRL_RESET);
      check_counters("at the end");
      require(bursts_finished == 18, "18 bursts");
    endtask

    // TEST: SHORT CHUNKS
    // Two bursts of one length on each of the 16 channels wait behind a
    // 32-symbol burst on channel 0, which the stopped output holds after its
    // first words. Once all samples are in, dec_ready is high throughout, so
    // every chunk after the held one is ready and each chunk's first decision
    // must come exactly 8 edges after the last decision before it. Gaps that
    // start at a word the stop kept in the pipeline are left out.
    // Channel 0 holds up to 170 samples, so its cap is raised for the round.
    task short_round(int length);
      burst_record holder;
      int          first_entry;
      longint      start;
      int          gap;
      int          gaps;
      int          wrong;
      int          worst;
      string       example;

      dec_ready_mode = READY_HOLD;
      sample_cap[0] = FIFO_SAMPLES - 2;
      holder = plan_random_burst(0, take_modem(), CHUNK / 2, 0, 16, 1'b1);
      wait_transferred(holder, holder.length, 2000);
      for (int n = 0; n < 2; n++)
        for (int ch = 0; ch < CHANNELS; ch++)
          void'(plan_random_burst(ch, take_modem(), length, 0, (length < 16) ? length : 16, 1'b1));
      for (int ch = 0; ch < CHANNELS; ch++)
        wait_samples_sent(ch, 8000);
      wait_cycles(40);
      require(holder.received.size() < 4, "the held chunk still in the pipeline when the short bursts are in");
      first_entry = log_cycle.size();
      start = cycle;
      dec_ready_mode = READY_ALWAYS;
      wait_idle(8000);
      sample_cap[0] = 150;

      gaps = 0;
      wrong = 0;
      worst = 0;
      example = "";
      for (int n = first_entry + 1; n < log_cycle.size(); n++) begin
        if (log_cycle[n - 1] < start + 6)
          continue;
        gap = int'(log_cycle[n] - log_cycle[n - 1]);
        if (log_symbol[n] % CHUNK != 0) begin
          if (gap != 1)
            fail($sformatf("%0d-symbol bursts: symbol %0d of channel %0d came %0d cycles after symbol %0d",
                           length, log_symbol[n], log_channel[n], gap, log_symbol[n - 1]));
          continue;
        end
        gaps++;
        if (gap > worst)
          worst = gap;
        if (gap != SWITCH_EDGES) begin
          wrong++;
          if (example == "")
            example = $sformatf("channel %0d symbol %0d came %0d cycles after symbol %0d of channel %0d",
                                log_channel[n], log_symbol[n], gap, log_symbol[n - 1], log_channel[n - 1]);
        end
      end
      $display("%0d-symbol bursts: %0d switches measured, largest gap %0d cycles", length, gaps, worst);
      if (wrong > 0)
        fail($sformatf("%0d-symbol bursts: %0d of %0d switch gaps not %0d edges with every chunk ready; first: %s",
                       length, wrong, gaps, SWITCH_EDGES, example));
      require(gaps == 2 * CHANNELS * ((length + CHUNK - 1) / CHUNK),
              $sformatf("every switch of the %0d-symbol bursts", length));
    endtask

    task test_short_chunks();
      int lengths[9] = '{1, 2, 3, 4, 5, 6, CHUNK + 1, CHUNK + 2, CHUNK + 5};
      start_traffic(16'hFFFF, CTRL_RESET);
      foreach (lengths[n])
        short_round(lengths[n]);
      check_counters("at the end");
      require(bursts_finished == (2 * CHANNELS + 1) * 9, "every short burst");
    endtask

    // TEST: SHORT RESET
    // rst_n is low at one clk edge only. A held sample is released so that
    // it is transferred lead edges after the edge that sees rst_n low. The
    // sample is claimed one edge after its transfer and the core's reset
    // acts two edges after rst_n is seen, so with a lead of 1 the claim that
    // moves the pending burst falls on the edge at which the reset acts.
    task pulse_at_release(burst_record held, int lead);
      longint transfer;
      int     index;

      index = held.hold_index;
      for (int step = -4; step <= 6; step++) begin
        if (step == 1 - lead) begin
          core_reset_assert();
          pulse_edge = cycle + 1;
        end else begin
          core_reset_release();
        end
        if (step == 0)
          held.hold_index = -1;
        next_cycle();
      end
      core_reset_release();
      transfer = (held.sample_cycle.size() > index) ? held.sample_cycle[index] : -1;
      $display("rst_n low at edge %0d, held sample transferred at edge %0d", pulse_edge, transfer);
      if (transfer - pulse_edge != lead)
        fail($sformatf("bench: held sample transferred %0d edges after rst_n, planned %0d",
                       transfer - pulse_edge, lead));
    endtask

    // After the pulse the core initialises again and everything the ports
    // show must be as after any reset, then normal traffic must be exact.
    // The modems of that traffic were trained before the pulse from the
    // second pulse on, so their words must be the default again.
    task after_pulse(int ch, string where);
      longint start;
      burst_record b[$];

      core_state_after_reset();
      start = cycle;
      while (dsc_ready_fall_cycle <= pulse_edge || dsc_ready_rise_cycle <= dsc_ready_fall_cycle) begin
        next_cycle();
        if (cycle - start > 2000) begin
          fail($sformatf("%s: dsc_ready did not fall and rise again within 2000 cycles", where));
          end_run();
        end
      end
      dec_ready_mode = READY_ALWAYS;
      check_register(ADDR_CTRL, CTRL_RESET, {where, ": CTRL"});
      check_register(ADDR_CHAN_EN, 32'h0, {where, ": CHAN_EN"});
      check_register(ADDR_STATUS, 32'h0, {where, ": STATUS"});
      check_counters(where);
      check_coef_word(300 + ch, where);
      start_traffic((16'h1 << ch) | 16'h0001, CTRL_RESET);
      b.push_back(plan_random_burst(ch, 300 + ch, 90, 0, 20, 1'b0));
      b.push_back(plan_random_burst(ch, 301 + ch, 40, 0, 20, 1'b0));
      if (ch != 0)
        b.push_back(plan_random_burst(0, 320, 70, 0, 20, 1'b1));
      wait_idle(4000);
      foreach (b[n])
        require(b[n].finished, {where, ": the bursts after the pulse"});
      check_counters({where, ", traffic after the pulse"});
    endtask

    // An invalid burst in the current set ends with the claim of its last
    // sample, and the valid burst behind it moves in.
    task pulse_at_invalid_end(int ch, int lead);
      burst_record bad;
      burst_record behind;

      start_traffic(16'h1 << ch, CTRL_RESET);
      bad = plan_other(BURST_INVALID, ch, 310, 3, 30, 0);
      bad.hold_index = bad.length - 1;
      behind = plan_burst(ch, 311, 1, 40, 8, 1'b1);
      wait_transferred(bad, bad.length - 1, 2000);
      wait_descriptor(behind, 2000);
      wait_cycles(20);
      pulse_at_release(bad, lead);
      after_pulse(ch, $sformatf("one-edge reset, invalid burst ending, lead %0d", lead));
    endtask

    // A valid burst in the current set lost its mark, and the marked first
    // sample of the burst behind drops it and moves that burst in.
    task pulse_at_drop(int ch, int lead);
      burst_record waiting;
      burst_record behind;

      start_traffic(16'h1 << ch, CTRL_RESET);
      waiting = plan_unstarted(ch, 312, 30, -1, 0);
      behind = plan_burst(ch, 313, 2, 40, 8, 1'b1);
      waiting.dropped_by = behind;
      behind.hold_index = 0;
      wait_transferred(waiting, waiting.length, 2000);
      wait_descriptor(behind, 2000);
      wait_cycles(20);
      pulse_at_release(behind, lead);
      after_pulse(ch, $sformatf("one-edge reset, unmarked burst dropped, lead %0d", lead));
    endtask

    // A one-chunk burst's last sample makes its chunk ready on an idle
    // channel, and the chunk is chosen at once with a burst pending behind
    // it. The choice follows the claim by a few edges, so the pulse is swept
    // across them.
    task pulse_at_last_chunk(int ch, int lead);
      burst_record last;
      burst_record pending;

      start_traffic(16'h1 << ch, CTRL_RESET);
      last = plan_burst(ch, 314, 2, 5, 2, 1'b1);
      pending = plan_burst(ch, 315, 0, 30, 4, 1'b1);
      last.hold_index = last.length - 1;
      wait_transferred(last, last.length - 1, 2000);
      wait_descriptor(pending, 2000);
      wait_cycles(20);
      pulse_at_release(last, lead);
      after_pulse(ch, $sformatf("one-edge reset, last chunk chosen, lead %0d", lead));
    endtask

    task test_short_reset();
      for (int lead = 0; lead <= 2; lead++) begin
        pulse_at_invalid_end(6, lead);
        pulse_at_drop(9, lead);
      end
      for (int lead = -4; lead <= 1; lead++)
        pulse_at_last_chunk(4, lead);
      require(bursts_finished == 36, "the bursts after twelve pulses");
    endtask

    // MAIN
    task run_switch();
      string name;
      if ($value$plusargs("period_ns=%f", period_ns) == 0)
        period_ns = 8.695;
      drive_offset = 0.3 * period_ns;
      test_offset = 0.55 * period_ns;
      sample_offset = 0.5 * period_ns;
      init_state();
      fork
        edge_loop();
        watch_output();
      join_none
      void'($value$plusargs("seed=%d", seed));
      random = new(32'(seed) * 32'h9E37_79B9 + 32'h2545);
      load_channel();
      if ($value$plusargs("test=%s", name) == 0)
        name = "ctrl_at_switch";
      test_name = name;
      $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
      power_on_reset();
      $display("FFE_TAPS %0d", ffe_taps);
      case (name)
        "ctrl_at_switch":     test_ctrl_at_switch();
        "preamble_at_switch": test_preamble_at_switch();
        "short_chunks":       test_short_chunks();
        "short_reset":        test_short_reset();
        default: fail($sformatf("no test %s", name));
      endcase
      if (!traffic_done())
        fail("traffic left over at the end of the run");
      end_run();
    endtask

  endclass

endpackage

module dfe_switch_tb;
  import dfe_switch_tests_pkg::*;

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

  dfe_switch_tests bench;

  // RUN
  initial begin
    bench = new(bus);
    bench.run_switch();
  end

endmodule

module dfe_switch8_tb;
  import dfe_switch_tests_pkg::*;

  dfe_tb_if bus ();

  fermont_dfe #(
    .FFE_TAPS (8)
  ) dut (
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

  dfe_switch_tests bench;

  // RUN
  initial begin
    bench = new(bus);
    bench.run_switch();
  end

endmodule
