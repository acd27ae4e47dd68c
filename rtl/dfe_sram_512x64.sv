// Single-port 512x64 SRAM wrapper with bit mask and the BIST port tied off.
module dfe_sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  // ACCESS CONTROL
  // Each of the read and write enables is high only for its own access, so
  // an idle cycle costs neither, and a write leaves A_DOUT unchanged. Every
  // access is held off while scan shifts.
  logic memory_enable;
  logic read_enable;
  logic write_enable;

  assign memory_enable = enable & ~scan_en;
  assign write_enable = memory_enable & write;
  assign read_enable = memory_enable & ~write;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    assert (!(scan_en && memory_enable));
  end

endmodule
