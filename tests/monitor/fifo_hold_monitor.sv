// Counts the sample FIFO's held-lane events that the held-lane bench aims at but cannot see from the ports.
module fifo_hold_monitor (
  input logic             clk,
  input logic             core_reset,
  input logic             scan_en,
  input logic             arrival_stored,
  input logic [3:0]       arrival_channel,
  input logic [1:0]       arrival_lane,
  input logic [15:0]      queued,
  input logic [15:0]      held,
  input logic             hold,
  input logic             entry_held,
  input logic [1:0]       flush_valid,
  input logic [1:0][2:0]  flush_channel,
  input logic [1:0]       flush_fire,
  input logic [1:0]       dequeue,
  input logic [1:0][2:0]  queue_count,
  input logic [1:0][2:0]  head_channel,
  input logic [1:0]       enqueue
);

  longint holds;
  longint flush_writes;
  longint flush_dropped;
  longint held_entries;
  longint queue_edge;
  longint queue_edge_lane0;
  longint scan_rises;
  longint scan_held;
  logic [1:0] fired;
  logic scan_before;

  initial begin
    holds = 0;
    flush_writes = 0;
    flush_dropped = 0;
    held_entries = 0;
    queue_edge = 0;
    queue_edge_lane0 = 0;
    scan_rises = 0;
    scan_held = 0;
    fired = 2'b00;
    scan_before = 1'b0;
  end

  // a scan shift that starts with a lane 0 sample held
  always @(posedge clk) begin
    if (scan_en === 1'b1 && scan_before !== 1'b1) begin
      scan_rises++;
      if (held != 16'd0 && !$isunknown(held))
        scan_held++;
    end
    scan_before = scan_en;
  end

  always @(posedge clk) begin
    if (core_reset === 1'b0) begin
      if (hold === 1'b1)
        holds++;
      for (int f = 0; f < 2; f++) begin
        if (flush_fire[f] === 1'b1)
          flush_writes++;
        // a registered flush whose channel's held sample went with a store
        // before the flush could write it
        if (flush_valid[f] === 1'b1 && held[{1'(f), flush_channel[f]}] === 1'b0 && !fired[f])
          flush_dropped++;
        if (enqueue[f] === 1'b1 && entry_held === 1'b1)
          held_entries++;
        // a sample of a channel arrives as that channel's last queued entry is written
        if (arrival_stored === 1'b1 && dequeue[f] === 1'b1 && queue_count[f] == 3'd1
            && arrival_channel == {1'(f), head_channel[f]}) begin
          queue_edge++;
          if (arrival_lane == 2'd0)
            queue_edge_lane0++;
        end
      end
    end
    fired = flush_fire;
  end

  final begin
    $display("HOLD_EVENT holds %0d", holds);
    $display("HOLD_EVENT flush_writes %0d", flush_writes);
    $display("HOLD_EVENT flush_dropped %0d", flush_dropped);
    $display("HOLD_EVENT held_entries %0d", held_entries);
    $display("HOLD_EVENT queue_edge %0d", queue_edge);
    $display("HOLD_EVENT queue_edge_lane0 %0d", queue_edge_lane0);
    $display("HOLD_EVENT scan_rises %0d", scan_rises);
    $display("HOLD_EVENT scan_held %0d", scan_held);
  end

endmodule

bind dfe_sample_fifo fifo_hold_monitor u_fifo_hold_monitor (
  .clk             (clk),
  .core_reset      (core_reset),
  .scan_en         (scan_en),
  .arrival_stored  (arrival_stored),
  .arrival_channel (arrival_channel_q),
  .arrival_lane    (arrival_lane),
  .queued          (queued),
  .held            (held),
  .hold            (hold),
  .entry_held      (arrival_held),
  .flush_valid     (flush_valid),
  .flush_channel   (flush_channel),
  .flush_fire      (flush_fire),
  .dequeue         ({g_queue[1].dequeue, g_queue[0].dequeue}),
  .queue_count     (queue_count),
  .head_channel    ({queue_address[1][queue_head[1]][8:6], queue_address[0][queue_head[0]][8:6]}),
  .enqueue         ({g_queue[1].enqueue, g_queue[0].enqueue})
);
