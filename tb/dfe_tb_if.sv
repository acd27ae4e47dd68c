// Port bundle between the testbench classes and the equalizer.
interface dfe_tb_if;
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;

  logic        smp_valid;
  logic        smp_ready;
  logic [3:0]  smp_channel;
  logic [9:0]  smp_i;
  logic [9:0]  smp_q;
  logic        smp_first;
  logic [2:0]  smp_burst;

  logic        dsc_valid;
  logic        dsc_ready;
  logic [31:0] dsc_data;

  logic        dec_valid;
  logic        dec_ready;
  logic [31:0] dec_data;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
endinterface
