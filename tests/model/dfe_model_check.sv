// Self-test of the equalizer reference model on hand-worked bursts.

module dfe_model_check;

  import dfe_model_pkg::*;

  int failures = 0;
  int checks = 0;

  // WORD BUILDERS
  function automatic bit [31:0] decision_word(bit first, bit last, int channel, bit training,
                                              int code_i, int code_q, int modulation,
                                              int error_i, int error_q);
    bit [31:0] word;
    word = '0;
    word[30] = first;
    word[29] = last;
    word[28:25] = 4'(channel);
    word[24] = training;
    word[23:21] = 3'(code_q);
    word[20:18] = 3'(code_i);
    word[17:16] = 2'(modulation);
    word[15:8] = 8'(error_q);
    word[7:0] = 8'(error_i);
    return word;
  endfunction

  function automatic bit [31:0] energy_word(bit aborted, int channel, int sum);
    bit [31:0] word;
    word = '0;
    word[31] = 1'b1;
    word[30] = aborted;
    word[29:26] = 4'(channel);
    word[25:0] = 26'(sum);
    return word;
  endfunction

  // A tap's position is its in-phase LSB: 24i for tap i, 24N + 24(j - 2) for
  // b2 to b4 and 272 for b1.
  function automatic bit [319:0] with_tap(bit [319:0] word, int position, int value_i, int value_q);
    word[position +: 12] = 12'(value_i);
    word[position + 12 +: 12] = 12'(value_q);
    return word;
  endfunction

  function automatic bit [319:0] with_history(bit [319:0] word, int age, int code_i, int code_q);
    word[296 + 6 * (age - 1) +: 3] = 3'(code_i);
    word[299 + 6 * (age - 1) +: 3] = 3'(code_q);
    return word;
  endfunction

  // CHECKS
  function automatic void check_value(string what, int got, int expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("FAIL %s: got %0d, expected %0d", what, got, expected);
    end
  endfunction

  function automatic void check_output(string what, bit [31:0] got, bit [31:0] expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("FAIL %s: got %08h, expected %08h", what, got, expected);
    end
  endfunction

  function automatic void check_coefficients(string what, bit [319:0] got, bit [319:0] expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("FAIL %s:\n  got      %080h\n  expected %080h", what, got, expected);
    end
  endfunction

  function automatic dfe_burst_model new_burst(int ffe_taps, int cursor, int modulation,
                                               int mu_train, int mu_track);
    dfe_burst_model model;
    model = new();
    model.ffe_taps = ffe_taps;
    model.cursor = cursor;
    model.modulation = modulation;
    model.mu_train = mu_train;
    model.mu_track = mu_track;
    model.channel = 0;
    model.preamble_length = 0;
    model.preamble = '0;
    model.default_taps = 0;
    model.start_word = '0;
    return model;
  endfunction

  function automatic void add_sample(dfe_burst_model model, int value_i, int value_q);
    model.sample_i.push_back(value_i);
    model.sample_q.push_back(value_q);
  endfunction

  // Four-symbol bursts on a lone main tap: the first four symbols see the
  // loaded taps, so z is the sample times the tap.
  function automatic void check_four(string name, int modulation, int main_tap,
                                     int x_i[4], int x_q[4], int code_i[4], int code_q[4],
                                     int error_i[4], int error_q[4], int energy);
    dfe_burst_model model;
    model = new_burst(4, 0, modulation, 15, 15);
    model.start_word = with_tap('0, 0, main_tap, 0);
    for (int k = 0; k < 4; k++)
      add_sample(model, x_i[k], x_q[k]);
    model.run();
    check_value({name, " word count"}, model.words.size(), 5);
    for (int k = 0; k < 4; k++)
      check_output($sformatf("%s symbol %0d", name, k), model.words[k],
                   decision_word(k == 0, k == 3, 0, 0, code_i[k], code_q[k], modulation,
                                 error_i[k], error_q[k]));
    check_output({name, " energy"}, model.words[4], energy_word(0, 0, energy));
  endfunction

  dfe_burst_model model;
  bit [319:0] expected_word;
  bit [31:0] lcg;
  bit [31:0] saturated;
  int sent_i[$];
  int sent_q[$];
  int wrong;
  int main_tap;
  int preamble_length;
  int preamble_lengths[8] = '{0, 1, 37, 63, 64, 65, 99, 100};
  // Errors of the tap lag burst, I and Q alike
  int lag_error[70] = '{8, 8, 8, 8, 8, 5, 2, -1, -5, -9, -10, -10, -8, -4, 1, 6, 10, 13, 13, 11,
                        7, 1, -6, -12, -17, -19, -18, -13, -5, 4, 13, 21, 25, 25, 20, 11, -1,
                        -14, -25, -32, -34, -29, -18, -4, 12, 28, 39, 43, 40, 30, 12, -8, -29,
                        -45, -54, -54, -44, -24, 1, 27, 51, 66, 70, 61, -68, -68, -68, -64, -47,
                        -13};

  initial begin

    // DEFAULT WORD
    check_coefficients("default word N=6 cursor 2", dfe_burst_model::default_word(6, 2),
                       with_tap('0, 48, 1024, 0));
    check_coefficients("default word N=4 cursor 7 clamped", dfe_burst_model::default_word(4, 7),
                       with_tap('0, 72, 1024, 0));

    // IDEAL QPSK CHANNEL
    // Default taps over a patterned start word, a preamble of four symbols and a
    // burst over two chunks: every decision is the sent symbol, every error 0.
    model = new_burst(6, 2, 0, 4, 8);
    model.channel = 13;
    model.default_taps = 1;
    model.start_word = {10{32'hA5C3_0F96}};
    model.preamble_length = 4;
    lcg = 32'd7;
    sent_i.delete();
    sent_q.delete();
    for (int k = 0; k < 70; k++) begin
      lcg = lcg * 69069 + 1;
      sent_i.push_back(lcg[31] ? -128 : 128);
      sent_q.push_back(lcg[30] ? -128 : 128);
      if (k < 4) begin
        model.preamble[2 * k] = lcg[31];
        model.preamble[2 * k + 1] = lcg[30];
      end
      add_sample(model, sent_i[k], sent_q[k]);
    end
    model.run();
    check_value("ideal word count", model.words.size(), 71);
    for (int k = 0; k < 70; k++)
      check_output($sformatf("ideal symbol %0d", k), model.words[k],
                   decision_word(k == 0, k == 69, 13, k < 4, sent_i[k] > 0 ? 4 : 3,
                                 sent_q[k] > 0 ? 4 : 3, 0, 0, 0));
    check_output("ideal energy", model.words[70], energy_word(0, 13, 0));
    expected_word = dfe_burst_model::default_word(6, 2);
    for (int age = 1; age <= 4; age++)
      expected_word = with_history(expected_word, age, sent_i[70 - age] > 0 ? 4 : 3,
                                   sent_q[70 - age] > 0 ? 4 : 3);
    check_coefficients("ideal end word", model.end_word, expected_word);

    // Cursor 7 on four taps is taken as 3, where the default main tap lies.
    model = new_burst(4, 7, 0, 4, 8);
    model.default_taps = 1;
    for (int k = 0; k < 8; k++)
      add_sample(model, sent_i[k], sent_q[k]);
    model.run();
    for (int k = 0; k < 8; k++)
      check_output($sformatf("clamped cursor symbol %0d", k), model.words[k],
                   decision_word(k == 0, k == 7, 0, 0, sent_i[k] > 0 ? 4 : 3,
                                 sent_q[k] > 0 ? 4 : 3, 0, 0, 0));

    // ROUNDING TIES
    // Tap 0.5: samples 1, -1, 3, -3 give z of 1, -1, 2, -2, and -5 gives -3.
    check_four("tie 512", 2, 512, '{1, -1, 3, -3}, '{-1, 1, -5, 5},
               '{4, 3, 4, 3}, '{3, 4, 3, 4}, '{-31, 31, -30, 30}, '{31, -31, 29, -29}, 7326);
    check_four("no tie 511", 2, 511, '{1, -1, 3, -3}, '{-1, 1, -5, 5},
               '{4, 4, 4, 3}, '{4, 4, 3, 4}, '{-32, -32, -31, 31}, '{-32, -32, 30, -30}, 7818);

    // SLICER BOUNDARIES
    check_four("64-QAM inner", 2, 1024, '{0, -1, 64, 63}, '{-64, -65, 192, 191},
               '{4, 3, 5, 4}, '{3, 2, 7, 6}, '{-32, 31, -32, 31}, '{-32, 31, -32, 31}, 7940);
    check_four("64-QAM outer", 2, 1024, '{-192, -193, 511, -512}, '{128, 127, -256, -257},
               '{1, 0, 7, 0}, '{6, 5, 0, 0}, '{-32, 31, 127, -128}, '{-32, 31, -32, -33}, 38596);
    check_four("16-QAM", 1, 1024, '{0, -1, 128, 127}, '{-128, -129, 511, -512},
               '{4, 3, 5, 4}, '{3, 2, 5, 2}, '{-64, 63, -64, 63}, '{-64, 63, 127, -128}, 56708);
    check_four("QPSK", 0, 1024, '{0, -1, 511, -512}, '{1, -1, 0, 255},
               '{4, 3, 4, 3}, '{4, 3, 4, 4}, '{-128, 127, 127, -128}, '{-127, 127, -128, 127},
               129797);

    // TRAINING THEN TRACKING
    // Symbol 0 is trained to 4+4j against z = -10+10j with mu_train 1; symbol 1
    // tracks with mu_track 3 and still sees the loaded taps. Only symbol 1
    // counts in the energy (78^2 + 68^2).
    model = new_burst(4, 0, 0, 1, 3);
    model.channel = 5;
    model.preamble_length = 1;
    model.start_word = with_tap('0, 0, 1024, 0);
    add_sample(model, -10, 10);
    add_sample(model, 50, -60);
    model.run();
    check_value("train word count", model.words.size(), 3);
    check_output("train symbol 0", model.words[0], decision_word(1, 0, 5, 1, 4, 4, 0, -128, -118));
    check_output("train symbol 1", model.words[1], decision_word(0, 1, 5, 0, 4, 3, 0, -78, 68));
    check_output("train energy", model.words[2], energy_word(0, 5, 10708));
    expected_word = with_tap('0, 0, 1032, -127);
    expected_word = with_tap(expected_word, 24, 110, -11);
    expected_word = with_tap(expected_word, 48, 129, -28);
    expected_word = with_tap(expected_word, 72, 129, -28);
    expected_word = with_tap(expected_word, 272, -1, 18);
    expected_word = with_history(expected_word, 1, 4, 3);
    expected_word = with_history(expected_word, 2, 4, 4);
    check_coefficients("train end word", model.end_word, expected_word);
    check_value("train tap_i 0", model.tap_i(model.end_word, 0), 1032);
    check_value("train tap_q 0", model.tap_q(model.end_word, 0), -127);
    check_value("train b_i 1", model.b_i(model.end_word, 1), -1);
    check_value("train b_q 1", model.b_q(model.end_word, 1), 18);
    check_output("aborted after 1", model.aborted_energy_word(1), energy_word(1, 5, 0));
    check_output("aborted after 2", model.aborted_energy_word(2), energy_word(1, 5, 10708));

    // SATURATING TAPS
    // One symbol, z = 228-148j, e = 100-20j, mu 0: tap 1 passes both limits,
    // feedback taps keep their values and unused bits come back as 0.
    model = new_burst(4, 0, 0, 0, 0);
    model.start_word = {10{32'hFFFF_FFFF}};
    model.start_word = with_tap(model.start_word, 0, 1024, 0);
    model.start_word = with_tap(model.start_word, 24, -2000, 2000);
    model.start_word = with_tap(model.start_word, 48, 0, 0);
    model.start_word = with_tap(model.start_word, 72, 2047, -2048);
    model.start_word = with_tap(model.start_word, 96, -1, 1);
    model.start_word = with_tap(model.start_word, 120, 2047, -2048);
    model.start_word = with_tap(model.start_word, 144, 5, 6);
    model.start_word = with_tap(model.start_word, 272, 300, -300);
    add_sample(model, 228, -148);
    model.run();
    check_output("saturation symbol 0", model.words[0], decision_word(1, 1, 0, 0, 4, 3, 0, 100, -20));
    check_output("saturation energy", model.words[1], energy_word(0, 0, 10400));
    expected_word = with_tap('0, 0, 904, -80);
    expected_word = with_tap(expected_word, 24, -2048, 2047);
    expected_word = with_tap(expected_word, 48, -80, 120);
    expected_word = with_tap(expected_word, 72, 1967, -1928);
    expected_word = with_tap(expected_word, 96, -1, 1);
    expected_word = with_tap(expected_word, 120, 2047, -2048);
    expected_word = with_tap(expected_word, 144, 5, 6);
    expected_word = with_tap(expected_word, 272, 300, -300);
    expected_word = with_history(expected_word, 1, 4, 3);
    check_coefficients("saturation end word", model.end_word, expected_word);

    // ROUNDED STEP
    // One symbol -63-65j with mu 8 gives e = 65+63j, so g = 128-2j on taps 1
    // to 3 (zero samples) and -128+2j on tap 0. The ties of 0.5 and -0.5 round
    // away from zero, and -2/256 rounds to 0 where a floor gives -1.
    model = new_burst(4, 0, 0, 8, 8);
    model.start_word = with_tap('0, 0, 1024, 0);
    add_sample(model, -63, -65);
    model.run();
    check_output("step symbol 0", model.words[0], decision_word(1, 1, 0, 0, 3, 3, 0, 65, 63));
    check_output("step energy", model.words[1], energy_word(0, 0, 8194));
    expected_word = with_tap('0, 0, 1025, 0);
    expected_word = with_tap(expected_word, 24, -1, 0);
    expected_word = with_tap(expected_word, 48, -1, 0);
    expected_word = with_tap(expected_word, 72, -1, 0);
    expected_word = with_history(expected_word, 1, 3, 3);
    check_coefficients("step end word", model.end_word, expected_word);

    // MAIN TAP ABOVE ONE
    // One symbol 128+128j on a main tap of 1088 gives e = 8+8j, and with mu 0
    // the main tap falls by 16.
    model = new_burst(4, 0, 0, 0, 0);
    model.start_word = with_tap('0, 0, 1088, 0);
    add_sample(model, 128, 128);
    model.run();
    check_output("main tap symbol 0", model.words[0], decision_word(1, 1, 0, 0, 4, 4, 0, 8, 8));
    check_value("main tap after one symbol", model.tap_i(model.end_word, 0), 1072);
    check_value("tap 1 after one symbol", model.tap_i(model.end_word, 1), -16);

    // Over 300 random QPSK symbols on an ideal channel the main tap moves from
    // 1088 toward 1024 and every decision is right.
    model = new_burst(6, 2, 0, 4, 4);
    model.start_word = with_tap('0, 48, 1088, 0);
    lcg = 32'd1;
    sent_i.delete();
    sent_q.delete();
    for (int k = 0; k < 300; k++) begin
      lcg = lcg * 69069 + 1;
      sent_i.push_back(lcg[31] ? -128 : 128);
      sent_q.push_back(lcg[30] ? -128 : 128);
      add_sample(model, sent_i[k], sent_q[k]);
    end
    model.run();
    wrong = 0;
    for (int k = 0; k < 300; k++)
      if (model.words[k][20:18] != (sent_i[k] > 0 ? 3'd4 : 3'd3) ||
          model.words[k][23:21] != (sent_q[k] > 0 ? 3'd4 : 3'd3))
        wrong++;
    check_value("main tap wrong decisions", wrong, 0);
    main_tap = model.tap_i(model.end_word, 2);
    check_value("main tap moved toward 1.0", int'(main_tap > 1024 && main_tap < 1088), 1);
    check_value("main tap after 300 symbols", model.tap_i(model.end_word, 2), 1042);
    check_output("main tap energy", model.words[300], energy_word(0, 0, 7016));
    check_value("tap 0 after 300 symbols", model.tap_i(model.end_word, 0), -2);
    check_value("b4 I after 300 symbols", model.b_i(model.end_word, 4), -2);
    check_value("b4 Q after 300 symbols", model.b_q(model.end_word, 4), 0);

    // TAP LAG
    // Constant 128+128j on a main tap of 1088 with mu 2. Symbols 0 to 4 and
    // 64 to 66 see only the taps loaded at their chunk's start, so their
    // errors repeat; symbol 67 sees the first b1 update of its chunk.
    model = new_burst(4, 0, 0, 2, 2);
    model.start_word = with_tap('0, 0, 1088, 0);
    for (int k = 0; k < 70; k++)
      add_sample(model, 128, 128);
    model.run();
    for (int k = 0; k < 70; k++)
      check_output($sformatf("lag symbol %0d", k), model.words[k],
                   decision_word(k == 0, k == 69, 0, 0, 4, 4, 0, lag_error[k], lag_error[k]));
    check_output("lag energy", model.words[70], energy_word(0, 0, 128360));
    expected_word = with_tap('0, 0, 1172, 0);
    expected_word = with_tap(expected_word, 24, 84, 0);
    expected_word = with_tap(expected_word, 48, 84, 0);
    expected_word = with_tap(expected_word, 72, 84, 0);
    expected_word = with_tap(expected_word, 272, -88, 0);
    expected_word = with_tap(expected_word, 96, -92, 0);
    expected_word = with_tap(expected_word, 120, -96, 0);
    expected_word = with_tap(expected_word, 144, -100, 0);
    for (int age = 1; age <= 4; age++)
      expected_word = with_history(expected_word, age, 4, 4);
    check_coefficients("lag end word", model.end_word, expected_word);

    // ENERGY SATURATION
    // Every symbol adds 2 x 128^2, so the sum reaches 2^26 at symbol 2048.
    model = new_burst(6, 2, 0, 15, 15);
    model.channel = 15;
    model.default_taps = 1;
    for (int k = 0; k < 2100; k++)
      add_sample(model, -512, -512);
    model.run();
    saturated = decision_word(0, 0, 0, 0, 3, 3, 0, -128, -128);
    wrong = 0;
    for (int k = 0; k < 2100; k++)
      if (model.words[k][24:0] != saturated[24:0])
        wrong++;
    check_value("saturated errors", wrong, 0);
    check_value("energy below the limit", model.energy_of_first(2047), 2047 * 32768);
    check_value("energy at the limit", model.energy_of_first(2048), (1 << 26) - 1);
    check_output("energy word saturated", model.words[2100], energy_word(0, 15, (1 << 26) - 1));

    // ENERGY AFTER THE PREAMBLE
    // Samples of -512 on the default taps give e = -384 on code 3 and -640 on
    // the preamble's code 4, so every error saturates to -128-128j and every
    // symbol's term is 32768, trained or not. With mu 15 no tap moves.
    foreach (preamble_lengths[n]) begin
      preamble_length = preamble_lengths[n];
      model = new_burst(6, 2, 0, 15, 15);
      model.channel = 9;
      model.default_taps = 1;
      model.preamble_length = preamble_length;
      for (int k = 0; k < 100; k++)
        add_sample(model, -512, -512);
      model.run();
      wrong = 0;
      for (int k = 0; k < 100; k++)
        if (model.words[k][24] != (k < preamble_length) || model.words[k][15:0] != 16'h8080)
          wrong++;
      check_value($sformatf("preamble %0d training flags and errors", preamble_length), wrong, 0);
      check_output($sformatf("preamble %0d energy", preamble_length), model.words[100],
                   energy_word(0, 9, (100 - preamble_length) * 32768));
      check_output($sformatf("preamble %0d aborted after 64", preamble_length),
                   model.aborted_energy_word(64),
                   energy_word(1, 9, (preamble_length < 64) ? (64 - preamble_length) * 32768 : 0));
      check_output($sformatf("preamble %0d aborted after 37", preamble_length),
                   model.aborted_energy_word(37),
                   energy_word(1, 9, (preamble_length < 37) ? (37 - preamble_length) * 32768 : 0));
    end

    // A preamble of 64 keeps 2036 terms, 66,715,648 and just below the limit,
    // where the 2100 symbols together would saturate.
    model = new_burst(6, 2, 0, 15, 15);
    model.channel = 15;
    model.default_taps = 1;
    model.preamble_length = 64;
    for (int k = 0; k < 2100; k++)
      add_sample(model, -512, -512);
    model.run();
    check_output("preamble 64 long burst energy", model.words[2100], energy_word(0, 15, 2036 * 32768));
    check_value("preamble 64 energy at 2048", model.energy_of_first(2048), 1984 * 32768);

    // RESULT
    if (failures == 0)
      $display("PASS dfe_model_check: %0d checks", checks);
    else
      $fatal(1, "dfe_model_check: %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule
