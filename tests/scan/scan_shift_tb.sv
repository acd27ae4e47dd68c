// Shifts a pattern through all eight scan chains of the stitched netlist at once.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int PREFIX_BITS = 16;
  localparam int WALK_BITS = 24;
  localparam int PATTERN_BITS = PREFIX_BITS + 2 * WALK_BITS;
  localparam int REPORT_LIMIT = 10;
  localparam int SRAMS = 7;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional inputs are idle and both resets inactive: the resets are
  // synchronous, so shifting does not depend on them.
  fermont_dfe dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .smp_valid     (1'b0),
    .smp_ready     (),
    .smp_channel   (4'd0),
    .smp_i         (10'd0),
    .smp_q         (10'd0),
    .smp_first     (1'b0),
    .smp_burst     (3'd0),
    .dsc_valid     (1'b0),
    .dsc_ready     (),
    .dsc_data      (32'd0),
    .dec_valid     (),
    .dec_ready     (1'b0),
    .dec_data      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    forever begin
      #(PERIOD_NS / 2);
      clk = 1'b1;
      aclk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      aclk = 1'b0;
    end
  end

  // SRAM ENABLES
  // The netlist's SRAMs come from the chain trace. scan_en must hold every
  // A_MEN low, so a high or unknown A_MEN at a clk edge counts as an access.
  `include "scan_srams.svh"

  int sram_edges [SRAMS_FOUND > 0 ? SRAMS_FOUND : 1];
  int sram_accesses [SRAMS_FOUND > 0 ? SRAMS_FOUND : 1];

  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      for (int sram = 0; sram < SRAMS_FOUND; sram++) begin
        sram_edges[sram]++;
        if (sram_enable[sram] !== 1'b0) begin
          sram_accesses[sram]++;
          if (sram_accesses[sram] <= REPORT_LIMIT) begin
            $display("sram %s: A_MEN is %b at %0t with scan_en high", sram_name[sram], sram_enable[sram], $time);
          end
        end
      end
    end
  end

  // PATTERN
  // An alternating prefix catches a chain one flop too short or too long,
  // a walking one and a walking zero at a place of their own in each chain
  // catch larger slips and crossed chains. Zeros follow.
  function automatic logic pattern_bit(int chain, int index);
    if (index < PREFIX_BITS) begin
      return index[0];
    end
    if (index < PREFIX_BITS + WALK_BITS) begin
      return index == PREFIX_BITS + 4 + 2 * chain;
    end
    if (index < PATTERN_BITS) begin
      return index != PREFIX_BITS + WALK_BITS + 4 + 2 * chain;
    end
    return 1'b0;
  endfunction

  // CHAINS
  // Each chain's length and parity come from its trace through the netlist:
  // placement may route a scan input through a functional inverter pair and
  // share one of its inverters with logic.
  int length [CHAINS];
  int inverted [CHAINS];
  int checked [CHAINS];
  int failed [CHAINS];

  initial begin
    int longest;
    int cycles;
    int total_checked;
    int total_failed;
    int total_accesses;
    int unwatched;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string length_key;
      string parity_key;
      length_key = $sformatf("chain_length_%0d=%%d", chain);
      parity_key = $sformatf("chain_inverted_%0d=%%d", chain);
      if (!$value$plusargs(length_key, length[chain]) || !$value$plusargs(parity_key, inverted[chain])) begin
        $fatal(1, "SCAN SHIFT FAIL: no length or parity given for chain %0d", chain);
      end
      if (length[chain] <= 0) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d has length %0d", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // SHIFT AND CHECK
    // Inputs change and outputs are read at the falling edge, half a period
    // away from the rising edges at which the chains shift.
    cycles = longest + PATTERN_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern_bit(chain, cycle - length[chain]) ^ inverted[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            failed[chain]++;
            if (failed[chain] <= REPORT_LIMIT) begin
              $display("chain %0d: bit %0d out at cycle %0d is %b, expected %b",
                       chain, cycle - length[chain], cycle, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end

    total_checked = 0;
    total_failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong",
               chain, length[chain], checked[chain], failed[chain]);
      total_checked += checked[chain];
      total_failed += failed[chain];
      if (checked[chain] < PATTERN_BITS) begin
        total_failed++;
        $display("chain %0d: fewer bits checked than the pattern holds", chain);
      end
    end

    total_accesses = 0;
    unwatched = 0;
    for (int sram = 0; sram < SRAMS_FOUND; sram++) begin
      $display("sram %s: %0d clk edges with scan_en high, %0d accesses",
               sram_name[sram], sram_edges[sram], sram_accesses[sram]);
      total_accesses += sram_accesses[sram];
      if (sram_edges[sram] < cycles) begin
        unwatched++;
      end
    end
    if (total_failed == 0 && total_accesses == 0 && unwatched == 0 && SRAMS_FOUND == SRAMS) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles, %0d bits checked, %0d SRAMs never enabled",
               CHAINS, cycles, total_checked, SRAMS_FOUND);
      $finish;
    end
    if (SRAMS_FOUND != SRAMS) begin
      $error("SCAN SHIFT FAIL: %0d SRAMs found in the netlist, not %0d", SRAMS_FOUND, SRAMS);
    end
    if (total_accesses != 0) begin
      $error("SCAN SHIFT FAIL: %0d SRAM accesses while scan_en was high", total_accesses);
    end
    if (unwatched != 0) begin
      $error("SCAN SHIFT FAIL: %0d SRAMs watched at fewer edges than the shift took", unwatched);
    end
    if (total_failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d bits wrong", total_failed, total_checked);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 100000);
    $fatal(1, "SCAN SHIFT FAIL: time-out");
  end

endmodule
