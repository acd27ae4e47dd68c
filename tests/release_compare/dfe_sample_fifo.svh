  // SEQUENCER
  // A sample for a full channel is never stored. It disables the channel
  // instead (specification, "Sample FIFO").
  always @* assume (!(gold_arrival_valid && arrival_store && gold_channel_full[gold_arrival_channel]));

  // The buffer is popped only while it holds a sample, because F1 shifts in
  // a stored sample at every pop (specification, "Pipeline").
  always @* assume (!(buffer_pop && gold_buffer_count == 4'd0));
