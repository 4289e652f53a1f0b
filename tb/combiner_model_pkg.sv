// Combiner reference arithmetic and scoreboard

`timescale 1ns / 1ps

package combiner_model_pkg;

  localparam int SUBCARRIERS = 839;
  localparam int SECTION_WORDS = 858;
  localparam int TYPE_DATA = 0;
  localparam int TYPE_RU = 1;
  localparam int TYPE_OCCASION = 2;
  localparam int TYPE_RESERVED = 3;

  int failures = 0;
  int checks = 0;
  string test_name = "";

  // Report a mismatch
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0t ps %s: %s", $time, test_name, message);
    $error("%s", message);
  endfunction

  function automatic void pass_check();
    checks++;
  endfunction

  // Saturating helpers
  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint floor_shift(longint value, int amount);
    return value >>> amount;
  endfunction

  // Quarter sine table
  int quarter_table[0:256];
  bit quarter_ready = 0;

  function automatic void build_quarter_table();
    real pi;
    pi = 3.14159265358979323846;
    for (int j = 0; j <= 256; j++)
      quarter_table[j] = $rtoi(32767.0 * $sin(2.0 * pi * j / 1024.0) + 0.5);
    quarter_table[256] = 32767;
    quarter_ready = 1;
  endfunction

  function automatic void sine_cosine(int index, output longint sine, output longint cosine);
    int quadrant;
    int r;
    if (!quarter_ready)
      build_quarter_table();
    quadrant = (index >> 8) & 3;
    r = index & 255;
    case (quadrant)
      0: begin
        sine = quarter_table[r];
        cosine = quarter_table[256 - r];
      end
      1: begin
        sine = quarter_table[256 - r];
        cosine = -quarter_table[r];
      end
      2: begin
        sine = -quarter_table[r];
        cosine = -quarter_table[256 - r];
      end
      default: begin
        sine = -quarter_table[256 - r];
        cosine = quarter_table[r];
      end
    endcase
  endfunction

  function automatic longint mantissa(int bits9);
    longint value;
    value = bits9 & 511;
    if (value >= 256)
      value -= 512;
    return value;
  endfunction

  // One sample through expansion, rotation and gain
  function automatic void rotate_sample(int k, int word, int exponent, int step, int gain,
                                        output longint z_i, output longint z_q);
    longint x_i;
    longint x_q;
    longint y_i;
    longint y_q;
    longint sine;
    longint cosine;
    int phase;
    int index;
    x_i = sat(mantissa(word >> 9) <<< exponent, 16);
    x_q = sat(mantissa(word) <<< exponent, 16);
    phase = (step * k) & 16'hffff;
    index = ((phase + 32) >> 6) & 1023;
    sine_cosine(index, sine, cosine);
    y_i = sat(floor_shift(x_i * cosine + x_q * sine + 16384, 15), 16);
    y_q = sat(floor_shift(x_q * cosine - x_i * sine + 16384, 15), 16);
    z_i = floor_shift(y_i * longint'(gain) + 128, 8);
    z_q = floor_shift(y_q * longint'(gain) + 128, 8);
  endfunction

  // Word builders
  function automatic int header_word(int kind, int ru, int occasion, int repetition);
    return ((kind & 3) << 16) | ((ru & 31) << 11) | ((occasion & 7) << 8) | ((repetition & 15) << 4);
  endfunction

  // A section on a lane, as words {frame, data}
  class lane_section;
    bit [18:0] words[$];
    bit is_data;
    int occasion;
    bit grouped;
    int ru;
    string label;
    realtime not_before;

    function new();
      not_before = 0.0;
      is_data = 0;
      occasion = -1;
      grouped = 0;
      ru = -1;
      label = "";
    endfunction

    function void add_pair(bit frame0, int word0, bit frame1, int word1);
      words.push_back({frame0, 18'(word0)});
      words.push_back({frame1, 18'(word1)});
    endfunction

    // Append data words as a section: start pair first, continuation pairs after
    function void frame_words(int data[$]);
      for (int i = 0; i < data.size(); i += 2)
        add_pair(1'b1, data[i], (i != 0), (i + 1 < data.size()) ? data[i + 1] : 0);
    endfunction
  endclass

  // A PRACH data contribution: what the bench sent and the RU setting it expects
  class contribution;
    int ru;
    int step;
    int gain;
    bit group;
    int samples[SUBCARRIERS];
    int exponents[72];
    int limit;
    bit unknown_prefix;
    int prefix_low;
    int prefix_high;

    function new();
      limit = SUBCARRIERS;
      unknown_prefix = 0;
      prefix_low = 0;
      prefix_high = SUBCARRIERS;
    endfunction

    function void randomize_content(int exponent_max);
      for (int k = 0; k < SUBCARRIERS; k++)
        samples[k] = $urandom & 18'h3ffff;
      for (int p = 0; p < 72; p++)
        exponents[p] = $urandom_range(0, exponent_max);
    endfunction

    function void constant_content(int i9, int q9, int exponent);
      for (int k = 0; k < SUBCARRIERS; k++)
        samples[k] = ((i9 & 511) << 9) | (q9 & 511);
      for (int p = 0; p < 72; p++)
        exponents[p] = exponent;
    endfunction

    function void z_at(int k, output longint z_i, output longint z_q);
      rotate_sample(k, samples[k], exponents[k / 12], step, gain, z_i, z_q);
    endfunction

    // Section words: header, then per group an exponent word and its samples
    function void data_words(int occasion, int repetition, ref int data[$]);
      data.delete();
      data.push_back(header_word(TYPE_DATA, ru, occasion, repetition));
      for (int g = 0; g < 18; g++) begin
        data.push_back(exponents[4 * g] | (exponents[4 * g + 1] << 4) | (exponents[4 * g + 2] << 8) |
                       (exponents[4 * g + 3] << 12) | (($urandom & 3) << 16));
        for (int k = 48 * g; k < 48 * g + 48 && k < SUBCARRIERS; k++)
          data.push_back(samples[k]);
      end
    endfunction
  endclass

  // Index of the word that carries sample k within a data section
  function automatic int sample_word_index(int k);
    return 1 + (k / 48) + 1 + k;
  endfunction

  // Number of samples among the first words of a data section
  function automatic int samples_in_words(int words);
    int count;
    count = 0;
    for (int k = 0; k < SUBCARRIERS; k++)
      if (sample_word_index(k) < words)
        count++;
    return count;
  endfunction

  // Expected packet
  class expected_packet;
    int occasion;
    bit grouped;
    int shift;
    int late;
    int partial;
    int discards;
    string label;
    contribution parts[2][$];
    bit check_data;
    expected_packet alternative;
    realtime arrival;
    realtime departure;
    longint sums_i[2][SUBCARRIERS];
    longint sums_q[2][SUBCARRIERS];

    function new(int occasion_number, bit is_grouped, int output_shift, string name);
      occasion = occasion_number;
      grouped = is_grouped;
      shift = output_shift;
      late = 0;
      partial = 0;
      discards = 0;
      label = name;
      check_data = 1;
      alternative = null;
      arrival = -1.0;
      departure = -1.0;
    endfunction

    function void add(contribution c);
      parts[grouped ? c.group : 0].push_back(c);
    endfunction

    function void add_sum(int stream, contribution c, int upto);
      longint z_i;
      longint z_q;
      for (int k = 0; k < upto && k < c.limit; k++) begin
        c.z_at(k, z_i, z_q);
        sums_i[stream][k] = sat(sums_i[stream][k] + z_i, 32);
        sums_q[stream][k] = sat(sums_q[stream][k] + z_q, 32);
      end
    endfunction

    function void compute_sums(int stream);
      for (int k = 0; k < SUBCARRIERS; k++) begin
        sums_i[stream][k] = 0;
        sums_q[stream][k] = 0;
      end
      foreach (parts[stream][n])
        if (!parts[stream][n].unknown_prefix)
          add_sum(stream, parts[stream][n], SUBCARRIERS);
    endfunction

    function bit [31:0] half(int stream, int k);
      bit [15:0] o_i;
      bit [15:0] o_q;
      o_i = 16'(sat(floor_shift(sums_i[stream][k], shift), 16));
      o_q = 16'(sat(floor_shift(sums_q[stream][k], shift), 16));
      return {o_q, o_i};
    endfunction

    function int beat_count();
      return grouped ? SUBCARRIERS : 420;
    endfunction

    function bit [63:0] beat_data(int j);
      if (grouped)
        return {half(1, j), half(0, j)};
      if (j == 419)
        return {32'h0, half(0, 838)};
      return {half(0, 2 * j + 1), half(0, 2 * j)};
    endfunction

    function bit [7:0] beat_keep(int j);
      return (!grouped && j == 419) ? 8'h0f : 8'hff;
    endfunction
  endclass

  // Received packet
  class received_packet;
    bit [63:0] data[$];
    bit [7:0] keep[$];
    bit [7:0] user[$];
    bit last[$];
    realtime first_time;
    realtime last_time;
  endclass

  // Match a prefix contribution: the first k0 subcarriers carry it, the rest do not
  function automatic int match_prefix(expected_packet e, received_packet r, int stream, contribution c);
    bit with_ok[SUBCARRIERS];
    bit without_ok[SUBCARRIERS];
    longint base_i[SUBCARRIERS];
    longint base_q[SUBCARRIERS];
    int best;
    int k0;
    bit [31:0] got;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      base_i[k] = e.sums_i[stream][k];
      base_q[k] = e.sums_q[stream][k];
    end
    for (int k = 0; k < SUBCARRIERS; k++) begin
      got = e.grouped ? (stream == 0 ? r.data[k][31:0] : r.data[k][63:32])
                      : ((k % 2 == 0) ? r.data[k / 2][31:0] : r.data[k / 2][63:32]);
      without_ok[k] = (got == e.half(stream, k));
    end
    e.add_sum(stream, c, SUBCARRIERS);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      got = e.grouped ? (stream == 0 ? r.data[k][31:0] : r.data[k][63:32])
                      : ((k % 2 == 0) ? r.data[k / 2][31:0] : r.data[k / 2][63:32]);
      with_ok[k] = (got == e.half(stream, k));
    end
    best = -1;
    for (k0 = c.prefix_low; k0 <= c.prefix_high && best < 0; k0++) begin
      bit ok;
      ok = 1;
      for (int k = 0; k < SUBCARRIERS && ok; k++)
        ok = (k < k0) ? with_ok[k] : without_ok[k];
      if (ok)
        best = k0;
    end
    for (int k = 0; k < SUBCARRIERS; k++) begin
      e.sums_i[stream][k] = base_i[k];
      e.sums_q[stream][k] = base_q[k];
    end
    if (best >= 0)
      e.add_sum(stream, c, best);
    return best;
  endfunction

  // Scoreboard of expected packets, matched by occasion in order of arrival
  expected_packet pending[$];
  string arrival_order[$];
  int packets_checked = 0;
  int beats_checked = 0;

  function automatic void expect_packet(expected_packet e);
    pending.push_back(e);
  endfunction

  function automatic void drop_expected(int occasion);
    foreach (pending[n])
      if (pending[n].occasion == occasion) begin
        $display("[%0t ps] scoreboard: expectation %s withdrawn", $time, pending[n].label);
        pending.delete(n);
        return;
      end
  endfunction

  function automatic void drop_all_expected();
    foreach (pending[n])
      $display("[%0t ps] scoreboard: expectation %s withdrawn", $time, pending[n].label);
    pending.delete();
  endfunction

  function automatic bit flag_ok(int expected, bit got);
    return expected < 0 || expected == int'(got);
  endfunction

  // Compare one received packet with one expectation; an empty reason means a match
  function automatic string compare_packet(expected_packet e, received_packet r);
    bit [7:0] user;
    int mismatches;
    int prefix;
    string report;
    user = r.user[0];

    // Check length and sideband
    if (r.data.size() != e.beat_count())
      return $sformatf("%0d beats, expected %0d", r.data.size(), e.beat_count());
    for (int j = 0; j < r.data.size(); j++) begin
      if (r.user[j] !== user)
        return $sformatf("beat %0d: tuser %02h changed from %02h", j, r.user[j], user);
      if (r.last[j] !== (j == r.data.size() - 1))
        return $sformatf("beat %0d: tlast %0d", j, r.last[j]);
      if (r.keep[j] !== e.beat_keep(j))
        return $sformatf("beat %0d: tkeep %02h, expected %02h", j, r.keep[j], e.beat_keep(j));
    end
    if (user[5] !== e.grouped || !flag_ok(e.late, user[3]) || !flag_ok(e.partial, user[4]) ||
        !(e.discards < 0 || e.discards == int'(user[7:6])))
      return $sformatf("tuser %02h (grouped %0d late %0d partial %0d discards %0d), expected grouped %0d late %0d partial %0d discards %0d",
                       user, user[5], user[3], user[4], user[7:6], e.grouped, e.late, e.partial, e.discards);
    if (!e.check_data)
      return "";

    // Check data, fitting the prefix of each aborted contribution
    for (int s = 0; s < (e.grouped ? 2 : 1); s++) begin
      e.compute_sums(s);
      foreach (e.parts[s][n])
        if (e.parts[s][n].unknown_prefix) begin
          prefix = match_prefix(e, r, s, e.parts[s][n]);
          if (prefix < 0)
            return $sformatf("no prefix of RU %0d in [%0d, %0d] explains the data", e.parts[s][n].ru,
                             e.parts[s][n].prefix_low, e.parts[s][n].prefix_high);
          $display("[%0t ps] scoreboard: %s holds the first %0d samples of aborted RU %0d (bounds %0d to %0d)", $time,
                   e.label, prefix, e.parts[s][n].ru, e.parts[s][n].prefix_low, e.parts[s][n].prefix_high);
        end
    end
    mismatches = 0;
    report = "";
    for (int j = 0; j < r.data.size(); j++)
      if (r.data[j] !== e.beat_data(j)) begin
        if (mismatches < 4)
          report = {report, $sformatf(" beat %0d: tdata %016h, expected %016h;", j, r.data[j], e.beat_data(j))};
        mismatches++;
      end
    if (mismatches != 0)
      return $sformatf("%0d beats differ:%s", mismatches, report);
    return "";
  endfunction

  // Beats from the reference model, compared in order
  bit raw_mode = 0;
  bit [95:0] raw_beats[$];
  int raw_index = 0;

  function automatic void check_raw(received_packet r);
    bit [95:0] got;
    for (int j = 0; j < r.data.size(); j++) begin
      got = {7'b0, r.last[j], r.keep[j], 8'b0, r.user[j], r.data[j]};
      if (raw_index >= raw_beats.size()) begin
        fail($sformatf("vectors: beat %0d beyond the %0d expected: %024h", raw_index, raw_beats.size(), got));
        return;
      end
      if (got !== raw_beats[raw_index]) begin
        fail($sformatf("vectors: beat %0d got %024h, expected %024h", raw_index, got, raw_beats[raw_index]));
        return;
      end
      raw_index++;
    end
    packets_checked++;
    beats_checked += r.data.size();
    pass_check();
    $display("[%0t ps] scoreboard: vector packet of %0d beats checked, %0d of %0d beats done", $time, r.data.size(),
             raw_index, raw_beats.size());
  endfunction

  function automatic void check_packet(received_packet r);
    expected_packet e;
    int index;
    bit [7:0] user;
    string reason;
    if (raw_mode) begin
      check_raw(r);
      return;
    end
    user = r.user[0];
    index = -1;
    foreach (pending[n])
      if (index < 0 && pending[n].occasion == int'(user[2:0]))
        index = n;
    if (index < 0) begin
      fail($sformatf("unexpected packet of occasion %0d, tuser %02h, %0d beats", user[2:0], user, r.data.size()));
      return;
    end
    e = pending[index];
    pending.delete(index);
    reason = compare_packet(e, r);
    for (expected_packet option = e.alternative; reason != "" && option != null; option = option.alternative) begin
      $display("[%0t ps] scoreboard: packet %s differs (%s), trying %s", $time, e.label, reason, option.label);
      reason = compare_packet(option, r);
      if (reason == "")
        e = option;
    end
    if (reason != "") begin
      fail($sformatf("packet %s: %s", e.label, reason));
      return;
    end
    e.arrival = r.first_time;
    e.departure = r.last_time;
    arrival_order.push_back(e.label);
    packets_checked++;
    beats_checked += r.data.size();
    pass_check();
    $display("[%0t ps] scoreboard: packet %s checked, %0d beats, tuser %02h", $time, e.label, r.data.size(), user);
  endfunction

  // Engine rule: at most two occasions being sent, one if it is grouped; a use is named by its own number
  localparam int USES = 256;
  bit rule_enabled = 0;
  int rule_left[USES];
  bit rule_active[USES];
  bit rule_grouped[USES];

  function automatic void plan_occasion(int occasion, int sections, bit grouped);
    rule_left[occasion] = sections;
    rule_grouped[occasion] = grouped;
    rule_active[occasion] = 0;
  endfunction

  function automatic bit may_start(int occasion);
    int active;
    bit any_grouped;
    if (!rule_enabled || occasion < 0)
      return 1;
    if (rule_active[occasion])
      return 1;
    active = 0;
    any_grouped = 0;
    for (int o = 0; o < USES; o++)
      if (rule_active[o]) begin
        active++;
        any_grouped |= rule_grouped[o];
      end
    if (any_grouped || active >= 2 || (rule_grouped[occasion] && active > 0))
      return 0;
    rule_active[occasion] = 1;
    return 1;
  endfunction

  function automatic void section_sent(int occasion);
    if (!rule_enabled || occasion < 0)
      return;
    rule_left[occasion]--;
    if (rule_left[occasion] <= 0)
      rule_active[occasion] = 0;
  endfunction

endpackage
