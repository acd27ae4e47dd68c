// Read port of the kit's 512x64 SRAM for the release comparison, with the contents left free.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  // READ PORT
  // The read word is left undriven here. The comparison turns it into one
  // input shared by both versions, so a read returns any value, the same in
  // both, and the output holds between reads as the macro's does.
  wire [63:0] read_value;
  reg  [63:0] read_word;

  always @(posedge A_CLK)
    if (A_MEN && A_REN)
      read_word <= read_value;

  assign A_DOUT = read_word;

  // ACCESS
  // Everything the macro stores or returns, compared between the versions
  // as if it were an output. Pins that the macro ignores are left out.
  wire         write_access = A_MEN && A_WEN;
  wire [138:0] access = A_MEN ? {1'b1, A_WEN, A_REN, A_ADDR,
                                 write_access ? A_BM : 64'd0,
                                 write_access ? (A_DIN & A_BM) : 64'd0} : 139'd0;

endmodule
