// Counts the sample FIFO's SRAM accesses against the samples and decisions at the ports.
module fifo_access_monitor (
  input logic        clk,
  input logic        smp_valid,
  input logic        smp_ready,
  input logic        dec_valid,
  input logic        dec_ready,
  input logic [31:0] dec_data,
  input logic [1:0]  memory_enable,
  input logic [1:0]  write_enable,
  input logic [1:0]  read_enable
);

  longint cycles;
  longint samples;
  longint decisions;
  longint writes[2];
  longint reads[2];
  longint write_pin[2];
  longint read_pin[2];
  longint enabled[2];
  real    from_ns;
  real    to_ns;
  bit     window;

  initial begin
    cycles = 0;
    samples = 0;
    decisions = 0;
    for (int f = 0; f < 2; f++) begin
      writes[f] = 0;
      reads[f] = 0;
      write_pin[f] = 0;
      read_pin[f] = 0;
      enabled[f] = 0;
    end
    if ($value$plusargs("count_from_ns=%f", from_ns) == 0)
      from_ns = 0.0;
    if ($value$plusargs("count_to_ns=%f", to_ns) == 0)
      to_ns = 1.0e12;
  end

  // A write is an enabled cycle with A_WEN high, a read one with A_WEN low.
  // The pin counts give the cycles in which each enable pin is high at all.
  always @(posedge clk) begin
    window = ($realtime >= from_ns) && ($realtime < to_ns);
    if (window) begin
      cycles++;
      if (smp_valid === 1'b1 && smp_ready === 1'b1)
        samples++;
      if (dec_valid === 1'b1 && dec_ready === 1'b1 && dec_data[31] === 1'b0)
        decisions++;
      for (int f = 0; f < 2; f++) begin
        if (memory_enable[f] === 1'b1) begin
          enabled[f]++;
          if (write_enable[f] === 1'b1)
            writes[f]++;
          else
            reads[f]++;
        end
        if (write_enable[f] === 1'b1)
          write_pin[f]++;
        if (read_enable[f] === 1'b1)
          read_pin[f]++;
      end
    end
  end

  final begin
    $display("ACCESS cycles %0d samples %0d decisions %0d", cycles, samples, decisions);
    for (int f = 0; f < 2; f++)
      $display("ACCESS F%0d enabled %0d writes %0d reads %0d A_WEN_high %0d A_REN_high %0d",
               f, enabled[f], writes[f], reads[f], write_pin[f], read_pin[f]);
    if (samples > 0 && decisions > 0)
      $display("ACCESS per_sample writes %.4f reads %.4f per_decision writes %.4f reads %.4f",
               real'(writes[0] + writes[1]) / real'(samples), real'(reads[0] + reads[1]) / real'(samples),
               real'(writes[0] + writes[1]) / real'(decisions), real'(reads[0] + reads[1]) / real'(decisions));
    else
      $display("ACCESS FAIL no samples or no decisions were counted");
  end

endmodule

bind fermont_dfe fifo_access_monitor u_fifo_access_monitor (
  .clk           (clk),
  .smp_valid     (smp_valid),
  .smp_ready     (smp_ready),
  .dec_valid     (dec_valid),
  .dec_ready     (dec_ready),
  .dec_data      (dec_data),
  .memory_enable ({u_sample_fifo.u_f1.u_macro.A_MEN, u_sample_fifo.u_f0.u_macro.A_MEN}),
  .write_enable  ({u_sample_fifo.u_f1.u_macro.A_WEN, u_sample_fifo.u_f0.u_macro.A_WEN}),
  .read_enable   ({u_sample_fifo.u_f1.u_macro.A_REN, u_sample_fifo.u_f0.u_macro.A_REN})
);
