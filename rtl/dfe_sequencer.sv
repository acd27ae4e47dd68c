// Descriptor intake, channel contexts, chunk scheduling and the channel switch sequence.
module dfe_sequencer
  import dfe_pkg::*;
#(
  parameter int FFE_TAPS = 6
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         rst_n,        // reset port, read by the checks only
  input  logic         scan_en,

  input  logic         dsc_valid,
  output logic         dsc_ready,
  input  logic [31:0]  dsc_data,

  input  logic         arrival_valid,
  input  logic [3:0]   arrival_channel,
  input  logic         arrival_first,
  input  logic [2:0]   arrival_burst,
  output logic         arrival_store,
  input  logic [15:0]  channel_full,
  input  logic [15:0]  write_pending,  // samples held or queued
  input  logic [15:0]  write_queued,
  output logic [15:0]  flush_request,  // next chunk reads the held sample
  output logic         empty_request,
  output logic [3:0]   empty_channel,

  input  logic         feed_idle,
  input  logic         feed_ending,
  output logic         feed_start,
  output logic [3:0]   feed_channel,
  output logic [2:0]   feed_back,
  output logic [2:0]   feed_lead,
  output logic [6:0]   feed_stored,
  output logic [2:0]   feed_trail,
  output logic [6:0]   feed_advance,
  output logic [6:0]   feed_release,
  input  logic [3:0]   buffer_count,
  output logic         buffer_pop,

  input  logic [2:0]   ctrl_cursor,
  input  logic [3:0]   mu_train,
  input  logic [3:0]   mu_track,
  input  logic [15:0]  chan_enable,
  input  logic [255:0] preamble,
  input  logic         init_busy,
  output logic         sequencer_idle,
  output logic [15:0]  overflow_event,
  output logic [15:0]  length_event,
  output logic         invalid_event,
  output logic         framing_event,
  output logic         drop_event,
  output logic         discard_event,

  input  logic         advance,
  output logic         f1_shift,
  output logic         f1_main,
  output symbol_tag_t  f1_tag,
  output logic         sw_write_back,
  output logic [8:0]   sw_write_modem,
  output logic         sw_read,
  output logic [8:0]   sw_read_modem,
  output logic         sw_load,
  output logic         sw_load_default,
  output logic         sw_first_chunk,
  output logic [2:0]   cursor,
  output logic [1:0]   chunk_modulation,
  output logic         coef_allow,

  output logic         abort_request,
  output logic [3:0]   abort_channel,
  output logic         abort_started,
  input  logic         abort_done
);

  localparam int PRIMING = FFE_TAPS - 1;
  localparam logic [2:0] LAST_TAP = 3'(FFE_TAPS - 1);
  localparam logic [2:0] START_GAP = 3'(7 - PRIMING);   // advancing edges after the last main shift before priming

  // CURSOR
  logic [2:0] cursor_clamped;

  assign cursor_clamped = (ctrl_cursor > LAST_TAP) ? LAST_TAP : ctrl_cursor;

  // CONTEXT STATE
  // Each channel holds its current burst and the pending burst behind it in
  // two fixed register sets. When the current burst ends, the pending one
  // moves into the current set. A burst is good when its descriptor passed
  // the checks; bad bursts only claim samples. A burst claims nothing until
  // its marked first sample has started it.
  logic [15:0]        current_exists;
  logic [15:0]        current_good;
  logic [15:0][2:0]   current_number;
  logic [15:0]        current_started;
  logic [15:0][8:0]   current_modem;
  logic [15:0][1:0]   current_modulation;
  logic [15:0][7:0]   current_preamble;
  logic [15:0]        current_default;
  logic [15:0][15:0]  current_owed_count;   // samples still to claim
  logic [15:0][7:0]   current_available;    // claimed samples from the next chunk's start on
  logic [15:0][5:0]   current_wait;         // earlier good bursts of the modem on other channels not yet ended
  logic [15:0]        current_waiting;
  logic [15:0]        pending_exists;
  logic [15:0]        pending_good;
  logic [15:0][2:0]   pending_number;
  logic [15:0]        pending_started;
  logic [15:0][8:0]   pending_modem;
  logic [15:0][1:0]   pending_modulation;
  logic [15:0][7:0]   pending_preamble;
  logic [15:0]        pending_default;
  logic [15:0][15:0]  pending_owed_count;
  logic [15:0][7:0]   pending_available;
  logic [15:0][5:0]   pending_wait;
  logic [15:0]        pending_waiting;
  logic [15:0][1:0]   chunk_count;          // chunks issued, saturating at 2

  // Both sets side by side, current first, for the modem searches
  logic [15:0][1:0]       slot_exists;
  logic [15:0][1:0]       slot_good;
  logic [15:0][1:0][8:0]  slot_modem;
  logic [15:0][1:0]       slot_owing;
  logic [15:0][1:0]       slot_gone;        // passed by a cleanup step

  for (genvar ch = 0; ch < 16; ch++) begin : g_sets
    assign current_waiting[ch] = (current_wait[ch] != 6'd0);
    assign pending_waiting[ch] = (pending_wait[ch] != 6'd0);
    assign slot_exists[ch] = {pending_exists[ch], current_exists[ch]};
    assign slot_good[ch] = {pending_good[ch], current_good[ch]};
    assign slot_modem[ch] = {pending_modem[ch], current_modem[ch]};
  end

  logic [15:0] close_flag;    // the channel's bursts end once no chunk of it is in flight
  logic [15:0] close_words;   // they end with aborted energy words
  logic [15:0] enabled;

  assign enabled = chan_enable & ~close_flag;

  // DESCRIPTOR BOUNDARY
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        dsc_ready_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
      beat_data <= 32'd0;
    end else begin
      beat_valid <= dsc_valid & dsc_ready_q;
      if (dsc_valid & dsc_ready_q) begin
        beat_data <= dsc_data;
      end
    end
  end

  // DESCRIPTOR FRAMING
  logic        first_valid;
  logic [23:0] first_data;    // bits 30:7 of the first beat
  logic [2:0]  first_burst;
  logic        beat_complete;
  logic        form;
  logic        first_clk;
  logic        first_data_clk;

  logic        head_valid;
  logic        head_good;
  logic [2:0]  head_number;
  logic        head_started;
  logic [8:0]  head_modem;
  logic [3:0]  head_channel;
  logic [1:0]  head_modulation;
  logic [7:0]  head_preamble;
  logic        head_default;
  logic [15:0] head_owed_count;
  logic [7:0]  head_available;
  logic [5:0]  head_wait;
  logic        head_gone;
  logic        head_leaves;

  assign beat_complete = beat_valid & ~beat_data[31] & first_valid;
  assign form = beat_complete;
  assign framing_event = beat_valid & (beat_data[31] ? first_valid : ~first_valid);

  dfe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (beat_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (core_reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= beat_data[31];
    end
  end

  dfe_clock_gate u_first_data_gate (
    .clk         (clk),
    .enable      ((beat_valid & beat_data[31]) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (first_data_clk)
  );

  always_ff @(posedge first_data_clk) begin
    if (core_reset) begin
      first_data <= 24'd0;
      first_burst <= 3'd0;
    end else begin
      first_data <= beat_data[30:7];
      first_burst <= beat_data[2:0];
    end
  end

  // DESCRIPTOR CHECKS
  logic [2:0]  new_number;
  logic [8:0]  new_modem;
  logic [3:0]  new_channel;
  logic [1:0]  new_modulation;
  logic [7:0]  new_preamble;
  logic        new_default;
  logic [15:0] new_length;
  logic        new_conflict;
  logic        new_good;

  logic        live_valid;
  logic [3:0]  live_channel;
  logic [8:0]  live_modem;
  logic        live_last;
  logic        next_valid;
  logic [3:0]  next_channel;
  logic [8:0]  next_modem;
  logic        next_last;
  logic        write_back_pending;
  logic [3:0]  write_back_channel;
  logic [8:0]  write_back_modem;
  logic        write_back_last;

  logic        cleanup_active;
  logic [3:0]  cleanup_channel;
  logic        cleanup_end;          // a good burst left at an earlier cleanup step
  logic [3:0]  cleanup_end_channel;
  logic [8:0]  cleanup_end_modem;
  logic        cleanup_end_held;
  logic        write_back_end;       // a good burst's last write-back
  logic        end_valid;
  logic [3:0]  end_channel;
  logic [8:0]  end_modem;
  logic [36:0] counted;
  logic [5:0]  new_wait;

  assign new_number = first_burst;
  assign new_modem = first_data[23:15];
  assign new_channel = first_data[14:11];
  assign new_modulation = first_data[10:9];
  assign new_preamble = first_data[8:1];
  assign new_default = first_data[0];
  assign new_length = beat_data[15:0];

  // MODEM ORDER
  // A modem is taken while a good burst of another enabled channel that uses
  // its word is still owed samples. Otherwise the new burst counts the good
  // bursts of its modem on other channels that have not ended: those in a
  // slot or the head, last chunks issued and not yet written back, and a
  // cleanup end held back. A burst that ends in this cycle is not counted.
  always_comb begin
    new_conflict = 1'b0;
    counted = 37'd0;
    for (int ch = 0; ch < 16; ch++) begin
      for (int s = 0; s < 2; s++) begin
        if ((4'(ch) != new_channel) & slot_exists[ch][s] & slot_good[ch][s] & (slot_modem[ch][s] == new_modem)) begin
          new_conflict = new_conflict | (enabled[ch] & slot_owing[ch][s]);
          counted[2 * ch + s] = ~slot_gone[ch][s];
        end
      end
    end
    if (head_valid & head_good & (head_channel != new_channel) & (head_modem == new_modem)) begin
      new_conflict = new_conflict | (enabled[head_channel] & (head_owed_count != 16'd0));
      counted[32] = ~head_gone;
    end
    counted[33] = next_valid & next_last & (next_channel != new_channel) & (next_modem == new_modem);
    counted[34] = live_valid & live_last & (live_channel != new_channel) & (live_modem == new_modem);
    counted[35] = write_back_pending & write_back_last & ~write_back_end
                & (write_back_channel != new_channel) & (write_back_modem == new_modem);
    counted[36] = cleanup_end_held & (cleanup_end_channel != new_channel) & (cleanup_end_modem == new_modem);
  end

  // Count as a tree of adders
  logic [17:0][1:0] count_pairs;
  logic [8:0][2:0]  count_fours;
  logic [4:0][3:0]  count_eights;

  always_comb begin
    for (int n = 0; n < 18; n++) begin
      count_pairs[n] = {1'b0, counted[2 * n]} + {1'b0, counted[2 * n + 1]};
    end
    for (int n = 0; n < 9; n++) begin
      count_fours[n] = {1'b0, count_pairs[2 * n]} + {1'b0, count_pairs[2 * n + 1]};
    end
    for (int n = 0; n < 4; n++) begin
      count_eights[n] = {1'b0, count_fours[2 * n]} + {1'b0, count_fours[2 * n + 1]};
    end
    count_eights[4] = {1'b0, count_fours[8]} + {3'd0, counted[36]};
    new_wait = ({2'd0, count_eights[0]} + {2'd0, count_eights[1]})
             + ({2'd0, count_eights[2]} + {2'd0, count_eights[3]})
             + {2'd0, count_eights[4]};
  end

  assign new_good = (new_modulation != 2'd3)
                  & (new_length != 16'd0)
                  & (new_preamble <= 8'd128)
                  & ({8'd0, new_preamble} <= new_length)
                  & ~new_conflict;

  assign invalid_event = form & enabled[new_channel] & ~new_good;

  // INSTALL
  // A descriptor goes straight into a free burst slot of its channel, or else
  // waits in the head register. Once the bursts ahead of it have all of their
  // samples, the head already claims its channel's samples.
  logic        direct_install;
  logic        head_load;
  logic        head_install;
  logic        head_clear;
  logic        claim_head;
  logic        overflow;
  logic        head_clk;
  logic        head_data_clk;
  logic        install_valid;
  logic [3:0]  install_channel;
  logic        install_good;
  logic [2:0]  install_number;
  logic        install_started;
  logic [8:0]  install_modem;
  logic [1:0]  install_modulation;
  logic [7:0]  install_preamble;
  logic        install_default;
  logic [15:0] install_owed;
  logic [7:0]  install_available;
  logic [5:0]  install_wait;
  logic        head_ended;

  assign direct_install = form & enabled[new_channel]
                        & (~current_exists[new_channel] | ~pending_exists[new_channel]);
  assign head_load = form & enabled[new_channel] & ~direct_install;
  assign head_install = head_valid & ~close_flag[head_channel]
                      & (~current_exists[head_channel] | ~pending_exists[head_channel]);
  assign head_leaves = head_install | head_clear;

  assign install_valid = direct_install | head_install;
  assign install_channel = direct_install ? new_channel : head_channel;
  assign install_good = direct_install ? new_good : head_good;
  assign install_number = direct_install ? new_number : head_number;
  assign install_started = ~direct_install & (head_started | claim_head);
  assign install_modem = direct_install ? new_modem : head_modem;
  assign install_modulation = direct_install ? new_modulation : head_modulation;
  assign install_preamble = direct_install ? new_preamble : head_preamble;
  assign install_default = direct_install ? new_default : head_default;
  assign install_owed = direct_install ? new_length : head_owed_count - {15'd0, claim_head & ~overflow};
  assign install_available = direct_install ? 8'd0 : head_available + {7'd0, claim_head & ~overflow};
  assign install_wait = direct_install ? new_wait : head_wait - {5'd0, head_ended};

  // An earlier burst of the head's modem ends in this cycle
  assign head_ended = head_valid & head_good & end_valid & (end_channel != head_channel) & (end_modem == head_modem);

  dfe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | claim_head | head_leaves | head_ended | core_reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      head_started <= 1'b0;
      head_owed_count <= 16'd0;
      head_available <= 8'd0;
      head_wait <= 6'd0;
    end else if (head_load) begin
      head_valid <= 1'b1;
      head_started <= 1'b0;
      head_owed_count <= new_length;
      head_available <= 8'd0;
      head_wait <= new_wait;
    end else if (head_leaves) begin
      head_valid <= 1'b0;
    end else begin
      if (claim_head) begin
        head_started <= 1'b1;
        head_owed_count <= head_owed_count - 16'd1;
        head_available <= head_available + 8'd1;
      end
      head_wait <= head_wait - {5'd0, head_ended};
    end
  end

  dfe_clock_gate u_head_data_gate (
    .clk         (clk),
    .enable      (head_load | core_reset),
    .test_enable (scan_en),
    .gated_clk   (head_data_clk)
  );

  always_ff @(posedge head_data_clk) begin
    if (core_reset) begin
      head_good <= 1'b0;
      head_number <= 3'd0;
      head_modem <= 9'd0;
      head_channel <= 4'd0;
      head_modulation <= 2'd0;
      head_preamble <= 8'd0;
      head_default <= 1'b0;
    end else begin
      head_good <= new_good;
      head_number <= new_number;
      head_modem <= new_modem;
      head_channel <= new_channel;
      head_modulation <= new_modulation;
      head_preamble <= new_preamble;
      head_default <= new_default;
    end
  end

  // DESCRIPTOR READY
  // Ready is registered and falls while a descriptor waits in the head. A
  // descriptor is then never complete while the head is taken, so its burst
  // sees every sample that arrives after its second beat.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dsc_ready_q <= 1'b0;
    end else begin
      dsc_ready_q <= ~init_busy & ~head_load & ~(head_valid & ~head_leaves);
    end
  end

  assign dsc_ready = dsc_ready_q;

  // SAMPLE CLAIMS
  // A sample goes to the oldest burst of its channel that is still owed
  // samples. That burst takes it once started, or when the sample carries
  // its mark; a mark inside a started burst is a length error. A mark with
  // the number of the channel's next burst drops an unstarted target and
  // starts that burst instead, unless the target is good and still waits for
  // an earlier burst of its modem.
  // A dropped good burst sends no end to the modem counts. Its own count is
  // zero, and a later descriptor of its modem on another channel is invalid
  // while the burst is owed samples, so no count can include it.
  logic        arrival_enabled;
  logic        target_current;
  logic        target_pending;
  logic        target_head;
  logic        target_any;
  logic        target_good;
  logic        target_started;
  logic        target_waiting;
  logic [2:0]  target_number;
  logic        head_here;
  logic        behind_pending;   // the next burst is in the pending slot, else in the head
  logic        behind_any;
  logic        behind_good;
  logic        behind_started;
  logic [2:0]  behind_number;
  logic        take;
  logic        drop;
  logic        drop_current;
  logic        drop_pending;
  logic        claim;
  logic        claim_good;
  logic        length_error;
  logic        claim_current;
  logic        claim_pending;
  logic [15:0] current_owed;
  logic [15:0] pending_owed;
  logic        head_owed;

  for (genvar ch = 0; ch < 16; ch++) begin : g_owed
    assign current_owed[ch] = current_exists[ch] & (current_owed_count[ch] != 16'd0);
    assign pending_owed[ch] = pending_exists[ch] & (pending_owed_count[ch] != 16'd0);
    assign slot_owing[ch] = {pending_owed[ch], current_owed[ch]};
  end

  assign head_owed = head_valid & (head_owed_count != 16'd0);
  assign arrival_enabled = arrival_valid & enabled[arrival_channel];
  assign target_current = current_owed[arrival_channel];
  assign target_pending = ~current_owed[arrival_channel] & pending_owed[arrival_channel];
  assign head_here = head_owed & (head_channel == arrival_channel);
  assign target_head = ~current_owed[arrival_channel] & ~pending_owed[arrival_channel] & head_here;
  assign target_any = target_current | target_pending | target_head;

  always_comb begin
    if (target_current) begin
      target_good = current_good[arrival_channel];
      target_started = current_started[arrival_channel];
      target_waiting = current_waiting[arrival_channel];
      target_number = current_number[arrival_channel];
    end else if (target_pending) begin
      target_good = pending_good[arrival_channel];
      target_started = pending_started[arrival_channel];
      target_waiting = pending_waiting[arrival_channel];
      target_number = pending_number[arrival_channel];
    end else begin
      target_good = head_good;
      target_started = head_started;
      target_waiting = (head_wait != 6'd0);
      target_number = head_number;
    end
  end

  // Next burst
  // While the pending slot is empty the head is the next burst of a current
  // target. The head installs in that cycle and is taken as the next burst
  // all the same, so that a drop does not depend on when the slot was freed.
  assign behind_pending = target_current & pending_exists[arrival_channel];
  assign behind_any = (target_current & (pending_owed[arrival_channel] | (~pending_exists[arrival_channel] & head_here)))
                    | (target_pending & head_here);
  assign behind_good = behind_pending ? pending_good[arrival_channel] : head_good;
  assign behind_started = behind_pending ? pending_started[arrival_channel] : head_started;
  assign behind_number = behind_pending ? pending_number[arrival_channel] : head_number;

  assign take = arrival_enabled & target_any
              & (target_started ? ~arrival_first : (arrival_first & (arrival_burst == target_number)));
  assign drop = arrival_enabled & arrival_first & target_any & ~target_started & ~(target_good & target_waiting)
              & (arrival_burst != target_number) & behind_any & (arrival_burst == behind_number);
  assign length_error = arrival_enabled & target_any & target_started & arrival_first;
  assign drop_current = drop & target_current;
  assign drop_pending = drop & target_pending;
  assign claim = take | drop;
  assign claim_good = drop ? behind_good : target_good;
  assign claim_current = take & target_current;
  assign claim_pending = (take & target_pending) | (drop & behind_pending);
  assign claim_head = (take & target_head) | (drop & ~behind_pending);

  assign overflow = claim & claim_good & channel_full[arrival_channel];
  assign arrival_store = claim & claim_good & ~channel_full[arrival_channel];
  assign discard_event = arrival_enabled & ~(claim & claim_good) & ~length_error;
  assign drop_event = drop;

  always_comb begin
    overflow_event = 16'd0;
    overflow_event[arrival_channel] = overflow;
    length_event = 16'd0;
    length_event[arrival_channel] = length_error;
  end

  // CHUNK READINESS
  // A chunk may start once every sample it reads is in the SRAM. The
  // samples that are not are a channel's latest stored ones: one held
  // sample, or up to five while the channel has queued writes, so a chunk
  // with eight stored samples behind its last one is ready. Once the current
  // burst has all of its samples, eight stored by the valid burst behind it
  // serve as well, in the pending set or in the head register behind a
  // pending burst that owes none. With no queued write a held sample is the
  // latest stored one, and the chunk reads it only when the chunk has
  // exactly its samples, or when its burst has all of its samples and
  // nothing is stored behind it. Only then is the held sample flushed. An
  // invalid burst's claims store nothing, so they never take it.
  logic [15:0] chunk_ready;
  logic [15:0] in_flight;
  logic        select;
  logic        load_next;
  logic        start_now;
  logic [3:0]  select_channel;
  logic [7:0]  need;
  logic [7:0]  need_margin;

  assign need = 8'd64 + {5'd0, cursor_clamped};
  assign need_margin = 8'd72 + {5'd0, cursor_clamped};

  // Eight samples or more stored in the head register's burst, which may
  // claim behind a pending burst that owes none
  logic head_many;

  assign head_many = (head_available[7:3] != 5'd0);

  for (genvar ch = 0; ch < 16; ch++) begin : g_ready
    logic base;
    logic enough;
    logic exact;
    logic enough_margin;
    logic pending_behind;
    logic head_behind;
    logic behind_margin;
    logic behind_held;

    assign enough = (current_available[ch] >= need);
    assign exact = (current_available[ch] == need);
    assign enough_margin = (current_available[ch] >= need_margin);

    assign in_flight[ch] = (live_valid & (live_channel == 4'(ch)))
                         | (next_valid & (next_channel == 4'(ch)))
                         | (select & (select_channel == 4'(ch)))
                         | (write_back_pending & (write_back_channel == 4'(ch)));

    // Samples stored by the valid burst behind one that has all of its samples
    assign pending_behind = pending_exists[ch] & pending_good[ch];
    assign head_behind = pending_exists[ch] & ~pending_owed[ch] & head_valid & head_good & (head_channel == 4'(ch));
    assign behind_margin = ~current_owed[ch]
                         & ((pending_behind & (pending_available[ch][7:3] != 5'd0)) | (head_behind & head_many));
    assign behind_held = ~current_owed[ch] & ((pending_behind & pending_started[ch]) | (head_behind & head_started));

    assign base = current_exists[ch] & current_good[ch] & enabled[ch] & ~current_waiting[ch];
    assign chunk_ready[ch] = base & (enough_margin | behind_margin
                                     | (((enough & ~exact) | behind_held) & ~write_queued[ch])
                                     | ((enough | ~current_owed[ch]) & ~write_pending[ch]));
    assign flush_request[ch] = base & ~behind_held & (exact | (~current_owed[ch] & ~enough));
  end

  // ROUND-ROBIN SELECTION
  // The choice is registered, and the chunk parameters follow from the
  // registered channel and cursor when the chunk moves into the next-chunk
  // registers. Between chunks a chunk may be chosen while the next chunk
  // still waits for its start, once the feeder has that chunk's stream in
  // hand, and it then moves in at the edge at which the next chunk starts.
  // After a chunk of one or two symbols the feeder thus starts the following
  // stream early enough for the 8-edge switch, and no more than two chunks
  // are ever in flight.
  logic        choose;
  logic [3:0]  choose_channel;
  logic [3:0]  last_channel;
  logic [2:0]  select_cursor;
  logic        next_fed;
  logic        choose_clk;

  // The first ready channel after the last one chosen, else the first ready
  // channel from 0 up, which reaches the last one itself at the end.
  logic [15:0] ready_after;
  logic [3:0]  first_after;
  logic [3:0]  first_ready;

  always_comb begin
    for (int ch = 0; ch < 16; ch++) begin
      ready_after[ch] = chunk_ready[ch] & (4'(ch) > last_channel);
    end
    first_after = 4'd0;
    first_ready = 4'd0;
    for (int ch = 15; ch >= 0; ch--) begin
      if (ready_after[ch]) begin
        first_after = 4'(ch);
      end
      if (chunk_ready[ch]) begin
        first_ready = 4'(ch);
      end
    end
  end

  always_comb begin
    if (ready_after != 16'd0) begin
      choose_channel = first_after;
    end else if (chunk_ready != 16'd0) begin
      choose_channel = first_ready;
    end else begin
      choose_channel = last_channel;
    end
    choose = (chunk_ready != 16'd0) & ~select & (~next_valid | (next_fed & ~live_valid)) & (feed_idle | feed_ending)
           & ~init_busy;
  end

  assign load_next = select & (~next_valid | (start_now & advance));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      select <= 1'b0;
    end else if (choose) begin
      select <= 1'b1;
    end else if (load_next) begin
      select <= 1'b0;
    end
  end

  dfe_clock_gate u_choose_gate (
    .clk         (clk),
    .enable      (choose | core_reset),
    .test_enable (scan_en),
    .gated_clk   (choose_clk)
  );

  always_ff @(posedge choose_clk) begin
    if (core_reset) begin
      last_channel <= 4'd15;
      select_channel <= 4'd0;
      select_cursor <= 3'd0;
    end else begin
      last_channel <= choose_channel;
      select_channel <= choose_channel;
      select_cursor <= cursor_clamped;
    end
  end

  // CHUNK PARAMETERS
  // Chunk q of L symbols shifts x(64q + c - N + 1) to x(64q + L - 1 + c).
  // Positions before the burst become leading zeros, positions past its end
  // trailing zeros, and the rest is read from the FIFO.
  logic        chunk_first;
  logic        chunk_second;
  logic [15:0] remaining;
  logic        chunk_last;
  logic [6:0]  chunk_length;
  logic [2:0]  prime_back;
  logic [2:0]  lead_zeros;
  logic [2:0]  trail_zeros;
  logic [6:0]  stored_samples;
  logic [6:0]  release_samples;
  logic [6:0]  train_count;
  logic [7:0]  select_preamble;

  assign chunk_first = (chunk_count[select_channel] == 2'd0);
  assign chunk_second = (chunk_count[select_channel] == 2'd1);
  assign remaining = current_owed_count[select_channel] + {8'd0, current_available[select_channel]};
  assign chunk_last = (remaining <= 16'd64);
  assign chunk_length = chunk_last ? remaining[6:0] : 7'd64;
  assign prime_back = 3'(PRIMING) - select_cursor;
  assign lead_zeros = chunk_first ? prime_back : 3'd0;
  assign select_preamble = current_preamble[select_channel];

  always_comb begin
    if (chunk_last) begin
      trail_zeros = select_cursor;
    end else if (remaining < 16'd64 + {13'd0, select_cursor}) begin
      trail_zeros = 3'(16'd64 + {13'd0, select_cursor} - remaining);
    end else begin
      trail_zeros = 3'd0;
    end

    if (chunk_first) begin
      train_count = (select_preamble > 8'd64) ? 7'd64 : select_preamble[6:0];
    end else if (chunk_second & (select_preamble > 8'd64)) begin
      train_count = 7'(select_preamble - 8'd64);
    end else begin
      train_count = 7'd0;
    end
  end

  assign stored_samples = 7'(PRIMING) + chunk_length - {4'd0, lead_zeros} - {4'd0, trail_zeros};
  assign release_samples = (chunk_last ? chunk_length : 7'(64 - PRIMING))
                         + (chunk_first ? 7'd0 : 7'(PRIMING));

  // NEXT CHUNK
  logic        next_clk;
  logic        next_flag_clk;
  logic [1:0]  next_modulation;
  logic        next_default;
  logic        next_first;
  logic [6:0]  next_length;
  logic [6:0]  next_train;
  logic        next_upper;       // the chunk lies in preamble symbols 64 to 127
  logic [2:0]  next_cursor;
  logic [2:0]  next_back;
  logic [2:0]  next_lead;
  logic [6:0]  next_stored;
  logic [2:0]  next_trail;
  logic [6:0]  next_advance;
  logic [6:0]  next_release;

  assign feed_start = next_valid & ~next_fed;
  assign feed_channel = next_channel;
  assign feed_back = next_back;
  assign feed_lead = next_lead;
  assign feed_stored = next_stored;
  assign feed_trail = next_trail;
  assign feed_advance = next_advance;
  assign feed_release = next_release;

  dfe_clock_gate u_next_flag_gate (
    .clk         (clk),
    .enable      (load_next | (feed_start & feed_idle) | (start_now & advance) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (next_flag_clk)
  );

  always_ff @(posedge next_flag_clk) begin
    if (core_reset) begin
      next_valid <= 1'b0;
      next_fed <= 1'b0;
    end else if (load_next) begin
      next_valid <= 1'b1;
      next_fed <= 1'b0;
    end else begin
      if (feed_start & feed_idle) begin
        next_fed <= 1'b1;
      end
      if (start_now & advance) begin
        next_valid <= 1'b0;
      end
    end
  end

  dfe_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (load_next | core_reset),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (core_reset) begin
      next_channel <= 4'd0;
      next_modem <= 9'd0;
      next_modulation <= 2'd0;
      next_default <= 1'b0;
      next_first <= 1'b0;
      next_last <= 1'b0;
      next_length <= 7'd0;
      next_train <= 7'd0;
      next_upper <= 1'b0;
      next_cursor <= 3'd0;
      next_back <= 3'd0;
      next_lead <= 3'd0;
      next_stored <= 7'd0;
      next_trail <= 3'd0;
      next_advance <= 7'd0;
      next_release <= 7'd0;
    end else begin
      next_channel <= select_channel;
      next_modem <= current_modem[select_channel];
      next_modulation <= current_modulation[select_channel];
      next_default <= current_default[select_channel];
      next_first <= chunk_first;
      next_last <= chunk_last;
      next_length <= chunk_length;
      next_train <= train_count;
      next_upper <= chunk_second;
      next_cursor <= select_cursor;
      next_back <= chunk_first ? 3'd0 : prime_back;
      next_lead <= lead_zeros;
      next_stored <= stored_samples;
      next_trail <= trail_zeros;
      next_advance <= chunk_length;
      next_release <= release_samples;
    end
  end

  // LIVE CHUNK
  // The live chunk shifts its priming samples and then one main sample per
  // symbol. Every step here moves only at an edge with advance high.
  logic        live_main;         // 0 while priming
  logic [2:0]  prime_left;
  logic [5:0]  symbol;
  logic [1:0]  live_modulation;
  logic        live_default;
  logic        live_first;
  logic [6:0]  live_length;
  logic [6:0]  live_train;
  logic [2:0]  live_cursor;
  logic        live_upper;
  logic [3:0]  live_mu_train;
  logic [3:0]  live_mu_track;
  logic [127:0] live_preamble;
  logic        live_clk;
  logic        preamble_clk;
  logic        step_clk;
  logic        gap_clk;
  logic        write_back_clk;
  logic [2:0]  gap;               // advancing edges since the last main shift, saturating
  logic [2:0]  quiet;             // cycles with coef_allow low, saturating
  logic        chunk_end;
  logic        main_step;

  assign start_now = ~live_valid & next_valid & next_fed & (gap >= START_GAP)
                   & (buffer_count >= 4'd3) & (quiet >= 3'd4);
  assign main_step = live_valid & live_main;
  assign chunk_end = main_step & ({1'b0, symbol} == live_length - 7'd1);

  assign f1_shift = start_now | live_valid;
  assign f1_main = main_step;
  assign buffer_pop = advance & f1_shift;

  // The last priming shift carries the read and the first main shift the load.
  // Priming starts 7 - N + 1 advancing edges after the last main shift at the
  // earliest, so the write-back falls at +6, the read at +7 and the load at +8.
  assign sw_read = live_valid & ~live_main & (prime_left == 3'd1);
  assign sw_read_modem = live_modem;
  assign sw_load = main_step & (symbol == 6'd0);
  assign sw_load_default = live_default & live_first;
  assign sw_first_chunk = live_first;
  assign sw_write_back = write_back_pending & (gap == 3'd5);
  assign sw_write_modem = write_back_modem;
  assign cursor = live_valid ? live_cursor : cursor_clamped;

  // Chunk steps
  dfe_clock_gate u_step_gate (
    .clk         (clk),
    .enable      ((advance & (start_now | live_valid)) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (core_reset) begin
      live_valid <= 1'b0;
      live_main <= 1'b0;
      prime_left <= 3'd0;
      symbol <= 6'd0;
      chunk_modulation <= 2'd0;
    end else begin
      if (start_now) begin
        live_valid <= 1'b1;
        live_main <= 1'b0;
        prime_left <= 3'(PRIMING - 1);
        symbol <= 6'd0;
      end else if (live_valid & ~live_main) begin
        prime_left <= prime_left - 3'd1;
        if (prime_left == 3'd1) begin
          live_main <= 1'b1;
        end
      end else if (main_step) begin
        symbol <= symbol + 6'd1;
        if (chunk_end) begin
          live_valid <= 1'b0;
        end
      end

      if (sw_load) begin
        chunk_modulation <= live_modulation;
      end
    end
  end

  // Gap and write-back
  dfe_clock_gate u_gap_gate (
    .clk         (clk),
    .enable      ((advance & (chunk_end | (gap != 3'd7))) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gap_clk)
  );

  always_ff @(posedge gap_clk) begin
    if (core_reset) begin
      gap <= 3'd7;
      write_back_pending <= 1'b0;
    end else if (chunk_end) begin
      gap <= 3'd0;
      write_back_pending <= 1'b1;
    end else begin
      if (gap != 3'd7) begin
        gap <= gap + 3'd1;
      end
      if (sw_write_back) begin
        write_back_pending <= 1'b0;
      end
    end
  end

  dfe_clock_gate u_write_back_gate (
    .clk         (clk),
    .enable      ((advance & chunk_end) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (write_back_clk)
  );

  always_ff @(posedge write_back_clk) begin
    if (core_reset) begin
      write_back_channel <= 4'd0;
      write_back_modem <= 9'd0;
      write_back_last <= 1'b0;
    end else begin
      write_back_channel <= live_channel;
      write_back_modem <= live_modem;
      write_back_last <= live_last;
    end
  end

  assign write_back_end = advance & sw_write_back & write_back_last;

  // End port
  // One burst end reaches the counts in a cycle. A cleanup end that meets a
  // last write-back waits one cycle in its register and holds the next step.
  assign cleanup_end_held = cleanup_end & write_back_end;
  assign end_valid = write_back_end | cleanup_end;
  assign end_channel = write_back_end ? write_back_channel : cleanup_end_channel;
  assign end_modem = write_back_end ? write_back_modem : cleanup_end_modem;

  dfe_clock_gate u_live_gate (
    .clk         (clk),
    .enable      ((start_now & advance) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (core_reset) begin
      live_channel <= 4'd0;
      live_modem <= 9'd0;
      live_modulation <= 2'd0;
      live_default <= 1'b0;
      live_first <= 1'b0;
      live_last <= 1'b0;
      live_length <= 7'd0;
      live_train <= 7'd0;
      live_cursor <= 3'd0;
      live_upper <= 1'b0;
    end else begin
      live_channel <= next_channel;
      live_modem <= next_modem;
      live_modulation <= next_modulation;
      live_default <= next_default;
      live_first <= next_first;
      live_last <= next_last;
      live_length <= next_length;
      live_train <= next_train;
      live_cursor <= next_cursor;
      live_upper <= next_upper;
    end
  end

  // Step sizes and preamble bits at the switch read
  // CTRL and PREAMBLE are taken at the edge that reads the coefficient word,
  // not when the chunk is chosen or starts priming, so that a write answered
  // before that edge applies to the chunk. The preamble bits of the chunk's
  // 64 symbols then shift out two a symbol.
  logic switch_clk;

  dfe_clock_gate u_switch_gate (
    .clk         (clk),
    .enable      ((advance & sw_read) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (switch_clk)
  );

  always_ff @(posedge switch_clk) begin
    if (core_reset) begin
      live_mu_train <= 4'd0;
      live_mu_track <= 4'd0;
    end else begin
      live_mu_train <= mu_train;
      live_mu_track <= mu_track;
    end
  end

  dfe_clock_gate u_preamble_gate (
    .clk         (clk),
    .enable      ((advance & (sw_read | main_step)) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (preamble_clk)
  );

  always_ff @(posedge preamble_clk) begin
    if (core_reset) begin
      live_preamble <= 128'd0;
    end else if (sw_read) begin
      live_preamble <= live_upper ? preamble[255:128] : preamble[127:0];
    end else begin
      live_preamble <= {2'd0, live_preamble[127:2]};
    end
  end

  // SYMBOL TAG
  logic training;

  assign training = ({1'b0, symbol} < live_train);

  always_comb begin
    f1_tag.channel = live_channel;
    f1_tag.modulation = live_modulation;
    f1_tag.training = training;
    f1_tag.preamble_negative_q = live_preamble[1];
    f1_tag.preamble_negative_i = live_preamble[0];
    f1_tag.first_of_burst = live_first & (symbol == 6'd0);
    f1_tag.last_of_burst = live_last & chunk_end;
    f1_tag.mu_shift = training ? live_mu_train : live_mu_track;
  end

  // IDLE
  assign sequencer_idle = ~select & ~next_valid & ~live_valid & ~write_back_pending & ~cleanup_active;

  // COEFFICIENT ACCESS WINDOW
  // The equalizer may start an AXI coefficient access while coef_allow is
  // high and finish it within four cycles, so every switch operation follows
  // at least four cycles with coef_allow low.
  logic want_quiet;
  logic coef_allow_q;
  logic quiet_moves;
  logic quiet_clk;

  assign want_quiet = next_valid | write_back_pending
                    | (live_valid & (~live_main | (symbol == 6'd0)
                                     | (live_length - {1'b0, symbol} <= 7'd8)));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      coef_allow_q <= 1'b0;
    end else begin
      coef_allow_q <= ~want_quiet;
    end
  end

  // The count rests at 0 while access is allowed and at 7 once it saturates.
  assign quiet_moves = coef_allow_q ? (quiet != 3'd0) : (quiet != 3'd7);

  dfe_clock_gate u_quiet_gate (
    .clk         (clk),
    .enable      (quiet_moves | core_reset),
    .test_enable (scan_en),
    .gated_clk   (quiet_clk)
  );

  always_ff @(posedge quiet_clk) begin
    if (core_reset) begin
      quiet <= 3'd0;
    end else if (coef_allow_q) begin
      quiet <= 3'd0;
    end else if (quiet != 3'd7) begin
      quiet <= quiet + 3'd1;
    end
  end

  assign coef_allow = coef_allow_q;

  // CHANNEL CLOSING
  // An overflow, a length error or a cleared enable closes the channel. Its
  // chunk in flight completes, then its bursts end, with aborted energy words
  // after an overflow or a length error.
  // The bursts end in order, one cleanup step each, and a step whose good
  // burst still waits for an earlier burst of its modem holds until that
  // burst has ended. A burst that leaves then has no earlier burst of its
  // modem on another channel, so every such burst left counted it and its
  // end may be taken off all of them. The earlier burst may need another
  // channel's cleanup, so a cleanup that reaches a waiting step gives way,
  // and each channel keeps its step until it is picked again.
  logic [15:0] close_needed;
  logic [15:0] cleanup_wanted;
  logic [15:0][1:0] close_step;  // current, pending, head, clear
  logic [15:0] step_waiting;
  logic [1:0]  cleanup_step;
  logic        cleanup_item;
  logic        cleanup_hold;
  logic        cleanup_moves;
  logic [8:0]  cleanup_modem;
  logic        cleanup_end_clk;
  logic        cleanup_clear;
  logic [3:0]  cleanup_pick;
  logic        close_clk;

  for (genvar ch = 0; ch < 16; ch++) begin : g_close
    assign close_needed[ch] = ~chan_enable[ch]
                            & (current_exists[ch] | (head_valid & (head_channel == 4'(ch))));
    always_comb begin
      case (close_step[ch])
        2'd0: step_waiting[ch] = current_exists[ch] & current_good[ch] & current_waiting[ch];
        2'd1: step_waiting[ch] = pending_exists[ch] & pending_good[ch] & pending_waiting[ch];
        2'd2: step_waiting[ch] = head_valid & head_good & (head_channel == 4'(ch)) & (head_wait != 6'd0);
        default: step_waiting[ch] = 1'b0;
      endcase
    end

    assign cleanup_wanted[ch] = close_flag[ch] & ~in_flight[ch] & ~step_waiting[ch];
  end

  always_comb begin
    cleanup_pick = 4'd0;
    for (int ch = 15; ch >= 0; ch--) begin
      if (cleanup_wanted[ch]) begin
        cleanup_pick = 4'(ch);
      end
    end
  end

  assign cleanup_step = close_step[cleanup_channel];
  assign cleanup_hold = cleanup_active & step_waiting[cleanup_channel];

  always_comb begin
    case (cleanup_step)
      2'd0: cleanup_item = current_exists[cleanup_channel] & current_good[cleanup_channel];
      2'd1: cleanup_item = pending_exists[cleanup_channel] & pending_good[cleanup_channel];
      2'd2: cleanup_item = head_valid & head_good & (head_channel == cleanup_channel);
      default: cleanup_item = 1'b0;
    endcase
  end

  always_comb begin
    case (cleanup_step)
      2'd0: cleanup_modem = current_modem[cleanup_channel];
      2'd1: cleanup_modem = pending_modem[cleanup_channel];
      default: cleanup_modem = head_modem;
    endcase
  end

  assign abort_request = cleanup_active & ~cleanup_hold & close_words[cleanup_channel] & cleanup_item
                       & (cleanup_step != 2'd3);
  assign abort_channel = cleanup_channel;
  assign abort_started = (cleanup_step == 2'd0) & (chunk_count[cleanup_channel] != 2'd0);
  assign cleanup_clear = cleanup_active & (cleanup_step == 2'd3);
  assign head_clear = cleanup_clear & head_valid & (head_channel == cleanup_channel);
  assign empty_request = cleanup_clear;
  assign empty_channel = cleanup_channel;

  // A step moves on once its abort word, if any, is taken. A good burst
  // counts as gone once its step has moved on, and its end reaches the counts
  // of the later bursts of its modem in the next cycle, or the one after if
  // it is held. A held end never meets abort_done, because the step before
  // it moved in the cycle before. Wait counts only fall, so a step that did
  // not wait when it was reached never starts to, and no abort word is
  // withdrawn.
  assign cleanup_moves = cleanup_active & ~cleanup_hold & (cleanup_step != 2'd3) & (~abort_request | abort_done)
                       & ~cleanup_end_held;
  assign head_gone = (close_step[head_channel] == 2'd3);

  dfe_clock_gate u_cleanup_end_gate (
    .clk         (clk),
    .enable      (((cleanup_moves | cleanup_end) & ~cleanup_end_held) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (cleanup_end_clk)
  );

  always_ff @(posedge cleanup_end_clk) begin
    if (core_reset) begin
      cleanup_end <= 1'b0;
      cleanup_end_channel <= 4'd0;
      cleanup_end_modem <= 9'd0;
    end else begin
      cleanup_end <= cleanup_moves & cleanup_item;
      cleanup_end_channel <= cleanup_channel;
      cleanup_end_modem <= cleanup_modem;
    end
  end

  for (genvar ch = 0; ch < 16; ch++) begin : g_gone
    assign slot_gone[ch] = {close_step[ch][1], close_step[ch] != 2'd0};
  end

  dfe_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (overflow | length_error | (close_needed != 16'd0) | (cleanup_wanted != 16'd0) | cleanup_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    if (core_reset) begin
      cleanup_active <= 1'b0;
      cleanup_channel <= 4'd0;
      close_step <= '0;
      close_flag <= 16'd0;
      close_words <= 16'd0;
    end else begin
      for (int ch = 0; ch < 16; ch++) begin
        if (overflow_event[ch] | length_event[ch]) begin
          close_flag[ch] <= 1'b1;
          close_words[ch] <= 1'b1;
        end else if (close_needed[ch]) begin
          close_flag[ch] <= 1'b1;
        end
      end

      if (!cleanup_active) begin
        if (cleanup_wanted != 16'd0) begin
          cleanup_active <= 1'b1;
          cleanup_channel <= cleanup_pick;
        end
      end else if (cleanup_clear) begin
        cleanup_active <= 1'b0;
        close_step[cleanup_channel] <= 2'd0;
        close_flag[cleanup_channel] <= 1'b0;
        close_words[cleanup_channel] <= 1'b0;
      end else if (cleanup_hold) begin
        cleanup_active <= 1'b0;
      end else if (cleanup_moves) begin
        close_step[cleanup_channel] <= cleanup_step + 2'd1;
      end
    end
  end

  // CONTEXT UPDATE
  // A burst is written into a set once and its counts move in place. When the
  // current burst ends, the pending one moves into the current set with the
  // counts of this cycle, and the pending set takes a descriptor installed in
  // the same cycle. A dropped pending burst only frees its set.
  for (genvar ch = 0; ch < 16; ch++) begin : g_context
    logic arrival_here;
    logic hit_current;
    logic hit_pending;
    logic pending_drops;
    logic picked;
    logic install;
    logic clear;
    logic owed_one;
    logic current_ends;
    logic move;
    logic load_current;
    logic load_pending;
    logic current_ended;
    logic pending_ended;
    logic context_clk;
    logic current_data_clk;
    logic current_claim_clk;
    logic current_wait_clk;
    logic pending_data_clk;
    logic pending_claim_clk;

    assign arrival_here = (arrival_channel == 4'(ch));
    assign hit_current = claim_current & arrival_here & ~overflow;
    assign hit_pending = claim_pending & arrival_here & ~overflow;
    assign pending_drops = drop_pending & arrival_here;
    assign picked = load_next & (select_channel == 4'(ch));
    assign install = install_valid & (install_channel == 4'(ch));
    assign clear = cleanup_clear & (cleanup_channel == 4'(ch));
    assign owed_one = (current_owed_count[ch] == 16'd1);

    // A good burst leaves its set when its last chunk is issued, a bad one
    // when it has claimed all of its samples.
    assign current_ends = current_exists[ch]
                        & ((picked & chunk_last)
                           | (drop_current & arrival_here)
                           | (~current_good[ch] & (~current_owed[ch] | (hit_current & owed_one))));

    assign move = current_ends & pending_exists[ch] & ~pending_drops;
    assign load_current = install & (current_ends ? ~pending_exists[ch] : ~current_exists[ch]);
    assign load_pending = install & (current_ends ? pending_exists[ch] : current_exists[ch]);

    // An earlier burst of the set's modem ends in this cycle. A burst that a
    // held cleanup has already ended stays in its set, but counts no later
    // end.
    assign current_ended = current_exists[ch] & current_good[ch] & ~slot_gone[ch][0] & end_valid
                         & (end_channel != 4'(ch)) & (end_modem == current_modem[ch]);
    assign pending_ended = pending_exists[ch] & pending_good[ch] & ~slot_gone[ch][1] & end_valid
                         & (end_channel != 4'(ch)) & (end_modem == pending_modem[ch]);

    // Pending counts after this cycle, which a move also takes
    logic        pending_started_next;
    logic [15:0] pending_owed_next;
    logic [7:0]  pending_available_next;
    logic [5:0]  pending_wait_next;

    assign pending_started_next = pending_started[ch] | hit_pending;
    assign pending_owed_next = pending_owed_count[ch] - {15'd0, hit_pending};
    assign pending_available_next = pending_available[ch] + {7'd0, hit_pending};
    assign pending_wait_next = pending_wait[ch] - {5'd0, pending_ended};

    // Presence and chunk count
    logic       current_exists_q;
    logic       pending_exists_q;
    logic [1:0] count_q;

    // The presence flags and the current set's available count share one
    // gate. Each holds its value through its own logic in the cycles that
    // only the other one needs, so the merged enable changes no register.
    dfe_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (install | current_ends | pending_drops | picked | clear | hit_current | core_reset),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (core_reset | clear) begin
        current_exists_q <= 1'b0;
        pending_exists_q <= 1'b0;
        count_q <= 2'd0;
      end else begin
        if (current_ends) begin
          current_exists_q <= move | load_current;
        end else if (load_current) begin
          current_exists_q <= 1'b1;
        end

        if (current_ends & pending_exists[ch]) begin
          pending_exists_q <= install;
        end else if (pending_drops) begin
          pending_exists_q <= 1'b0;
        end else if (load_pending) begin
          pending_exists_q <= 1'b1;
        end

        if (current_ends | (install & ~current_exists[ch])) begin
          count_q <= 2'd0;
        end else if (picked & (count_q != 2'd2)) begin
          count_q <= count_q + 2'd1;
        end
      end
    end

    assign current_exists[ch] = current_exists_q;
    assign pending_exists[ch] = pending_exists_q;
    assign chunk_count[ch] = count_q;

    // Current set
    // Descriptor fields are read only while the set holds a burst, so they
    // have no reset value.
    logic        current_good_q;
    logic [2:0]  current_number_q;
    logic [8:0]  current_modem_q;
    logic [1:0]  current_modulation_q;
    logic [7:0]  current_preamble_q;
    logic        current_default_q;
    logic        current_started_q;
    logic [15:0] current_owed_q;
    logic [7:0]  current_available_q;
    logic [5:0]  current_wait_q;

    dfe_clock_gate u_current_data_gate (
      .clk         (clk),
      .enable      (load_current | move | core_reset),
      .test_enable (scan_en),
      .gated_clk   (current_data_clk)
    );

    always_ff @(posedge current_data_clk) begin
      if (move) begin
        current_good_q <= pending_good[ch];
        current_number_q <= pending_number[ch];
        current_modem_q <= pending_modem[ch];
        current_modulation_q <= pending_modulation[ch];
        current_preamble_q <= pending_preamble[ch];
        current_default_q <= pending_default[ch];
      end else begin
        current_good_q <= install_good;
        current_number_q <= install_number;
        current_modem_q <= install_modem;
        current_modulation_q <= install_modulation;
        current_preamble_q <= install_preamble;
        current_default_q <= install_default;
      end
    end

    // The counts have gates of their own, so that a late claim or end only
    // opens a gate and never enters a borrow chain of the current set.
    dfe_clock_gate u_current_claim_gate (
      .clk         (clk),
      .enable      (load_current | move | hit_current | core_reset),
      .test_enable (scan_en),
      .gated_clk   (current_claim_clk)
    );

    always_ff @(posedge current_claim_clk) begin
      if (load_current) begin
        current_started_q <= install_started;
        current_owed_q <= install_owed;
      end else if (move) begin
        current_started_q <= pending_started_next;
        current_owed_q <= pending_owed_next;
      end else begin
        current_started_q <= 1'b1;
        current_owed_q <= current_owed_q - 16'd1;
      end
    end

    always_ff @(posedge context_clk) begin
      if (load_current) begin
        current_available_q <= install_available;
      end else if (move) begin
        current_available_q <= pending_available_next;
      end else begin
        current_available_q <= current_available_q + {7'd0, hit_current} - {1'b0, picked, 6'd0};
      end
    end

    dfe_clock_gate u_current_wait_gate (
      .clk         (clk),
      .enable      (load_current | move | current_ended | core_reset),
      .test_enable (scan_en),
      .gated_clk   (current_wait_clk)
    );

    always_ff @(posedge current_wait_clk) begin
      if (load_current) begin
        current_wait_q <= install_wait;
      end else if (move) begin
        current_wait_q <= pending_wait_next;
      end else begin
        current_wait_q <= current_wait_q - 6'd1;
      end
    end

    assign current_good[ch] = current_good_q;
    assign current_number[ch] = current_number_q;
    assign current_modem[ch] = current_modem_q;
    assign current_modulation[ch] = current_modulation_q;
    assign current_preamble[ch] = current_preamble_q;
    assign current_default[ch] = current_default_q;
    assign current_started[ch] = current_started_q;
    assign current_owed_count[ch] = current_owed_q;
    assign current_available[ch] = current_available_q;
    assign current_wait[ch] = current_wait_q;

    // Pending set
    logic        pending_good_q;
    logic [2:0]  pending_number_q;
    logic [8:0]  pending_modem_q;
    logic [1:0]  pending_modulation_q;
    logic [7:0]  pending_preamble_q;
    logic        pending_default_q;
    logic        pending_started_q;
    logic [15:0] pending_owed_q;
    logic [7:0]  pending_available_q;
    logic [5:0]  pending_wait_q;

    dfe_clock_gate u_pending_data_gate (
      .clk         (clk),
      .enable      (load_pending | core_reset),
      .test_enable (scan_en),
      .gated_clk   (pending_data_clk)
    );

    always_ff @(posedge pending_data_clk) begin
      pending_good_q <= install_good;
      pending_number_q <= install_number;
      pending_modem_q <= install_modem;
      pending_modulation_q <= install_modulation;
      pending_preamble_q <= install_preamble;
      pending_default_q <= install_default;
    end

    // The wait count shares the claim gate, since its next value is its own
    // value in a cycle without an end, as the claim counts' is without a hit.
    dfe_clock_gate u_pending_claim_gate (
      .clk         (clk),
      .enable      (load_pending | hit_pending | pending_ended | core_reset),
      .test_enable (scan_en),
      .gated_clk   (pending_claim_clk)
    );

    always_ff @(posedge pending_claim_clk) begin
      if (load_pending) begin
        pending_started_q <= install_started;
        pending_owed_q <= install_owed;
        pending_available_q <= install_available;
      end else begin
        pending_started_q <= pending_started_next;
        pending_owed_q <= pending_owed_next;
        pending_available_q <= pending_available_next;
      end
    end

    always_ff @(posedge pending_claim_clk) begin
      if (load_pending) begin
        pending_wait_q <= install_wait;
      end else begin
        pending_wait_q <= pending_wait_next;
      end
    end

    assign pending_good[ch] = pending_good_q;
    assign pending_number[ch] = pending_number_q;
    assign pending_modem[ch] = pending_modem_q;
    assign pending_modulation[ch] = pending_modulation_q;
    assign pending_preamble[ch] = pending_preamble_q;
    assign pending_default[ch] = pending_default_q;
    assign pending_started[ch] = pending_started_q;
    assign pending_owed_count[ch] = pending_owed_q;
    assign pending_available[ch] = pending_available_q;
    assign pending_wait[ch] = pending_wait_q;

    always_ff @(posedge clk) begin
      if (rst_n && !core_reset) begin
        assert (!(current_ended && !(install && (current_ends || !current_exists[ch])) && current_wait[ch] == 6'd0));
        assert (!(pending_ended && !(install && !current_ends && current_exists[ch]) && pending_wait[ch] == 6'd0));
        assert (!(load_pending && !current_ends && pending_drops));
        assert (!(install && !load_current && !load_pending));
        assert (!(load_current && current_exists[ch] && !current_ends));
        assert (!(load_pending && pending_exists[ch] && !current_ends));
        assert (!(hit_current && hit_pending));
      end
    end

    // A moved burst arrives whole, with the counts of its last pending cycle.
    logic        moved;
    logic [45:0] moved_burst;
    logic [45:0] current_burst;

    assign current_burst = {current_good[ch], current_number[ch], current_modem[ch], current_preamble[ch],
                            current_started[ch], current_owed_count[ch], current_available[ch], current_wait[ch]};

    always_ff @(posedge clk) begin
      if (core_reset) begin
        moved <= 1'b0;
      end else begin
        moved <= move & ~clear;
      end
      moved_burst <= {pending_good[ch], pending_number[ch], pending_modem[ch], pending_preamble[ch],
                      pending_started_next, pending_owed_next, pending_available_next, pending_wait_next};
      if (rst_n && !core_reset) begin
        assert (!(moved && !(current_exists[ch] && current_burst == moved_burst)));
      end
    end
  end

  // CHECKS
  // Chunks of one modem on two channels are never in flight together.
  logic shared_modem;
  logic [8:0] target_modem;
  logic drop_shared;

  assign shared_modem = (next_valid & live_valid & (next_channel != live_channel) & (next_modem == live_modem))
                      | (next_valid & write_back_pending & (next_channel != write_back_channel)
                         & (next_modem == write_back_modem))
                      | (live_valid & write_back_pending & (live_channel != write_back_channel)
                         & (live_modem == write_back_modem));

  // A dropped good burst shares its modem with no good burst of another
  // channel that has not ended.
  always_comb begin
    if (target_current) begin
      target_modem = current_modem[arrival_channel];
    end else if (target_pending) begin
      target_modem = pending_modem[arrival_channel];
    end else begin
      target_modem = head_modem;
    end
    drop_shared = head_valid & head_good & ~head_gone & (head_channel != arrival_channel) & (head_modem == target_modem);
    for (int ch = 0; ch < 16; ch++) begin
      for (int s = 0; s < 2; s++) begin
        if ((4'(ch) != arrival_channel) & slot_exists[ch][s] & slot_good[ch][s] & ~slot_gone[ch][s]
            & (slot_modem[ch][s] == target_modem)) begin
          drop_shared = 1'b1;
        end
      end
    end
  end

  // The checks wait for the rst_n port as well as core_reset, which can read 0
  // in a random power-on state before the port has reached it.
  always_ff @(posedge clk) begin
    if (rst_n && !core_reset) begin
      assert (!(advance && f1_shift && buffer_count == 4'd0));
      assert (!(pending_exists != 16'd0 && (pending_exists & ~current_exists) != 16'd0));
      assert (!(form && head_valid && !head_leaves));
      assert (!(load_next && current_waiting[select_channel]));
      assert (!(head_ended && !head_load && head_wait == 6'd0));
      assert (!(cleanup_end_held && abort_done));
      assert (!shared_modem);
      assert (!(drop && (target_started || (target_good && target_waiting))));
      assert (!(drop && behind_started));
      assert (!(drop && length_error));
      assert (!(drop && target_good && drop_shared));
    end
  end

endmodule
