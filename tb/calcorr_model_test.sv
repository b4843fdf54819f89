module calcorr_model_test;

  import calcorr_pkg::*;
  import calcorr_model::*;

  int errors = 0;

  function automatic void expect_value(string what, longint got, longint expected);
    if (got != expected) begin
      errors++;
      $display("FAIL %s: got %0d (%h), expected %0d (%h)", what, got, got, expected, expected);
    end
  endfunction

  task automatic test_crc();
    word_t crc;
    string text;
    word_queue_t words;
    text = "123456789";
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) crc = crc32_byte(crc, text[i]);
    expect_value("CRC-32/MPEG-2 check value", crc, 32'h0376_E6E7);

    // a word fed from bit 31 equals its bytes fed most significant first
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 8; i++) crc = crc32_byte(crc, text[i]);
    words = '{32'h3132_3334, 32'h3536_3738};
    expect_value("CRC of two words", crc32_words(words, 2), crc);
  endtask

  task automatic test_fir();
    expect_value("gain four", fir_output(32'h40, 31, 0, 0, 0), 124);
    expect_value("gain four, negative", fir_output(32'h40, -32, 0, 0, 0), -128);
    expect_value("round 7/16", fir_output(32'h01, 7, 0, 0, 0), 0);
    expect_value("round 8/16", fir_output(32'h01, 8, 0, 0, 0), 1);
    expect_value("round -8/16", fir_output(32'h01, -8, 0, 0, 0), 0);
    expect_value("round -9/16", fir_output(32'h01, -9, 0, 0, 0), -1);
    expect_value("round -24/16", fir_output(32'h01, -24, 0, 0, 0), -1);
    expect_value("round -25/16", fir_output(32'h01, -25, 0, 0, 0), -2);
    expect_value("taps in order", fir_output(32'h0000_4000, 0, 5, 0, 0), 20);
    expect_value("tap 3 signed", fir_output(32'hC000_0000, 0, 0, 0, 4), -16);
    expect_value("saturate high", fir_output(32'h7F7F_7F7F, 31, 31, 31, 31), 127);
    expect_value("saturate low", fir_output(32'h7F7F_7F7F, -32, -32, -32, -32), -128);
    expect_value("two-bit above", two_bit(33, 32), 3);
    expect_value("two-bit at", two_bit(32, 32), 1);
    expect_value("two-bit negative", two_bit(-128, 127), -3);
    expect_value("one-bit zero", sign_of(0), 1);
  endtask

  task automatic test_framing();
    word_queue_t packet;
    expect_value("result header", header_word(TYPE_RESULT, 82), 32'hC580_5217);
    expect_value("write header valid", host_header_valid(header_word(TYPE_WRITE, 2)), 1);
    expect_value("write header bad length", host_header_valid(header_word(TYPE_WRITE, 1)), 0);
    expect_value("result header from host", host_header_valid(header_word(TYPE_RESULT, 82)), 0);
    packet = write_packet(32'h21, 600);
    expect_value("write length", packet.size(), 4);
    expect_value("write trailer", packet[3], crc32_words(packet, 3));
    expect_value("dwell low", write_in_range(32'h21, 511), 0);
    expect_value("dwell high", write_in_range(32'h21, 2049), 0);
    expect_value("dwell 2048", write_in_range(32'h21, 2048), 1);
    expect_value("threshold 128", write_in_range(32'h13, 128), 0);
    expect_value("reference threshold 32", write_in_range(32'h20, 32), 0);
    expect_value("unknown address", write_in_range(32'h24, 0), 0);
  endtask

  task automatic test_decoder();
    reference_model m;
    word_queue_t packet;
    m = new();
    packet = write_packet(32'h20, 9);
    foreach (packet[i]) m.link_word(packet[i]);
    expect_value("write counted", m.write_count, 1);
    expect_value("shadow threshold", m.shadow.thr_ref, 9);
    m.link_word(32'h1234_5678);
    expect_value("header error", m.header_errors, 1);
    packet = commit_packet(2);
    foreach (packet[i]) m.link_word(packet[i]);
    expect_value("refused", m.refused, 1);
    expect_value("shadow restored", m.shadow.thr_ref, THR_REF_RESET);
    packet = write_packet(32'h20, 9);
    foreach (packet[i]) m.link_word(packet[i]);
    packet = commit_packet(1);
    foreach (packet[i]) m.link_word(packet[i]);
    expect_value("pending", m.pending, 1);
    packet = write_packet(32'h21, 700);
    foreach (packet[i]) m.link_word(packet[i]);
    expect_value("held behind the commit", m.held.size(), 1);
    expect_value("holding", m.holding(), 1);
    packet = write_packet(32'h21, 100);
    packet[3] = ~packet[3];
    foreach (packet[i]) m.link_word(packet[i]);
    expect_value("crc error", m.crc_errors, 1);
    packet = write_packet(32'h21, 100);
    foreach (packet[i]) m.link_word(packet[i]);
    expect_value("range error", m.range_errors, 1);
  endtask

  // one Walsh cycle of constant inputs through the model's windows
  task automatic test_windows();
    reference_model m;
    cycle_result c;
    int rx[RECEIVERS];
    int window;
    word_queue_t packet;
    m = new();
    foreach (rx[r]) rx[r] = 1;
    for (int e = 1; e < 100 + 16 * 512 + 64; e++) begin
      if (e == 100) m.start(e);
      else m.advance(e);
      if (e >= 100) expect_value("state follows the pattern", m.state_now, ((e - 100) / 512) % 4);
      m.push_sample(e + 1, rx, 2);
      m.integrate(e + 1 - HALF_LAGS);
    end
    expect_value("completed", m.completed.size(), 1);
    c = m.completed[0];
    window = 512 - BLANK_CYCLES - ONEBIT_LAGS;
    for (int k = 0; k < 4; k++) begin
      expect_value("dwells per state", c.counts[k], 4);
      expect_value("products per state", c.products[k], 4 * window);
      expect_value("one-bit sum", c.lag_sum[5][k][0], 4 * window);
      expect_value("two-bit sum", c.lag_sum[5][k][ONEBIT_LAGS + 3], 4 * window);
      expect_value("receiver power", c.power_sum[k][3], 4 * (512 - BLANK_CYCLES));
      expect_value("reference power", c.power_sum[k][RECEIVERS], 4 * 4 * (512 - BLANK_CYCLES));
    end
    expect_value("swap edge", c.swap_edge, 100 + 16 * 512);
    expect_value("swapped", c.swapped, 1);
    packet = m.expected_packet(c, 0);
    expect_value("result length", packet.size(), RESULT_LENGTH + 2);
    expect_value("meta 0", packet[1], 32'h0000_0000);
    expect_value("meta 1", packet[2], {12'd512, 5'd4, 5'd4, 5'd4, 5'd4});
    packet = m.expected_packet(c, RECEIVERS + 1);
    expect_value("status length", packet.size(), STATUS_LENGTH + 2);
    expect_value("words per cycle", CYCLE_WORDS, 16 * (RESULT_LENGTH + 2) + POWER_LENGTH + 2 + 6);
  endtask


  task automatic test_mbist();
    mbist_register b;
    real period;
    realtime start;
    realtime bound;
    period = 7.407;
    b = new(period, 50.0);
    bound = MBIST_DONE_CYCLES * period + MBIST_DONE_TCK * 50.0;
    expect_value("no run yet", b.done_due(1000.0), 0);

    // a run, its result held across a stop, and a restart
    start = 1000.0;
    b.update(start, 1);
    expect_value("in the march", b.done_due(start + (MBIST_MARCH_CYCLES - 1) * period), 0);
    expect_value("end of the march", b.done_due(start + (MBIST_MARCH_CYCLES + 10) * period), DONE_FREE);
    expect_value("after the bound", b.done_due(start + bound), 1);
    b.update(start + bound + 100.0, 0);
    expect_value("result after a stop", b.done_due(start + bound + 200.0), 1);
    start = start + bound + 300.0;
    b.update(start, 1);
    expect_value("restart", b.done_due(start + 100.0), 0);

    // a stop in the march, and one in the free window
    b.update(start + 1000.0, 0);
    expect_value("stopped run", b.done_due(start + 2.0 * bound), 0);
    start = start + 2.0 * bound;
    b.update(start, 1);
    b.update(start + (MBIST_MARCH_CYCLES + 10) * period, 0);
    expect_value("stopped in the free window", b.done_due(start + 2.0 * bound), DONE_FREE);

    // a done read in the free window settles the run
    start = start + 2.0 * bound;
    b.update(start, 1);
    b.captured(start + (MBIST_MARCH_CYCLES + 20) * period, 1);
    b.update(start + (MBIST_MARCH_CYCLES + 30) * period, 0);
    expect_value("done read before a stop", b.done_due(start + 2.0 * bound), 1);

    // a sample-domain reset in the march starts it again, and one after it keeps the result
    start = start + 2.0 * bound;
    b.update(start, 1);
    b.sample_reset_asserted(start + 5000.0);
    expect_value("in reset", b.done_due(start + 5100.0), 0);
    b.sample_reset_released(start + 5200.0);
    expect_value("march again", b.done_due(start + 5200.0 + (MBIST_MARCH_CYCLES - 1) * period), 0);
    expect_value("done after the reset", b.done_due(start + 5200.0 + bound), 1);
    b.sample_reset_asserted(start + 5200.0 + bound + 100.0);
    b.sample_reset_released(start + 5200.0 + bound + 200.0);
    expect_value("result kept across a reset", b.done_due(start + 5200.0 + bound + 300.0), 1);

    // a run started during a sample-domain reset begins when the reset ends
    start = start + 2.0 * bound;
    b.update(start, 0);
    b.sample_reset_asserted(start + 100.0);
    b.update(start + 200.0, 1);
    b.sample_reset_released(start + 5000.0);
    expect_value("started in reset", b.done_due(start + 5000.0 + (MBIST_MARCH_CYCLES - 1) * period), 0);
    expect_value("done from the end of the reset", b.done_due(start + 5000.0 + bound), 1);

    // entering or leaving the mode clears both
    b.clear();
    expect_value("mode change", b.done_due(start + 4.0 * bound), 0);
    b.update(start + 4.0 * bound, 1);
    expect_value("first run after a mode change", b.started, 1);
  endtask

  // a partition's bist_done, edge by edge; sample is called only where bist_run changes
  task automatic test_march_pins();
    march_pins p;
    int s;
    int t;
    p = new();
    expect_value("pins: no run yet", p.done_due(5), 0);

    // a run to done, with the bounds counted from the start edge
    s = 10;
    p.sample(s, 1);
    expect_value("pins: in the march", p.done_due(s + MBIST_MARCH_CYCLES - 1), 0);
    expect_value("pins: end of the march", p.done_due(s + MBIST_MARCH_CYCLES), DONE_FREE);
    expect_value("pins: at the bound", p.done_due(s + MBIST_DONE_CYCLES), 1);
    expect_value("pins: earliest done", p.earliest_done(), s + MBIST_MARCH_CYCLES);
    expect_value("pins: latest done", p.latest_done(), s + MBIST_DONE_CYCLES);
    expect_value("pins: taken at once", p.latest_taken(), s);

    // a stop after done holds done for two edges; a start one cycle later counts afresh
    t = s + 3000;
    p.sample(t, 0);
    expect_value("pins: stop after done, edge 0", p.done_due(t), 1);
    expect_value("pins: stop after done, edge 1", p.done_due(t + 1), 1);
    p.sample(t + 1, 1);
    expect_value("pins: restart at spacing 1, old run", p.done_due(t + 1), 1);
    expect_value("pins: restart at spacing 1, stop seen", p.done_due(t + 2), 0);
    expect_value("pins: restart at spacing 1, in the march", p.done_due(t + 1 + MBIST_MARCH_CYCLES - 1), 0);
    expect_value("pins: restart at spacing 1, done", p.done_due(t + 1 + MBIST_DONE_CYCLES), 1);
    expect_value("pins: restart at spacing 1, taken by", p.latest_taken(), t + MBIST_START_DELAY);

    // a stop mid-march, and a start 8 cycles later
    s = t + 1;
    t = s + 1000;
    p.sample(t, 0);
    expect_value("pins: stopped mid-march", p.done_due(t + 1), 0);
    expect_value("pins: stopped, long after", p.done_due(s + 2 * MBIST_DONE_CYCLES), 0);
    p.sample(t + 8, 1);
    expect_value("pins: restart at spacing 8", p.done_due(t + 8 + MBIST_MARCH_CYCLES - 1), 0);
    expect_value("pins: restart at spacing 8, done", p.done_due(t + 8 + MBIST_DONE_CYCLES), 1);
    expect_value("pins: restart at spacing 8, taken at once", p.latest_taken(), t + 8);

    // a stop as the march ends leaves done free until it is seen, and a quick start counts afresh
    s = t + 8;
    t = s + MBIST_MARCH_CYCLES + 8;
    p.sample(t, 0);
    p.sample(t + 1, 1);
    expect_value("pins: stop at the end, edge 0", p.done_due(t), DONE_FREE);
    expect_value("pins: stop at the end, edge 1", p.done_due(t + 1), DONE_FREE);
    expect_value("pins: stop at the end, seen", p.done_due(t + MBIST_STOP_CYCLES), 0);
    expect_value("pins: restart at the end, in the march", p.done_due(t + 1 + MBIST_MARCH_CYCLES - 1), 0);
    expect_value("pins: restart at the end, earliest", p.earliest_done(), t + 1 + MBIST_MARCH_CYCLES);

    // one cycle high: the run is stopped before its march can end
    s = t + 1 + 5000;
    p.sample(s - 1, 0);
    p.sample(s, 1);
    p.sample(s + 1, 0);
    expect_value("pins: one cycle high", p.done_due(s + MBIST_DONE_CYCLES), 0);
  endtask

  initial begin
    test_crc();
    test_fir();
    test_framing();
    test_decoder();
    test_windows();
    test_mbist();
    test_march_pins();
    $display("model self-test: %0d failures", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
