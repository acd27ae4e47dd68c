// Shared sizes and the tag that travels with each symbol.
package dfe_pkg;

  localparam int CHANNELS = 16;
  localparam int MODEMS = 512;
  localparam int CHUNK_SYMBOLS = 64;
  localparam int FIFO_SAMPLES = 192;
  localparam int SAMPLE_BITS = 10;
  localparam int TAP_BITS = 12;
  localparam int WORD_BITS = 320;

  localparam logic [1:0] MOD_QPSK = 2'd0;
  localparam logic [1:0] MOD_QAM16 = 2'd1;
  localparam logic [1:0] MOD_QAM64 = 2'd2;

  typedef struct packed {
    logic [3:0] channel;
    logic [1:0] modulation;
    logic       training;
    logic       preamble_negative_q;
    logic       preamble_negative_i;
    logic       first_of_burst;
    logic       last_of_burst;
    logic [3:0] mu_shift;
  } symbol_tag_t;

endpackage
