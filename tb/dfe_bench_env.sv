// Drivers, monitors and checkers of the equalizer's ports, shared by every run.
package dfe_bench_env_pkg;
  import dfe_tb_pkg::*;
  import dfe_model_pkg::*;

  class dfe_bench_env;
    virtual dfe_tb_if vif;

    // RUN SETTINGS
    real    period_ns = 8.695;
    real    drive_offset = 2.6;     // after each rising edge
    real    test_offset = 4.8;
    real    sample_offset = 7.0;
    string  test_name = "workload";
    int     seed = 1;
    longint watchdog_cycles = 200000;

    random_source random = new(1);

    // BENCH STATE
    longint cycle = 0;
    int     errors = 0;
    string  first_failure = "";
    bit     finished = 1'b0;

    // configuration as last written
    int          ffe_taps = 6;
    logic [31:0] id_value = '0;
    int          cfg_cursor = 2;
    int          cfg_mu_train = 4;
    int          cfg_mu_track = 8;
    logic [15:0] cfg_chan_en = '0;
    bit [255:0]  cfg_preamble = '0;

    // modem coefficient words as the bench expects them in the SRAMs
    bit [319:0] modem_word[MODEMS];
    bit         modem_known[MODEMS];
    int         modem_live[MODEMS];

    // multipath channel, delays -1 to 3, in-phase and quadrature, 1.0 = 1024
    logic [15:0] channel_memory[0:2*CHANNEL_TAPS-1];
    int          channel_tap_i[CHANNEL_TAPS];
    int          channel_tap_q[CHANNEL_TAPS];
    int          noise_amplitude = 2;

    // traffic queues
    burst_record    sample_jobs[CHANNELS][$];
    burst_record    output_bursts[CHANNELS][$];
    burst_record    unstarted_bursts[CHANNELS][$];   // valid descriptors still waiting for their mark
    descriptor_item descriptor_queue[$];
    int             burst_count = 0;
    int             channel_number[CHANNELS];   // burst numbers, counted per channel
    int             start_order_count = 0;
    int             next_start_order = 0;

    // expected counters
    int expected_invalid = 0;
    int expected_framing = 0;
    int expected_discard = 0;

    // statistics and checks done
    longint words_checked = 0;
    longint decisions_total = 0;
    int     bursts_finished = 0;
    int     bursts_aborted = 0;
    int     bursts_cut = 0;
    int     register_checks = 0;
    int     independent_checks = 0;

    clk_view_t clk_view = '0;
    clk_view_t clk_view_before = '0;
    axi_view_t axi_view = '0;
    axi_view_t axi_view_before = '0;
    bit        clk_view_taken = 1'b0;
    bit        axi_view_taken = 1'b0;

    // reset tracking, counted in rising edges of each clock
    int core_phase = CORE_RESET;
    int core_low_run = 0;
    int core_high_run = 0;
    int core_last_low_run = 0;
    int smp_ready_rise = -1;        // edges after the first edge that sees rst_n high
    int dsc_ready_rise = -1;
    int axi_low_run = 0;
    int axi_high_run = 0;
    bit axi_reset_seen = 1'b0;

    // sample source
    burst_record sample_active = null;
    int          sample_round_robin = 0;
    real         offer_rate = 1.0;
    real         offer_credit = 0.0;
    int          outstanding[CHANNELS];
    int          sample_cap[CHANNELS];
    bit          channel_hold[CHANNELS];
    real         channel_interval[CHANNELS];
    real         channel_due[CHANNELS];
    real         channel_lag[CHANNELS];
    longint      samples_transferred = 0;
    bit          offer_first = 1'b0;       // mark of the sample on offer
    logic [2:0]  offer_burst = '0;

    // descriptor source
    descriptor_item descriptor_active = null;
    longint         descriptor_wait_max = 0;
    longint         dsc_ready_rise_cycle = -1;
    longint         dsc_ready_fall_cycle = -1;

    // output sink
    int     dec_ready_mode = READY_ALWAYS;
    int     dec_ready_percent = 100;
    bit     overflow_allowed[CHANNELS];
    int     last_word_channel = -1;
    bit     offer_examined = 1'b0;
    int     sweep_index = 0;
    longint drop_start = -1;
    longint drop_end = -1;
    int     sweep_anchors = 0;

    // throughput window and channel switch gaps
    bit     measure_window = 1'b0;
    bit     window_open = 1'b0;
    bit     window_closed = 1'b0;
    longint window_start = 0;
    longint window_end = 0;
    longint window_decisions = 0;
    longint window_samples = 0;
    bit     chunk_end_seen = 1'b0;
    longint chunk_end_cycle = 0;
    bit     gap_ready_dropped = 1'b0;
    bit     gap_chunk_ready = 1'b0;
    int     gap_max = 0;
    int     gaps_counted = 0;
    longint switch_gap_worst = 0;

    // AXI master
    axi_request write_queue[$];
    axi_request read_queue[$];
    axi_request write_active = null;
    axi_request read_active = null;
    bit         aw_done = 1'b0;
    bit         w_done = 1'b0;
    int         axi_ready_percent = 100;
    bit         bready_hold = 1'b0;
    bit         rready_hold = 1'b0;
    longint     axi_completed = 0;        // responses since the last aresetn

    // FAILURES
    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("[%0d] ERROR %s", cycle, message);
      if (first_failure == "")
        first_failure = message;
    endfunction

    function new(virtual dfe_tb_if bus);
      vif = bus;
    endfunction

    task next_cycle();
      @(posedge vif.clk);
      #(test_offset);
    endtask

    task wait_cycles(int count);
      repeat (count)
        next_cycle();
    endtask

    // Test steps that touch aresetn or want an aclk boundary run right after an aclk edge.
    task next_aclk_cycle();
      next_cycle();
      while (vif.aclk !== 1'b1)
        next_cycle();
    endtask

    // EDGE PROCESS
    // Drivers act shortly after each rising edge from the view taken just before
    // it, so each transfer is judged from the values the edge really saw.
    task edge_loop();
      forever begin
        @(posedge vif.clk);
        #(drive_offset);
        cycle++;
        if (clk_view_taken) begin
          track_core_reset();
          sample_step();
          descriptor_step();
          output_step();
        end
        if (vif.aclk === 1'b1 && axi_view_taken)
          axi_step();
        if (cycle > watchdog_cycles && !finished) begin
          fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
          end_run();
        end
        #(sample_offset);
        take_clk_view();
        if (vif.aclk === 1'b0)
          take_axi_view();
      end
    endtask

    function void init_state();
      vif.rst_n = 1'b0;
      vif.aresetn = 1'b0;
      vif.smp_valid = 1'b0;
      vif.smp_channel = '0;
      vif.smp_i = '0;
      vif.smp_q = '0;
      vif.smp_first = 1'b0;
      vif.smp_burst = '0;
      vif.dsc_valid = 1'b0;
      vif.dsc_data = '0;
      vif.dec_ready = 1'b1;
      vif.s_axi_awvalid = 1'b0;
      vif.s_axi_awaddr = '0;
      vif.s_axi_wvalid = 1'b0;
      vif.s_axi_wdata = '0;
      vif.s_axi_wstrb = '0;
      vif.s_axi_bready = 1'b1;
      vif.s_axi_arvalid = 1'b0;
      vif.s_axi_araddr = '0;
      vif.s_axi_rready = 1'b1;
      vif.scan_en = 1'b0;
      vif.scan_in = '0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        outstanding[ch] = 0;
        sample_cap[ch] = 150;
        channel_hold[ch] = 1'b0;
        channel_interval[ch] = 0.0;
        channel_due[ch] = 0.0;
        channel_lag[ch] = 0.0;
        overflow_allowed[ch] = 1'b0;
        channel_number[ch] = 0;
      end
      for (int m = 0; m < MODEMS; m++) begin
        modem_word[m] = '0;
        modem_known[m] = 1'b0;
        modem_live[m] = 0;
      end
    endfunction

    // PORT VIEWS AND PROTOCOL CHECKS
    // Low after the second edge past the one that first sees rst_n low, and
    // until the core leaves reset on the second edge that sees it high.
    function bit core_outputs_forced_low();
      return core_low_run >= 3 || (core_high_run == 1 && core_last_low_run >= 3);
    endfunction

    function bit core_settled();
      return core_low_run == 0 && core_high_run >= 3;
    endfunction

    function void take_clk_view();
      clk_view_before = clk_view;
      clk_view.rst_n = vif.rst_n;
      clk_view.smp_valid = vif.smp_valid;
      clk_view.smp_ready = vif.smp_ready;
      clk_view.dsc_valid = vif.dsc_valid;
      clk_view.dsc_ready = vif.dsc_ready;
      clk_view.dsc_data = vif.dsc_data;
      clk_view.dec_valid = vif.dec_valid;
      clk_view.dec_ready = vif.dec_ready;
      clk_view.dec_data = vif.dec_data;
      clk_view_taken = 1'b1;

      if (core_outputs_forced_low()) begin
        if (vif.smp_ready !== 1'b0 || vif.dsc_ready !== 1'b0 || vif.dec_valid !== 1'b0)
          fail($sformatf("core in reset: smp_ready %b dsc_ready %b dec_valid %b not low",
                         vif.smp_ready, vif.dsc_ready, vif.dec_valid));
      end else if (core_settled()) begin
        if ($isunknown({vif.smp_ready, vif.dsc_ready, vif.dec_valid}))
          fail("unknown value on smp_ready, dsc_ready or dec_valid");
        if (vif.dec_valid === 1'b1 && $isunknown(vif.dec_data))
          fail("unknown dec_data while dec_valid");
        if (clk_view_before.dec_valid === 1'b1 && clk_view_before.dec_ready === 1'b0 &&
            core_high_run >= 4) begin
          if (vif.dec_valid !== 1'b1)
            fail($sformatf("word %h withdrawn before its transfer", clk_view_before.dec_data));
          else if (vif.dec_data !== clk_view_before.dec_data)
            fail($sformatf("word %h changed to %h before its transfer",
                           clk_view_before.dec_data, vif.dec_data));
        end
      end

      if (core_phase == CORE_STARTING) begin
        if (vif.smp_ready === 1'b1 && smp_ready_rise < 0)
          smp_ready_rise = core_high_run;
        if (vif.dsc_ready === 1'b1 && dsc_ready_rise < 0) begin
          dsc_ready_rise = core_high_run;
          core_phase = CORE_RUN;
        end
      end
    endfunction

    function void take_axi_view();
      axi_view_before = axi_view;
      axi_view.aresetn = vif.aresetn;
      axi_view.awvalid = vif.s_axi_awvalid;
      axi_view.awready = vif.s_axi_awready;
      axi_view.wvalid = vif.s_axi_wvalid;
      axi_view.wready = vif.s_axi_wready;
      axi_view.bvalid = vif.s_axi_bvalid;
      axi_view.bready = vif.s_axi_bready;
      axi_view.bresp = vif.s_axi_bresp;
      axi_view.arvalid = vif.s_axi_arvalid;
      axi_view.arready = vif.s_axi_arready;
      axi_view.rvalid = vif.s_axi_rvalid;
      axi_view.rready = vif.s_axi_rready;
      axi_view.rdata = vif.s_axi_rdata;
      axi_view.rresp = vif.s_axi_rresp;
      axi_view_taken = 1'b1;

      if (axi_low_run >= 3) begin
        if ({vif.s_axi_awready, vif.s_axi_wready, vif.s_axi_bvalid, vif.s_axi_arready, vif.s_axi_rvalid} !== 5'b0)
          fail($sformatf("AXI reset: awready %b wready %b bvalid %b arready %b rvalid %b not low",
                         vif.s_axi_awready, vif.s_axi_wready, vif.s_axi_bvalid, vif.s_axi_arready, vif.s_axi_rvalid));
        return;
      end
      if (!axi_reset_seen || axi_low_run != 0)
        return;

      if ($isunknown({vif.s_axi_awready, vif.s_axi_wready, vif.s_axi_bvalid, vif.s_axi_arready, vif.s_axi_rvalid}))
        fail("unknown value on an AXI ready or valid");
      if (vif.s_axi_rvalid === 1'b1 && $isunknown({vif.s_axi_rdata, vif.s_axi_rresp}))
        fail("unknown AXI read data while rvalid");

      // A core in reset or initialising takes no access.
      if ((core_phase == CORE_RESET && core_low_run >= 8) || core_phase == CORE_STARTING) begin
        if (vif.s_axi_awready === 1'b1 || vif.s_axi_wready === 1'b1 || vif.s_axi_arready === 1'b1)
          fail("AXI access accepted while the core is in reset or initialising");
      end

      if (axi_high_run >= 2) begin
        if (axi_view_before.bvalid === 1'b1 && axi_view_before.bready === 1'b0) begin
          if (vif.s_axi_bvalid !== 1'b1 || vif.s_axi_bresp !== axi_view_before.bresp)
            fail("write response withdrawn or changed before its transfer");
        end
        if (axi_view_before.rvalid === 1'b1 && axi_view_before.rready === 1'b0) begin
          if (vif.s_axi_rvalid !== 1'b1 || vif.s_axi_rdata !== axi_view_before.rdata ||
              vif.s_axi_rresp !== axi_view_before.rresp)
            fail("read response withdrawn or changed before its transfer");
        end
        if (vif.aresetn === 1'b1 && vif.s_axi_bvalid === 1'b1 &&
            (write_active == null || !(aw_done && w_done)))
          fail("write response with no write in progress");
        if (vif.aresetn === 1'b1 && vif.s_axi_rvalid === 1'b1 &&
            (read_active == null || read_active.accept_cycle < 0))
          fail("read response with no read in progress");
      end
    endfunction

    function void track_core_reset();
      if (clk_view.rst_n === 1'b0) begin
        core_low_run++;
        core_high_run = 0;
        core_phase = CORE_RESET;
      end else begin
        if (core_low_run > 0) begin
          core_last_low_run = core_low_run;
          core_phase = CORE_STARTING;
          smp_ready_rise = -1;
          dsc_ready_rise = -1;
        end
        core_low_run = 0;
        core_high_run++;
      end
    endfunction

    // SAMPLE SOURCE
    function bit descriptor_before_samples_done(burst_record job);
      if (job.start_order < 0)
        return 1'b1;
      return job.descriptor_sent && job.start_order == next_start_order;
    endfunction

    function bit channel_can_offer(int ch);
      burst_record job;
      if (channel_hold[ch] || sample_jobs[ch].size() == 0)
        return 1'b0;
      job = sample_jobs[ch][0];
      if (channel_interval[ch] > 0.0 && real'(cycle) < channel_due[ch])
        return 1'b0;
      if (job.kind == BURST_VALID && !job.aborted && outstanding[ch] >= sample_cap[ch])
        return 1'b0;
      if (job.samples_sent == 0 && !descriptor_before_samples_done(job))
        return 1'b0;
      if (job.samples_sent == job.hold_index &&
          (job.hold_until == null || !job.hold_until.descriptor_sent))
        return 1'b0;
      return 1'b1;
    endfunction

    function void sample_step();
      burst_record job;
      int          ch;

      if (clk_view.smp_valid === 1'b1 && clk_view.smp_ready === 1'b1) begin
        if (sample_active != null)
          sample_active.sample_cycle.push_back(cycle);
        samples_transferred++;
        if (window_open && !window_closed)
          window_samples++;
        sample_active = null;
        vif.smp_valid = 1'b0;
      end
      if (vif.smp_valid)
        return;

      offer_credit += offer_rate;
      if (offer_credit > 2.0)
        offer_credit = 2.0;
      if (offer_credit < 1.0)
        return;

      for (int n = 1; n <= CHANNELS; n++) begin
        ch = (sample_round_robin + n) % CHANNELS;
        if (!channel_can_offer(ch))
          continue;
        job = sample_jobs[ch][0];
        if (job.samples_sent == 0 && job.start_order >= 0)
          next_start_order++;
        if (channel_interval[ch] > 0.0) begin
          if (real'(cycle) - channel_due[ch] > channel_lag[ch])
            channel_lag[ch] = real'(cycle) - channel_due[ch];
          channel_due[ch] += channel_interval[ch];
        end
        vif.smp_valid = 1'b1;
        vif.smp_channel = ch[3:0];
        vif.smp_i = job.sample_i[job.samples_sent][9:0];
        vif.smp_q = job.sample_q[job.samples_sent][9:0];
        offer_first = (job.samples_sent == job.mark_index);
        offer_burst = job.mark_number[2:0];
        vif.smp_first = offer_first;
        vif.smp_burst = offer_burst;
        job.samples_sent++;
        if (job.kind == BURST_VALID && !job.aborted)
          outstanding[ch]++;
        if (job.samples_sent == job.sample_total)
          void'(sample_jobs[ch].pop_front());
        sample_active = job;
        sample_round_robin = ch;
        offer_credit -= 1.0;
        break;
      end

      if (measure_window && window_open && !window_closed) begin
        for (int c = 0; c < CHANNELS; c++)
          if (cfg_chan_en[c] && sample_jobs[c].size() == 0) begin
            window_closed = 1'b1;
            window_end = cycle;
          end
      end
    endfunction

    // DESCRIPTOR SOURCE
    // A descriptor waits until the samples that no burst may claim have gone.
    function bit descriptor_may_go(descriptor_item item);
      burst_record after;
      foreach (item.samples_first[n])
        if (item.samples_first[n].sample_cycle.size() < item.samples_first[n].sample_total)
          return 1'b0;
      if (item.burst != null && item.burst.descriptor_after != null) begin
        after = item.burst.descriptor_after;
        if (after.sample_cycle.size() < after.sample_total)
          return 1'b0;
        if (cycle < after.sample_cycle[after.sample_total - 1] + item.burst.descriptor_delay)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // A descriptor is due once every earlier sample of its channel has gone;
    // its wait counts from then, as a source sending in real time would see it.
    function bit descriptor_due(descriptor_item item);
      int ch;
      if (item.burst == null)
        return 1'b1;
      ch = item.burst.channel;
      if (sample_active != null && sample_active.channel == ch)
        return 1'b0;
      return sample_jobs[ch].size() == 0 || sample_jobs[ch][0] == item.burst;
    endfunction

    // Whether a modem's burst on another channel makes a descriptor invalid
    // follows from the order of transfers alone, and the plan must agree with
    // it. A sample at the same edge as the second beat is still owed.
    function void check_modem_order(burst_record b);
      burst_record other;
      burst_record owed;
      owed = null;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (ch == b.channel)
          continue;
        for (int n = 0; n < output_bursts[ch].size(); n++) begin
          other = output_bursts[ch][n];
          if (other.modem == b.modem && other.descriptor_sent && !other.aborted &&
              (other.sample_cycle.size() < other.sample_total ||
               other.sample_cycle[other.sample_total - 1] >= cycle))
            owed = other;
        end
        // A burst that never started is owed all of its samples until the
        // next burst's mark drops it or its channel is cleared.
        for (int n = 0; n < unstarted_bursts[ch].size(); n++) begin
          other = unstarted_bursts[ch][n];
          if (other.modem == b.modem && other.descriptor_sent && !other.cut &&
              (other.dropped_by == null || other.dropped_by.sample_cycle.size() == 0 ||
               other.dropped_by.sample_cycle[0] >= cycle))
            owed = other;
        end
      end
      if ((b.kind == BURST_VALID || b.kind == BURST_UNSTARTED) && owed != null)
        fail($sformatf("bench: burst %0d of modem %0d is planned valid, but burst %0d on channel %0d still owed samples at its descriptor",
                       b.id, b.modem, owed.id, owed.channel));
      if (b.kind == BURST_INVALID && b.invalid_by_modem && owed == null)
        fail($sformatf("bench: burst %0d of modem %0d is planned invalid, but no burst of its modem was owed samples at its descriptor",
                       b.id, b.modem));
    endfunction

    function void descriptor_step();
      if (clk_view.dsc_ready === 1'b1 && clk_view_before.dsc_ready !== 1'b1)
        dsc_ready_rise_cycle = cycle;
      if (clk_view.dsc_ready !== 1'b1 && clk_view_before.dsc_ready === 1'b1)
        dsc_ready_fall_cycle = cycle;
      if (clk_view.dsc_valid === 1'b1 && clk_view.dsc_ready === 1'b1) begin
        if (descriptor_active != null) begin
          descriptor_active.beat_index++;
          if (descriptor_active.beat_index >= descriptor_active.beats.size()) begin
            if (descriptor_active.burst != null) begin
              descriptor_active.burst.descriptor_sent = 1'b1;
              descriptor_active.burst.descriptor_cycle = cycle;
              check_modem_order(descriptor_active.burst);
            end
            if (descriptor_active.wait_cycles > descriptor_wait_max)
              descriptor_wait_max = descriptor_active.wait_cycles;
            descriptor_active = null;
          end
        end
        vif.dsc_valid = 1'b0;
      end else if (clk_view.dsc_valid === 1'b1 && descriptor_active != null) begin
        if (descriptor_due(descriptor_active))
          descriptor_active.wait_cycles++;
      end
      if (vif.dsc_valid)
        return;

      if (descriptor_active == null && descriptor_queue.size() > 0)
        if (descriptor_may_go(descriptor_queue[0]))
          descriptor_active = descriptor_queue.pop_front();
      if (descriptor_active != null && descriptor_active.hold_beat != descriptor_active.beat_index) begin
        vif.dsc_valid = 1'b1;
        vif.dsc_data = descriptor_active.beats[descriptor_active.beat_index];
      end
    endfunction

    // OUTPUT SINK AND CHECKER
    function int cursor_used();
      return (cfg_cursor > ffe_taps - 1) ? ffe_taps - 1 : cfg_cursor;
    endfunction

    // True if some channel held every sample of its next chunk a while ago.
    function bit chunk_ready_somewhere(longint now);
      burst_record b;
      int          need;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        for (int n = 0; n < output_bursts[ch].size(); n++) begin
          b = output_bursts[ch][n];
          if (b.decisions >= b.length)
            continue;
          need = b.decisions + CHUNK - 1 + cursor_used();
          if (need > b.length - 1)
            need = b.length - 1;
          if (b.sample_cycle.size() > need && b.sample_cycle[need] + 8 <= now)
            return 1'b1;
          break;
        end
      end
      return 1'b0;
    endfunction

    function void finish_burst(burst_record b);
      void'(output_bursts[b.channel].pop_front());
      b.finished = 1'b1;
      modem_live[b.modem]--;
      bursts_finished++;
    endfunction

    function void accept_aborted(burst_record b, logic [31:0] word);
      longint      sum;
      logic [31:0] expected;
      if (!overflow_allowed[b.channel])
        fail($sformatf("aborted energy word %h on channel %0d, burst %0d with %0d of %0d samples in and %0d decisions out, %0d samples outstanding",
                       word, b.channel, b.id, b.sample_cycle.size(), b.length, b.decisions,
                       outstanding[b.channel]));
      if (b.decisions % CHUNK != 0 && b.decisions != b.length)
        fail($sformatf("burst %0d aborted after %0d decisions, not at a chunk boundary",
                       b.id, b.decisions));
      // training symbols do not count
      sum = 0;
      foreach (b.received[n])
        if (n >= b.preamble_length)
          sum += word_energy(b.received[n]);
      expected = energy_word(1'b1, b.channel, sum);
      if (word !== expected)
        fail($sformatf("aborted energy word %h, expected %h after %0d decisions",
                       word, expected, b.decisions));
      else
        words_checked++;
      b.received.push_back(word);
      b.aborted = 1'b1;
      modem_known[b.modem] = 1'b0;
      outstanding[b.channel] = 0;
      bursts_aborted++;
      finish_burst(b);
    endfunction

    // Samples of a channel that software is disabling go out at full rate,
    // since the design drops them once the write has taken effect.
    function void release_channel_samples(int ch);
      for (int n = 0; n < sample_jobs[ch].size(); n++)
        sample_jobs[ch][n].aborted = 1'b1;
    endfunction

    // The bursts of a channel cleared in CHAN_EN end without further words,
    // after the chunk in progress. Their modems' words are no longer known.
    function void cut_channel_bursts(int ch);
      burst_record b;
      while (output_bursts[ch].size() > 0) begin
        b = output_bursts[ch][0];
        if (b.received.size() % CHUNK != 0)
          fail($sformatf("disabled channel %0d stopped after %0d words of burst %0d, not at a chunk end",
                         ch, b.received.size(), b.id));
        void'(output_bursts[ch].pop_front());
        modem_live[b.modem]--;
        modem_known[b.modem] = 1'b0;
        bursts_cut++;
      end
      outstanding[ch] = 0;
      if (last_word_channel == ch)
        last_word_channel = -1;
    endfunction

    function void accept_word(logic [31:0] word);
      burst_record b;
      burst_record left;
      int          ch;
      int          index;

      if ($isunknown(word)) begin
        fail($sformatf("unknown output word %h", word));
        return;
      end
      ch = word_channel(word);
      if (output_bursts[ch].size() == 0) begin
        fail($sformatf("unexpected word %h on channel %0d", word, ch));
        return;
      end
      b = output_bursts[ch][0];
      index = b.received.size();

      if (word[31] && word[30]) begin
        accept_aborted(b, word);
        last_word_channel = ch;
        return;
      end

      // Channels may only change at chunk boundaries.
      if (last_word_channel >= 0 && ch != last_word_channel) begin
        if (output_bursts[last_word_channel].size() > 0) begin
          left = output_bursts[last_word_channel][0];
          if (left.received.size() > 0 &&
              (left.received.size() >= left.length || left.received.size() % CHUNK != 0))
            fail($sformatf("channel %0d left after %0d words of burst %0d, not at a chunk end",
                           last_word_channel, left.received.size(), left.id));
        end
        if (index % CHUNK != 0 || index >= b.length)
          fail($sformatf("channel %0d resumed at word %0d of burst %0d, not at a chunk start",
                         ch, index, b.id));
      end
      last_word_channel = ch;

      if (word !== b.words[index])
        fail($sformatf("channel %0d burst %0d modem %0d word %0d of %0d: got %h expected %h",
                       ch, b.id, b.modem, index, b.length, word, b.words[index]));
      else
        words_checked++;
      b.received.push_back(word);

      if (!word[31]) begin
        if (b.decisions == 0)
          b.first_decision_cycle = cycle;
        b.last_decision_cycle = cycle;
        b.decisions++;
        decisions_total++;
        if (outstanding[ch] > 0)
          outstanding[ch]--;
        if (window_open && !window_closed)
          window_decisions++;
        if (measure_window && !window_open && decisions_total >= 1200) begin
          window_open = 1'b1;
          window_start = cycle;
        end

        if (index % CHUNK == 0 && chunk_end_seen) begin
          if (!gap_ready_dropped && gap_chunk_ready) begin
            gaps_counted++;
            if (int'(cycle - chunk_end_cycle) > gap_max)
              gap_max = int'(cycle - chunk_end_cycle);
          end
          chunk_end_seen = 1'b0;
        end
        if (index % CHUNK == CHUNK - 1 || index == b.length - 1) begin
          chunk_end_seen = 1'b1;
          chunk_end_cycle = cycle;
          gap_ready_dropped = 1'b0;
          gap_chunk_ready = chunk_ready_somewhere(cycle);
        end
      end

      if (b.received.size() == b.words.size())
        finish_burst(b);
    endfunction

    // Records the offer of a word three before a chunk end, the anchor of the ready sweep.
    function void examine_offer();
      burst_record b;
      int          ch;
      int          index;
      int          chunk_last;
      if (vif.dec_valid !== 1'b1) begin
        offer_examined = 1'b0;
        return;
      end
      if (offer_examined)
        return;
      offer_examined = 1'b1;
      if (vif.dec_data[31])
        return;
      ch = word_channel(vif.dec_data);
      if (output_bursts[ch].size() == 0)
        return;
      b = output_bursts[ch][0];
      index = b.received.size();
      chunk_last = (index / CHUNK) * CHUNK + CHUNK - 1;
      if (chunk_last > b.length - 1)
        chunk_last = b.length - 1;
      if (chunk_last - index == 3 && cycle >= drop_end) begin
        // offsets 0 to 15 from this offer, lengths 1 to 4, in turn
        drop_start = cycle + (sweep_index % 16);
        drop_end = drop_start + 1 + (sweep_index / 16) % 4;
        sweep_index++;
        sweep_anchors++;
      end
    endfunction

    function void output_step();
      bit ready;
      if (clk_view.dec_valid === 1'b1 && clk_view.dec_ready === 1'b1 && core_settled()) begin
        accept_word(clk_view.dec_data);
        offer_examined = 1'b0;
      end
      examine_offer();

      case (dec_ready_mode)
        READY_RANDOM: ready = random.below(100) < dec_ready_percent;
        READY_HOLD:   ready = 1'b0;
        READY_SWEEP:  ready = !(cycle >= drop_start && cycle < drop_end);
        default:      ready = 1'b1;
      endcase
      vif.dec_ready = ready;
      if (!ready)
        gap_ready_dropped = 1'b1;
    endfunction

    // AXI4-LITE MASTER
    function bit axi_ready_draw(bit hold);
      if (hold)
        return 1'b0;
      return random.below(100) < axi_ready_percent;
    endfunction

    function void axi_start_write();
      if (write_active != null || write_queue.size() == 0 || vif.aresetn !== 1'b1)
        return;
      write_active = write_queue.pop_front();
      aw_done = 1'b0;
      w_done = 1'b0;
      vif.s_axi_awvalid = 1'b1;
      vif.s_axi_awaddr = write_active.addr;
      vif.s_axi_wvalid = 1'b1;
      vif.s_axi_wdata = write_active.data;
      vif.s_axi_wstrb = write_active.strb;
    endfunction

    function void axi_start_read();
      if (read_active != null || read_queue.size() == 0 || vif.aresetn !== 1'b1)
        return;
      read_active = read_queue.pop_front();
      vif.s_axi_arvalid = 1'b1;
      vif.s_axi_araddr = read_active.addr;
    endfunction

    function void axi_step();
      bit handshake;
      if (axi_view.aresetn === 1'b0) begin
        axi_low_run++;
        axi_high_run = 0;
        axi_reset_seen = 1'b1;
      end else begin
        axi_low_run = 0;
        axi_high_run++;
      end

      handshake = (axi_view.awvalid && axi_view.awready === 1'b1) ||
                  (axi_view.wvalid && axi_view.wready === 1'b1) ||
                  (axi_view.arvalid && axi_view.arready === 1'b1);
      if (handshake && axi_high_run < 2)
        fail("AXI request accepted before the second edge that saw aresetn high");

      // write channel
      if (axi_view.awvalid && axi_view.awready === 1'b1) begin
        vif.s_axi_awvalid = 1'b0;
        aw_done = 1'b1;
        if (write_active != null && write_active.accept_cycle < 0)
          write_active.accept_cycle = cycle;
      end
      if (axi_view.wvalid && axi_view.wready === 1'b1) begin
        vif.s_axi_wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (axi_view.bvalid === 1'b1 && axi_view.bready && axi_high_run >= 2) begin
        if (write_active == null || !(aw_done && w_done)) begin
          fail("write response with no write in progress");
        end else begin
          write_active.resp = axi_view.bresp;
          if (axi_view.bresp !== 2'b00)
            fail($sformatf("write to %h answered %b", write_active.addr, axi_view.bresp));
          write_active.done = 1'b1;
          write_active.done_cycle = cycle;
          write_active = null;
          axi_completed++;
        end
      end

      // read channel
      if (axi_view.arvalid && axi_view.arready === 1'b1) begin
        vif.s_axi_arvalid = 1'b0;
        if (read_active != null)
          read_active.accept_cycle = cycle;
      end
      if (axi_view.rvalid === 1'b1 && axi_view.rready && axi_high_run >= 2) begin
        if (read_active == null || read_active.accept_cycle < 0) begin
          fail("read response with no read in progress");
        end else begin
          read_active.rdata = axi_view.rdata;
          read_active.resp = axi_view.rresp;
          if (axi_view.rresp !== 2'b00)
            fail($sformatf("read of %h answered %b", read_active.addr, axi_view.rresp));
          read_active.done = 1'b1;
          read_active.done_cycle = cycle;
          read_active = null;
          axi_completed++;
        end
      end

      axi_start_write();
      axi_start_read();
      vif.s_axi_bready = axi_ready_draw(bready_hold);
      vif.s_axi_rready = axi_ready_draw(rready_hold);
    endfunction

    // The master drops its transactions with the reset it gives.
    function void axi_master_drop();
      if (write_active != null) begin
        write_active.dropped = 1'b1;
        write_active.done = 1'b1;
        write_active = null;
      end
      if (read_active != null) begin
        read_active.dropped = 1'b1;
        read_active.done = 1'b1;
        read_active = null;
      end
      vif.s_axi_awvalid = 1'b0;
      vif.s_axi_wvalid = 1'b0;
      vif.s_axi_arvalid = 1'b0;
      aw_done = 1'b0;
      w_done = 1'b0;
    endfunction

    task wait_request(axi_request request);
      longint start;
      start = cycle;
      while (!request.done) begin
        next_cycle();
        if (cycle - start > 4000) begin
          fail($sformatf("AXI %s of %h not answered in 4000 cycles",
                         request.write ? "write" : "read", request.addr));
          end_run();
        end
      end
    endtask

    function axi_request queue_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      axi_request request;
      request = new();
      request.write = 1'b1;
      request.addr = addr;
      request.data = data;
      request.strb = strb;
      request.issue_cycle = cycle;
      write_queue.push_back(request);
      return request;
    endfunction

    function axi_request queue_read(logic [11:0] addr);
      axi_request request;
      request = new();
      request.addr = addr;
      request.issue_cycle = cycle;
      read_queue.push_back(request);
      return request;
    endfunction

    task axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
      axi_request request;
      request = queue_write(addr, data, strb);
      wait_request(request);
    endtask

    task axi_read(logic [11:0] addr, output logic [31:0] data);
      axi_request request;
      request = queue_read(addr);
      wait_request(request);
      data = request.rdata;
    endtask

    task check_register(logic [11:0] addr, logic [31:0] expected, string name);
      logic [31:0] value;
      axi_read(addr, value);
      register_checks++;
      if (value !== expected)
        fail($sformatf("%s (%h) reads %h, expected %h", name, addr, value, expected));
    endtask

    // CONFIGURATION
    task write_ctrl(logic [31:0] value);
      axi_write(ADDR_CTRL, value);
      note_ctrl_write(value);
    endtask

    task write_chan_en(logic [15:0] mask);
      axi_write(ADDR_CHAN_EN, {16'h0, mask});
      for (int ch = 0; ch < CHANNELS; ch++)
        if (cfg_chan_en[ch] && !mask[ch]) begin
          for (int n = 0; n < unstarted_bursts[ch].size(); n++)
            unstarted_bursts[ch][n].cut = 1'b1;
          unstarted_bursts[ch].delete();
        end
      cfg_chan_en = mask;
    endtask

    task write_preamble(bit [255:0] pattern);
      for (int r = 0; r < 8; r++)
        axi_write(ADDR_PREAMBLE0 + 12'(4 * r), pattern[32 * r +: 32]);
      cfg_preamble = pattern;
    endtask

    function bit [255:0] random_preamble();
      bit [255:0] pattern;
      for (int r = 0; r < 8; r++)
        pattern[32 * r +: 32] = random.next();
      return pattern;
    endfunction

    task read_id();
      logic [31:0] value;
      axi_read(ADDR_ID, value);
      register_checks++;
      if (value[31:8] !== 24'h464401 || value[3:0] !== ID_REVISION || value[7:4] < 4 || value[7:4] > 8)
        fail($sformatf("ID reads %h", value));
      else
        ffe_taps = value[7:4];
      id_value = value;
    endtask

    // COEFFICIENT WORDS
    function bit [319:0] reset_default_word();
      return dfe_burst_model::default_word(ffe_taps, (2 > ffe_taps - 1) ? ffe_taps - 1 : 2);
    endfunction

    function void forget_traffic();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        sample_jobs[ch].delete();
        output_bursts[ch].delete();
        unstarted_bursts[ch].delete();
        outstanding[ch] = 0;
        channel_hold[ch] = 1'b0;
        sample_cap[ch] = 150;
        channel_interval[ch] = 0.0;
        overflow_allowed[ch] = 1'b0;
      end
      descriptor_queue.delete();
      sample_active = null;
      if (descriptor_active != null) begin
        if (vif.dsc_valid) begin
          descriptor_active.burst = null;
          descriptor_active.beats = '{descriptor_active.beats[descriptor_active.beat_index]};
          descriptor_active.beat_index = 0;
        end else begin
          descriptor_active = null;
        end
      end
      next_start_order = start_order_count;
      last_word_channel = -1;
      chunk_end_seen = 1'b0;
      offer_examined = 1'b0;
    endfunction

    // Everything the core held goes back to its reset value.
    function void core_state_after_reset();
      bit [319:0] word;
      forget_traffic();
      word = reset_default_word();
      for (int m = 0; m < MODEMS; m++) begin
        modem_word[m] = word;
        modem_known[m] = 1'b1;
        modem_live[m] = 0;
      end
      cfg_cursor = 2;
      cfg_mu_train = 4;
      cfg_mu_track = 8;
      cfg_chan_en = '0;
      cfg_preamble = '0;
      expected_invalid = 0;
      expected_framing = 0;
      expected_discard = 0;
    endfunction

    // A CTRL write moves the cursor only while every channel is disabled, and
    // a new cursor puts the default word at that cursor into every modem.
    function void note_ctrl_write(logic [31:0] value, logic [3:0] strobe = 4'hF);
      bit [319:0] word;
      if (strobe[0]) begin
        if (cfg_chan_en == '0 && int'(value[2:0]) != cfg_cursor) begin
          cfg_cursor = value[2:0];
          word = dfe_burst_model::default_word(ffe_taps, cursor_used());
          for (int m = 0; m < MODEMS; m++) begin
            modem_word[m] = word;
            modem_known[m] = 1'b1;
          end
        end
        cfg_mu_train = value[7:4];
      end
      if (strobe[1])
        cfg_mu_track = value[11:8];
    endfunction

    task coef_select(int modem, int half);
      logic [12:0] value;
      value = {4'(half), 9'(modem)};
      axi_write(ADDR_COEF_ADDR, {19'h0, value});
    endtask

    task coef_read_word(int modem, output bit [319:0] word);
      logic [31:0] value;
      word = '0;
      for (int h = 0; h < 10; h++) begin
        coef_select(modem, h);
        axi_read(ADDR_COEF_DATA, value);
        word[32 * h +: 32] = value;
      end
    endtask

    task coef_write_word(int modem, bit [319:0] word);
      for (int h = 0; h < 10; h++) begin
        coef_select(modem, h);
        axi_write(ADDR_COEF_DATA, word[32 * h +: 32]);
      end
      modem_word[modem] = word;
      modem_known[modem] = 1'b1;
    endtask

    task check_coef_word(int modem, string where);
      bit [319:0] word;
      coef_read_word(modem, word);
      register_checks++;
      if (!modem_known[modem]) begin
        fail($sformatf("bench: %s reads modem %0d whose word is unknown", where, modem));
      end else if (word !== modem_word[modem]) begin
        fail($sformatf("%s: modem %0d word reads %h, expected %h", where, modem, word,
                       modem_word[modem]));
      end
    endtask

    // BURST PLANNING
    function void load_channel();
      $readmemh("tests/cases/multipath_channel.memh", channel_memory);
      for (int d = 0; d < CHANNEL_TAPS; d++) begin
        channel_tap_i[d] = int'($signed(channel_memory[2 * d]));
        channel_tap_q[d] = int'($signed(channel_memory[2 * d + 1]));
      end
      if ($isunknown(channel_memory[2]) || channel_tap_i[1] < 512 || channel_tap_i[1] > 1024)
        fail("multipath channel not read from tests/cases/multipath_channel.memh");
    endfunction

    function burst_record new_burst(int kind, int channel, int modem, int modulation,
                                              int length, int preamble_length, bit default_taps);
      burst_record b;
      b = new();
      b.id = burst_count++;
      b.kind = kind;
      b.channel = channel;
      b.modem = modem;
      b.modulation = modulation;
      b.length = length;
      b.preamble_length = preamble_length;
      b.default_taps = default_taps;
      b.sample_total = length;
      b.beat_second = second_beat(length);
      if (kind == SAMPLES_ALONE)
        b.mark_index = -1;
      else
        give_number(b);
      return b;
    endfunction

    function void give_number(burst_record b);
      b.number = channel_number[b.channel];
      b.mark_number = b.number;
      b.mark_index = 0;
      channel_number[b.channel] = (channel_number[b.channel] + 1) % 8;
      b.beat_first = first_beat(b.modem, b.channel, b.modulation, b.preamble_length, b.default_taps,
                                b.number);
    endfunction

    function int preamble_code(int modulation, int k, bit quadrature);
      bit negative;
      negative = cfg_preamble[2 * (k % 128) + int'(quadrature)];
      return negative ? lowest_code(modulation) : 7 - lowest_code(modulation);
    endfunction

    // Transmitted symbols: the preamble's corners, then random points.
    function void make_symbols(burst_record b, int tail_code = -1);
      int modulation;
      int low;
      modulation = (b.modulation > 2) ? 2 : b.modulation;
      low = lowest_code(modulation);
      b.symbol_code_i.delete();
      b.symbol_code_q.delete();
      for (int k = 0; k < b.length; k++) begin
        if (k < b.preamble_length && b.preamble_length <= 128) begin
          b.symbol_code_i.push_back(preamble_code(modulation, k, 1'b0));
          b.symbol_code_q.push_back(preamble_code(modulation, k, 1'b1));
        end else if (tail_code >= 0 && k >= b.length - 4) begin
          b.symbol_code_i.push_back(saturate(tail_code, low, 7 - low));
          b.symbol_code_q.push_back(saturate(tail_code, low, 7 - low));
        end else begin
          b.symbol_code_i.push_back(random.range(low, 7 - low));
          b.symbol_code_q.push_back(random.range(low, 7 - low));
        end
      end
    endfunction

    // Samples: the symbols through the multipath channel, plus noise, on the 10-bit grid.
    function void transmit(burst_record b);
      int     modulation;
      longint sum_i;
      longint sum_q;
      int     level_i;
      int     level_q;
      int     m;
      modulation = (b.modulation > 2) ? 2 : b.modulation;
      b.sample_i.delete();
      b.sample_q.delete();
      for (int n = 0; n < b.length; n++) begin
        sum_i = 0;
        sum_q = 0;
        for (int d = 0; d < CHANNEL_TAPS; d++) begin
          m = n - (d - 1);
          if (m < 0 || m >= b.length)
            continue;
          level_i = code_level(modulation, b.symbol_code_i[m]);
          level_q = code_level(modulation, b.symbol_code_q[m]);
          sum_i += channel_tap_i[d] * level_i - channel_tap_q[d] * level_q;
          sum_q += channel_tap_i[d] * level_q + channel_tap_q[d] * level_i;
        end
        b.sample_i.push_back(saturate(round_half_away(sum_i) +
                                      random.range(-noise_amplitude, noise_amplitude), -512, 511));
        b.sample_q.push_back(saturate(round_half_away(sum_q) +
                                      random.range(-noise_amplitude, noise_amplitude), -512, 511));
      end
    endfunction

    function void random_samples(burst_record b);
      b.sample_i.delete();
      b.sample_q.delete();
      for (int n = 0; n < b.length; n++) begin
        b.sample_i.push_back(random.range(-300, 300));
        b.sample_q.push_back(random.range(-300, 300));
      end
    endfunction

    // Expected words from the reference model, from the word the modem holds now.
    function void expect_burst(burst_record b);
      dfe_burst_model model;
      if (!modem_known[b.modem] && !b.default_taps)
        fail($sformatf("bench: burst %0d planned on modem %0d whose word is unknown", b.id, b.modem));
      b.start_word = modem_word[b.modem];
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
      foreach (b.sample_i[n]) begin
        model.sample_i.push_back(b.sample_i[n]);
        model.sample_q.push_back(b.sample_q[n]);
      end
      model.run();
      b.words = model.words;
      b.end_word = model.end_word;
      if (b.words.size() != b.length + 1)
        fail($sformatf("bench: model gave %0d words for a burst of %0d", b.words.size(), b.length));
      modem_word[b.modem] = b.end_word;
      modem_known[b.modem] = 1'b1;
    endfunction

    function descriptor_item queue_descriptor(burst_record b);
      descriptor_item item;
      item = new();
      item.beats.push_back(b.beat_first);
      item.beats.push_back(b.beat_second);
      item.burst = b;
      if (b.hold_second_beat)
        item.hold_beat = 1;
      if (sample_active != null && sample_active.kind == SAMPLES_ALONE && sample_active.channel == b.channel &&
          !sample_active.descriptor_passes)
        item.samples_first.push_back(sample_active);
      for (int n = 0; n < sample_jobs[b.channel].size(); n++)
        if (sample_jobs[b.channel][n].kind == SAMPLES_ALONE && !sample_jobs[b.channel][n].descriptor_passes)
          item.samples_first.push_back(sample_jobs[b.channel][n]);
      descriptor_queue.push_back(item);
      return item;
    endfunction

    function void queue_raw_beats(logic [31:0] first, int count, logic [31:0] second = '0);
      descriptor_item item;
      item = new();
      item.beats.push_back(first);
      if (count > 1)
        item.beats.push_back(second);
      descriptor_queue.push_back(item);
    endfunction

    function void queue_burst(burst_record b);
      if (b.length > 0 && b.sample_total > 0) begin
        b.start_order = start_order_count++;
        sample_jobs[b.channel].push_back(b);
      end
      void'(queue_descriptor(b));
      if (b.kind == BURST_VALID) begin
        output_bursts[b.channel].push_back(b);
        modem_live[b.modem]++;
      end else if (b.kind == BURST_INVALID) begin
        expected_invalid++;
        expected_discard += b.sample_total;
      end else if (b.kind == BURST_UNSTARTED) begin
        unstarted_bursts[b.channel].push_back(b);
        expected_discard += b.sample_total;
      end
    endfunction

    function burst_record plan_burst(int channel, int modem, int modulation, int length,
                                               int preamble_length, bit default_taps,
                                               int tail_code = -1);
      burst_record b;
      b = new_burst(BURST_VALID, channel, modem, modulation, length, preamble_length, default_taps);
      make_symbols(b, tail_code);
      transmit(b);
      expect_burst(b);
      queue_burst(b);
      return b;
    endfunction

    // Draws the modulation and then the preamble length, in that order, so the
    // stimulus does not depend on the order in which arguments are evaluated.
    function burst_record plan_random_burst(int channel, int modem, int length, int preamble_low,
                                            int preamble_high, bit default_taps);
      int modulation;
      int preamble_length;
      modulation = random.below(3);
      preamble_length = random.range(preamble_low, preamble_high);
      return plan_burst(channel, modem, modulation, length, preamble_length, default_taps);
    endfunction

    function burst_record plan_other(int kind, int channel, int modem, int modulation,
                                               int length, int preamble_length);
      burst_record b;
      b = new_burst(kind, channel, modem, modulation, length, preamble_length, 1'b0);
      random_samples(b);
      queue_burst(b);
      return b;
    endfunction

    function burst_record queue_samples_alone(int channel, int count);
      burst_record b;
      b = new_burst(SAMPLES_ALONE, channel, 0, 0, count, 0, 1'b0);
      random_samples(b);
      sample_jobs[channel].push_back(b);
      if (cfg_chan_en[channel])
        expected_discard += count;
      return b;
    endfunction

    // A burst whose first beat is dropped by the first beat that follows it.
    // Its marked samples wait for the next descriptor and are all discarded.
    function burst_record queue_lost_burst(int channel, int modem, int length);
      burst_record b;
      b = new_burst(SAMPLES_ALONE, channel, modem, 0, length, 0, 1'b0);
      give_number(b);
      random_samples(b);
      b.descriptor_passes = 1'b1;
      queue_raw_beats(b.beat_first, 1);
      expected_framing++;
      sample_jobs[channel].push_back(b);
      if (cfg_chan_en[channel])
        expected_discard += length;
      return b;
    endfunction

    // A descriptor whose burst never finds its marked sample, valid or with
    // modulation 3. Its samples are discarded, and it stays owed until the
    // next burst's mark drops it or the channel is cleared. A sample count
    // below the length sends only the first samples, none for 0.
    function burst_record plan_unstarted(int channel, int modem, int length, int mark_index,
                                         int number_offset, bit invalid = 1'b0,
                                         int samples = -1);
      burst_record b;
      b = new_burst(invalid ? BURST_INVALID : BURST_UNSTARTED, channel, modem, invalid ? 3 : 1,
                    length, 0, 1'b1);
      b.mark_index = mark_index;
      b.mark_number = (b.number + number_offset) % 8;
      if (samples >= 0)
        b.sample_total = samples;
      random_samples(b);
      queue_burst(b);
      return b;
    endfunction

    // Marked samples with a number of no queued burst, sent after the given
    // burst's descriptor and ahead of its samples.
    function burst_record queue_stray_mark(burst_record target, int number, int count);
      burst_record b;
      int          index;
      b = new_burst(SAMPLES_ALONE, target.channel, 0, 0, count, 0, 1'b0);
      random_samples(b);
      b.mark_index = 0;
      b.mark_number = number;
      b.descriptor_passes = 1'b1;
      b.hold_index = 0;
      b.hold_until = target;
      index = sample_jobs[target.channel].size();
      for (int n = sample_jobs[target.channel].size() - 1; n >= 0; n--)
        if (sample_jobs[target.channel][n] == target)
          index = n;
      sample_jobs[target.channel].insert(index, b);
      if (cfg_chan_en[target.channel])
        expected_discard += count;
      return b;
    endfunction

    function burst_record copy_burst(burst_record source);
      burst_record b;
      b = new_burst(source.kind, source.channel, source.modem, source.modulation, source.length,
                    source.preamble_length, source.default_taps);
      b.symbol_code_i = source.symbol_code_i;
      b.symbol_code_q = source.symbol_code_q;
      b.sample_i = source.sample_i;
      b.sample_q = source.sample_q;
      return b;
    endfunction

    // WAITING
    function bit traffic_done();
      if (sample_active != null || vif.smp_valid || descriptor_active != null ||
          descriptor_queue.size() > 0)
        return 1'b0;
      for (int ch = 0; ch < CHANNELS; ch++)
        if (sample_jobs[ch].size() > 0 || output_bursts[ch].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    task report_waiting();
      burst_record b;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (output_bursts[ch].size() > 0) begin
          b = output_bursts[ch][0];
          $display("  channel %0d: burst %0d modem %0d has %0d of %0d words, %0d of %0d samples sent, descriptor %0s",
                   ch, b.id, b.modem, b.received.size(), b.words.size(), b.samples_sent, b.length,
                   b.descriptor_sent ? "sent" : "not sent");
        end
        if (sample_jobs[ch].size() > 0)
          $display("  channel %0d: %0d sample jobs left", ch, sample_jobs[ch].size());
      end
      $display("  descriptors queued %0d, start order %0d of %0d", descriptor_queue.size(),
               next_start_order, start_order_count);
      if (descriptor_active != null)
        $display("  descriptor beat %h on offer for %0d cycles, dsc_ready %b", vif.dsc_data,
                 descriptor_active.wait_cycles, vif.dsc_ready);
    endtask

    task wait_idle(int limit);
      longint start;
      start = cycle;
      while (!traffic_done()) begin
        next_cycle();
        if (cycle - start > limit) begin
          fail($sformatf("traffic not finished after %0d cycles", limit));
          report_waiting();
          end_run();
        end
      end
      wait_cycles(40);
    endtask

    task wait_decisions(longint count, int limit);
      longint start;
      start = cycle;
      while (decisions_total < count) begin
        next_cycle();
        if (cycle - start > limit) begin
          fail($sformatf("%0d decisions not reached after %0d cycles", count, limit));
          report_waiting();
          end_run();
        end
      end
    endtask

    task wait_descriptors_sent(int limit);
      longint start;
      start = cycle;
      while (descriptor_queue.size() > 0 || descriptor_active != null) begin
        next_cycle();
        if (cycle - start > limit) begin
          fail($sformatf("descriptors not sent after %0d cycles", limit));
          end_run();
        end
      end
    endtask

    task check_counters(string where);
      check_register(ADDR_CNT_INVALID, expected_invalid, {where, " CNT_INVALID"});
      check_register(ADDR_CNT_FRAMING, expected_framing, {where, " CNT_FRAMING"});
      check_register(ADDR_CNT_DISCARD, expected_discard, {where, " CNT_DISCARD"});
    endtask

    // RESETS
    // Asserts rst_n for the given edges; the caller decides what to present meanwhile.
    task core_reset_assert();
      vif.rst_n = 1'b0;
    endtask

    task core_reset_release();
      vif.rst_n = 1'b1;
    endtask

    task wait_core_ready(int limit);
      longint start;
      start = cycle;
      while (core_phase != CORE_RUN) begin
        next_cycle();
        if (cycle - start > limit) begin
          fail($sformatf("dsc_ready not up %0d cycles after the core reset", limit));
          end_run();
        end
      end
    endtask

    task check_reset_timing(string where);
      $display("%s: smp_ready up %0d edges after rst_n was seen high, dsc_ready %0d cycles after the core left reset",
               where, smp_ready_rise, dsc_ready_rise - 2);
      if (smp_ready_rise < 2 || smp_ready_rise > 3)
        fail($sformatf("%s: smp_ready rose %0d edges after rst_n was seen high, expected 2 or 3",
                       where, smp_ready_rise));
      if (dsc_ready_rise - 2 < INIT_CYCLES || dsc_ready_rise - 2 > INIT_CYCLES + 8)
        fail($sformatf("%s: dsc_ready rose %0d cycles after the core left reset, expected %0d to %0d",
                       where, dsc_ready_rise - 2, INIT_CYCLES, INIT_CYCLES + 8));
      register_checks++;
    endtask

    task power_on_reset();
      vif.rst_n = 1'b0;
      vif.aresetn = 1'b0;
      wait_cycles(12);
      next_aclk_cycle();
      vif.rst_n = 1'b1;
      vif.aresetn = 1'b1;
      axi_completed = 0;
      core_state_after_reset();
      wait_core_ready(2000);
      check_reset_timing("power-on reset");
      read_id();
      core_state_after_reset();
    endtask

    // END OF RUN
    task end_run();
      finished = 1'b1;
      if (errors == 0) begin
        $display("checked %0d words (%0d decisions, %0d bursts, %0d aborted, %0d cut), %0d register reads, %0d independent symbol checks",
                 words_checked, decisions_total, bursts_finished, bursts_aborted, bursts_cut, register_checks,
                 independent_checks);
        $display("BENCH PASS");
        $finish;
        forever
          @(posedge vif.clk);
      end
      $display("%0d errors", errors);
      $display("BENCH FAIL %s: %s", test_name, first_failure);
      $fatal(1, "bench failed");
    endtask

    task require(bit condition, string what);
      if (!condition)
        fail($sformatf("run checked too little: %s", what));
    endtask

  endclass

endpackage
