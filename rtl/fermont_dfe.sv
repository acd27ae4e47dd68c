// Adaptive decision-feedback equalizer for 16 DOCSIS upstream channels.
module fermont_dfe #(
  parameter int FFE_TAPS = 6
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [3:0]  smp_channel,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,

  input  logic        dsc_valid,
  output logic        dsc_ready,
  input  logic [31:0] dsc_data,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // SCAN PORTS
  // The chains are stitched in layout; the RTL leaves them open.
  assign scan_out = 8'd0;

endmodule
