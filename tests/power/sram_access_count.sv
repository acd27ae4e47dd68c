// Counts SRAM accesses and port transfers over the power window of the workload.
`timescale 1ns/1ps

// An edge counts when it falls after +count_from_ns and no later than
// +count_to_ns, and a pin's high time is taken within the same bounds, as the
// activity of the power check is.
module dfe_sram_access_count (
  input logic clk,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable
);

  real    from_ns;
  real    to_ns;
  longint edges = 0;
  longint states [8];
  real    high_ns [3];
  real    since_ns [3];
  logic   level [3];

  initial begin
    if (!$value$plusargs("count_from_ns=%f", from_ns) || !$value$plusargs("count_to_ns=%f", to_ns))
      $fatal(1, "sram access count: +count_from_ns and +count_to_ns are required");
    foreach (states[index])
      states[index] = 0;
    foreach (high_ns[index]) begin
      high_ns[index] = 0.0;
      since_ns[index] = from_ns;
      level[index] = 1'b0;
    end
  end

  function automatic real clipped(real time_ns);
    return (time_ns < from_ns) ? from_ns : (time_ns > to_ns) ? to_ns : time_ns;
  endfunction

  function automatic void step(int index, logic value);
    if (level[index] === 1'b1)
      high_ns[index] += clipped($realtime) - since_ns[index];
    since_ns[index] = clipped($realtime);
    level[index] = value;
  endfunction

  // EDGES
  always @(posedge clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      edges++;
      if ($isunknown({memory_enable, write_enable, read_enable}))
        $error("sram access count: unknown enable at %0t in %m", $realtime);
      else
        states[{memory_enable, write_enable, read_enable}]++;
    end
  end

  // HIGH TIME
  always @(memory_enable) step(0, memory_enable);
  always @(write_enable) step(1, write_enable);
  always @(read_enable) step(2, read_enable);

  final begin
    for (int index = 0; index < 3; index++)
      step(index, level[index]);
    $display("SRAM_ACCESS %m edges %0d men_wen_ren 000 %0d 001 %0d 010 %0d 011 %0d 100 %0d 101 %0d 110 %0d 111 %0d high_ns %.4f %.4f %.4f",
             edges, states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7],
             high_ns[0], high_ns[1], high_ns[2]);
  end

endmodule

// Output words and samples transferred at the ports over the same window.
module dfe_port_transfer_count (
  input logic clk,
  input logic dec_valid,
  input logic dec_ready,
  input logic smp_valid,
  input logic smp_ready
);

  real    from_ns;
  real    to_ns;
  longint edges = 0;
  longint words = 0;
  longint samples = 0;

  initial begin
    if (!$value$plusargs("count_from_ns=%f", from_ns) || !$value$plusargs("count_to_ns=%f", to_ns))
      $fatal(1, "port transfer count: +count_from_ns and +count_to_ns are required");
  end

  always @(posedge clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      edges++;
      words += (dec_valid === 1'b1 && dec_ready === 1'b1);
      samples += (smp_valid === 1'b1 && smp_ready === 1'b1);
    end
  end

  final
    $display("PORT_TRANSFERS %m edges %0d words %0d samples %0d window_ns %.4f %.4f",
             edges, words, samples, from_ns, to_ns);

endmodule

bind dfe_sram_512x64 dfe_sram_access_count u_access_count (
  .clk           (clk),
  .memory_enable (memory_enable),
  .write_enable  (write_enable),
  .read_enable   (read_enable)
);

bind fermont_dfe dfe_port_transfer_count u_transfer_count (
  .clk       (clk),
  .dec_valid (dec_valid),
  .dec_ready (dec_ready),
  .smp_valid (smp_valid),
  .smp_ready (smp_ready)
);
