// Register map, word formats and records shared by the top-level testbench.
package dfe_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_CHAN_EN     = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_CNT_INVALID = 12'h010;
  localparam logic [11:0] ADDR_CNT_FRAMING = 12'h014;
  localparam logic [11:0] ADDR_CNT_DISCARD = 12'h018;
  localparam logic [11:0] ADDR_COEF_ADDR   = 12'h020;
  localparam logic [11:0] ADDR_COEF_DATA   = 12'h024;
  localparam logic [11:0] ADDR_PREAMBLE0   = 12'h040;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0842;
  localparam logic [3:0]  ID_REVISION = 4'h1;   // 0 in releases 1.0 to 1.2

  // SIZES
  localparam int CHANNELS     = 16;
  localparam int MODEMS       = 512;
  localparam int CHUNK        = 64;
  localparam int FIFO_SAMPLES = 192;
  localparam int INIT_CYCLES  = 512;
  localparam int CHANNEL_TAPS = 5;    // delays -1 to 3 of the multipath channel
  localparam logic [25:0] ENERGY_LIMIT = 26'h3FF_FFFF;

  // BURST KINDS
  localparam int BURST_VALID     = 0;  // produces words
  localparam int BURST_INVALID   = 1;  // counted, samples discarded and counted
  localparam int BURST_IGNORED   = 2;  // disabled channel, nothing counted
  localparam int SAMPLES_ALONE   = 3;  // samples that no descriptor claims
  localparam int BURST_UNSTARTED = 4;  // valid descriptor whose marked sample never comes

  // PORT VIEWS
  typedef struct packed {
    logic        rst_n;
    logic        smp_valid;
    logic        smp_ready;
    logic        dsc_valid;
    logic        dsc_ready;
    logic [31:0] dsc_data;
    logic        dec_valid;
    logic        dec_ready;
    logic [31:0] dec_data;
  } clk_view_t;

  typedef struct packed {
    logic        aresetn;
    logic        awvalid;
    logic        awready;
    logic        wvalid;
    logic        wready;
    logic        bvalid;
    logic        bready;
    logic [1:0]  bresp;
    logic        arvalid;
    logic        arready;
    logic        rvalid;
    logic        rready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  } axi_view_t;


  // reset phases of the core
  localparam int CORE_RUN      = 0;
  localparam int CORE_RESET    = 1;
  localparam int CORE_STARTING = 2;

  // ready patterns on dec_ready
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;
  localparam int READY_SWEEP  = 3;

  // DESCRIPTOR BEATS
  function automatic logic [31:0] first_beat(int modem, int channel, int modulation,
                                             int preamble_length, bit default_taps,
                                             int number = 0);
    logic [31:0] beat;
    beat = '0;
    beat[31]    = 1'b1;
    beat[30:22] = modem[8:0];
    beat[21:18] = channel[3:0];
    beat[17:16] = modulation[1:0];
    beat[15:8]  = preamble_length[7:0];
    beat[7]     = default_taps;
    beat[2:0]   = number[2:0];
    return beat;
  endfunction

  function automatic logic [31:0] second_beat(int length);
    logic [31:0] beat;
    beat = '0;
    beat[15:0] = length[15:0];
    return beat;
  endfunction

  // OUTPUT WORD FIELDS
  function automatic int word_channel(logic [31:0] word);
    return word[31] ? int'(word[29:26]) : int'(word[28:25]);
  endfunction

  function automatic int error_i(logic [31:0] word);
    return int'($signed(word[7:0]));
  endfunction

  function automatic int error_q(logic [31:0] word);
    return int'($signed(word[15:8]));
  endfunction

  function automatic int word_energy(logic [31:0] word);
    return error_i(word) * error_i(word) + error_q(word) * error_q(word);
  endfunction

  function automatic logic [31:0] energy_word(bit aborted, int channel, longint sum);
    logic [31:0] word;
    word = '0;
    word[31]    = 1'b1;
    word[30]    = aborted;
    word[29:26] = channel[3:0];
    word[25:0]  = (sum > longint'(ENERGY_LIMIT)) ? ENERGY_LIMIT : sum[25:0];
    return word;
  endfunction

  // CONSTELLATION
  function automatic int modulation_scale(int modulation);
    case (modulation)
      0:       return 4;
      1:       return 2;
      default: return 1;
    endcase
  endfunction

  function automatic int lowest_code(int modulation);
    case (modulation)
      0:       return 3;
      1:       return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int code_level(int modulation, int code);
    return 32 * (2 * code - 7) * modulation_scale(modulation);
  endfunction

  // Independent slicer for the symbols that see the loaded taps only.
  function automatic int slice_code(int modulation, int z);
    int scale;
    int step;
    int index;
    scale = modulation_scale(modulation);
    step  = 64 * scale;
    index = (z >= 0) ? z / step : -((-z + step - 1) / step);
    if (index < -4 / scale)
      index = -4 / scale;
    if (index > 4 / scale - 1)
      index = 4 / scale - 1;
    return index + 4;
  endfunction

  function automatic int round_half_away(longint sum);
    if (sum >= 0)
      return int'((sum + 512) >>> 10);
    return -int'((-sum + 512) >>> 10);
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps the stimulus identical in every simulator.
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // BURST RECORD
  class burst_record;
    int          id;
    int          kind;
    int          channel;
    int          modem;
    int          modulation;
    int          preamble_length;
    int          length;
    bit          default_taps;
    int          number;            // burst number in the descriptor
    int          mark_number;       // number sent with the marked sample
    int          mark_index;        // sample that carries the mark, -1 for none
    int          sample_total;      // samples the source sends
    int          hold_index;        // sample held back, -1 for none
    burst_record hold_until;        // releases the held sample once its descriptor is sent
    bit          descriptor_passes; // later descriptors need not wait for these samples
    bit          invalid_by_modem;  // invalid because its modem is owed samples elsewhere
    burst_record descriptor_after;  // descriptor waits for this burst's last sample
    int          descriptor_delay;
    bit          hold_second_beat;
    burst_record dropped_by;        // burst whose marked sample drops this unstarted one
    bit          cut;               // ended by a CHAN_EN clear before it started
    logic [31:0] beat_first;
    logic [31:0] beat_second;
    int          start_order;       // position in the order of burst starts, -1 if none
    int          symbol_code_i[$];
    int          symbol_code_q[$];
    int          sample_i[$];
    int          sample_q[$];
    bit [319:0]  start_word;
    bit [319:0]  end_word;
    bit [31:0]   words[$];          // expected output words
    bit [31:0]   received[$];
    longint      sample_cycle[$];
    longint      first_decision_cycle;
    longint      last_decision_cycle;
    int          samples_sent;
    int          decisions;
    bit          descriptor_sent;
    longint      descriptor_cycle;
    bit          finished;
    bit          aborted;
    real         interval;          // clk cycles between samples, 0 for no pacing
    real         next_due;

    function new();
      id = 0;
      kind = BURST_VALID;
      channel = 0;
      modem = 0;
      modulation = 0;
      preamble_length = 0;
      length = 0;
      default_taps = 1'b0;
      number = 0;
      mark_number = 0;
      mark_index = 0;
      sample_total = 0;
      hold_index = -1;
      hold_until = null;
      descriptor_passes = 1'b0;
      invalid_by_modem = 1'b0;
      descriptor_after = null;
      descriptor_delay = 0;
      hold_second_beat = 1'b0;
      dropped_by = null;
      cut = 1'b0;
      beat_first = '0;
      beat_second = '0;
      start_order = -1;
      start_word = '0;
      end_word = '0;
      first_decision_cycle = -1;
      last_decision_cycle = -1;
      samples_sent = 0;
      decisions = 0;
      descriptor_sent = 1'b0;
      descriptor_cycle = 0;
      finished = 1'b0;
      aborted = 1'b0;
      interval = 0.0;
      next_due = 0.0;
    endfunction
  endclass

  // DESCRIPTOR STREAM ITEM
  // Raw items carry beats with no burst behind them (framing tests).
  class descriptor_item;
    logic [31:0]  beats[$];
    burst_record  burst;
    burst_record  samples_first[$];   // unclaimed samples that must go before it
    int           beat_index;
    int           hold_beat;          // beat held back by the run, -1 for none
    longint       wait_cycles;

    function new();
      burst = null;
      beat_index = 0;
      hold_beat = -1;
      wait_cycles = 0;
    endfunction
  endclass

  // AXI4-LITE REQUEST
  class axi_request;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [31:0] rdata;
    logic [1:0]  resp;
    bit          done;
    bit          dropped;
    longint      issue_cycle;
    longint      accept_cycle;
    longint      done_cycle;

    function new();
      write = 1'b0;
      addr = '0;
      data = '0;
      strb = '0;
      rdata = '0;
      resp = '0;
      done = 1'b0;
      dropped = 1'b0;
      issue_cycle = 0;
      accept_cycle = -1;
      done_cycle = -1;
    endfunction
  endclass

endpackage
