// Kit's 512x64 SRAM for the sample FIFO comparison, exact at one watched address and free elsewhere.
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

  // SHARED FREE VALUES
  // These wires are left undriven. The comparison makes each of them one
  // input that both versions share: a free word for reads elsewhere, and
  // the watched address and its contents at power-up, both held constant.
  wire [63:0] read_value;
  wire [8:0]  watch_address;
  wire [63:0] watch_initial;

  // WATCHED WORD
  reg         watch_loaded;
  reg  [63:0] watch_word;
  wire [63:0] watch_current = watch_loaded ? watch_word : watch_initial;

  always @(posedge A_CLK)
    if (A_MEN && A_WEN && A_ADDR == watch_address) begin
      watch_word <= (watch_current & ~A_BM) | (A_DIN & A_BM);
      watch_loaded <= 1'b1;
    end

  // READ PORT
  reg  [63:0] read_word;

  always @(posedge A_CLK)
    if (A_MEN && A_REN)
      read_word <= (A_ADDR == watch_address) ? watch_current : read_value;

  assign A_DOUT = read_word;

endmodule
