  // RESET REGISTERS
  // core_reset is the second register at rst_n and repeats reset_stage one
  // edge later (specification, "Clocks, resets and modes"). The run starts
  // with both high, as after rst_n has been low for two edges, because after
  // a single reset cycle smp_ready still depends on the state before it.
  reg reset_stage_q = 1'b1;

  always @(posedge clk) reset_stage_q <= reset_stage;

  always @* begin
    if (!started) assume (reset_stage);
    else assume (core_reset == reset_stage_q);
  end

  // SEQUENCER
  // A sample for a full channel is never stored. It disables the channel
  // instead (specification, "Sample FIFO").
  always @* assume (!(gold_arrival_valid && arrival_store && gold_channel_full[gold_arrival_channel]));

  // The buffer is popped only while it holds a sample, because F1 shifts in
  // a stored sample at every pop (specification, "Pipeline").
  always @* assume (!(buffer_pop && gold_buffer_count == 4'd0));
