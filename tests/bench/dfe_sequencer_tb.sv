// Runs in which a closed channel holds a moved modem, an invalid burst follows a held sample, and a last chunk takes its margin from the next burst.
`timescale 1ns/1ps

package dfe_sequencer_tests_pkg;
  import dfe_tb_pkg::*;
  import dfe_model_pkg::*;
  import dfe_bench_tests_pkg::*;

  // The word that a burst writes back after a chunk boundary. The model runs
  // on the samples up to that boundary's look-ahead, so every symbol before
  // it sees the samples of the whole burst.
  class dfe_chunk_model extends dfe_burst_model;
    function bit [319:0] word_after(int decided);
      run();
      write_back(decided - 1);
      return end_word;
    endfunction
  endclass

  class dfe_sequencer_tests extends dfe_bench_tests;

    localparam int CLOSE_LIMIT = 3000;
    localparam int SWITCH_EDGES = 8;

    // cycles at which each tracked burst finished and gave its decisions, by burst id
    burst_record tracked[$];
    longint      finished_at[int];
    longint      decided_at[int][$];

    function new(virtual dfe_tb_if bus);
      super.new(bus);
    endfunction

    function void track(burst_record b);
      longint none[$];
      tracked.push_back(b);
      decided_at[b.id] = none;
    endfunction

    task track_bursts();
      forever begin
        next_cycle();
        foreach (tracked[n]) begin
          if (tracked[n].finished && !finished_at.exists(tracked[n].id))
            finished_at[tracked[n].id] = cycle;
          if (tracked[n].decisions > decided_at[tracked[n].id].size())
            decided_at[tracked[n].id].push_back(tracked[n].last_decision_cycle);
        end
      end
    endtask

    function bit [319:0] word_after(burst_record b, int decided);
      dfe_chunk_model model;
      int             count;
      model = new();
      model.ffe_taps = ffe_taps;
      model.cursor = cfg_cursor;
      model.mu_train = cfg_mu_train;
      model.mu_track = cfg_mu_track;
      model.channel = b.channel;
      model.modulation = b.modulation;
      model.preamble_length = b.preamble_length;
      model.preamble = cfg_preamble;
      model.default_taps = b.default_taps;
      model.start_word = b.start_word;
      count = decided + cursor_used();
      if (count > b.length)
        count = b.length;
      for (int n = 0; n < count; n++) begin
        model.sample_i.push_back(b.sample_i[n]);
        model.sample_q.push_back(b.sample_q[n]);
      end
      return model.word_after(decided);
    endfunction

    task wait_finished(burst_record b, int limit, string what);
      longint start;
      start = cycle;
      while (!b.finished) begin
        next_cycle();
        if (cycle - start > limit) begin
          fail($sformatf("%s: burst %0d of modem %0d on channel %0d has %0d of %0d words %0d cycles on",
                         what, b.id, b.modem, b.channel, b.received.size(), b.words.size(), limit));
          report_waiting();
          end_run();
        end
      end
    endtask

    task wait_words(burst_record b, int count, int limit, string what);
      longint start;
      start = cycle;
      while (b.received.size() < count) begin
        next_cycle();
        if (cycle - start > limit) begin
          fail($sformatf("%s: burst %0d on channel %0d has %0d words %0d cycles on, expected %0d",
                         what, b.id, b.channel, b.received.size(), limit, count));
          report_waiting();
          end_run();
        end
      end
    endtask

    task wait_status_bit(int ch, int limit);
      logic [31:0] value;
      longint      start;
      start = cycle;
      value = '0;
      while (value[ch] !== 1'b1) begin
        axi_read(ADDR_STATUS, value);
        if (cycle - start > limit) begin
          fail($sformatf("STATUS.overflow of channel %0d not set after %0d cycles", ch, limit));
          end_run();
        end
      end
    endtask

    // A single marked sample on a channel, which must meet a started burst.
    function void queue_mark_inside(int ch);
      burst_record mark;
      mark = new_burst(SAMPLES_ALONE, ch, 0, 0, 1, 0, 1'b0);
      random_samples(mark);
      mark.mark_index = 0;
      mark.mark_number = (channel_number[ch] + 3) % 8;
      mark.descriptor_passes = 1'b1;
      sample_jobs[ch].push_back(mark);
    endfunction

    // MOVED MODEM ON A CLOSED CHANNEL
    // Modem m has burst A on channel x, then W on channel y, which waits for
    // A, then B on x again, which waits for W. A's first chunk is held in the
    // output when x is closed, so A ends after 64 decisions and W must start
    // from the word A wrote back then.
    localparam int CLOSE_DISABLE  = 0;
    localparam int CLOSE_OVERFLOW = 1;
    localparam int CLOSE_MARK     = 2;
    localparam int CLOSE_BOTH     = 3;

    function string close_name(int how);
      case (how)
        CLOSE_DISABLE:  return "a CHAN_EN clear";
        CLOSE_OVERFLOW: return "an overflow";
        CLOSE_MARK:     return "a marked sample";
        default:        return "a CHAN_EN clear of both channels";
      endcase
    endfunction

    task moved_close(int how, int x, int y, int z, int modem);
      burst_record first;
      burst_record moved;
      burst_record back;
      burst_record after[$];
      burst_record later;
      bit [319:0]  chunk_word;
      logic [15:0] channels;
      string       where;

      where = $sformatf("channel %0d closed by %s", x, close_name(how));
      channels = (16'h1 << x) | (16'h1 << y) | (16'h1 << z);
      write_chan_en(channels);
      sample_cap[x] = (how == CLOSE_OVERFLOW) ? 100000 : 185;

      // A, W and B of one modem
      dec_ready_mode = READY_ALWAYS;
      first = plan_burst(x, modem, 2, 130, 16, 1'b1);
      chunk_word = word_after(first, CHUNK);
      modem_word[modem] = chunk_word;
      moved = plan_burst(y, modem, 1, 40, 8, 1'b0);
      moved.descriptor_after = first;
      moved.descriptor_delay = 2;
      back = plan_burst(x, modem, 0, 120, 0, 1'b0);
      back.descriptor_after = moved;
      back.descriptor_delay = 2;
      modem_word[modem] = (how == CLOSE_BOTH) ? chunk_word : moved.end_word;
      track(first);
      track(moved);
      track(back);
      if (how == CLOSE_MARK) begin
        back.sample_total = 40;
        queue_mark_inside(x);
        expected_framing++;
      end else if (how != CLOSE_OVERFLOW) begin
        back.hold_index = 40;
      end

      // the output stalls in A's first chunk
      wait_words(first, 1, 2000, "A's first chunk");
      dec_ready_mode = READY_HOLD;

      // close x with A's chunk in flight
      if (how == CLOSE_OVERFLOW) begin
        overflow_allowed[x] = 1'b1;
        wait_status_bit(x, 4000);
        cfg_chan_en[x] = 1'b0;
      end else if (how == CLOSE_MARK) begin
        overflow_allowed[x] = 1'b1;
        wait_transferred(back, back.sample_total, 4000);
        while (sample_jobs[x].size() > 0)
          next_cycle();
        wait_cycles(4);
        cfg_chan_en[x] = 1'b0;
      end else begin
        wait_transferred(back, back.hold_index, 4000);
        if (how == CLOSE_BOTH) begin
          write_chan_en(cfg_chan_en & ~((16'h1 << x) | (16'h1 << y)));
          release_channel_samples(y);
        end else begin
          write_chan_en(cfg_chan_en & ~(16'h1 << x));
        end
        release_channel_samples(x);
        back.hold_index = -1;
      end
      require(first.received.size() < CHUNK && moved.received.size() == 0 && back.descriptor_sent,
              "A's first chunk held in the output, W not started and B taken when the channel closes");
      $display("%s: A (burst %0d) %0d words out, W (burst %0d) waiting, B (burst %0d) %0d of %0d samples in",
               where, first.id, first.received.size(), moved.id, back.id, back.sample_cycle.size(), back.length);

      // traffic of the other channels, ahead of and behind the head register
      dec_ready_mode = READY_ALWAYS;
      if (how != CLOSE_BOTH) begin
        after.push_back(plan_random_burst(y, modem + 1, 90, 0, 20, 1'b1));
        after.push_back(plan_random_burst(y, modem + 2, 70, 0, 20, 1'b1));
      end
      after.push_back(plan_random_burst(z, modem + 3, 100, 0, 20, 1'b1));

      // A ends at its chunk boundary
      wait_words(first, CHUNK, CLOSE_LIMIT, $sformatf("%s, A's chunk in flight", where));
      if (how == CLOSE_BOTH) begin
        // W never starts and B ends with it, with no words
        wait_cycles(400);
        require(moved.received.size() == 0, "no word of W after its channel was cleared");
        cut_channel_bursts(x);
        cut_channel_bursts(y);
      end else begin
        wait_finished(moved, CLOSE_LIMIT,
                      $sformatf("%s: W, moved from A, never decoded (A, W and B wait on each other)", where));
        if (how == CLOSE_DISABLE) begin
          wait_cycles(400);
          cut_channel_bursts(x);
        end else begin
          wait_finished(back, CLOSE_LIMIT, $sformatf("%s: B's aborted energy word after W ended", where));
          next_cycle();
          if (!first.aborted || !back.aborted || back.decisions != 0)
            fail($sformatf("%s: A aborted %b, B aborted %b with %0d decisions, expected both aborted and B with none",
                           where, first.aborted, back.aborted, back.decisions));
          if (finished_at[back.id] <= finished_at[moved.id])
            fail($sformatf("%s: B's aborted energy word at cycle %0d, before W ended at cycle %0d",
                           where, finished_at[back.id], finished_at[moved.id]));
          if (finished_at[moved.id] <= finished_at[first.id])
            fail($sformatf("%s: W ended at cycle %0d, before A's aborted energy word at cycle %0d",
                           where, finished_at[moved.id], finished_at[first.id]));
        end
      end
      if (first.decisions != CHUNK)
        fail($sformatf("%s: A gave %0d decisions, expected the %0d of its chunk in flight",
                       where, first.decisions, CHUNK));
      if (how != CLOSE_BOTH && moved.first_decision_cycle <= first.last_decision_cycle)
        fail($sformatf("%s: W's first decision at cycle %0d, before A's last at cycle %0d",
                       where, moved.first_decision_cycle, first.last_decision_cycle));
      modem_known[modem] = 1'b1;
      wait_samples_sent(x, 4000);
      if (how == CLOSE_BOTH)
        wait_samples_sent(y, 4000);
      foreach (after[n])
        wait_finished(after[n], CLOSE_LIMIT, $sformatf("%s: a burst of another channel behind the closed one", where));
      wait_idle(CLOSE_LIMIT);
      overflow_allowed[x] = 1'b0;
      sample_cap[x] = 150;

      // every channel takes traffic again, and the modem goes on from its word
      check_register(ADDR_CHAN_EN, {16'h0, cfg_chan_en}, $sformatf("CHAN_EN, %s", where));
      check_register(ADDR_STATUS, (how == CLOSE_OVERFLOW) ? (32'h1 << x) : 32'h0, $sformatf("STATUS, %s", where));
      if (how == CLOSE_OVERFLOW)
        axi_write(ADDR_STATUS, 32'h1 << x);
      check_coef_word(modem, where);
      write_chan_en(channels);
      after.delete();
      after.push_back(plan_random_burst(x, modem + 4, 100, 0, 20, 1'b1));
      after.push_back(plan_random_burst(y, modem + 5, 80, 0, 20, 1'b1));
      later = plan_burst(z, modem, 2, 90, 8, 1'b0);
      foreach (after[n])
        wait_finished(after[n], CLOSE_LIMIT,
                      $sformatf("%s: channel %0d enabled again still drops its traffic", where, after[n].channel));
      wait_finished(later, CLOSE_LIMIT, $sformatf("%s: the modem's next burst", where));
      wait_idle(CLOSE_LIMIT);
      check_coef_word(modem, $sformatf("after %s", where));
      check_counters(where);
      write_chan_en(16'h0);
    endtask

    // TEST: MOVED CLOSE DISABLE
    task test_moved_close_disable();
      start_traffic(16'h0000, CTRL_RESET);
      moved_close(CLOSE_DISABLE, 2, 5, 9, 300);
      moved_close(CLOSE_DISABLE, 12, 3, 7, 310);
      require(bursts_cut == 4, "two bursts cut on each closed channel");
    endtask

    // TEST: MOVED CLOSE OVERFLOW
    task test_moved_close_overflow();
      start_traffic(16'h0000, CTRL_RESET);
      moved_close(CLOSE_OVERFLOW, 2, 5, 9, 320);
      moved_close(CLOSE_OVERFLOW, 12, 3, 7, 330);
      require(bursts_aborted == 4, "A and B aborted on each closed channel");
    endtask

    // TEST: MOVED CLOSE MARK
    task test_moved_close_mark();
      start_traffic(16'h0000, CTRL_RESET);
      moved_close(CLOSE_MARK, 2, 5, 9, 340);
      moved_close(CLOSE_MARK, 12, 3, 7, 350);
      require(bursts_aborted == 4, "A and B aborted on each closed channel");
    endtask

    // TEST: MOVED CLOSE BOTH
    // x and y are cleared by one write. Whichever cleanup starts first is
    // held at a waiting burst, W or B, and the other one must still run to
    // end the burst it waits for. Both channel orders are run.
    task test_moved_close_both();
      start_traffic(16'h0000, CTRL_RESET);
      moved_close(CLOSE_BOTH, 2, 5, 9, 360);
      moved_close(CLOSE_BOTH, 12, 3, 7, 370);
      require(bursts_cut == 6, "A, W and B cut in each round");
    endtask

    // INVALID BURST BEHIND A HELD SAMPLE
    // A of 94 symbols from write position 0 ends on lane 0, so its last
    // sample is held. A stalled chunk of channel v keeps A's first chunk
    // from being chosen while the invalid burst behind A starts, so A's last
    // chunk is ready at once when its first is chosen.
    localparam int BEHIND_MODULATION = 0;
    localparam int BEHIND_PREAMBLE   = 1;
    localparam int BEHIND_DROP       = 2;

    task invalid_behind_held(int how, int x, int v, int modem);
      burst_record stall;
      burst_record first;
      burst_record lost;
      burst_record invalid;
      string       where;
      longint      start;

      case (how)
        BEHIND_MODULATION: where = "modulation 3";
        BEHIND_PREAMBLE:   where = "preamble of 130";
        default:           where = "modulation 3, starting by a drop";
      endcase
      where = $sformatf("invalid burst with %s on channel %0d", where, x);
      write_chan_en((16'h1 << x) | (16'h1 << v));

      dec_ready_mode = READY_ALWAYS;
      stall = plan_burst(v, modem, 1, 200, 16, 1'b1);
      wait_words(stall, 1, 2000, "the stalling chunk");
      dec_ready_mode = READY_HOLD;

      first = plan_burst(x, modem + 1, 2, 94, 16, 1'b1);
      wait_transferred(first, first.length, 2000);
      if (how == BEHIND_DROP) begin
        lost = plan_unstarted(x, modem + 2, 30, -1, 0);
        expected_framing++;
      end
      case (how)
        BEHIND_PREAMBLE: invalid = plan_other(BURST_INVALID, x, modem + 3, 1, 200, 130);
        default:         invalid = plan_other(BURST_INVALID, x, modem + 3, 3, 40, 0);
      endcase
      if (how == BEHIND_DROP)
        lost.dropped_by = invalid;
      wait_transferred(invalid, invalid.sample_total, 4000);
      wait_cycles(10);
      require(first.received.size() == 0 && stall.received.size() < CHUNK,
              "A's first chunk not started and the stalling chunk in flight behind the invalid burst's samples");
      $display("%s: the invalid burst has all %0d samples in, A none of its 94 words out",
               where, invalid.sample_total);

      dec_ready_mode = READY_ALWAYS;
      start = cycle;
      while (!first.finished && cycle - start < 3000)
        next_cycle();
      if (!first.finished) begin
        fail($sformatf("%s: A gave %0d known words of 95, its last chunk read its held last sample before it was written",
                       where, first.received.size()));
        end_run();
      end
      foreach (first.received[n])
        if (first.received[n] !== first.words[n]) begin
          fail($sformatf("%s: A's word %0d of 94 reads %h, the model gives %h, so A's last chunk read its held last sample before it was written",
                         where, n, first.received[n], first.words[n]));
          break;
        end
      wait_idle(6000);
      require(stall.finished, "the stalling burst");
      check_counters(where);
      write_chan_en(16'h0);
    endtask

    // TEST: INVALID BEHIND HELD
    task test_invalid_behind_held();
      start_traffic(16'h0000, CTRL_RESET);
      invalid_behind_held(BEHIND_MODULATION, 2, 9, 400);
      invalid_behind_held(BEHIND_PREAMBLE, 4, 9, 410);
      invalid_behind_held(BEHIND_DROP, 6, 9, 420);
      check_register(ADDR_STATUS, 32'h0, "STATUS at the end");
      require(bursts_finished == 6 && expected_invalid == 3, "three held bursts and three invalid ones");
    endtask

    // NEXT BURST MARGIN
    // The gap is counted in rising clk edges of the bench's cycle count,
    // from the transfer of A's last decision before its last chunk to the
    // transfer of the first decision of that chunk. dec_ready is high
    // through both, so each word is transferred at the edge that offers it.
    int gaps_measured = 0;

    task last_chunk_gap(burst_record b, string where);
      int last_start;
      int gap;
      last_start = ((b.length - 1) / CHUNK) * CHUNK;
      if (decided_at[b.id].size() != b.length) begin
        fail($sformatf("%s: %0d of %0d decision cycles seen", where, decided_at[b.id].size(), b.length));
        return;
      end
      gap = int'(decided_at[b.id][last_start] - decided_at[b.id][last_start - 1]);
      $display("%s: last chunk's first decision %0d edges after the one before", where, gap);
      gaps_measured++;
      if (gap != SWITCH_EDGES)
        fail($sformatf("%s: A's last chunk (symbol %0d) started %0d edges after its previous chunk, expected %0d",
                       where, last_start, gap, SWITCH_EDGES));
    endtask

    // A with all its samples and up to 30 of B's behind a stalled output,
    // then B offered in every cycle once the output runs, up to 185 samples
    // outstanding. With a descriptor of length 0 between them, B claims its
    // samples from the head register.
    task margin_from_stall(int ch, int length, int modem, bit empty_between);
      burst_record first;
      burst_record next;
      string       where;

      where = $sformatf("A of %0d symbols, B streaming after a stall", length);
      if (empty_between)
        where = {where, " from the head register"};
      dec_ready_mode = READY_HOLD;
      sample_cap[ch] = 185;
      first = plan_burst(ch, modem, length % 3, length, 12, 1'b1);
      if (empty_between)
        void'(plan_other(BURST_INVALID, ch, modem + 2, 1, 0, 0));
      next = plan_burst(ch, modem + 1, 1, 2000, 16, 1'b1);
      track(first);
      next.hold_index = (length + 30 > 185) ? 185 - length : 30;
      wait_transferred(next, next.hold_index, 4000);
      wait_cycles(10);

      next.hold_index = -1;
      dec_ready_mode = READY_ALWAYS;
      wait_idle(8000);
      sample_cap[ch] = 150;
      if (first.aborted || next.aborted) begin
        fail($sformatf("%s: the FIFO overflowed, A aborted %b after %0d decisions, B aborted %b",
                       where, first.aborted, first.decisions, next.aborted));
        end_run();
      end
      last_chunk_gap(first, where);
    endtask

    // A runs with the output free and B, of 192 symbols, is sent back to back
    // from A's first decision on. B's samples fill the FIFO unless A's last
    // chunk takes its margin from them.
    task margin_back_to_back(int ch, int length, int modem);
      burst_record first;
      burst_record next;
      string       where;

      where = $sformatf("A of %0d symbols, B of 192 back to back", length);
      dec_ready_mode = READY_ALWAYS;
      sample_cap[ch] = 100000;
      first = plan_burst(ch, modem, 1, length, 8, 1'b1);
      next = plan_burst(ch, modem + 1, 2, 192, 8, 1'b1);
      track(first);
      next.hold_index = 0;
      wait_transferred(first, first.length, 2000);
      wait_words(first, 1, 2000, where);
      next.hold_index = -1;
      wait_idle(6000);
      sample_cap[ch] = 150;
      check_register(ADDR_STATUS, 32'h0, $sformatf("STATUS, %s", where));
      if (first.aborted || next.aborted) begin
        fail($sformatf("%s: the FIFO overflowed, A aborted %b after %0d decisions, B aborted %b",
                       where, first.aborted, first.decisions, next.aborted));
        cfg_chan_en[ch] = 1'b0;
        axi_write(ADDR_STATUS, 32'h1 << ch);
        write_chan_en(cfg_chan_en | (16'h1 << ch));
      end else begin
        last_chunk_gap(first, where);
      end
    endtask

    // TEST: NEXT BURST MARGIN
    task test_next_burst_margin();
      int lengths[9] = '{100, 110, 119, 128, 129, 137, 143, 151, 160};

      start_traffic(16'h0001, CTRL_RESET);
      foreach (lengths[n])
        margin_from_stall(0, lengths[n], 500 + 3 * n, 1'b0);
      margin_from_stall(0, 100, 530, 1'b1);
      margin_from_stall(0, 143, 533, 1'b1);
      margin_back_to_back(0, 100, 540);
      margin_back_to_back(0, 130, 542);
      margin_back_to_back(0, 160, 544);
      check_counters("after the bursts behind last chunks");
      require(bursts_finished == 28 && gaps_measured == 14, "eleven stalled pairs and three back-to-back pairs");
    endtask

    task run_sequencer();
      string name;
      if ($value$plusargs("period_ns=%f", period_ns) == 0)
        period_ns = 8.695;
      drive_offset = 0.3 * period_ns;
      test_offset = 0.55 * period_ns;
      sample_offset = 0.5 * period_ns;
      init_state();
      fork
        edge_loop();
        track_bursts();
      join_none
      void'($value$plusargs("seed=%d", seed));
      random = new(32'(seed) * 32'h9E37_79B9 + 32'h2545);
      load_channel();
      if ($value$plusargs("test=%s", name) == 0)
        name = "moved_close_disable";
      test_name = name;
      $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
      power_on_reset();
      case (name)
        "moved_close_disable":  test_moved_close_disable();
        "moved_close_overflow": test_moved_close_overflow();
        "moved_close_mark":     test_moved_close_mark();
        "moved_close_both":     test_moved_close_both();
        "invalid_behind_held":  test_invalid_behind_held();
        "next_burst_margin":    test_next_burst_margin();
        default: fail($sformatf("no test %s", name));
      endcase
      if (!traffic_done())
        fail("traffic left over at the end of the run");
      end_run();
    endtask

  endclass

endpackage

module dfe_sequencer_tb;
  import dfe_sequencer_tests_pkg::*;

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

  dfe_sequencer_tests bench;

  // RUN
  initial begin
    bench = new(bus);
    bench.run_sequencer();
  end

endmodule
