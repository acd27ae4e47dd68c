// Read budget of the sample FIFO under the sequencer's chunk schedule, with every other input free.
module read_rate_env #(
  parameter int CAP = 26,        // read budget in thirds of a read
  parameter int SLACK = 8        // overdraft of the partial-item potential between chunk gaps
) (
  input         clk,
  input         core_reset,
  input         smp_valid,
  input  [3:0]  smp_channel,
  input         smp_first,
  input  [2:0]  smp_burst,
  input         arrival_store,
  input  [15:0] flush_request,
  input         empty_request,
  input  [3:0]  empty_channel,
  input         advance,
  input  [2:0]  ctrl_cursor,
  input         init_busy,
  input  [15:0] chan_enable,
  input         dsc_valid,
  input  [31:0] dsc_data,
  input         abort_done,
  input  [15:0] chunk_ready,
  input  [15:0] remaining,
  input         chunk_first,
  input  [1:0]  start_lane
);

  wire        smp_ready;
  wire [1:0]  sram_read;
  wire        issue;
  wire [1:0]  issue_count;
  wire        issue_zero;
  wire [3:0]  buffer_count;
  wire [3:0]  in_flight;
  wire        buffer_pop;
  wire        feed_active;
  wire [6:0]  stored_left;
  wire [1:0]  feed_lane;
  wire        select;
  wire        next_valid;
  wire        next_fed;
  wire        live_valid;
  wire [2:0]  gap;
  wire        live_main;
  wire [2:0]  prime_left;
  wire [5:0]  symbol;
  wire [6:0]  live_length;
  wire [2:0]  next_lead;
  wire [6:0]  next_stored;
  wire [2:0]  next_trail;
  wire [6:0]  next_length;
  wire [2:0]  select_cursor;
  wire [2:0]  lead_left;
  wire [2:0]  trail_left;
  wire        item_valid;
  wire [1:0]  item_count;
  wire        read_valid;
  wire [1:0]  read_count;
  wire        word_valid;
  wire [1:0]  word_count;

  flush_bound_core u_core (
    .clk                         (clk),
    .core_reset                  (core_reset),
    .smp_valid                   (smp_valid),
    .smp_ready                   (smp_ready),
    .smp_channel                 (smp_channel),
    .smp_first                   (smp_first),
    .smp_burst                   (smp_burst),
    .arrival_store               (arrival_store),
    .flush_request               (flush_request),
    .empty_request               (empty_request),
    .empty_channel               (empty_channel),
    .advance                     (advance),
    .ctrl_cursor                 (ctrl_cursor),
    .init_busy                   (init_busy),
    .chan_enable                 (chan_enable),
    .dsc_valid                   (dsc_valid),
    .dsc_data                    (dsc_data),
    .abort_done                  (abort_done),
    .u_sequencer_chunk_ready     (chunk_ready),
    .u_sequencer_remaining       (remaining),
    .u_sequencer_chunk_first     (chunk_first),
    .u_sample_fifo_start_lane    (start_lane),
    .u_sample_fifo_sram_read     (sram_read),
    .u_sample_fifo_issue         (issue),
    .u_sample_fifo_issue_count   (issue_count),
    .u_sample_fifo_issue_zero    (issue_zero),
    .u_sample_fifo_buffer_count  (buffer_count),
    .u_sample_fifo_in_flight     (in_flight),
    .u_sample_fifo_buffer_pop    (buffer_pop),
    .u_sample_fifo_feed_active   (feed_active),
    .u_sample_fifo_stored_left   (stored_left),
    .u_sample_fifo_feed_lane     (feed_lane),
    .u_sequencer_select          (select),
    .u_sequencer_next_valid      (next_valid),
    .u_sequencer_next_fed        (next_fed),
    .u_sequencer_live_valid      (live_valid),
    .u_sequencer_gap             (gap),
    .u_sequencer_live_main       (live_main),
    .u_sequencer_prime_left      (prime_left),
    .u_sequencer_symbol          (symbol),
    .u_sequencer_live_length     (live_length),
    .u_sequencer_next_lead       (next_lead),
    .u_sequencer_next_stored     (next_stored),
    .u_sequencer_next_trail      (next_trail),
    .u_sequencer_next_length     (next_length),
    .u_sequencer_select_cursor   (select_cursor),
    .u_sample_fifo_lead_left     (lead_left),
    .u_sample_fifo_trail_left    (trail_left),
    .u_sample_fifo_item_valid    (item_valid),
    .u_sample_fifo_item_count    (item_count),
    .u_sample_fifo_read_valid    (read_valid),
    .u_sample_fifo_read_count    (read_count),
    .u_sample_fifo_word_valid    (word_valid),
    .u_sample_fifo_word_count    (word_count)
  );

  // RESET
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*)
    assume (core_reset == !started);

  // CUT VALUES
  // A chosen chunk has at least one symbol, and a stream starts in one of
  // the three lanes of a word.
  always @(*) begin
    assume (remaining != 16'd0);
    assume (start_lane != 2'd3);
  end

  // READ BUDGET
  // The FIFO earns a third of a read in every cycle, up to CAP thirds, and
  // spends three thirds on each read of either SRAM. The budget never runs
  // out, so each SRAM's reads keep within it too.
  wire             read = sram_read[0] || sram_read[1];
  reg  signed [9:0] budget = CAP;
  wire signed [9:0] earned = (budget < CAP) ? budget + 10'sd1 : budget;

  always @(posedge clk)
    if (core_reset)
      budget <= CAP;
    else
      budget <= earned - (read ? 10'sd3 : 10'sd0);

  always @(*)
    if (!core_reset && read)
      assert (earned >= 10'sd3);

  // ITEMS AND POPS
  // The live chunk pops exactly the items of its stream, three priming
  // samples and one for each symbol. Items of the next chunk's stream may
  // already be issued. The buffer and the three stages behind it hold what
  // the next four pops take, so no pop finds the buffer empty.
  wire [9:0] pops_left = !live_valid ? 10'd0
                       : !live_main ? {7'd0, prime_left} + {3'd0, live_length}
                       : {3'd0, live_length} - {4'd0, symbol};
  wire [9:0] stream_left = {7'd0, lead_left} + {3'd0, stored_left} + {7'd0, trail_left};
  wire [9:0] next_total = {7'd0, next_lead} + {3'd0, next_stored} + {7'd0, next_trail};
  wire [9:0] in_buffer = {6'd0, buffer_count} + {6'd0, in_flight};
  wire [9:0] stage_word = word_valid ? {8'd0, word_count} : 10'd0;
  wire [9:0] stage_read = read_valid ? {8'd0, read_count} : 10'd0;
  wire [9:0] stage_item = item_valid ? {8'd0, item_count} : 10'd0;
  wire [9:0] reach_1 = {6'd0, buffer_count};
  wire [9:0] reach_2 = reach_1 + stage_word;
  wire [9:0] reach_3 = reach_2 + stage_read;
  wire [9:0] reach_4 = reach_3 + stage_item;

  function automatic [9:0] least(input [9:0] a, input [9:0] b);
    least = (a < b) ? a : b;
  endfunction

  always @(*)
    if (!core_reset) begin
      assert (!(next_valid && next_total != {3'd0, next_length} + 10'd3));
      assert (!(next_valid && (next_length == 7'd0 || next_length > 7'd64)));
      assert (!(live_valid && (live_length == 7'd0 || live_length > 7'd64)));
      assert (!(live_valid && live_main && {1'b0, symbol} >= live_length));
      assert (!(live_valid && !live_main && (prime_left == 3'd0 || prime_left > 3'd2 || symbol != 6'd0)));
      assert (lead_left <= 3'd3 && trail_left <= 3'd3 && next_lead <= 3'd3 && next_trail <= 3'd3);
      assert (feed_lane != 2'd3);
      assert (!(!feed_active && stream_left != 10'd0));
      assert (in_buffer == reach_4);
      if (next_valid && next_fed)
        assert (in_buffer + stream_left == pops_left + next_total);
      else
        assert (in_buffer + stream_left == pops_left);
      if (live_valid) begin
        assert (reach_1 >= least(pops_left, 10'd1));
        assert (reach_2 >= least(pops_left, 10'd2));
        assert (reach_3 >= least(pops_left, 10'd3));
        assert (reach_4 >= least(pops_left, 10'd4));
      end
      if (!live_valid && next_valid && next_fed && gap >= 3'd3 && buffer_count != 4'd0
          && stream_left != 10'd0 && in_buffer <= 10'd9)
        assert (word_valid && read_valid && item_valid);
      assert (!(buffer_pop && buffer_count == 4'd0));
      assert (!(select && next_valid && (live_valid || !next_fed)));
      assert (select_cursor <= 3'd3);
    end

  // POTENTIAL
  // The potential earns the budget's refill, gains every issued sample and
  // loses every pop and three for each read, but stops earning two below the
  // budget's top. It therefore never exceeds the budget plus the samples in
  // the buffer and its stages, less a read in the issue register. Only items
  // of one or two stored samples pull it below its top, by the thirds of a
  // read that they waste, and a cycle without a pop wins one back. With at
  // most 12 samples buffered and an overdraft of at most SLACK + 4, the
  // budget stays at or above CAP - SLACK - 18, so CAP = SLACK + 18 suffices.
  localparam int TOP = CAP - 2;

  wire signed [9:0] held_samples = $signed({6'd0, buffer_count}) + $signed({6'd0, in_flight});
  wire signed [9:0] issued = issue ? $signed({8'd0, issue_count}) : 10'sd0;
  wire              stored_item = issue && !issue_zero;
  reg  signed [9:0] potential = TOP;

  always @(posedge clk)
    if (core_reset)
      potential <= TOP;
    else
      potential <= ((potential < TOP) ? potential + 10'sd1 : potential) + issued
                 - (stored_item ? 10'sd3 : 10'sd0) - (buffer_pop ? 10'sd1 : 10'sd0);

  // Overdraft still to come from the stream in the feeder: a first item that
  // starts past lane 0, and a last item of one or two samples
  wire [2:0] first_room = 3'd3 - {1'b0, feed_lane};
  wire [6:0] first_count = ({4'd0, first_room} < stored_left) ? {4'd0, first_room} : stored_left;
  wire [6:0] rest = (feed_lane != 2'd0) ? stored_left - first_count : stored_left;
  wire [6:0] rest_lanes = rest % 7'd3;
  wire signed [9:0] first_drop = (feed_lane != 2'd0) ? 10'sd3 - $signed({3'd0, first_count}) : 10'sd0;
  wire signed [9:0] last_drop = (rest_lanes != 7'd0) ? 10'sd3 - $signed({3'd0, rest_lanes}) : 10'sd0;
  wire signed [9:0] pending = (feed_active && stored_left != 7'd0) ? first_drop + last_drop : 10'sd0;

  // A chosen chunk that has not started its stream brings up to four more.
  // The four advancing cycles without a pop before every chunk start pay it
  // back, and those already passed since the last chunk end are banked.
  // Between chunks a chunk may be chosen while the next one waits for its
  // start with its stream in hand, and each of the two starts pays for its
  // own chunk.
  wire              chosen = select || (next_valid && !next_fed);
  wire signed [9:0] banked = live_valid ? 10'sd0 : ((gap > 3'd4) ? 10'sd4 : $signed({7'd0, gap}));
  wire signed [9:0] overdraft = TOP - potential;
  wire signed [9:0] allowed = SLACK + (select ? 10'sd4 : 10'sd0) + (next_valid ? 10'sd4 : 10'sd0) - banked;

  always @(*)
    if (!core_reset) begin
      assert (budget >= 10'sd0 && budget <= CAP);
      assert (potential <= CAP + 12 && potential >= TOP - 16);
      assert (held_samples <= 10'sd12);
      assert (!(read && held_samples < 10'sd1));
      assert (potential <= budget + held_samples - (read ? 10'sd3 : 10'sd0));
      assert (overdraft + pending + (chosen ? 10'sd4 : 10'sd0) <= allowed);
    end

endmodule
