// The runs of the top-level testbench, chosen by +test.
package dfe_bench_tests_pkg;
  import dfe_tb_pkg::*;
  import dfe_model_pkg::*;
  import dfe_bench_env_pkg::*;

  class dfe_bench_tests extends dfe_bench_env;

    function new(virtual dfe_tb_if bus);
      super.new(bus);
    endfunction

    // COMMON SET-UP
    task start_traffic(logic [15:0] channels, logic [31:0] ctrl);
      write_ctrl(ctrl);
      write_preamble(random_preamble());
      write_chan_en(channels);
    endtask

    // Lengths of one channel's bursts adding up to its total.
    function void split_lengths(int total, int count, int low, int high, output int lengths[$]);
      int left;
      lengths.delete();
      left = total;
      for (int n = 0; n < count - 1; n++) begin
        lengths.push_back(random.range(low, high));
        left -= lengths[n];
      end
      lengths.push_back(left);
    endfunction

    // TEST: WORKLOAD
    task test_workload();
      int          lengths[CHANNELS][$];
      int          position[CHANNELS];
      int          burst_index[CHANNELS];
      int          modem;
      int          ch;
      int          best;
      int          length;
      int          preamble;
      int          modulation;
      real         window_us;
      real         rate;
      real         offered;

      start_traffic(16'hFFFF, CTRL_RESET);
      for (int c = 0; c < CHANNELS; c++) begin
        split_lengths(704, 3, 150, 300, lengths[c]);
        position[c] = 0;
        burst_index[c] = 0;
      end

      // Bursts go out in the order in which their channels reach them.
      for (int n = 0; n < 3 * CHANNELS; n++) begin
        best = -1;
        for (int c = 0; c < CHANNELS; c++)
          if (burst_index[c] < 3 && (best < 0 || position[c] < position[best]))
            best = c;
        ch = best;
        length = lengths[ch][burst_index[ch]];
        preamble = random.range(8, 64);
        modulation = random.below(3);
        modem = 16 * ch + ((burst_index[ch] == 2) ? 1 : 0);
        void'(plan_burst(ch, modem, modulation, length, preamble, burst_index[ch] == 0));
        position[ch] += length;
        burst_index[ch]++;
      end

      measure_window = 1'b1;
      wait_idle(40000);
      check_counters("after the workload");
      check_register(ADDR_STATUS, 32'h0, "STATUS after the workload");

      if (!window_closed)
        window_end = cycle;
      window_us = real'(window_end - window_start) * period_ns / 1000.0;
      rate = (window_us > 0.0) ? real'(window_decisions) / window_us : 0.0;
      offered = (window_us > 0.0) ? real'(window_samples) / window_us : 0.0;
      $display("window %0d to %0d cycles: %0d decisions, %0d samples offered (%.2f Msym/s)",
               window_start, window_end, window_decisions, window_samples, offered);
      $display("%0d channel switches measured with the next chunk ready and dec_ready high", gaps_counted);
      require(window_open && window_end - window_start > 5000, "a measured window of 5000 cycles");
      require(gaps_counted > 50, "50 measured channel switches");
      if (offered < 88.0)
        fail($sformatf("workload offered %.2f Msym/s in the window, below 88", offered));
      $display("FIGURE symbol_rate_msps %.2f", rate);
      $display("FIGURE switch_cycles %0d", gap_max - 3);
      $display("FIGURE window_start_ns %.1f", real'(window_start) * period_ns);
      $display("FIGURE window_end_ns %.1f", real'(window_end) * period_ns);
      require(words_checked > 10000, "10000 words");
    endtask

    // TEST: CONVERGE
    // The error energy must fall by itself, whatever the model says.
    task check_convergence(burst_record b, bit check_ratio);
      longint first_energy;
      longint last_energy;
      int     symbol_errors;
      int     last_start;
      first_energy = 0;
      last_energy = 0;
      symbol_errors = 0;
      last_start = b.length - CHUNK;
      for (int k = 0; k < CHUNK; k++)
        first_energy += word_energy(b.received[k]);
      for (int k = last_start; k < b.length; k++) begin
        last_energy += word_energy(b.received[k]);
        if (int'(b.received[k][20:18]) != b.symbol_code_i[k] ||
            int'(b.received[k][23:21]) != b.symbol_code_q[k])
          symbol_errors++;
      end
      $display("burst %0d: error energy %0d in the first chunk, %0d in the last, %0d wrong decisions in the last",
               b.id, first_energy, last_energy, symbol_errors);
      independent_checks++;
      if (symbol_errors > 0)
        fail($sformatf("burst %0d: %0d wrong decisions in the last chunk", b.id, symbol_errors));
      if (last_energy > 64 * CHUNK)
        fail($sformatf("burst %0d: last chunk error energy %0d above %0d", b.id, last_energy, 64 * CHUNK));
      if (check_ratio) begin
        if (first_energy < 100 * CHUNK)
          fail($sformatf("burst %0d: first chunk error energy %0d too small to judge convergence",
                         b.id, first_energy));
        if (last_energy * 8 >= first_energy)
          fail($sformatf("burst %0d: last chunk error energy %0d not below 1/8 of the first (%0d)",
                         b.id, last_energy, first_energy));
      end
    endtask

    task test_converge();
      burst_record first;
      burst_record second;
      start_traffic(16'h0008, CTRL_RESET);
      first = plan_burst(3, 40, 0, 640, 128, 1'b1);
      second = plan_burst(3, 40, 1, 384, 32, 1'b0);
      wait_idle(6000);
      if (!first.finished || !second.finished) begin
        fail("converge bursts did not finish");
        return;
      end
      check_convergence(first, 1'b1);
      check_convergence(second, 1'b0);
      check_coef_word(40, "after convergence");
      require(words_checked == 1026, "1026 words");
    endtask

    // TEST: BACKPRESSURE
    int  used_modems[$];
    bit  axi_traffic_stop = 1'b0;

    task coefficient_reader();
      int          modem;
      int          half;
      logic [31:0] value;
      bit [319:0]  word;
      bit          checkable;
      while (!axi_traffic_stop) begin
        modem = used_modems[random.below(used_modems.size())];
        half = random.below(10);
        checkable = modem_live[modem] == 0 && modem_known[modem];
        word = modem_word[modem];
        coef_select(modem, half);
        axi_read(ADDR_COEF_DATA, value);
        if (checkable && modem_live[modem] == 0) begin
          register_checks++;
          if (value !== word[32 * half +: 32])
            fail($sformatf("idle modem %0d half %0d reads %h, expected %h", modem, half, value,
                           word[32 * half +: 32]));
        end
      end
    endtask

    // A stalled output holds the partner channel's one-chunk burst while the
    // channel takes a backlog at full rate into the same SRAM. Once the output
    // runs, the backlog's first decision must follow the partner's last within
    // the switch limit, although its samples still arrive every cycle and
    // their writes wait behind the partner's reads.
    task backlog_after_stall(int ch);
      burst_record holder;
      burst_record backlog;
      int          partner;
      longint      gap;

      partner = ch ^ 1;
      sample_cap[ch] = 185;
      dec_ready_mode = READY_HOLD;
      holder = plan_burst(partner, 440 + partner, 0, CHUNK, 0, 1'b1);
      wait_transferred(holder, holder.length, 2000);
      backlog = plan_burst(ch, 460 + ch, 1, 260, 16, 1'b1);
      wait_transferred(backlog, 110, 2000);
      require(holder.received.size() == 0, "the partner's chunk held by the stall");
      dec_ready_mode = READY_ALWAYS;
      wait_idle(6000);
      sample_cap[ch] = 150;

      gap = backlog.first_decision_cycle - holder.last_decision_cycle;
      if (gap - 3 > 6)
        fail($sformatf("channel %0d: first decision of a backlog %0d cycles after the last decision of channel %0d, a switch of %0d edges against the limit of 6",
                       ch, gap, partner, gap - 3));
      if (gap > switch_gap_worst)
        switch_gap_worst = gap;
      require(holder.finished && backlog.finished, "the bursts around a backlog after a stall");
    endtask

    task test_backpressure();
      int channels[6] = '{0, 3, 6, 9, 12, 15};
      int modem;
      int length;
      bit [319:0] word;

      start_traffic(16'b1001_0010_0100_1001, CTRL_RESET);
      used_modems.delete();
      for (int round = 0; round < 2; round++)
        foreach (channels[n]) begin
          modem = 200 + 4 * n + round;
          used_modems.push_back(modem);
          length = random.range(230, 330);
          void'(plan_random_burst(channels[n], modem, length, 0, 40, round == 0));
        end
      used_modems.push_back(199);

      // ready dropped around every chunk end, then random ready on all three
      dec_ready_mode = READY_SWEEP;
      axi_ready_percent = 60;
      axi_traffic_stop = 1'b0;
      fork
        begin
          wait_decisions(decisions_total + 1000, 8000);
          dec_ready_mode = READY_RANDOM;
          dec_ready_percent = 55;
          wait_idle(20000);
          axi_traffic_stop = 1'b1;
        end
        coefficient_reader();
      join
      dec_ready_mode = READY_ALWAYS;

      for (int round = 0; round < 2; round++)
        foreach (channels[n]) begin
          modem = 200 + 4 * n + round;
          length = random.range(64, 140);
          void'(plan_random_burst(channels[n], modem, length, 0, 40, 1'b0));
        end
      dec_ready_mode = READY_RANDOM;
      dec_ready_percent = 30;
      wait_idle(20000);
      dec_ready_mode = READY_ALWAYS;
      axi_ready_percent = 100;

      foreach (used_modems[n])
        check_coef_word(used_modems[n], "after backpressure");
      check_counters("after backpressure");

      // a backlog on every channel in turn
      write_chan_en(16'hFFFF);
      switch_gap_worst = 0;
      for (int ch = 0; ch < CHANNELS; ch++)
        backlog_after_stall(ch);
      $display("a backlog's first decision follows the partner's last after %0d cycles at most",
               switch_gap_worst);
      check_counters("after the backlogs");
      $display("%0d ready drops placed around chunk ends", sweep_anchors);
      require(sweep_anchors >= 32, "32 ready drops around chunk ends");
      require(words_checked > 3000, "3000 words");
    endtask

    // TEST: INDEPENDENCE
    function bit same_words(burst_record a, burst_record b);
      if (a.received.size() != b.received.size())
        return 1'b0;
      foreach (a.received[n])
        if (a.received[n] !== b.received[n])
          return 1'b0;
      return 1'b1;
    endfunction

    task test_independence();
      int          channels[4] = '{1, 6, 9, 14};
      burst_record reference[$];
      burst_record phase_bursts[3][$];
      burst_record b;
      int          compared;
      int          modulation;

      start_traffic(16'h4242, CTRL_RESET);

      // the bursts under test, made once
      foreach (channels[n]) begin
        modulation = random.below(3);
        b = new_burst(BURST_VALID, channels[n], 100 + n, modulation, 150 + 7 * n,
                      random.range(10, 50), 1'b1);
        make_symbols(b);
        transmit(b);
        reference.push_back(b);
        modulation = random.below(3);
        b = new_burst(BURST_VALID, channels[n], 100 + n, modulation, 97 + 11 * n,
                      random.range(0, 30), 1'b0);
        make_symbols(b);
        transmit(b);
        reference.push_back(b);
      end

      for (int phase = 0; phase < 3; phase++) begin
        if (phase == 0) begin
          write_chan_en(16'h4242);
          foreach (channels[n])
            channel_interval[channels[n]] = 9.0;
        end else begin
          write_chan_en(16'hFFFF);
          foreach (channels[n])
            channel_interval[channels[n]] = 0.0;
          for (int ch = 0; ch < CHANNELS; ch++)
            if (ch != 1 && ch != 6 && ch != 9 && ch != 14)
              void'(plan_random_burst(ch, 300 + 16 * phase + ch, 192, 0, 40, 1'b1));
        end
        if (phase == 2) begin
          dec_ready_mode = READY_RANDOM;
          dec_ready_percent = 65;
        end
        foreach (channels[n])
          channel_due[channels[n]] = real'(cycle);
        foreach (reference[n]) begin
          b = copy_burst(reference[n]);
          expect_burst(b);
          queue_burst(b);
          phase_bursts[phase].push_back(b);
        end
        wait_idle(20000);
        dec_ready_mode = READY_ALWAYS;
      end

      compared = 0;
      for (int phase = 1; phase < 3; phase++)
        foreach (reference[n]) begin
          if (!same_words(phase_bursts[phase][n], phase_bursts[0][n]))
            fail($sformatf("burst %0d gives other words in phase %0d than under light load",
                           n, phase));
          compared++;
        end
      independent_checks += compared;
      check_counters("after independence");
      require(compared == 16, "16 burst comparisons");
      require(words_checked > 3000, "3000 words");
    endtask

    // TEST: HISTORY
    task test_history();
      burst_record first;
      burst_record second;
      burst_record third;
      burst_record fourth;
      burst_record shared;

      start_traffic(16'h0220, CTRL_RESET);

      // three bursts of modem 77 back to back, ending on the outer corner
      first = plan_burst(5, 77, 2, 200, 32, 1'b1, 7);
      second = plan_burst(5, 77, 0, 150, 40, 1'b0, 4);
      // modem 77 named on channel 9 while channel 5 still owes it samples
      shared = plan_other(BURST_INVALID, 9, 77, 1, 100, 10);
      shared.invalid_by_modem = 1'b1;
      first.hold_index = first.length - 1;
      first.hold_until = shared;
      third = plan_burst(5, 77, 1, 130, 20, 1'b0);
      wait_idle(8000);
      check_counters("after the shared modem");
      check_coef_word(77, "after three bursts");

      // modem 77 moves to channel 9 after its last sample on channel 5
      fourth = plan_burst(9, 77, 2, 120, 16, 1'b0);
      wait_idle(4000);
      check_coef_word(77, "after the move to channel 9");
      check_counters("at the end");
      require(first.finished && second.finished && third.finished && fourth.finished,
              "four bursts of modem 77");
    endtask

    // TEST: OVERFLOW
    task wait_samples_sent(int ch, int limit);
      longint start;
      start = cycle;
      while (sample_jobs[ch].size() > 0) begin
        next_cycle();
        if (cycle - start > limit) begin
          fail($sformatf("samples of channel %0d not sent after %0d cycles", ch, limit));
          report_waiting();
          end_run();
        end
      end
    endtask

    // Overflows on six channels while six others wait in mid-burst. Each
    // victim's pending burst is aborted with no decisions.
    task overflow_together();
      int          victims[6] = '{2, 3, 6, 7, 14, 15};
      int          holders[6] = '{0, 1, 4, 5, 12, 13};
      burst_record victim_bursts[$];
      burst_record waiting_bursts[$];
      logic [31:0] value;
      longint      start;

      write_chan_en(16'hF0FF);
      foreach (holders[n])
        waiting_bursts.push_back(plan_random_burst(holders[n], 30 + holders[n], 320, 0, 30, 1'b1));
      foreach (victims[n])
        victim_bursts.push_back(plan_random_burst(victims[n], 50 + victims[n], 500, 0, 30, 1'b1));
      foreach (victims[n])
        victim_bursts.push_back(plan_random_burst(victims[n], 70 + victims[n], 90, 0, 30, 1'b1));
      wait_decisions(decisions_total + 300, 4000);

      // stall the output and load only the victims
      dec_ready_mode = READY_HOLD;
      foreach (holders[n])
        channel_hold[holders[n]] = 1'b1;
      foreach (victims[n]) begin
        sample_cap[victims[n]] = 100000;
        overflow_allowed[victims[n]] = 1'b1;
      end
      start = cycle;
      value = '0;
      while (value !== 32'h0000_C0CC) begin
        axi_read(ADDR_STATUS, value);
        if (cycle - start > 4000) begin
          fail($sformatf("STATUS reads %h after 4000 stalled cycles, expected 0000c0cc", value));
          end_run();
        end
      end
      check_register(ADDR_CHAN_EN, 32'h0000_3033, "CHAN_EN after six overflows");

      // the victims' remaining samples go to disabled channels
      foreach (victims[n])
        wait_samples_sent(victims[n], 4000);
      wait_cycles(20);
      dec_ready_mode = READY_ALWAYS;
      foreach (holders[n])
        channel_hold[holders[n]] = 1'b0;
      foreach (victims[n])
        sample_cap[victims[n]] = 150;
      wait_idle(10000);
      foreach (victim_bursts[n])
        if (!victim_bursts[n].aborted)
          fail($sformatf("burst %0d on channel %0d ended without an aborted energy word",
                         victim_bursts[n].id, victim_bursts[n].channel));
      foreach (waiting_bursts[n])
        require(waiting_bursts[n].finished, "bursts of the waiting channels");
      foreach (victims[n])
        overflow_allowed[victims[n]] = 1'b0;

      axi_write(ADDR_STATUS, 32'h0000_C0CC);
      check_register(ADDR_STATUS, 32'h0, "STATUS after clearing six overflows");
      check_counters("after six overflows");
    endtask

    // Clears the channels in CHAN_EN while their bursts are in progress.
    task disable_channels(logic [15:0] mask);
      write_chan_en(cfg_chan_en & ~mask);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch])
          release_channel_samples(ch);

      // two chunks at most are in flight
      wait_cycles(400);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch]) begin
          cut_channel_bursts(ch);
          wait_samples_sent(ch, 4000);
        end
    endtask

    // Six channels cleared together, then channel 14 alone, each while other
    // channels carry bursts; all are enabled again afterwards.
    task disable_by_software();
      int          kept[6] = '{2, 3, 4, 6, 7, 15};
      burst_record last[$];
      int          cut_before;

      cut_before = bursts_cut;
      write_chan_en(16'hF0FF);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (cfg_chan_en[ch])
          void'(plan_random_burst(ch, 100 + ch, 300, 0, 30, 1'b1));
      wait_decisions(decisions_total + 900, 6000);
      disable_channels(16'h80DC);
      check_register(ADDR_CHAN_EN, 32'h0000_7023, "CHAN_EN after clearing six channels");

      write_chan_en(16'hF0FF);
      foreach (kept[n])
        last.push_back(plan_random_burst(kept[n], 120 + kept[n], 260, 0, 30, 1'b1));
      void'(plan_random_burst(14, 134, 260, 0, 30, 1'b1));
      wait_decisions(decisions_total + 500, 6000);
      disable_channels(16'h4000);
      check_register(ADDR_CHAN_EN, 32'h0000_B0FF, "CHAN_EN after clearing channel 14");

      write_chan_en(16'hF0FF);
      last.push_back(plan_random_burst(14, 150, 200, 0, 30, 1'b1));
      last.push_back(plan_random_burst(12, 152, 150, 0, 30, 1'b0));
      wait_idle(8000);
      foreach (last[n])
        require(last[n].finished, "bursts beside and after the cleared channels");
      require(bursts_cut - cut_before == 7, "seven bursts cut by clearing CHAN_EN");
      check_register(ADDR_STATUS, 32'h0, "STATUS after clearing CHAN_EN");
      check_counters("after clearing CHAN_EN");
      check_coef_word(152, "after clearing CHAN_EN");
      check_coef_word(150, "after clearing CHAN_EN");
    endtask

    task test_overflow();
      burst_record victim;
      burst_record others[$];
      logic [31:0] value;
      longint      start;

      start_traffic(16'h000F, CTRL_RESET);
      victim = plan_burst(0, 10, 2, 700, 16, 1'b1);
      for (int ch = 1; ch < 4; ch++)
        others.push_back(plan_random_burst(ch, 10 + ch, 320, 0, 30, 1'b1));
      wait_decisions(200, 4000);

      // stall the output and load only channel 0
      dec_ready_mode = READY_HOLD;
      for (int ch = 1; ch < 4; ch++)
        channel_hold[ch] = 1'b1;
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
      $display("overflow after %0d samples of the victim burst", victim.samples_sent);
      check_register(ADDR_STATUS, 32'h1, "STATUS after the overflow");
      check_register(ADDR_CHAN_EN, 32'h0000_000E, "CHAN_EN after the overflow");

      // the rest of the victim's samples go to a disabled channel
      while (victim.samples_sent < victim.length)
        next_cycle();
      wait_cycles(20);
      dec_ready_mode = READY_ALWAYS;
      for (int ch = 1; ch < 4; ch++)
        channel_hold[ch] = 1'b0;
      sample_cap[0] = 150;
      wait_idle(8000);
      if (!victim.aborted)
        fail("victim burst ended without an aborted energy word");

      // sticky bit, cleared by a one only
      check_register(ADDR_STATUS, 32'h1, "STATUS after the stall");
      axi_write(ADDR_STATUS, 32'h0000_FFFE);
      check_register(ADDR_STATUS, 32'h1, "STATUS after writing zero to bit 0");
      axi_write(ADDR_STATUS, 32'h0000_0001);
      check_register(ADDR_STATUS, 32'h0, "STATUS after writing one to bit 0");
      axi_read(ADDR_CNT_DISCARD, value);
      $display("CNT_DISCARD after the overflow: %0d", value);
      if (value > 1)
        fail($sformatf("CNT_DISCARD %0d after the overflow: samples of a disabled channel counted", value));
      check_register(ADDR_CNT_INVALID, 32'h0, "CNT_INVALID after the overflow");

      // re-enabled at a burst boundary
      overflow_allowed[0] = 1'b0;
      write_chan_en(16'h000F);
      void'(plan_burst(0, 10, 1, 200, 24, 1'b1));
      void'(plan_burst(0, 14, 0, 150, 0, 1'b0));
      void'(plan_burst(2, 12, 2, 150, 8, 1'b0));
      wait_idle(6000);
      check_coef_word(14, "after re-enabling");
      check_register(ADDR_STATUS, 32'h0, "STATUS at the end");
      foreach (others[n])
        require(others[n].finished, "other channels' bursts");
      require(bursts_aborted == 1, "one aborted burst");

      overflow_together();
      require(bursts_aborted == 13, "thirteen aborted bursts");
      disable_by_software();
    endtask

    // TEST: SHORT BURSTS
    task test_short_bursts();
      int lengths[$];
      int total;
      int modem;
      int length;

      start_traffic(16'hFFFF, CTRL_RESET);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        channel_interval[ch] = 1000.0 / (5.12 * period_ns);
        channel_due[ch] = real'(cycle);
      end

      // the other fifteen channels carry long bursts in real time
      for (int ch = 1; ch < CHANNELS; ch++) begin
        length = random.range(200, 260);
        void'(plan_random_burst(ch, 32 + ch, length, 0, 32, 1'b1));
      end

      // channel 0 carries back-to-back short bursts of one modem and some of others
      lengths = '{1, 2, 3, 5, 8, 13, 16, 20, 4, 24, 7, 30, 9, 12, 6, 18};
      total = 0;
      foreach (lengths[n]) begin
        modem = (n % 3 == 0) ? 60 : 61 + n;
        void'(plan_random_burst(0, modem, lengths[n], 0, lengths[n], n == 0 || modem != 60));
        total += lengths[n];
      end
      wait_idle(12000);
      check_counters("after short bursts");
      check_register(ADDR_STATUS, 32'h0, "STATUS after short bursts");
      $display("longest descriptor wait %0d cycles, largest lag of a channel behind real time %.0f cycles",
               descriptor_wait_max, channel_lag[0]);
      if (descriptor_wait_max > 16 * 72 + 72)
        fail($sformatf("a descriptor waited %0d cycles, above one round of chunks",
                       descriptor_wait_max));
      check_coef_word(60, "after short bursts");
      require(bursts_finished == 31, "31 bursts");
    endtask

    // TEST: CORE RESET
    task test_core_reset();
      axi_request  id_request;
      axi_request  status_request;
      burst_record alone;
      logic [31:0] value;

      start_traffic(16'h00FF, 32'h0000_0953);
      for (int ch = 0; ch < 8; ch++)
        for (int n = 0; n < 2; n++)
          void'(plan_random_burst(ch, 8 * ch + n, 300, 0, 40, 1'b1));
      wait_descriptors_sent(2000);
      wait_decisions(600, 6000);

      // a descriptor cut by the reset after its first beat
      queue_raw_beats(first_beat(100, 2, 1, 4, 1'b1), 1);
      wait_descriptors_sent(2000);

      // a read accepted before the reset, answered after the initialisation
      rready_hold = 1'b1;
      id_request = queue_read(ADDR_ID);
      while (id_request.accept_cycle < 0)
        next_cycle();

      dec_ready_mode = READY_HOLD;
      wait_cycles(4);
      core_reset_assert();
      wait_cycles(3);
      core_state_after_reset();
      wait_cycles(5);

      // every port offered a transfer in the first cycle after the reset
      core_reset_release();
      queue_raw_beats(second_beat(4), 1);
      alone = queue_samples_alone(0, 1);
      status_request = queue_read(ADDR_STATUS);
      rready_hold = 1'b0;
      wait_cycles(3);
      dec_ready_mode = READY_ALWAYS;
      wait_core_ready(2000);
      check_reset_timing("core reset");

      wait_request(id_request);
      register_checks++;
      if (id_request.rdata !== id_value)
        fail($sformatf("ID read across the core reset returned %h", id_request.rdata));
      wait_request(status_request);
      register_checks++;
      if (status_request.rdata !== 32'h0)
        fail($sformatf("STATUS read right after the initialisation returned %h", status_request.rdata));

      wait_descriptors_sent(100);
      while (alone.sample_cycle.size() == 0)
        next_cycle();
      expected_framing = 1;
      check_counters("after the core reset");
      check_register(ADDR_CTRL, CTRL_RESET, "CTRL after the core reset");
      check_register(ADDR_CHAN_EN, 32'h0, "CHAN_EN after the core reset");
      check_register(ADDR_STATUS, 32'h0, "STATUS after the core reset");
      check_register(ADDR_COEF_ADDR, 32'h0, "COEF_ADDR after the core reset");
      for (int r = 0; r < 8; r++)
        check_register(ADDR_PREAMBLE0 + 12'(4 * r), 32'h0, "PREAMBLE after the core reset");
      check_coef_word(9, "after the core reset");
      check_coef_word(511, "after the core reset");

      // exact traffic afterwards, on words the sweep wrote
      start_traffic(16'h00FF, CTRL_RESET);
      for (int ch = 0; ch < 8; ch++)
        void'(plan_random_burst(ch, 8 * ch + 1, 160, 0, 40, 1'b0));
      wait_idle(6000);
      check_counters("after traffic following the core reset");
      require(bursts_finished >= 8, "8 bursts after the reset");
    endtask

    // TEST: AXI RESET
    task axi_reset_pulse(int edges);
      next_aclk_cycle();
      vif.aresetn = 1'b0;
      axi_master_drop();
      repeat (edges)
        next_aclk_cycle();
    endtask

    // Release aresetn with a read already on offer, then check it is served.
    task axi_release_with_read(logic [11:0] addr, logic [31:0] expected, string name);
      axi_request request;
      vif.aresetn = 1'b1;
      request = queue_read(addr);
      axi_start_read();
      wait_request(request);
      register_checks++;
      if (request.rdata !== expected)
        fail($sformatf("%s read in the first cycle after aresetn returned %h, expected %h", name,
                       request.rdata, expected));
    endtask

    task test_axi_reset();
      bit [255:0]  preamble;
      axi_request  request;
      logic [31:0] value;

      start_traffic(16'h00FF, 32'h0000_0A63);
      preamble = cfg_preamble;
      for (int ch = 0; ch < 8; ch++)
        for (int n = 0; n < 2; n++)
          void'(plan_random_burst(ch, 8 * ch + n, 260, 40, 120, n == 0));
      wait_decisions(300, 6000);

      // idle interface
      axi_reset_pulse(4);
      axi_release_with_read(ADDR_CTRL, 32'h0000_0A63, "CTRL");

      // write accepted, response held back
      bready_hold = 1'b1;
      request = queue_write(ADDR_COEF_ADDR, 32'h0000_1234, 4'hF);
      while (!(aw_done && w_done))
        next_cycle();
      wait_cycles(6);
      axi_reset_pulse(4);
      bready_hold = 1'b0;
      vif.aresetn = 1'b1;
      wait_cycles(4);
      axi_read(ADDR_COEF_ADDR, value);
      register_checks++;
      if (value !== 32'h0 && value !== 32'h1234)
        fail($sformatf("COEF_ADDR reads %h after a write cut by aresetn", value));
      if (request.dropped !== 1'b1)
        fail("write cut by aresetn was answered");

      // read of the coefficient SRAM accepted, response held back
      coef_select(3, 2);
      rready_hold = 1'b1;
      request = queue_read(ADDR_COEF_DATA);
      while (request.accept_cycle < 0)
        next_cycle();
      wait_cycles(2);
      axi_reset_pulse(4);
      rready_hold = 1'b0;
      axi_release_with_read(ADDR_CHAN_EN, 32'h0000_00FF, "CHAN_EN");

      // write on offer, not yet accepted
      void'(queue_write(ADDR_PREAMBLE0, preamble[31:0], 4'hF));
      next_aclk_cycle();
      next_aclk_cycle();
      vif.aresetn = 1'b0;
      axi_master_drop();
      repeat (4)
        next_aclk_cycle();
      axi_release_with_read(ADDR_PREAMBLE0, preamble[31:0], "PREAMBLE0");

      // configuration kept, traffic exact
      check_register(ADDR_CTRL, 32'h0000_0A63, "CTRL after aresetn");
      check_register(ADDR_CHAN_EN, 32'h0000_00FF, "CHAN_EN after aresetn");
      for (int r = 0; r < 8; r++)
        check_register(ADDR_PREAMBLE0 + 12'(4 * r), preamble[32 * r +: 32], "PREAMBLE after aresetn");
      wait_idle(8000);
      check_counters("after aresetn");
      require(bursts_finished == 16, "16 bursts");
    endtask

    // TEST: INVALID DESCRIPTORS
    // An invalid burst, a valid burst and a third descriptor on one channel:
    // the third waits at the head until the invalid burst has claimed its
    // samples. Gives the cycles from its last sample to the rise of dsc_ready.
    task held_descriptor_wait(int ch, int length, output int delay);
      burst_record invalid;
      longint      last_sample;
      longint      start;

      invalid = plan_other(BURST_INVALID, ch, 340 + ch, 3, length, 0);
      void'(plan_burst(ch, 360 + ch, 0, 4, 0, 1'b1));
      void'(plan_burst(ch, 380 + ch, 1, 3, 0, 1'b1));
      start = cycle;
      while (invalid.sample_cycle.size() < length) begin
        next_cycle();
        if (cycle - start > 2000) begin
          fail($sformatf("samples of the invalid burst on channel %0d not sent", ch));
          end_run();
        end
      end
      last_sample = invalid.sample_cycle[length - 1];
      require(clk_view.dsc_ready === 1'b0, "a descriptor held behind an invalid burst");
      while (dsc_ready_rise_cycle < last_sample) begin
        next_cycle();
        if (cycle - last_sample > 200) begin
          fail($sformatf("dsc_ready still low 200 cycles after the invalid burst on channel %0d ended", ch));
          end_run();
        end
      end
      delay = int'(dsc_ready_rise_cycle - last_sample);
      wait_idle(2000);
    endtask

    task test_invalid();
      int          delay;
      int          delays[$];
      burst_record owner;
      burst_record shared;

      start_traffic(16'h003F, CTRL_RESET);

      void'(queue_samples_alone(0, 10));
      void'(plan_burst(0, 20, 2, 100, 20, 1'b1));
      void'(plan_other(BURST_INVALID, 0, 30, 3, 40, 0));
      void'(plan_burst(1, 21, 0, 80, 10, 1'b1));
      void'(plan_other(BURST_INVALID, 1, 31, 1, 0, 0));
      void'(plan_burst(1, 22, 1, 70, 0, 1'b1));
      void'(plan_other(BURST_INVALID, 2, 32, 1, 200, 130));
      void'(plan_burst(2, 23, 1, 60, 12, 1'b1));
      void'(plan_other(BURST_INVALID, 3, 33, 0, 30, 50));
      void'(plan_burst(3, 24, 0, 90, 30, 1'b1));
      owner = plan_burst(4, 300, 2, 260, 16, 1'b1);

      // a second beat alone
      queue_raw_beats(second_beat(5), 1);
      expected_framing++;

      // channel 4 still owes modem 300 samples
      shared = plan_other(BURST_INVALID, 5, 300, 0, 60, 0);
      shared.invalid_by_modem = 1'b1;
      owner.hold_index = owner.length - 1;
      owner.hold_until = shared;

      // a first beat followed by another first beat
      queue_raw_beats(first_beat(301, 5, 0, 0, 1'b1), 1);
      expected_framing++;
      void'(plan_burst(5, 25, 2, 70, 8, 1'b1));

      // a disabled channel drops everything without counting
      void'(plan_other(BURST_IGNORED, 6, 26, 0, 50, 0));

      void'(plan_burst(0, 20, 1, 90, 0, 1'b0));
      void'(queue_samples_alone(1, 25));

      wait_idle(10000);
      check_counters("after invalid descriptors");
      require(expected_invalid == 5 && expected_discard == 365 && expected_framing == 2,
              "the planned counts");

      // each counter clears on any write, whatever the data and strobes
      axi_write(ADDR_CNT_INVALID, 32'hFFFF_FFFF, 4'h0);
      expected_invalid = 0;
      check_counters("after clearing CNT_INVALID");
      axi_write(ADDR_CNT_FRAMING, 32'h0, 4'hF);
      expected_framing = 0;
      check_counters("after clearing CNT_FRAMING");
      axi_write(ADDR_CNT_DISCARD, 32'h0000_1234, 4'h2);
      expected_discard = 0;
      check_counters("after clearing CNT_DISCARD");
      check_coef_word(300, "after invalid descriptors");
      require(bursts_finished == 8, "8 valid bursts");

      // a descriptor held behind an invalid burst, on every channel
      write_chan_en(16'hFFFF);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        held_descriptor_wait(ch, 24 + ch % 4, delay);
        delays.push_back(delay);
      end
      $display("a descriptor held behind an invalid burst is taken %0d cycles after its last sample",
               delays[0]);
      foreach (delays[ch])
        if (delays[ch] != delays[0])
          fail($sformatf("channel %0d: held descriptor taken %0d cycles after the invalid burst's last sample, channel 0 %0d",
                         ch, delays[ch], delays[0]));
      check_counters("after held descriptors");
      require(bursts_finished == 40, "32 valid bursts beside held descriptors");
    endtask

    // TEST: REGISTERS
    // Bursts of three symbols whose taps are known exactly, checked by the bench
    // itself as well as against the model.
    task slicer_burst(int modulation, int modem, int main_tap, int preamble_length,
                                int values_i[3], int values_q[3]);
      burst_record b;
      bit [319:0]  word;
      int          z_i;
      int          z_q;
      int          code_i;
      int          code_q;
      int          e_i;
      int          e_q;
      logic [31:0] expected;
      longint      sum;

      if (main_tap != 1024) begin
        word = '0;
        word[24 * cursor_used() +: 12] = 12'(main_tap);
        coef_write_word(modem, word);
      end
      b = new_burst(BURST_VALID, 2, modem, modulation, 3, preamble_length, main_tap == 1024);
      for (int k = 0; k < 3; k++) begin
        b.sample_i.push_back(values_i[k]);
        b.sample_q.push_back(values_q[k]);
      end
      expect_burst(b);
      queue_burst(b);
      wait_idle(2000);

      sum = 0;
      for (int k = 0; k < 3; k++) begin
        z_i = round_half_away(longint'(main_tap) * values_i[k]);
        z_q = round_half_away(longint'(main_tap) * values_q[k]);
        if (k < preamble_length) begin
          code_i = preamble_code(modulation, k, 1'b0);
          code_q = preamble_code(modulation, k, 1'b1);
        end else begin
          code_i = slice_code(modulation, z_i);
          code_q = slice_code(modulation, z_q);
        end
        e_i = saturate(z_i - code_level(modulation, code_i), -128, 127);
        e_q = saturate(z_q - code_level(modulation, code_q), -128, 127);
        if (k >= preamble_length)
          sum += e_i * e_i + e_q * e_q;
        expected = '0;
        expected[30] = (k == 0);
        expected[29] = (k == 2);
        expected[28:25] = 4'd2;
        expected[24] = (k < preamble_length);
        expected[23:21] = 3'(code_q);
        expected[20:18] = 3'(code_i);
        expected[17:16] = 2'(modulation);
        expected[15:8] = 8'(e_q);
        expected[7:0] = 8'(e_i);
        independent_checks++;
        if (b.received.size() < 3 || b.received[k] !== expected)
          fail($sformatf("slicer: modulation %0d tap %h samples %0d,%0d: word %h, expected %h", modulation,
                         main_tap, values_i[k], values_q[k],
                         (b.received.size() > k) ? b.received[k] : 32'hx, expected));
      end
      if (b.received.size() < 4 || b.received[3] !== energy_word(1'b0, 2, sum))
        fail($sformatf("slicer: modulation %0d energy word wrong", modulation));
    endtask

    task test_registers();
      logic [31:0] value;
      logic [31:0] pattern;
      logic [31:0] mask;
      logic [3:0]  strobe;
      bit [319:0]  word;
      burst_record live;
      burst_record b;
      int          unmapped[8] = '{'h01C, 'h028, 'h02C, 'h03C, 'h060, 'h100, 'h800, 'hFFC};

      // reset values
      check_register(ADDR_ID, id_value, "ID");
      if (ffe_taps != 6)
        $display("ID gives FFE_TAPS %0d", ffe_taps);
      check_register(ADDR_CTRL, CTRL_RESET, "CTRL");
      check_register(ADDR_CHAN_EN, 32'h0, "CHAN_EN");
      check_register(ADDR_STATUS, 32'h0, "STATUS");
      check_register(ADDR_CNT_INVALID, 32'h0, "CNT_INVALID");
      check_register(ADDR_CNT_FRAMING, 32'h0, "CNT_FRAMING");
      check_register(ADDR_CNT_DISCARD, 32'h0, "CNT_DISCARD");
      check_register(ADDR_COEF_ADDR, 32'h0, "COEF_ADDR");
      for (int r = 0; r < 8; r++)
        check_register(ADDR_PREAMBLE0 + 12'(4 * r), 32'h0, "PREAMBLE");
      foreach (unmapped[n])
        check_register(12'(unmapped[n]), 32'h0, "unmapped address");

      // read and write, reserved bits and strobes
      axi_write(ADDR_ID, 32'hFFFF_FFFF);
      check_register(ADDR_ID, id_value, "ID after a write");
      axi_write(ADDR_CTRL, 32'hFFFF_FFFF);
      note_ctrl_write(32'hFFFF_FFFF);
      check_register(ADDR_CTRL, 32'h0000_0FF7, "CTRL all ones");
      axi_write(ADDR_CTRL, 32'h0, 4'b0010);
      note_ctrl_write(32'h0, 4'b0010);
      check_register(ADDR_CTRL, 32'h0000_00F7, "CTRL byte 1 cleared");
      axi_write(ADDR_CTRL, 32'h0, 4'b0001);
      note_ctrl_write(32'h0, 4'b0001);
      check_register(ADDR_CTRL, 32'h0000_0000, "CTRL byte 0 cleared");
      axi_write(ADDR_CTRL + 12'h3, 32'h0000_0A5C, 4'b0011);
      note_ctrl_write(32'h0000_0A5C, 4'b0011);
      check_register(ADDR_CTRL, 32'h0000_0A54, "CTRL through an unaligned address");
      axi_write(ADDR_CHAN_EN, 32'hFFFF_FFFF, 4'b0001);
      check_register(ADDR_CHAN_EN, 32'h0000_00FF, "CHAN_EN byte 0");
      axi_write(ADDR_CHAN_EN, 32'hFFFF_FFFF, 4'b1110);
      check_register(ADDR_CHAN_EN, 32'h0000_FFFF, "CHAN_EN bytes 1 to 3");
      axi_write(ADDR_CHAN_EN, 32'h0, 4'b0010);
      check_register(ADDR_CHAN_EN, 32'h0000_00FF, "CHAN_EN byte 1 cleared");
      axi_write(ADDR_CHAN_EN, 32'h0);
      axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
      check_register(ADDR_STATUS, 32'h0, "STATUS after writing ones");
      axi_write(ADDR_COEF_ADDR, 32'hFFFF_FFFF);
      check_register(ADDR_COEF_ADDR, 32'h0000_1FFF, "COEF_ADDR all ones");
      axi_write(ADDR_COEF_ADDR, 32'h0, 4'b0010);
      check_register(ADDR_COEF_ADDR, 32'h0000_00FF, "COEF_ADDR byte 1 cleared");
      for (int r = 0; r < 8; r++)
        axi_write(ADDR_PREAMBLE0 + 12'(4 * r) + 12'(r % 4), 32'h1111_1111 * (r + 1) ^ 32'hA5C3_0F96);
      for (int r = 0; r < 8; r++)
        check_register(ADDR_PREAMBLE0 + 12'(4 * r), 32'h1111_1111 * (r + 1) ^ 32'hA5C3_0F96,
                       "PREAMBLE");
      axi_write(ADDR_PREAMBLE0 + 12'h4, 32'h0, 4'b0101);
      check_register(ADDR_PREAMBLE0 + 12'h4, (32'h2222_2222 ^ 32'hA5C3_0F96) & 32'hFF00_FF00,
                     "PREAMBLE1 bytes 0 and 2 cleared");
      foreach (unmapped[n])
        axi_write(12'(unmapped[n]), 32'hFFFF_FFFF);
      foreach (unmapped[n])
        check_register(12'(unmapped[n]), 32'h0, "unmapped address after a write");
      check_register(ADDR_CTRL, 32'h0000_0A54, "CTRL after unmapped writes");
      check_register(ADDR_CHAN_EN, 32'h0, "CHAN_EN after unmapped writes");
      check_register(ADDR_COEF_ADDR, 32'h0000_00FF, "COEF_ADDR after unmapped writes");

      // coefficient words after the initialisation
      check_coef_word(0, "default word");
      check_coef_word(511, "default word");
      for (int h = 10; h < 16; h++) begin
        coef_select(5, h);
        check_register(ADDR_COEF_DATA, 32'h0, "COEF_DATA half above 9");
        axi_write(ADDR_COEF_DATA, 32'hFFFF_FFFF);
        check_register(ADDR_COEF_DATA, 32'h0, "COEF_DATA half above 9 after a write");
      end

      // masked writes of every half and byte
      for (int h = 0; h < 10; h++) begin
        coef_select(450, h);
        pattern = 32'h0123_4567 * (h + 3) ^ 32'h5A5A_A5A5;
        axi_write(ADDR_COEF_DATA, pattern);
        strobe = 4'(h + 1) ^ 4'(h >> 2);
        mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        axi_write(ADDR_COEF_DATA, ~pattern, strobe);
        check_register(ADDR_COEF_DATA, (~pattern & mask) | (pattern & ~mask), "COEF_DATA masked write");
        check_register(ADDR_COEF_ADDR, {19'h0, 4'(h), 9'd450}, "COEF_ADDR after COEF_DATA");
        word[32 * h +: 32] = (~pattern & mask) | (pattern & ~mask);
      end
      modem_word[450] = word;
      modem_known[450] = 1'b1;
      check_coef_word(450, "after masked writes");
      check_coef_word(449, "beside the masked writes");

      // counters count, stay read-only and clear on any write
      write_chan_en(16'h0024);
      queue_raw_beats(second_beat(3), 1);
      expected_framing++;
      void'(plan_other(BURST_INVALID, 5, 40, 3, 2, 0));
      wait_idle(1000);
      void'(queue_samples_alone(5, 3));
      wait_idle(1000);
      check_counters("after one event of each kind");
      axi_write(ADDR_CNT_DISCARD, 32'h0000_0000, 4'h0);
      expected_discard = 0;
      check_counters("after clearing CNT_DISCARD");
      axi_write(ADDR_CNT_INVALID, 32'h0000_FFFF);
      expected_invalid = 0;
      axi_write(ADDR_CNT_FRAMING, 32'h0000_0007, 4'h1);
      expected_framing = 0;
      check_counters("after clearing every counter");

      // a write to a live modem's word is overwritten by its write-back
      write_ctrl(CTRL_RESET);
      write_preamble(random_preamble());
      live = plan_burst(2, 420, 2, 180, 16, 1'b1);
      while (live.decisions < 10)
        next_cycle();
      coef_select(420, 0);
      axi_write(ADDR_COEF_DATA, 32'hDEAD_BEEF);
      wait_idle(3000);
      check_coef_word(420, "live modem after its write-back");

      // slicer boundaries and rounding ties, each modulation
      write_ctrl(32'h0000_0FF2);
      slicer_burst(2, 400, 512, 0, '{127, -127, 1}, '{-1, 383, -385});
      slicer_burst(2, 400, 512, 3, '{255, -257, 0}, '{129, -129, 511});
      slicer_burst(2, 401, 1024, 0, '{64, -64, 0}, '{-65, 192, 500});
      slicer_burst(1, 402, 512, 0, '{255, -255, -1}, '{257, -257, 1});
      slicer_burst(1, 402, 512, 2, '{383, -383, 3}, '{-3, 255, -511});
      slicer_burst(1, 403, 1024, 0, '{128, -128, 0}, '{-129, 127, 400});
      slicer_burst(0, 404, 512, 0, '{-1, 1, 0}, '{511, -511, -3});
      slicer_burst(0, 404, 512, 1, '{-1, 1, -2}, '{3, -3, 0});
      slicer_burst(0, 405, 1024, 0, '{0, -1, 1}, '{-500, 500, 255});

      // energy saturation: constant samples give constant saturated errors
      b = new_burst(BURST_VALID, 2, 410, 0, 2200, 0, 1'b1);
      for (int k = 0; k < b.length; k++) begin
        b.sample_i.push_back(511);
        b.sample_q.push_back(511);
      end
      expect_burst(b);
      if (b.words[b.length][25:0] !== ENERGY_LIMIT)
        fail("bench: the saturation burst does not reach the energy limit in the model");
      queue_burst(b);
      wait_idle(5000);

      check_counters("at the end");
      require(independent_checks == 27, "27 independent symbol checks");
      require(register_checks > 100, "100 register checks");
    endtask

    // TEST: RANDOM TRAFFIC
    task test_random();
      logic [15:0] channels;
      int          modem;
      int          length;
      int          rounds;
      bit          default_taps;
      logic [31:0] ctrl;

      channels = 16'(random.next()) | 16'h0101;
      ctrl = '0;
      ctrl[2:0] = 3'(random.below(8));
      ctrl[7:4] = 4'(random.range(2, 6));
      ctrl[11:8] = 4'(random.range(5, 10));
      start_traffic(channels, ctrl);
      $display("channels %h, CTRL %h", channels, ctrl);
      offer_rate = 0.6 + 0.4 * real'(random.below(100)) / 100.0;
      dec_ready_mode = READY_RANDOM;
      dec_ready_percent = random.range(60, 95);
      axi_ready_percent = 70;
      rounds = 3;
      for (int n = 0; n < rounds; n++)
        for (int ch = 0; ch < CHANNELS; ch++) begin
          if (!channels[ch])
            continue;
          modem = 32 * ch + random.below(3);
          length = random.chance(25) ? random.range(1, 20) : random.range(40, 300);
          default_taps = !modem_known[modem] || random.chance(20);
          void'(plan_random_burst(ch, modem, length, 0, (length < 128) ? length : 128, default_taps));
        end
      wait_idle(30000);
      dec_ready_mode = READY_ALWAYS;
      check_counters("after random traffic");
      check_register(ADDR_STATUS, 32'h0, "STATUS after random traffic");
      require(words_checked > 1000, "1000 words");
    endtask

    // TEST: REALIGN
    task wait_transferred(burst_record b, int count, int limit);
      longint start;
      start = cycle;
      while (b.sample_cycle.size() < count) begin
        next_cycle();
        if (cycle - start > limit) begin
          fail($sformatf("burst %0d: %0d of %0d samples transferred after %0d cycles", b.id,
                         b.sample_cycle.size(), count, limit));
          report_waiting();
          end_run();
        end
      end
    endtask

    task wait_descriptor(burst_record b, int limit);
      longint start;
      start = cycle;
      while (!b.descriptor_sent) begin
        next_cycle();
        if (cycle - start > limit) begin
          fail($sformatf("descriptor of burst %0d not taken after %0d cycles", b.id, limit));
          report_waiting();
          end_run();
        end
      end
    endtask

    // Clears one channel while it has no chunk to run, then enables it again.
    task reenable_channel(int ch);
      write_chan_en(cfg_chan_en & ~(16'h1 << ch));
      wait_cycles(40);
      write_chan_en(cfg_chan_en | (16'h1 << ch));
    endtask

    // The burst behind sits in the pending slot when its mark drops the unmarked one.
    task lost_mark_behind(int ch, bit valid, int modem);
      burst_record waiting;
      burst_record behind;
      waiting = plan_unstarted(ch, modem, 50, -1, 0, !valid);
      behind = plan_burst(ch, modem + 1, 1, 120, 12, 1'b1);
      if (valid)
        waiting.dropped_by = behind;
      expected_framing++;
      wait_idle(4000);
      require(behind.finished, "the burst behind a lost mark");
      check_counters($sformatf("after a lost mark of %0s burst", valid ? "a valid" : "an invalid"));
    endtask

    // A stalled output keeps a three-chunk burst in its slot, so the burst
    // behind the unmarked one waits in the head register at its mark.
    task lost_mark_at_head(int ch, bit valid, int modem);
      burst_record ahead;
      burst_record waiting;
      burst_record behind;
      sample_cap[ch] = 185;
      dec_ready_mode = READY_HOLD;
      ahead = plan_burst(ch, modem, 2, 150, 16, 1'b1);
      waiting = plan_unstarted(ch, modem + 1, 40, -1, 0, !valid);
      behind = plan_burst(ch, modem + 2, 0, 90, 8, 1'b1);
      if (valid)
        waiting.dropped_by = behind;
      expected_framing++;
      wait_transferred(behind, 1, 4000);
      require(clk_view.dsc_ready === 1'b0 && ahead.received.size() == 0,
              "the burst behind a lost mark in the head register at its mark");
      wait_cycles(10);
      dec_ready_mode = READY_ALWAYS;
      wait_idle(4000);
      sample_cap[ch] = 150;
      require(ahead.finished && behind.finished, "the bursts around a lost mark with the head taken");
      check_counters($sformatf("after a lost mark of %0s burst with the head taken",
                               valid ? "a valid" : "an invalid"));
    endtask

    // The unmarked burst is valid and waits for its modem's burst on channel
    // 5, which a stalled output holds, when the mark of the burst behind comes.
    // That mark is discarded and counted, and the channel discards until it is cleared.
    task held_lost_mark();
      burst_record earlier;
      burst_record waiting;
      burst_record behind;
      burst_record after;
      dec_ready_mode = READY_HOLD;
      earlier = plan_burst(5, 96, 1, 150, 16, 1'b1);
      waiting = plan_unstarted(3, 96, 40, -1, 0);
      waiting.descriptor_after = earlier;
      waiting.descriptor_delay = 2;
      behind = plan_unstarted(3, 97, 60, 0, 0);
      wait_transferred(behind, behind.sample_total, 4000);
      require(waiting.descriptor_cycle > earlier.sample_cycle[earlier.length - 1] &&
              earlier.received.size() == 0,
              "the modem's earlier burst with all samples in and no word out at the next mark");
      wait_cycles(10);
      dec_ready_mode = READY_ALWAYS;
      wait_idle(4000);
      wait_cycles(100);
      check_counters("after a mark behind a burst held by its modem");
      reenable_channel(3);
      check_coef_word(96, "after a burst held by its modem");
      after = plan_burst(3, 96, 2, 120, 16, 1'b0);
      wait_idle(4000);
      require(earlier.finished && after.finished, "the bursts around a burst held by its modem");
    endtask

    task test_realign();
      burst_record first;
      burst_record second;
      burst_record third;
      burst_record bystander;
      burst_record lost;
      burst_record exact[$];
      burst_record stuck;
      burst_record waiting;
      burst_record behind;
      burst_record later;
      burst_record cut_short;
      burst_record closing;
      logic [31:0] value;

      start_traffic(16'h0010, CTRL_RESET);

      // B1 starts while channel 3 is disabled, so its descriptor is dropped
      first = plan_other(BURST_IGNORED, 3, 70, 1, 1000, 0);
      first.hold_index = 600;
      bystander = plan_random_burst(4, 90, 900, 0, 40, 1'b1);
      wait_transferred(first, 600, 4000);
      write_chan_en(16'h0018);

      // B2's descriptor goes before the last 400 samples of B1
      second = plan_burst(3, 71, 2, 500, 32, 1'b1);
      third = plan_burst(3, 71, 1, 300, 16, 1'b0);
      wait_descriptor(second, 2000);
      expected_discard += 400;
      first.hold_index = -1;
      wait_idle(10000);
      $display("B2 descriptor at cycle %0d, last sample of B1 at %0d, first of B2 at %0d",
               second.descriptor_cycle, first.sample_cycle[first.length - 1], second.sample_cycle[0]);
      require(second.descriptor_cycle < first.sample_cycle[600], "B2's descriptor before B1's last 400 samples");
      require(second.finished && third.finished && bystander.finished, "B2, B3 and the bystander burst");
      check_counters("after enabling channel 3 in mid-burst");
      check_coef_word(71, "after B2 and B3");

      // a descriptor lost to a framing error: its samples wait for the next one
      lost = queue_lost_burst(3, 72, 150);
      lost.hold_index = 0;
      exact.push_back(plan_burst(3, 73, 0, 260, 24, 1'b1));
      lost.hold_until = exact[0];
      wait_idle(8000);
      require(exact[0].descriptor_cycle < lost.sample_cycle[0], "the next descriptor before the lost burst's samples");
      check_counters("after a lost descriptor");

      // no mark and no burst behind: the channel discards until it is cleared
      stuck = plan_unstarted(3, 74, 120, -1, 0);
      wait_idle(4000);
      wait_cycles(100);
      check_counters("after a burst without a mark");
      reenable_channel(3);
      exact.push_back(plan_burst(3, 75, 1, 140, 0, 1'b1));
      wait_idle(4000);

      // a number of no queued burst is discarded, and both bursts start at their own marks
      waiting = plan_burst(3, 76, 2, 90, 12, 1'b1);
      exact.push_back(waiting);
      exact.push_back(plan_burst(3, 77, 0, 80, 0, 1'b1));
      void'(queue_stray_mark(waiting, (waiting.number + 4) % 8, 5));
      wait_idle(4000);
      check_counters("after a mark with the number of no queued burst");

      // lost marks, found by the mark of the burst behind
      lost_mark_behind(3, 1'b1, 82);
      lost_mark_behind(3, 1'b0, 84);
      lost_mark_at_head(3, 1'b1, 86);
      lost_mark_at_head(3, 1'b0, 89);

      // the first sample after a descriptor carries the next burst's number
      void'(plan_unstarted(3, 92, 70, -1, 0, 1'b0, 0));
      exact.push_back(plan_burst(3, 93, 2, 80, 10, 1'b1));
      expected_framing++;
      wait_idle(4000);
      check_counters("after a mark with the next burst's number");

      // the modem of a dropped burst moves to channel 6 right after the drop
      write_chan_en(16'h0078);
      waiting = plan_unstarted(3, 94, 45, -1, 0);
      behind = plan_burst(3, 95, 1, 100, 10, 1'b1);
      waiting.dropped_by = behind;
      expected_framing++;
      wait_transferred(behind, 1, 4000);
      later = plan_burst(6, 94, 0, 110, 20, 1'b0);
      exact.push_back(behind);
      exact.push_back(later);
      wait_idle(4000);
      check_counters("after a move of a dropped burst's modem");
      check_coef_word(94, "after a move of a dropped burst's modem");

      held_lost_mark();
      write_chan_en(16'h0018);

      // a marked sample inside a started burst closes the channel
      cut_short = plan_burst(3, 79, 2, 200, 16, 1'b1);
      cut_short.sample_total = 150;
      cut_short.hold_index = 149;
      closing = plan_burst(3, 80, 0, 100, 8, 1'b1);
      overflow_allowed[3] = 1'b1;
      while (cut_short.decisions < 2 * CHUNK)
        next_cycle();
      wait_cycles(20);
      cut_short.hold_index = -1;
      expected_framing++;
      wait_idle(4000);
      cfg_chan_en[3] = 1'b0;
      overflow_allowed[3] = 1'b0;
      if (!cut_short.aborted || cut_short.decisions != 2 * CHUNK)
        fail($sformatf("burst of wrong length: %0d decisions, aborted %b, expected 128 and an aborted energy word",
                       cut_short.decisions, cut_short.aborted));
      if (!closing.aborted || closing.decisions != 0)
        fail($sformatf("burst behind the wrong length: %0d decisions, aborted %b, expected none and an aborted energy word",
                       closing.decisions, closing.aborted));
      check_register(ADDR_CHAN_EN, 32'h0000_0010, "CHAN_EN after a marked sample inside a burst");
      check_register(ADDR_STATUS, 32'h0, "STATUS after a marked sample inside a burst");
      check_counters("after a marked sample inside a burst");

      write_chan_en(16'h0018);
      exact.push_back(plan_burst(3, 81, 1, 220, 20, 1'b1));
      wait_idle(4000);
      check_counters("at the end");
      foreach (exact[n])
        require(exact[n].finished, "the bursts after each realignment");
      require(bursts_aborted == 2, "two aborted bursts");
    endtask

    // TEST: HEAD WAITING
    // The unmarked burst's descriptor sits in the head register behind two
    // full burst slots, with a count of one for its modem's burst on channel
    // 5. A stalled output holds everything until its samples have gone. The
    // modem's burst ends while the unmarked one is still in the head, or once
    // it has moved into a slot. A burst leaves its slot when its last chunk
    // is chosen, so the burst ahead is given two or three chunks to keep the
    // slot through the stall.
    task unmarked_head(int modem, bit ends_in_head);
      burst_record earlier;
      burst_record current;
      burst_record pending;
      burst_record waiting;
      burst_record behind;
      longint      start;

      sample_cap[3] = 185;
      sample_cap[5] = 192;
      dec_ready_mode = READY_HOLD;
      earlier = plan_burst(5, modem, 1, ends_in_head ? 60 : 190, 16, 1'b1);
      current = plan_burst(3, modem + 1, 2, ends_in_head ? 150 : 100, 16, 1'b1);
      pending = plan_burst(3, modem + 2, 0, 30, 8, 1'b1);
      waiting = plan_unstarted(3, modem, 40, -1, 0);
      waiting.descriptor_after = earlier;
      waiting.descriptor_delay = 2;
      behind = plan_burst(3, modem + 3, 1, 90, 8, 1'b1);
      waiting.dropped_by = behind;
      expected_framing++;

      wait_transferred(waiting, waiting.sample_total, 4000);
      channel_hold[3] = 1'b1;
      wait_cycles(10);
      require(clk_view.dsc_ready === 1'b0 && !behind.descriptor_sent && earlier.received.size() < 2 &&
              current.received.size() < 2,
              "the unmarked burst in the head register with its samples gone and the output held");

      // the mark of the burst behind comes only after the modem's burst has ended
      dec_ready_mode = READY_ALWAYS;
      start = cycle;
      while (!earlier.finished) begin
        next_cycle();
        if (cycle - start > 4000) begin
          fail("the modem's earlier burst did not end");
          end_run();
        end
      end
      // the burst behind can be taken only once the head register is free
      if (ends_in_head)
        require(!behind.descriptor_sent, "the unmarked burst still in the head register when its modem's burst ended");
      else
        require(behind.descriptor_sent, "the unmarked burst in a slot when its modem's burst ended");
      wait_cycles(20);
      channel_hold[3] = 1'b0;
      wait_idle(4000);
      sample_cap[3] = 150;
      sample_cap[5] = 150;
      require(current.finished && pending.finished && behind.finished,
              "the bursts around an unmarked burst that waited in the head register");
      check_counters($sformatf("after a lost mark in the head register, modem burst ending %0s",
                               ends_in_head ? "in the head" : "in a slot"));
      check_coef_word(modem, "after a lost mark in the head register");
    endtask

    task test_head_waiting();
      start_traffic(16'h0028, CTRL_RESET);
      unmarked_head(200, 1'b1);
      unmarked_head(210, 1'b0);
      void'(plan_burst(3, 200, 2, 100, 0, 1'b0));
      wait_idle(4000);
      check_counters("at the end");
      require(bursts_finished == 9, "nine bursts");
    endtask

    // TEST: MARK TWO BEHIND
    // The waiting burst and the one behind it both lose their marks, and the
    // burst two behind, in the head register, comes with its own. That number
    // is neither the waiting burst's nor the next one's, so the mark and every
    // later sample are discarded until the channel is cleared.
    task test_mark_two_behind();
      burst_record waiting;
      burst_record next;
      burst_record far;

      start_traffic(16'h0018, CTRL_RESET);
      void'(plan_burst(4, 225, 1, 200, 16, 1'b1));
      waiting = plan_unstarted(3, 220, 50, -1, 0);
      next = plan_unstarted(3, 221, 40, -1, 0);
      far = plan_unstarted(3, 222, 60, 0, 0);
      wait_transferred(far, far.sample_total, 4000);
      wait_cycles(20);
      require(clk_view.dsc_ready === 1'b0, "the burst two behind in the head register");
      check_counters("after a mark with the number of the burst two behind");
      check_register(ADDR_CHAN_EN, 32'h0000_0018, "CHAN_EN after a mark two behind");

      // later samples are still discarded
      void'(queue_samples_alone(3, 30));
      wait_idle(4000);
      check_counters("after samples behind a mark two bursts ahead");

      // clearing the channel ends all three, and the modems keep their words
      reenable_channel(3);
      wait_cycles(20);
      require(clk_view.dsc_ready === 1'b1, "the head register free after clearing the channel");
      void'(plan_burst(3, 220, 0, 120, 16, 1'b0));
      void'(plan_burst(3, 223, 2, 90, 8, 1'b1));
      wait_idle(4000);
      check_counters("at the end");
      check_coef_word(221, "after a mark two behind");
      check_coef_word(222, "after a mark two behind");
      require(bursts_finished == 3, "three bursts");
    endtask

    // TEST: DROP EDGE
    // The mark that drops an unmarked burst shares its edge with the second
    // beat of a descriptor naming the dropped burst's modem on channel 6, or
    // comes one edge before it.
    task drop_beside_move(int modem, int lag);
      burst_record waiting;
      burst_record behind;
      burst_record other;
      descriptor_item item;
      longint      start;

      waiting = plan_unstarted(3, modem, 45, -1, 0);
      behind = plan_burst(3, modem + 1, 1, 100, 10, 1'b1);
      behind.hold_index = 0;
      waiting.dropped_by = behind;
      expected_framing++;
      if (lag == 0) begin
        other = new_burst(BURST_INVALID, 6, modem, 0, 90, 0, 1'b0);
        random_samples(other);
        other.invalid_by_modem = 1'b1;
      end else begin
        other = new_burst(BURST_VALID, 6, modem, 2, 110, 12, 1'b0);
        make_symbols(other);
        transmit(other);
        expect_burst(other);
      end
      other.hold_second_beat = 1'b1;
      queue_burst(other);

      start = cycle;
      while (waiting.sample_cycle.size() < waiting.sample_total || descriptor_active == null ||
             descriptor_active.burst != other || descriptor_active.beat_index != 1) begin
        next_cycle();
        if (cycle - start > 3000) begin
          fail("the drop beside a move was not set up");
          end_run();
        end
      end
      item = descriptor_active;
      behind.hold_index = -1;
      repeat (lag)
        next_cycle();
      item.hold_beat = -1;
      wait_idle(4000);
      require(other.descriptor_cycle == behind.sample_cycle[0] + lag,
              $sformatf("second beat %0d edges after the mark that drops the unmarked burst", lag));
      require(behind.finished && (lag == 0 || other.finished), "the bursts around a drop beside a move");
      check_counters($sformatf("after a drop with a move of its modem %0d edges later", lag));
    endtask

    task test_drop_edge();
      start_traffic(16'h0048, CTRL_RESET);
      drop_beside_move(230, 0);
      drop_beside_move(234, 1);
      check_coef_word(234, "after a move one edge after a drop");
      void'(plan_burst(6, 230, 0, 80, 8, 1'b0));
      wait_idle(4000);
      check_coef_word(230, "after the modem of a dropped burst moved");
      require(bursts_finished == 4, "four bursts");
    endtask

    // TEST: CURSOR IN FLIGHT
    // Channel 2 is cleared with a chunk stalled in the output, and the cursor
    // is changed at once. The chunks in flight complete at the old cursor and
    // write back, and only then does the sweep set every word to the default
    // at the new cursor. A stall three words before a chunk end also catches
    // the next chunk chosen but not yet started.
    task cursor_change_in_flight(int modem, int stall_at, logic [31:0] ctrl);
      burst_record b;
      axi_request  write;
      axi_request  read;
      bit [319:0]  word;
      longint      decided;

      write_chan_en(16'h0004);
      decided = decisions_total;
      b = plan_burst(2, modem, 1, 300, 24, 1'b1);
      wait_decisions(decided + stall_at, 4000);
      dec_ready_mode = READY_HOLD;
      wait_cycles(30);
      write_chan_en(16'h0000);
      release_channel_samples(2);
      coef_select(modem, 0);
      cursor_write(ctrl, write);
      read = queue_read(ADDR_COEF_DATA);
      wait_cycles(20);
      require(b.received.size() < stall_at + 4 && !read.done,
              "the chunk still held in the output at the cursor write");
      dec_ready_mode = READY_ALWAYS;

      expect_init_rerun(write, $sformatf("cursor change with a chunk in flight after %0d words", stall_at));
      wait_request(read);
      word = dfe_burst_model::default_word(ffe_taps, cursor_used());
      register_checks++;
      if (read.rdata !== word[31:0])
        fail($sformatf("COEF_DATA of modem %0d behind the cursor write returned %h, expected %h",
                       modem, read.rdata, word[31:0]));
      require(b.received.size() >= (stall_at / CHUNK + 1) * CHUNK, "the chunk in flight completed");
      $display("cursor change after %0d words: %0d words out before the cut", stall_at, b.received.size());
      cut_channel_bursts(2);
      wait_samples_sent(2, 4000);

      // The sweep comes after the write-back of the cut burst, so its modem's
      // word is the new default and not unknown as after other cuts.
      modem_word[modem] = word;
      modem_known[modem] = 1'b1;
      check_register(ADDR_CTRL, ctrl, "CTRL after the cursor write");
      check_coef_word(modem, "after the cursor change behind a chunk in flight");
      check_coef_word(modem + 1, "after the cursor change behind a chunk in flight");

      write_chan_en(16'h0004);
      void'(plan_burst(2, modem, 2, 150, 16, 1'b0));
      wait_idle(4000);
      check_coef_word(modem, "after a burst at the new cursor");
    endtask

    task test_cursor_in_flight();
      start_traffic(16'h0004, CTRL_RESET);
      cursor_change_in_flight(240, 70, 32'h0000_0843);
      cursor_change_in_flight(244, 125, 32'h0000_0841);
      check_counters("at the end");
      require(bursts_finished == 2 && bursts_cut == 2, "two bursts cut and two finished");
    endtask

    // TEST: MODEM MOVE
    // The second burst's descriptor goes a given number of cycles after the
    // first burst's last sample, while dec_ready is held low for the given
    // cycles after it (-1 for no stall).
    task modem_move_once(burst_record first_source, burst_record second_source, int delay, int stall,
                         int ready_percent, output burst_record first, output burst_record second);
      longint start;
      first = copy_burst(first_source);
      expect_burst(first);
      queue_burst(first);
      second = copy_burst(second_source);
      second.descriptor_after = first;
      second.descriptor_delay = delay;
      expect_burst(second);
      queue_burst(second);

      if (stall >= 0) begin
        while (first.sample_cycle.size() < first.length - 24)
          next_cycle();
        dec_ready_mode = READY_HOLD;
        start = cycle;
        while (!second.descriptor_sent) begin
          next_cycle();
          if (cycle - start > 3000) begin
            fail("descriptor of the moved modem not taken during the stall");
            end_run();
          end
        end
        require(first.received.size() < first.words.size(),
                "the first burst's last chunk still waiting at the move");
        wait_cycles(stall);
      end
      if (ready_percent < 100) begin
        dec_ready_mode = READY_RANDOM;
        dec_ready_percent = ready_percent;
      end else begin
        dec_ready_mode = READY_ALWAYS;
      end
      wait_idle(8000);
      dec_ready_mode = READY_ALWAYS;
      $display("move with the descriptor %0d cycles after the last sample, stall %0d, ready %0d%%",
               second.descriptor_cycle - first.sample_cycle[first.length - 1], stall, ready_percent);
    endtask

    function bit same_words_as(burst_record a, burst_record b);
      if (a.received.size() != b.received.size() || a.received.size() == 0)
        return 1'b0;
      foreach (a.received[n])
        if (a.received[n] !== b.received[n])
          return 1'b0;
      return 1'b1;
    endfunction

    // The output has been held since a short burst ahead of the first burst,
    // so that burst still has its last chunk in its slot when the move's
    // descriptor comes. Two rounds on a channel put it in each of the two slots.
    task move_from_slot(int ch);
      burst_record lead;
      burst_record first;
      burst_record second;

      dec_ready_mode = READY_HOLD;
      lead = plan_burst(ch, 400 + ch, 0, 10, 0, 1'b1);
      first = plan_burst(ch, 420 + ch, 1, 100, 16, 1'b1);
      second = plan_burst((ch + 1) % CHANNELS, 420 + ch, 2, 80, 8, 1'b0);
      second.descriptor_after = first;
      second.descriptor_delay = 2;
      wait_transferred(second, 70, 4000);
      require(lead.received.size() == 0 && first.received.size() == 0,
              "the first burst's chunks held at the move");
      dec_ready_mode = READY_ALWAYS;
      wait_idle(4000);
      require(lead.finished && first.finished && second.finished, "a move from a burst slot");
    endtask

    task test_modem_move();
      int          delays[6] = '{1, 6, 40, 150, 2, 90};
      int          stalls[6] = '{40, 300, 0, 800, -1, -1};
      int          percents[6] = '{100, 100, 60, 100, 100, 50};
      burst_record first_source;
      burst_record second_source;
      burst_record firsts[$];
      burst_record seconds[$];
      burst_record first;
      burst_record second;
      burst_record held;
      burst_record other;
      descriptor_item item;
      longint      start;

      start_traffic(16'h0003, CTRL_RESET);
      first_source = new_burst(BURST_VALID, 0, 7, 2, 200, 24, 1'b1);
      make_symbols(first_source);
      transmit(first_source);
      second_source = new_burst(BURST_VALID, 1, 7, 1, 230, 0, 1'b0);
      make_symbols(second_source);
      transmit(second_source);

      // after the last sample: valid, and the words never depend on the stall
      foreach (delays[n]) begin
        modem_move_once(first_source, second_source, delays[n], stalls[n], percents[n], first, second);
        firsts.push_back(first);
        seconds.push_back(second);
      end
      foreach (seconds[n]) begin
        require(seconds[n].finished && firsts[n].finished, "both bursts of each move");
        independent_checks++;
        if (!same_words_as(firsts[n], firsts[0]) || !same_words_as(seconds[n], seconds[0]))
          fail($sformatf("move %0d gives other words than move 0", n));
      end
      check_counters("after moves behind the last sample");
      check_coef_word(7, "after the moves");

      // descriptor before the other burst's last sample: invalid
      held = plan_burst(0, 9, 1, 150, 16, 1'b1);
      held.hold_index = held.length - 1;
      other = plan_other(BURST_INVALID, 1, 9, 2, 120, 8);
      other.invalid_by_modem = 1'b1;
      held.hold_until = other;
      wait_idle(4000);
      require(other.descriptor_cycle < held.sample_cycle[held.length - 1],
              "the overlapping descriptor before the last sample");
      check_counters("after an overlapping move");
      check_coef_word(9, "after an overlapping move");

      // second beat at the edge of the last sample: still invalid
      held = plan_burst(0, 11, 2, 130, 0, 1'b1);
      held.hold_index = held.length - 1;
      other = new_burst(BURST_INVALID, 1, 11, 0, 90, 0, 1'b0);
      random_samples(other);
      other.invalid_by_modem = 1'b1;
      other.hold_second_beat = 1'b1;
      queue_burst(other);
      start = cycle;
      while (held.sample_cycle.size() < held.length - 1 || descriptor_active == null ||
             descriptor_active.burst != other || descriptor_active.beat_index != 1) begin
        next_cycle();
        if (cycle - start > 3000) begin
          fail("the same-edge move was not set up");
          end_run();
        end
      end
      item = descriptor_active;
      held.hold_index = -1;
      item.hold_beat = -1;
      wait_idle(4000);
      require(other.descriptor_cycle == held.sample_cycle[held.length - 1],
              "second beat and last sample at the same edge");
      check_counters("after a move at the edge of the last sample");

      // second beat one edge later: valid, from the taps that burst left
      held = plan_burst(0, 13, 0, 140, 12, 1'b1);
      held.hold_index = held.length - 1;
      other = new_burst(BURST_VALID, 1, 13, 2, 110, 0, 1'b0);
      make_symbols(other);
      transmit(other);
      other.hold_second_beat = 1'b1;
      expect_burst(other);
      queue_burst(other);
      start = cycle;
      while (held.sample_cycle.size() < held.length - 1 || descriptor_active == null ||
             descriptor_active.burst != other || descriptor_active.beat_index != 1) begin
        next_cycle();
        if (cycle - start > 3000) begin
          fail("the next-edge move was not set up");
          end_run();
        end
      end
      item = descriptor_active;
      held.hold_index = -1;
      next_cycle();
      item.hold_beat = -1;
      wait_idle(4000);
      require(other.descriptor_cycle == held.sample_cycle[held.length - 1] + 1,
              "second beat one edge after the last sample");
      require(other.finished, "the move one edge after the last sample");
      check_counters("after the moves at the last sample");
      check_coef_word(13, "after the move one edge after the last sample");

      // moves from each burst slot of every channel
      write_chan_en(16'hFFFF);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        move_from_slot(ch);
        move_from_slot(ch);
        check_coef_word(420 + ch, "after moves from both burst slots");
      end
      check_counters("at the end");
    endtask

    // TEST: CURSOR INIT
    task expect_init_rerun(axi_request write, string where);
      longint start;
      start = cycle;
      while (!(dsc_ready_fall_cycle > write.issue_cycle && dsc_ready_rise_cycle > dsc_ready_fall_cycle)) begin
        next_cycle();
        if (cycle - start > 2000) begin
          fail($sformatf("%s: dsc_ready did not fall and rise again within 2000 cycles", where));
          return;
        end
      end
      $display("%s: dsc_ready low from cycle %0d for %0d cycles", where, dsc_ready_fall_cycle,
               dsc_ready_rise_cycle - dsc_ready_fall_cycle);
      register_checks++;
      if (dsc_ready_rise_cycle - dsc_ready_fall_cycle < INIT_CYCLES)
        fail($sformatf("%s: dsc_ready low for %0d cycles, below the %0d of the initialisation", where,
                       dsc_ready_rise_cycle - dsc_ready_fall_cycle, INIT_CYCLES));
    endtask

    task expect_no_rerun(longint since, string where);
      wait_cycles(INIT_CYCLES + 100);
      register_checks++;
      if (dsc_ready_fall_cycle > since)
        fail($sformatf("%s: dsc_ready fell at cycle %0d", where, dsc_ready_fall_cycle));
    endtask

    task cursor_write(logic [31:0] value, output axi_request write);
      write = queue_write(ADDR_CTRL, value, 4'hF);
      wait_request(write);
      note_ctrl_write(value);
    endtask

    task test_cursor_init();
      axi_request  write;
      axi_request  read;
      burst_record b;
      bit [319:0]  word;
      longint      since;

      // the sweep after rst_n writes the default word at the reset cursor
      check_coef_word(0, "after rst_n");
      check_coef_word(300, "after rst_n");

      // cursor 3 with every channel disabled: the sweep runs again, and the
      // read queued behind the write sees its result
      coef_select(511, 2);
      cursor_write(32'h0000_0843, write);
      read = queue_read(ADDR_COEF_DATA);
      expect_init_rerun(write, "cursor 2 to 3");
      wait_request(read);
      word = dfe_burst_model::default_word(ffe_taps, cursor_used());
      register_checks++;
      if (read.rdata !== word[64 +: 32])
        fail($sformatf("COEF_DATA read behind the cursor write returned %h, expected %h", read.rdata,
                       word[64 +: 32]));
      if (read.done_cycle < dsc_ready_rise_cycle)
        fail($sformatf("read behind the cursor write answered at cycle %0d, before the sweep ended at %0d",
                       read.done_cycle, dsc_ready_rise_cycle));
      check_register(ADDR_CTRL, 32'h0000_0843, "CTRL after the cursor write");
      check_coef_word(0, "after the cursor change");
      check_coef_word(200, "after the cursor change");
      check_coef_word(511, "after the cursor change");

      // the first burst without default_taps starts from that word
      write_preamble(random_preamble());
      write_chan_en(16'h0003);
      b = plan_burst(1, 33, 1, 200, 24, 1'b0);
      wait_idle(4000);
      check_coef_word(33, "after the first burst at cursor 3");

      // with a channel enabled the cursor stays, the step sizes change
      since = cycle;
      cursor_write(32'h0000_0951, write);
      check_register(ADDR_CTRL, 32'h0000_0953, "CTRL after a cursor write with channels enabled");
      expect_no_rerun(since, "cursor write with channels enabled");
      check_coef_word(33, "after a cursor write with channels enabled");
      b = plan_burst(1, 33, 2, 150, 0, 1'b0);
      wait_idle(4000);

      // the same cursor with every channel disabled keeps trained words
      write_chan_en(16'h0000);
      since = cycle;
      cursor_write(32'h0000_0A63, write);
      expect_no_rerun(since, "CTRL write with the same cursor");
      check_coef_word(33, "after a CTRL write with the same cursor");

      // a new cursor replaces trained words too
      cursor_write(32'h0000_0841, write);
      expect_init_rerun(write, "cursor 3 to 1");
      check_coef_word(33, "after the cursor change to 1");
      check_coef_word(0, "after the cursor change to 1");
      write_chan_en(16'h0003);
      b = plan_burst(0, 33, 0, 180, 32, 1'b0);
      wait_idle(4000);
      check_coef_word(33, "after a burst at cursor 1");
      check_counters("at the end");
      require(bursts_finished == 3, "three bursts");
    endtask

    // TEST: RESET PARITY
    // Pads with reads so that the next access completes an odd (1) or even (0)
    // number since the last aresetn.
    task pad_accesses(int parity);
      logic [31:0] value;
      while ((axi_completed + 1) % 2 != parity)
        axi_read(ADDR_CTRL, value);
    endtask

    task core_reset_pulse(int edges);
      core_reset_assert();
      wait_cycles(edges);
      core_reset_release();
      core_state_after_reset();
      wait_core_ready(2000);
    endtask

    task axi_reset_alone();
      next_aclk_cycle();
      vif.aresetn = 1'b0;
      axi_master_drop();
      repeat (4)
        next_aclk_cycle();
      vif.aresetn = 1'b1;
      axi_completed = 0;
    endtask

    task test_reset_parity();
      int          parities[4] = '{1, 0, 0, 1};
      longint      count;
      logic [31:0] value;
      axi_request  request;
      bit          answered_before;
      longint      reset_cycle;
      int          outcome[2];
      bit [255:0]  preamble;
      logic [31:0] ctrl;

      // rst_n alone after completed accesses, the last one enabling every channel
      foreach (parities[n]) begin
        if (n == 2)
          power_on_reset();
        pad_accesses(parities[n]);
        axi_write(ADDR_CHAN_EN, 32'h0000_FFFF);
        cfg_chan_en = 16'hFFFF;
        count = axi_completed;
        wait_cycles(10);
        core_reset_pulse(6);
        wait_cycles(200);
        $display("rst_n after %0d completed accesses", count);
        check_register(ADDR_CHAN_EN, 32'h0, $sformatf("CHAN_EN after rst_n, %0d accesses", count));
        void'(queue_samples_alone(5, 4));
        wait_idle(500);
        check_counters($sformatf("after rst_n, %0d accesses", count));
        check_register(ADDR_CHAN_EN, 32'h0, $sformatf("CHAN_EN later after rst_n, %0d accesses", count));
      end

      // aresetn alone after completed accesses, the last one clearing the
      // counters or reading one; a replay would clear CNT_DISCARD again
      start_traffic(16'h0020, 32'h0000_0A62);
      preamble = cfg_preamble;
      ctrl = 32'h0000_0A62;
      coef_select(77, 4);
      foreach (parities[n]) begin
        pad_accesses(parities[n]);
        if (n < 2) begin
          axi_write(ADDR_CNT_DISCARD, 32'h0);
          expected_invalid = 0;
          expected_framing = 0;
          expected_discard = 0;
        end else begin
          axi_read(ADDR_CNT_INVALID, value);
        end
        count = axi_completed;
        void'(queue_samples_alone(5, 3 + n));
        wait_idle(500);
        axi_reset_alone();
        wait_cycles(100);
        $display("aresetn after %0d completed accesses", count);
        check_counters($sformatf("after aresetn, %0d accesses", count));
        check_register(ADDR_CTRL, ctrl, "CTRL after aresetn");
        check_register(ADDR_CHAN_EN, 32'h0000_0020, "CHAN_EN after aresetn");
        check_register(ADDR_PREAMBLE0, preamble[31:0], "PREAMBLE0 after aresetn");
        check_register(ADDR_COEF_ADDR, {19'h0, 4'd4, 9'd77}, "COEF_ADDR after aresetn");
      end

      // rst_n while a CHAN_EN write is in progress: one response, after the sweep
      write_chan_en(16'h0000);
      outcome = '{0, 0};
      // offsets 12 to 15 assert rst_n 0 to 3 cycles after the offer, before acceptance
      for (int offset = 0; offset < 16; offset++) begin
        bready_hold = (offset == 11);
        request = queue_write(ADDR_CHAN_EN, 32'h0000_FFFF, 4'hF);
        if (offset < 12) begin
          while (!(aw_done && w_done && write_active == request))
            next_cycle();
          wait_cycles(offset % 11);
        end else begin
          while (write_active != request)
            next_cycle();
          wait_cycles(offset - 12);
        end
        answered_before = request.done;
        reset_cycle = cycle;
        core_reset_assert();
        wait_cycles(6);
        bready_hold = 1'b0;
        core_reset_release();
        core_state_after_reset();
        wait_core_ready(2000);
        wait_request(request);
        register_checks++;
        if (!answered_before && offset != 11 && request.done_cycle > reset_cycle + 6 &&
            request.done_cycle < dsc_ready_rise_cycle)
          fail($sformatf("CHAN_EN write cut by rst_n %0d cycles after acceptance answered at cycle %0d, during the reset or sweep",
                         offset, request.done_cycle));
        wait_cycles(200);
        axi_read(ADDR_CHAN_EN, value);
        register_checks++;
        if (value !== 32'h0 && value !== 32'h0000_FFFF)
          fail($sformatf("CHAN_EN reads %h after a write cut by rst_n", value));
        else
          outcome[value[0]]++;
        $display("rst_n %0d cycles after a CHAN_EN write was %s: answered %s the reset at cycle %0d, reset at %0d, sweep ended at %0d, CHAN_EN %h",
                 (offset < 12) ? offset % 11 : offset - 12, (offset < 12) ? "accepted" : "offered",
                 answered_before ? "before" : "after", request.done_cycle, reset_cycle,
                 dsc_ready_rise_cycle, value);
        cfg_chan_en = value[15:0];
        write_chan_en(16'h0000);
      end
      $display("CHAN_EN after the cut write: %0d times cleared by the reset, %0d times written after it",
               outcome[0], outcome[1]);
    endtask

    // TEST: PREAMBLE ENERGY
    // The bench sums the error fields from symbol P on itself, besides the
    // model's word. A case counts only if the terms just before and at
    // symbol P are nonzero, so that a sum that starts at 0 or one symbol off
    // gives another word.
    task check_preamble_energy(burst_record b);
      longint      sum;
      logic [31:0] expected;
      int          trained;

      sum = 0;
      for (int k = b.preamble_length; k < b.decisions; k++)
        sum += word_energy(b.received[k]);
      expected = energy_word(b.aborted, b.channel, sum);
      $display("burst %0d on channel %0d, preamble %0d, %0d decisions, %0s: energy %0d",
               b.id, b.channel, b.preamble_length, b.decisions, b.aborted ? "aborted" : "whole",
               expected[25:0]);
      independent_checks++;
      if (b.received.size() != b.decisions + 1 || b.received[b.decisions] !== expected)
        fail($sformatf("burst %0d, preamble %0d: energy word %h after %0d decisions, expected %h",
                       b.id, b.preamble_length,
                       (b.received.size() > b.decisions) ? b.received[b.decisions] : 32'hx,
                       b.decisions, expected));

      trained = (b.preamble_length < b.decisions) ? b.preamble_length : b.decisions;
      if (trained > 0)
        require(word_energy(b.received[trained - 1]) > 0,
                $sformatf("a nonzero term in training symbol %0d of burst %0d", trained - 1, b.id));
      if (b.preamble_length < b.decisions)
        require(word_energy(b.received[b.preamble_length]) > 0,
                $sformatf("a nonzero term in symbol %0d of burst %0d", b.preamble_length, b.id));
    endtask

    // A marked sample after 100 or 150 samples of a 200-symbol burst leaves
    // one or two chunks of decisions and an aborted energy word, and the
    // burst behind it an aborted word with none.
    task cut_by_mark(int ch, int modem, int preamble_length, int chunks, output burst_record cut);
      burst_record closing;

      cut = plan_burst(ch, modem, 1, 200, preamble_length, 1'b1);
      cut.sample_total = 50 + 50 * chunks;
      cut.hold_index = cut.sample_total - 1;
      closing = plan_burst(ch, modem + 1, 0, 100, 8, 1'b1);
      overflow_allowed[ch] = 1'b1;
      while (cut.decisions < chunks * CHUNK)
        next_cycle();
      wait_cycles(20);
      cut.hold_index = -1;
      expected_framing++;
      wait_idle(4000);
      cfg_chan_en[ch] = 1'b0;
      overflow_allowed[ch] = 1'b0;
      if (!cut.aborted || cut.decisions != chunks * CHUNK)
        fail($sformatf("burst cut by a mark: %0d decisions, aborted %b, expected %0d and an aborted energy word",
                       cut.decisions, cut.aborted, chunks * CHUNK));
      if (!closing.aborted || closing.decisions != 0)
        fail($sformatf("burst behind the mark: %0d decisions, aborted %b, expected none and an aborted energy word",
                       closing.decisions, closing.aborted));
      check_counters($sformatf("after a cut by a mark, preamble %0d", preamble_length));
      write_chan_en(cfg_chan_en | (16'h1 << ch));
    endtask

    // The channel alone overflows with the output stalled after its first chunk.
    task cut_by_overflow(int ch, int modem, int preamble_length, output burst_record cut);
      logic [31:0] value;
      longint      start;

      cut = plan_burst(ch, modem, 2, 700, preamble_length, 1'b1);
      while (cut.decisions < CHUNK)
        next_cycle();
      dec_ready_mode = READY_HOLD;
      sample_cap[ch] = 100000;
      overflow_allowed[ch] = 1'b1;
      start = cycle;
      value = '0;
      while (value[ch] !== 1'b1) begin
        axi_read(ADDR_STATUS, value);
        if (cycle - start > 3000) begin
          fail($sformatf("STATUS.overflow of channel %0d not set after 3000 stalled cycles", ch));
          end_run();
        end
      end
      while (cut.samples_sent < cut.length)
        next_cycle();
      wait_cycles(20);
      dec_ready_mode = READY_ALWAYS;
      sample_cap[ch] = 150;
      wait_idle(6000);
      overflow_allowed[ch] = 1'b0;
      if (!cut.aborted)
        fail($sformatf("burst %0d ended without an aborted energy word after its overflow", cut.id));

      cfg_chan_en[ch] = 1'b0;
      check_register(ADDR_CHAN_EN, {16'h0, cfg_chan_en}, "CHAN_EN after the overflow");
      axi_write(ADDR_STATUS, 32'h1 << ch);
      check_register(ADDR_STATUS, 32'h0, "STATUS after clearing the overflow");
      axi_read(ADDR_CNT_DISCARD, value);
      if (value > 1)
        fail($sformatf("CNT_DISCARD %0d after the overflow: samples of a disabled channel counted", value));
      axi_write(ADDR_CNT_DISCARD, 32'h0);
      expected_discard = 0;
      write_chan_en(cfg_chan_en | (16'h1 << ch));
    endtask

    task test_preamble_energy();
      int          preambles[7] = '{0, 37, 64, 1, 63, 65, 127};
      int          lengths[7] = '{150, 150, 150, 90, 200, 130, 260};
      burst_record full[$];
      burst_record cut[$];
      burst_record b;

      start_traffic(16'h00FF, CTRL_RESET);

      // whole bursts, trained from the default word and then from the end word
      foreach (preambles[n])
        full.push_back(plan_burst(n, 500 + n, n % 3, lengths[n], preambles[n], 1'b1));
      full.push_back(plan_burst(7, 507, 0, 40, 40, 1'b1));
      wait_idle(8000);
      full.push_back(plan_burst(7, 507, 1, 128, 128, 1'b0));
      foreach (preambles[n])
        full.push_back(plan_burst(n, 500 + n, (n + 1) % 3, lengths[6 - n], preambles[6 - n], 1'b0));
      wait_idle(8000);

      // constant errors of -128-128j: the 1972 terms after a 128-symbol
      // preamble stay below the limit, which the 2100 together pass
      write_ctrl(32'h0000_0FF2);
      b = new_burst(BURST_VALID, 2, 510, 0, 2100, 128, 1'b1);
      for (int k = 0; k < b.length; k++) begin
        b.sample_i.push_back(-512);
        b.sample_q.push_back(-512);
      end
      expect_burst(b);
      if (b.words[b.length][25:0] !== 26'(1972 * 32768))
        fail($sformatf("bench: the long burst's energy is %0d in the model, not 1972 terms of 32768",
                       b.words[b.length][25:0]));
      queue_burst(b);
      full.push_back(b);
      wait_idle(5000);
      write_ctrl(CTRL_RESET);

      foreach (full[n]) begin
        require(full[n].finished, "every whole burst");
        check_preamble_energy(full[n]);
      end

      // aborted bursts, cut before and after symbol P
      cut_by_mark(3, 520, 128, 2, b);
      cut.push_back(b);
      cut_by_mark(3, 526, 100, 1, b);
      cut.push_back(b);
      cut_by_mark(3, 522, 37, 2, b);
      cut.push_back(b);
      cut_by_overflow(5, 524, 128, b);
      cut.push_back(b);
      require(b.decisions > 0 && b.decisions <= 128, "an overflow after one or two chunks of a 128-symbol preamble");
      cut_by_overflow(5, 525, 20, b);
      cut.push_back(b);
      foreach (cut[n])
        check_preamble_energy(cut[n]);

      check_counters("at the end");
      check_register(ADDR_STATUS, 32'h0, "STATUS at the end");
      require(bursts_aborted == 8, "eight aborted bursts");
      require(independent_checks == 22, "22 energy words checked by the bench");
    endtask

    // A plusargs entry may name several runs, separated by commas, so that
    // related runs share one simulation.
    string test_list = "workload";
    string test_names[$];

    function void split_test_list();
      int start;
      start = 0;
      for (int i = 0; i <= test_list.len(); i++)
        if (i == test_list.len() || test_list[i] == ",") begin
          if (i > start)
            test_names.push_back(test_list.substr(start, i - 1));
          start = i + 1;
        end
    endfunction

    // Each run counts from zero and starts from the bench's defaults.
    function void restart_bench();
      words_checked = 0;
      decisions_total = 0;
      bursts_finished = 0;
      bursts_aborted = 0;
      bursts_cut = 0;
      register_checks = 0;
      independent_checks = 0;
      sweep_anchors = 0;
      descriptor_wait_max = 0;
      dec_ready_mode = READY_ALWAYS;
      axi_ready_percent = 100;
      bready_hold = 1'b0;
      rready_hold = 1'b0;
      offer_rate = 1.0;
      measure_window = 1'b0;
    endfunction

    // MAIN
    task run();
      if ($value$plusargs("period_ns=%f", period_ns) == 0)
        period_ns = 8.695;
      drive_offset = 0.3 * period_ns;
      test_offset = 0.55 * period_ns;
      sample_offset = 0.5 * period_ns;
      init_state();
      fork
        edge_loop();
      join_none

      void'($value$plusargs("test=%s", test_list));
      void'($value$plusargs("seed=%d", seed));
      random = new(32'(seed) * 32'h9E37_79B9 + 32'h2545);
      load_channel();
      split_test_list();
      foreach (test_names[n]) begin
        test_name = test_names[n];
        $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
        if (n > 0)
          restart_bench();
        power_on_reset();
        run_one();
        if (!traffic_done())
          fail("traffic left over at the end of the run");
      end
      end_run();
    endtask

    task run_one();
      case (test_name)
        "workload":     test_workload();
        "converge":     test_converge();
        "backpressure": test_backpressure();
        "independence": test_independence();
        "history":      test_history();
        "overflow":     test_overflow();
        "short_bursts": test_short_bursts();
        "core_reset":   test_core_reset();
        "axi_reset":    test_axi_reset();
        "invalid":      test_invalid();
        "registers":    test_registers();
        "random":       test_random();
        "realign":      test_realign();
        "modem_move":   test_modem_move();
        "cursor_init":  test_cursor_init();
        "reset_parity": test_reset_parity();
        "head_waiting":     test_head_waiting();
        "mark_two_behind":  test_mark_two_behind();
        "drop_edge":        test_drop_edge();
        "cursor_in_flight": test_cursor_in_flight();
        "preamble_energy":  test_preamble_energy();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
