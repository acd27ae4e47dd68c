// Bit-exact reference model of the equalizer for one burst.

package dfe_model_pkg;

  localparam longint ENERGY_MAX = (64'd1 << 26) - 1;

  class dfe_burst_model;

    // CONFIGURATION
    int          ffe_taps;
    int          cursor;
    int          mu_train;
    int          mu_track;
    int          channel;
    int          modulation;
    int          preamble_length;
    bit [255:0]  preamble;
    bit          default_taps;
    bit [319:0]  start_word;
    int          sample_i[$];
    int          sample_q[$];

    // RESULTS
    bit [31:0]   words[$];
    bit [319:0]  end_word;

    // TAP STATE
    // The taps after the updates of symbol n are kept in slot n mod 8, and the
    // loaded taps in slot 7 as symbol -1. The filter reads back at most five
    // symbols, so eight slots are enough.
    protected int w_i[8][8];
    protected int w_q[8][8];
    protected int b_tap_i[8][1:4];
    protected int b_tap_q[8][1:4];

    // DECISIONS OF THE BURST
    protected int code_i[$];
    protected int code_q[$];
    protected int scale;

    function new();
      ffe_taps = 6;
      cursor = 2;
      mu_train = 4;
      mu_track = 8;
      channel = 0;
      modulation = 0;
      preamble_length = 0;
      preamble = '0;
      default_taps = 0;
      start_word = '0;
    endfunction

    // ARITHMETIC
    static function int floor_div(int a, int b);
      int q;
      q = a / b;
      if (a % b != 0 && a < 0)
        q = q - 1;
      return q;
    endfunction

    static function int clamp(int v, int low, int high);
      if (v < low)
        return low;
      if (v > high)
        return high;
      return v;
    endfunction

    static function int sgn(int v);
      return (v >= 0) ? 1 : -1;
    endfunction

    static function int sat_tap(int v);
      return clamp(v, -2048, 2047);
    endfunction

    static function int round_slicer_input(int s);
      if (s >= 0)
        return (s + 512) / 1024;
      return -((-s + 512) / 1024);
    endfunction

    static function int round_step(int g, int m);
      int half;
      half = (1 << m) >> 1;
      if (g >= 0)
        return (g + half) >> m;
      return -((-g + half) >> m);
    endfunction

    static function int scale_of(int modulation_code);
      case (modulation_code)
        0: return 4;
        1: return 2;
        default: return 1;
      endcase
    endfunction

    static function int clamp_cursor(int tap_count, int position);
      return (position > tap_count - 1) ? tap_count - 1 : position;
    endfunction

    // WORD MAP
    static function int ffe_position(int index);
      return 24 * index;
    endfunction

    static function int fb_position(int tap_count, int j);
      if (j == 1)
        return 272;
      return 24 * tap_count + 24 * (j - 2);
    endfunction

    static function int history_position(int age);
      return 296 + 6 * (age - 1);
    endfunction

    static function int field12(bit [319:0] word, int position);
      bit [11:0] field;
      field = word[position +: 12];
      return int'($signed(field));
    endfunction

    function int tap_i(bit [319:0] word, int index);
      return field12(word, ffe_position(index));
    endfunction

    function int tap_q(bit [319:0] word, int index);
      return field12(word, ffe_position(index) + 12);
    endfunction

    function int b_i(bit [319:0] word, int j);
      return field12(word, fb_position(ffe_taps, j));
    endfunction

    function int b_q(bit [319:0] word, int j);
      return field12(word, fb_position(ffe_taps, j) + 12);
    endfunction

    static function bit [319:0] default_word(int ffe_taps, int cursor);
      bit [319:0] word;
      word = '0;
      word[ffe_position(clamp_cursor(ffe_taps, cursor)) +: 12] = 12'h400;
      return word;
    endfunction

    // SAMPLES AND DECISIONS
    // The port carries ten bits, so only the low ten bits of a sample count.
    function int x_i(int n);
      bit [9:0] field;
      if (n < 0 || n >= sample_i.size())
        return 0;
      field = sample_i[n][9:0];
      return int'($signed(field));
    endfunction

    function int x_q(int n);
      bit [9:0] field;
      if (n < 0 || n >= sample_q.size())
        return 0;
      field = sample_q[n][9:0];
      return int'($signed(field));
    endfunction

    function int level(int code);
      return 32 * (2 * code - 7) * scale;
    endfunction

    function int d_i(int n);
      return (n < 0) ? 0 : level(code_i[n]);
    endfunction

    function int d_q(int n);
      return (n < 0) ? 0 : level(code_q[n]);
    endfunction

    function int slice(int z);
      return clamp(floor_div(z, 64 * scale), -4 / scale, 4 / scale - 1) + 4;
    endfunction

    function int preamble_code(bit negative);
      case (modulation)
        0: return negative ? 3 : 4;
        1: return negative ? 2 : 5;
        default: return negative ? 0 : 7;
      endcase
    endfunction

    // TAP LAG
    static function int slot(int n);
      return (n + 8) % 8;
    endfunction

    static function int taps_seen(int k, int lag);
      int chunk_start;
      chunk_start = (k / 64) * 64;
      return (k - lag > chunk_start - 1) ? k - lag : chunk_start - 1;
    endfunction

    // LOAD
    protected function void load_taps();
      bit [319:0] word;
      int loaded;
      word = default_taps ? default_word(ffe_taps, cursor) : start_word;
      loaded = slot(-1);
      for (int i = 0; i < 8; i++) begin
        w_i[loaded][i] = (i < ffe_taps) ? tap_i(word, i) : 0;
        w_q[loaded][i] = (i < ffe_taps) ? tap_q(word, i) : 0;
      end
      for (int j = 1; j <= 4; j++) begin
        b_tap_i[loaded][j] = b_i(word, j);
        b_tap_q[loaded][j] = b_q(word, j);
      end
    endfunction

    // WRITE-BACK
    protected function void write_back(int last);
      int state;
      int n;
      state = slot(last);
      end_word = '0;
      for (int i = 0; i < ffe_taps; i++) begin
        end_word[ffe_position(i) +: 12] = 12'(w_i[state][i]);
        end_word[ffe_position(i) + 12 +: 12] = 12'(w_q[state][i]);
      end
      for (int j = 1; j <= 4; j++) begin
        end_word[fb_position(ffe_taps, j) +: 12] = 12'(b_tap_i[state][j]);
        end_word[fb_position(ffe_taps, j) + 12 +: 12] = 12'(b_tap_q[state][j]);
      end
      for (int age = 1; age <= 4; age++) begin
        n = last + 1 - age;
        end_word[history_position(age) +: 3] = (n < 0) ? 3'd0 : 3'(code_i[n]);
        end_word[history_position(age) + 3 +: 3] = (n < 0) ? 3'd0 : 3'(code_q[n]);
      end
    endfunction

    // BURST
    function void run();
      int length;
      int ffe_state;
      int fb1_state;
      int fb_state;
      int current;
      int previous;
      int s_i;
      int s_q;
      int z_i;
      int z_q;
      int e_i;
      int e_q;
      int e_sat_i;
      int e_sat_q;
      int g_i;
      int g_q;
      int sign_i;
      int sign_q;
      int m;
      int c;
      int state;
      bit training;
      longint energy;
      bit [31:0] word;

      length = sample_i.size();
      c = clamp_cursor(ffe_taps, cursor);
      scale = scale_of(modulation);
      words.delete();
      code_i.delete();
      code_q.delete();
      energy = 0;
      load_taps();

      for (int k = 0; k < length; k++) begin
        ffe_state = slot(taps_seen(k, 5));
        fb_state = slot(taps_seen(k, 4));
        fb1_state = slot(taps_seen(k, 3));

        // Filter sum
        s_i = 0;
        s_q = 0;
        for (int i = 0; i < ffe_taps; i++) begin
          s_i += w_i[ffe_state][i] * x_i(k + c - i) - w_q[ffe_state][i] * x_q(k + c - i);
          s_q += w_i[ffe_state][i] * x_q(k + c - i) + w_q[ffe_state][i] * x_i(k + c - i);
        end
        for (int j = 1; j <= 4; j++) begin
          state = (j == 1) ? fb1_state : fb_state;
          s_i -= b_tap_i[state][j] * d_i(k - j) - b_tap_q[state][j] * d_q(k - j);
          s_q -= b_tap_i[state][j] * d_q(k - j) + b_tap_q[state][j] * d_i(k - j);
        end

        // Slicer
        z_i = round_slicer_input(s_i);
        z_q = round_slicer_input(s_q);
        training = k < preamble_length;
        if (training) begin
          code_i.push_back(preamble_code(preamble[2 * k]));
          code_q.push_back(preamble_code(preamble[2 * k + 1]));
        end else begin
          code_i.push_back(slice(z_i));
          code_q.push_back(slice(z_q));
        end

        // Error and energy
        e_i = z_i - d_i(k);
        e_q = z_q - d_q(k);
        e_sat_i = clamp(e_i, -128, 127);
        e_sat_q = clamp(e_q, -128, 127);
        if (!training) begin
          energy += e_sat_i * e_sat_i + e_sat_q * e_sat_q;
          if (energy > ENERGY_MAX)
            energy = ENERGY_MAX;
        end

        // Decision word
        word = '0;
        word[30] = (k == 0);
        word[29] = (k == length - 1);
        word[28:25] = 4'(channel);
        word[24] = training;
        word[23:21] = 3'(code_q[k]);
        word[20:18] = 3'(code_i[k]);
        word[17:16] = 2'(modulation);
        word[15:8] = 8'(e_sat_q);
        word[7:0] = 8'(e_sat_i);
        words.push_back(word);

        // Feed-forward updates
        m = training ? mu_train : mu_track;
        current = slot(k);
        previous = slot(k - 1);
        for (int i = 0; i < 8; i++) begin
          w_i[current][i] = w_i[previous][i];
          w_q[current][i] = w_q[previous][i];
        end
        for (int i = 0; i < ffe_taps; i++) begin
          sign_i = sgn(x_i(k + c - i));
          sign_q = sgn(x_q(k + c - i));
          g_i = e_i * sign_i + e_q * sign_q;
          g_q = e_q * sign_i - e_i * sign_q;
          w_i[current][i] = sat_tap(w_i[current][i] - round_step(g_i, m));
          w_q[current][i] = sat_tap(w_q[current][i] - round_step(g_q, m));
        end

        // Feedback updates
        for (int j = 1; j <= 4; j++) begin
          b_tap_i[current][j] = b_tap_i[previous][j];
          b_tap_q[current][j] = b_tap_q[previous][j];
        end
        for (int j = 1; j <= 4; j++) begin
          if (k - j >= 0) begin
            sign_i = sgn(d_i(k - j));
            sign_q = sgn(d_q(k - j));
            g_i = e_i * sign_i + e_q * sign_q;
            g_q = e_q * sign_i - e_i * sign_q;
            b_tap_i[current][j] = sat_tap(b_tap_i[current][j] + round_step(g_i, m));
            b_tap_q[current][j] = sat_tap(b_tap_q[current][j] + round_step(g_q, m));
          end
        end
      end

      // Energy word
      word = '0;
      word[31] = 1'b1;
      word[29:26] = 4'(channel);
      word[25:0] = 26'(energy);
      words.push_back(word);

      write_back(length - 1);
    endfunction

    // ABORTED BURSTS
    // A chunk starts only with all its samples present, so the first n
    // decisions of an aborted burst are those of the whole burst. As in the
    // energy word, the training symbols among them do not count.
    function int energy_of_first(int n);
      longint energy;
      int e_i;
      int e_q;
      energy = 0;
      for (int k = preamble_length; k < n; k++) begin
        e_i = int'($signed(words[k][7:0]));
        e_q = int'($signed(words[k][15:8]));
        energy += e_i * e_i + e_q * e_q;
        if (energy > ENERGY_MAX)
          energy = ENERGY_MAX;
      end
      return int'(energy);
    endfunction

    function bit [31:0] aborted_energy_word(int n);
      bit [31:0] word;
      word = '0;
      word[31] = 1'b1;
      word[30] = 1'b1;
      word[29:26] = 4'(channel);
      word[25:0] = 26'(energy_of_first(n));
      return word;
    endfunction

  endclass

endpackage
