// Inputs, sequencer rules and read-side checks for the sample FIFO comparison with release 1.1.
module fifo_compare_env (
  input         clk,
  input         core_reset,
  input         reset_stage,
  input         smp_valid,
  input  [3:0]  smp_channel,
  input  [9:0]  smp_i,
  input  [9:0]  smp_q,
  input         smp_first,
  input  [2:0]  smp_burst,
  input         arrival_store,
  input  [15:0] flush_request,
  input         empty_request,
  input  [3:0]  empty_channel,
  input         feed_start,
  input  [3:0]  feed_channel,
  input  [2:0]  feed_back,
  input  [2:0]  feed_lead,
  input  [6:0]  feed_stored,
  input  [2:0]  feed_trail,
  input  [6:0]  feed_advance,
  input  [6:0]  feed_release,
  input         buffer_pop,
  input  [63:0] read_value_0,
  input  [63:0] read_value_1,
  input  [8:0]  watch_address_0,
  input  [8:0]  watch_address_1,
  input  [63:0] watch_initial_0,
  input  [63:0] watch_initial_1
);

  wire        gold_smp_ready;
  wire        gold_arrival_valid;
  wire [3:0]  gold_arrival_channel;
  wire        gold_arrival_first;
  wire [2:0]  gold_arrival_burst;
  wire [15:0] gold_channel_full;
  wire [15:0] gold_write_pending;
  wire        gold_feed_idle;
  wire        gold_feed_ending;
  wire [3:0]  gold_buffer_count;
  wire [19:0] gold_buffer_sample;

  wire        gate_smp_ready;
  wire        gate_arrival_valid;
  wire [3:0]  gate_arrival_channel;
  wire        gate_arrival_first;
  wire [2:0]  gate_arrival_burst;
  wire [15:0] gate_channel_full;
  wire [15:0] gate_write_pending;
  wire [15:0] gate_write_queued;
  wire        gate_feed_idle;
  wire        gate_feed_ending;
  wire [3:0]  gate_buffer_count;
  wire [19:0] gate_buffer_sample;

  wire [95:0]  release_write_word;
  wire [31:0]  release_write_lane;
  wire [127:0] release_chunk_base;

  // VERSIONS
  fifo_compare_pair u_pair (
    .clk                  (clk),
    .core_reset           (core_reset),
    .reset_stage          (reset_stage),
    .smp_valid            (smp_valid),
    .smp_channel          (smp_channel),
    .smp_i                (smp_i),
    .smp_q                (smp_q),
    .smp_first            (smp_first),
    .smp_burst            (smp_burst),
    .arrival_store        (arrival_store),
    .flush_request        (flush_request),
    .empty_request        (empty_request),
    .empty_channel        (empty_channel),
    .feed_start           (feed_start),
    .feed_channel         (feed_channel),
    .feed_back            (feed_back),
    .feed_lead            (feed_lead),
    .feed_stored          (feed_stored),
    .feed_trail           (feed_trail),
    .feed_advance         (feed_advance),
    .feed_release         (feed_release),
    .buffer_pop           (buffer_pop),
    .gold_smp_ready       (gold_smp_ready),
    .gold_arrival_valid   (gold_arrival_valid),
    .gold_arrival_channel (gold_arrival_channel),
    .gold_arrival_first   (gold_arrival_first),
    .gold_arrival_burst   (gold_arrival_burst),
    .gold_channel_full    (gold_channel_full),
    .gold_write_pending   (gold_write_pending),
    .gold_feed_idle       (gold_feed_idle),
    .gold_feed_ending     (gold_feed_ending),
    .gold_buffer_count    (gold_buffer_count),
    .gold_buffer_sample   (gold_buffer_sample),
    .gate_smp_ready       (gate_smp_ready),
    .gate_arrival_valid   (gate_arrival_valid),
    .gate_arrival_channel (gate_arrival_channel),
    .gate_arrival_first   (gate_arrival_first),
    .gate_arrival_burst   (gate_arrival_burst),
    .gate_channel_full    (gate_channel_full),
    .gate_write_pending   (gate_write_pending),
    .gate_write_queued    (gate_write_queued),
    .gate_feed_idle       (gate_feed_idle),
    .gate_feed_ending     (gate_feed_ending),
    .gate_buffer_count    (gate_buffer_count),
    .gate_buffer_sample   (gate_buffer_sample),
    .u_release_write_word                 (release_write_word),
    .u_release_write_lane                 (release_write_lane),
    .u_release_chunk_base                 (release_chunk_base),
    .u_release_u_f0_read_value    (read_value_0),
    .u_tree_u_f0_read_value       (read_value_0),
    .u_release_u_f1_read_value    (read_value_1),
    .u_tree_u_f1_read_value       (read_value_1),
    .u_release_u_f0_watch_address (watch_address_0),
    .u_tree_u_f0_watch_address    (watch_address_0),
    .u_release_u_f1_watch_address (watch_address_1),
    .u_tree_u_f1_watch_address    (watch_address_1),
    .u_release_u_f0_watch_initial (watch_initial_0),
    .u_tree_u_f0_watch_initial    (watch_initial_0),
    .u_release_u_f1_watch_initial (watch_initial_1),
    .u_tree_u_f1_watch_initial    (watch_initial_1)
  );

  // RESET
  // The top's synchronizer gives core_reset one edge after reset_stage.
  reg started = 1'b0;
  reg reset_stage_q = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    reset_stage_q <= reset_stage;
  end

  always @* if (!started) assume (core_reset);

  // SRAM MODEL
  // The watched addresses and their contents at power-up stay constant.
  reg [8:0]  watch_address_0_q, watch_address_1_q;
  reg [63:0] watch_initial_0_q, watch_initial_1_q;

  always @(posedge clk) begin
    {watch_address_0_q, watch_address_1_q} <= {watch_address_0, watch_address_1};
    {watch_initial_0_q, watch_initial_1_q} <= {watch_initial_0, watch_initial_1};
  end

  always @* if (started) assume ({watch_address_0, watch_address_1, watch_initial_0, watch_initial_1}
                                 == {watch_address_0_q, watch_address_1_q, watch_initial_0_q, watch_initial_1_q});
  always @* if (started) assume (core_reset == reset_stage_q);

  // ARRIVALS
  // A sample is taken by both versions or by neither.
  always @* assume (!smp_valid || gold_smp_ready == gate_smp_ready);

  // No sample is stored into a full channel, which is disabled instead.
  always @* assume (!(gold_arrival_valid && arrival_store
                      && ((gold_channel_full | gate_channel_full) >> gold_arrival_channel) & 1'b1));

  // The buffer is popped only while it holds a sample.
  always @* assume (!(buffer_pop && gold_buffer_count == 4'd0));

  // CHUNK START
  // Each version allows a chunk by its own signals: 1.1 once the channel has
  // no pending write or eight samples of margin, the tree once its readiness
  // signals allow it. With no queued write the tree holds at most its latest
  // sample, so one sample of margin is enough, as in the sequencer's exact
  // and behind_held terms. The sequencer chooses from the signals of one cycle,
  // and the chunk parameters reach the feeder two edges later and stay until
  // the chunk starts, so a start is allowed on the signals of its own cycle
  // or of two cycles before, at any cycle since the parameters were set.
  wire [7:0] base = release_chunk_base >> (feed_channel * 8);

  function automatic allows(input [95:0] words, input [31:0] lanes, input [127:0] counts,
                            input [15:0] gold_pending, input [15:0] gate_pending,
                            input [15:0] gate_queued, input [3:0] channel, input [7:0] chunk_base,
                            input [2:0] back, input [6:0] stored);
    reg [5:0] write_word;
    reg [1:0] write_lane;
    reg [7:0] count;
    reg [8:0] write_position, base_position, start_sum, start_position, stored_sum, stored_ahead;
    reg [8:0] margin;
    reg       all_stored, release_allows, tree_allows;
    begin
      write_word = words >> (channel * 6);
      write_lane = lanes >> (channel * 2);
      count = counts >> (channel * 8);

      // Positions in samples, 0 to 191, as word times three plus lane
      write_position = write_word * 3 + write_lane;
      base_position = chunk_base[7:2] * 3 + chunk_base[1:0];
      start_sum = base_position + 9'd192 - back;
      start_position = (start_sum >= 9'd192) ? start_sum - 9'd192 : start_sum;
      stored_sum = write_position + 9'd192 - start_position;
      stored_ahead = (stored_sum >= 9'd192) ? stored_sum - 9'd192 : stored_sum;

      // Every sample that the chunk reads is stored, and the margin counts
      // the samples stored after the last one it reads.
      all_stored = ({2'd0, stored} <= stored_ahead) && (stored_ahead <= {1'b0, count});
      margin = stored_ahead - stored;

      release_allows = (margin >= 9'd8) || !((gold_pending >> channel) & 1'b1);
      tree_allows = (margin >= 9'd8) || ((margin >= 9'd1) && !((gate_queued >> channel) & 1'b1))
                  || !((gate_pending >> channel) & 1'b1);
      allows = all_stored && release_allows && tree_allows;
    end
  endfunction

  // Samples stored since reset or the channel's last empty. An empty
  // drops the held samples of the tree, so a chunk reads none from before.
  reg [15:0][7:0] stored_count;

  initial stored_count = 0;

  always @(posedge clk)
    for (int ch = 0; ch < 16; ch++)
      if (core_reset || (empty_request && empty_channel == ch))
        stored_count[ch] <= 8'd0;
      else if (gold_arrival_valid && arrival_store && gold_arrival_channel == ch && stored_count[ch] != 8'd192)
        stored_count[ch] <= stored_count[ch] + 8'd1;

  // Two cycles of the same signals
  reg [95:0]  word_d1, word_d2;
  reg [31:0]  lane_d1, lane_d2;
  reg [127:0] count_d1, count_d2;
  reg [15:0]  gold_pending_d1, gold_pending_d2;
  reg [15:0]  gate_pending_d1, gate_pending_d2;
  reg [15:0]  gate_queued_d1, gate_queued_d2;

  initial begin
    word_d1 = 0; word_d2 = 0; lane_d1 = 0; lane_d2 = 0; count_d1 = 0; count_d2 = 0;
    gold_pending_d1 = 0; gold_pending_d2 = 0;
    gate_pending_d1 = 0; gate_pending_d2 = 0;
    gate_queued_d1 = 0; gate_queued_d2 = 0;
  end

  always @(posedge clk) begin
    {word_d2, word_d1} <= {word_d1, release_write_word};
    {lane_d2, lane_d1} <= {lane_d1, release_write_lane};
    {count_d2, count_d1} <= {count_d1, stored_count};
    {gold_pending_d2, gold_pending_d1} <= {gold_pending_d1, gold_write_pending};
    {gate_pending_d2, gate_pending_d1} <= {gate_pending_d1, gate_write_pending};
    {gate_queued_d2, gate_queued_d1} <= {gate_queued_d1, gate_write_queued};
  end

  wire allowed_now = allows(release_write_word, release_write_lane, stored_count, gold_write_pending,
                            gate_write_pending, gate_write_queued, feed_channel, base, feed_back, feed_stored)
                  || allows(word_d2, lane_d2, count_d2, gold_pending_d2, gate_pending_d2, gate_queued_d2,
                            feed_channel, base, feed_back, feed_stored);

  wire        chunk_start = feed_start && gold_feed_idle;
  wire [41:0] chunk = {feed_channel, feed_back, feed_lead, feed_stored, feed_trail, feed_advance,
                       feed_release, base};
  reg  [41:0] chunk_q = 42'd0;
  reg         allowed_seen = 1'b0;
  wire        same_chunk = started && chunk == chunk_q;

  always @(posedge clk) begin
    chunk_q <= chunk;
    allowed_seen <= (allowed_now || (allowed_seen && same_chunk)) && !chunk_start && !core_reset;
  end

  always @* if (chunk_start) assume (allowed_now || (allowed_seen && same_chunk));

  // READ SIDE
  always @* if (started) begin
    buffer_count_equal: assert (gold_buffer_count == gate_buffer_count);
    buffer_sample_equal: assert (gold_buffer_sample == gate_buffer_sample);
    feed_idle_equal: assert (gold_feed_idle == gate_feed_idle);
    feed_ending_equal: assert (gold_feed_ending == gate_feed_ending);
  end

  // WHAT THE SEQUENCER READS BESIDES
  always @* if (started) begin
    arrival_equal: assert ({gold_arrival_valid, gold_arrival_channel, gold_arrival_first, gold_arrival_burst}
                           == {gate_arrival_valid, gate_arrival_channel, gate_arrival_first, gate_arrival_burst});
    channel_full_equal: assert (gold_channel_full == gate_channel_full);
  end

endmodule
