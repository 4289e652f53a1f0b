// PRACH combiner testbench

`timescale 1ns / 1ps

module prach_combiner_tb;
  import combiner_model_pkg::*;

  // Clocks and resets
  real core_period = 0.9042;
  logic core_clk = 1'b0;
  logic rxa_clk = 1'b0;
  logic rxb_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rxa_rst_n = 1'b0;
  logic rxb_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  logic [17:0] rxa_data;
  logic rxa_frame;
  logic rxa_credit;
  logic rxa_ready;
  logic [17:0] rxb_data;
  logic rxb_frame;
  logic rxb_credit;
  logic rxb_ready;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;
  logic m_axis_tready;
  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [7:0] m_axis_tuser;
  logic [511:0] pt_in_data;
  logic [15:0] pt_in_ctrl;
  logic [511:0] pt_out_data;
  logic [15:0] pt_out_ctrl;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #1.0 rxa_clk = ~rxa_clk;
  end

  initial begin
    #1.13;
    forever #1.0 rxb_clk = ~rxb_clk;
  end

  initial begin
    #0.61;
    forever #0.5 fab_clk = ~fab_clk;
  end

  // Design under test
  prach_combiner dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rxa_clk       (rxa_clk),
    .rxa_rst_n     (rxa_rst_n),
    .rxa_data      (rxa_data),
    .rxa_frame     (rxa_frame),
    .rxa_credit    (rxa_credit),
    .rxa_ready     (rxa_ready),
    .rxb_clk       (rxb_clk),
    .rxb_rst_n     (rxb_rst_n),
    .rxb_data      (rxb_data),
    .rxb_frame     (rxb_frame),
    .rxb_credit    (rxb_credit),
    .rxb_ready     (rxb_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .m_axis_tready (m_axis_tready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .pt_in_data    (pt_in_data),
    .pt_in_ctrl    (pt_in_ctrl),
    .pt_out_data   (pt_out_data),
    .pt_out_ctrl   (pt_out_ctrl)
  );

  // Engines, sink and pass-through
  lane_engine #(.NAME("lane A")) lane_a (
    .lane_clk   (rxa_clk),
    .core_clk   (core_clk),
    .lane_data  (rxa_data),
    .lane_frame (rxa_frame),
    .credit     (rxa_credit),
    .ready      (rxa_ready)
  );

  lane_engine #(.NAME("lane B")) lane_b (
    .lane_clk   (rxb_clk),
    .core_clk   (core_clk),
    .lane_data  (rxb_data),
    .lane_frame (rxb_frame),
    .credit     (rxb_credit),
    .ready      (rxb_ready)
  );

  axi_sink sink (
    .clk               (core_clk),
    .core_reset_active (!core_rst_n),
    .tready            (m_axis_tready),
    .tvalid            (m_axis_tvalid),
    .tdata             (m_axis_tdata),
    .tkeep             (m_axis_tkeep),
    .tlast             (m_axis_tlast),
    .tuser             (m_axis_tuser)
  );

  passthrough_check pass (
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .pt_in_data  (pt_in_data),
    .pt_in_ctrl  (pt_in_ctrl),
    .pt_out_data (pt_out_data),
    .pt_out_ctrl (pt_out_ctrl)
  );

  // Reset and ready rules seen at the ports
  longint core_cycle = 0;
  int core_low_edges = 0;
  int core_since_release = 0;
  int rxa_low_edges = 0;
  int rxb_low_edges = 0;
  bit rxa_ready_seen = 0;
  bit rxb_ready_seen = 0;
  int rxa_low_cycles = 0;
  int rxb_low_cycles = 0;
  bit rxa_ever_ready = 0;
  bit rxb_ever_ready = 0;

  function automatic void check_ready_rise(string name, int low_cycles, bit ever_ready, int lane_low_edges,
                                           bit lane_rst_n);
    if (core_rst_n && core_since_release < 839)
      fail($sformatf("%s ready rose %0d cycles after core reset, before both slots can be cleared", name,
                     core_since_release));
    if (ever_ready && low_cycles < 32)
      fail($sformatf("%s ready rose %0d cycles after it fell", name, low_cycles));
    if (lane_low_edges >= 4)
      fail($sformatf("%s ready rose %0d cycles into its lane reset", name, lane_low_edges));
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_low_edges++;
      core_since_release = 0;
    end else begin
      core_low_edges = 0;
      if (core_since_release < 1000000)
        core_since_release++;
    end
    rxa_low_edges = rxa_rst_n ? 0 : rxa_low_edges + 1;
    rxb_low_edges = rxb_rst_n ? 0 : rxb_low_edges + 1;

    // Outputs held quiet in core reset
    if (!core_rst_n && core_low_edges >= 3) begin
      if (rxa_ready || rxb_ready || rxa_credit || rxb_credit || m_axis_tvalid)
        fail($sformatf("core reset: ready %0d %0d credit %0d %0d tvalid %0d", rxa_ready, rxb_ready, rxa_credit,
                       rxb_credit, m_axis_tvalid));
      if (m_axis_tlast !== 1'b0 || m_axis_tkeep !== 8'h0 || m_axis_tuser !== 8'h0)
        fail($sformatf("core reset: tlast %0d tkeep %02h tuser %02h, expected 0", m_axis_tlast, m_axis_tkeep,
                       m_axis_tuser));
    end
    if (rxa_low_edges >= 8 && rxa_ready)
      fail("lane A reset: rxa_ready still high");
    if (rxb_low_edges >= 8 && rxb_ready)
      fail("lane B reset: rxb_ready still high");

    // Ready rises only after the clear and the handshake
    if (rxa_ready && !rxa_ready_seen)
      check_ready_rise("lane A", rxa_low_cycles, rxa_ever_ready, rxa_low_edges, rxa_rst_n);
    if (rxb_ready && !rxb_ready_seen)
      check_ready_rise("lane B", rxb_low_cycles, rxb_ever_ready, rxb_low_edges, rxb_rst_n);
    rxa_low_cycles = rxa_ready ? 0 : rxa_low_cycles + 1;
    rxb_low_cycles = rxb_ready ? 0 : rxb_low_cycles + 1;
    rxa_ever_ready |= rxa_ready;
    rxb_ever_ready |= rxb_ready;
    rxa_ready_seen = rxa_ready;
    rxb_ready_seen = rxb_ready;
  end

  // Shadow of the tables as the bench wrote them
  int ru_step[32];
  int ru_gain[32];
  bit ru_group[32];

  function automatic void clear_shadow();
    for (int r = 0; r < 32; r++) begin
      ru_step[r] = 0;
      ru_gain[r] = 0;
      ru_group[r] = 0;
    end
  endfunction

  // Section helpers
  function automatic void push(int lane, lane_section s);
    if (lane == 0)
      lane_a.push(s);
    else
      lane_b.push(s);
  endfunction

  function automatic lane_section ru_section(int ru, int step, int gain, bit group);
    lane_section s;
    int words[$];
    s = new();
    words = '{header_word(TYPE_RU, ru, 0, 0), step & 16'hffff, gain & 16'hffff, int'(group)};
    s.frame_words(words);
    s.label = $sformatf("RU %0d configuration", ru);
    return s;
  endfunction

  function automatic void send_ru(int lane, int ru, int step, int gain, bit group);
    push(lane, ru_section(ru, step, gain, group));
    ru_step[ru] = step & 16'hffff;
    ru_gain[ru] = gain & 16'hffff;
    ru_group[ru] = group;
  endfunction

  function automatic lane_section occasion_section(int occasion, int expected, int deadline, int shift, bit grouped);
    lane_section s;
    int words[$];
    s = new();
    words = '{header_word(TYPE_OCCASION, 0, occasion, 0), expected & 10'h3ff, deadline & 16'hffff,
              (shift & 15) | (int'(grouped) << 4)};
    s.frame_words(words);
    s.label = $sformatf("occasion %0d configuration", occasion);
    return s;
  endfunction

  function automatic void send_occasion(int lane, int occasion, int expected, int deadline, int shift, bit grouped);
    push(lane, occasion_section(occasion, expected, deadline, shift, grouped));
  endfunction

  function automatic contribution make_part(int ru, int exponent_max = 6);
    contribution c;
    c = new();
    c.ru = ru;
    c.step = ru_step[ru];
    c.gain = ru_gain[ru];
    c.group = ru_group[ru];
    c.randomize_content(exponent_max);
    return c;
  endfunction

  function automatic lane_section data_section(int occasion, contribution c, int use_id = -1, int repetition = 0);
    lane_section s;
    int words[$];
    s = new();
    c.data_words(occasion, repetition, words);
    s.frame_words(words);
    s.is_data = 1;
    s.occasion = use_id;
    s.ru = c.ru;
    s.label = $sformatf("data RU %0d occasion %0d", c.ru, occasion);
    return s;
  endfunction

  function automatic lane_section send_data(int lane, int occasion, contribution c, int use_id = -1);
    lane_section s;
    s = data_section(occasion, c, use_id);
    push(lane, s);
    return s;
  endfunction

  // A data section cut after its first samples; the next start pair or a (0,1) pair aborts it
  function automatic lane_section short_section(int occasion, contribution c, int samples, bit error_pair);
    lane_section s;
    int words[$];
    int all[$];
    s = new();
    c.data_words(occasion, 0, all);
    for (int i = 0; i < samples + 2; i++)
      words.push_back(all[i]);
    s.frame_words(words);
    if (error_pair)
      s.add_pair(1'b0, $urandom, 1'b1, $urandom);
    s.is_data = 1;
    s.ru = c.ru;
    s.label = $sformatf("short data RU %0d occasion %0d", c.ru, occasion);
    c.limit = samples;
    return s;
  endfunction

  // Waiting
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready(int limit = 20000);
    int n;
    n = 0;
    while (!(rxa_ready && rxb_ready)) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail("ready did not rise");
        return;
      end
    end
  endtask

  task automatic wait_idle(string what, int limit = 200000);
    int n;
    n = 0;
    while (!(lane_a.idle() && lane_b.idle() && lane_a.outstanding() == 0 && lane_b.outstanding() == 0 &&
             rxa_ready && rxb_ready)) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: lanes not idle after %0d cycles (A %0d queued, %0d outstanding; B %0d queued, %0d outstanding)",
                       what, limit, lane_a.queue.size(), lane_a.outstanding(), lane_b.queue.size(),
                       lane_b.outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_packets(string what, int limit = 200000);
    int n;
    n = 0;
    while (pending.size() != 0) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: %0d packets missing after %0d cycles, first %s", what, pending.size(), limit,
                       pending[0].label));
        return;
      end
    end
  endtask

  task automatic wait_section_words(int lane, lane_section s, int words);
    if (lane == 0)
      wait (lane_a.current == s && lane_a.word_index >= words);
    else
      wait (lane_b.current == s && lane_b.word_index >= words);
  endtask

  function automatic void progress(string message);
    $display("[%0t ps] %s: %s", $time, test_name, message);
  endfunction

  // Resets
  task automatic release_all();
    lane_a.watching = 1;
    lane_b.watching = 1;
    fab_rst_n = 1'b1;
    #3.0;
    rxa_rst_n = 1'b1;
    rxb_rst_n = 1'b1;
    #5.0;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  function automatic void core_reset_effects();
    drop_all_expected();
    lane_a.queue.delete();
    lane_b.queue.delete();
    clear_shadow();
  endfunction

  task automatic pulse_core_reset(int length_cycles = 4);
    progress($sformatf("core reset for %0d cycles", length_cycles));
    core_rst_n = 1'b0;
    core_reset_effects();
    #(core_period * length_cycles);
    core_rst_n = 1'b1;
  endtask

  // Hold a lane reset for its length, then offer a pair in the first lane cycle after it ends
  task automatic pulse_lane_reset(int lane, real length_ns = 8.0, bit probe = 1);
    progress($sformatf("lane %s reset for %.1f ns", lane == 0 ? "A" : "B", length_ns));
    if (lane == 0)
      rxa_rst_n = 1'b0;
    else
      rxb_rst_n = 1'b0;
    #(length_ns);
    if (lane == 0)
      rxa_rst_n = 1'b1;
    else
      rxb_rst_n = 1'b1;
    if (probe)
      force_probe(lane);
  endtask

  // A stray RU 5 configuration that must be dropped while the lane is not ready
  function automatic void force_probe(int lane);
    bit [18:0] header;
    header = {1'b1, 18'(header_word(TYPE_RU, 5, 0, 0))};
    if (lane == 0) begin
      lane_a.force_pair(header, {1'b0, 18'h0_1357});
      lane_a.force_pair({1'b1, 18'h0_7777}, {1'b1, 18'h1});
    end else begin
      lane_b.force_pair(header, {1'b0, 18'h0_1357});
      lane_b.force_pair({1'b1, 18'h0_7777}, {1'b1, 18'h1});
    end
  endfunction

  task automatic pulse_fab_reset(real length_ns = 4.0);
    progress($sformatf("fab reset for %.1f ns", length_ns));
    fab_rst_n = 1'b0;
    #(length_ns);
    fab_rst_n = 1'b1;
  endtask

  // Bounds on the part of a section that a lane reset leaves in the sum
  function automatic void bound_prefix(int lane, contribution c);
    int words;
    int credited;
    words = (lane == 0) ? lane_a.word_index : lane_b.word_index;
    credited = (lane == 0) ? lane_a.pairs_credited_in_section() : lane_b.pairs_credited_in_section();
    c.unknown_prefix = 1;
    c.prefix_high = samples_in_words(words);
    c.prefix_low = (credited > 4) ? samples_in_words(2 * (credited - 4)) : 0;
    progress($sformatf("RU %0d cut after %0d words sent and %0d pairs credited", c.ru, words, credited));
  endfunction

  // RU table setup on one lane
  function automatic void setup_rus(int lane, int gain_low = 16'h0080, int gain_high = 16'h0200);
    for (int r = 0; r < 32; r++)
      send_ru(lane, r, $urandom & 16'hffff, $urandom_range(gain_low, gain_high), r >= 16);
  endfunction

  function automatic expected_packet expect_one(int occasion, bit grouped, int shift, string label,
                                                contribution parts[$], int late = 0, int partial = 0,
                                                int discards = 0);
    expected_packet e;
    e = new(occasion, grouped, shift, label);
    foreach (parts[n])
      e.add(parts[n]);
    e.late = late;
    e.partial = partial;
    e.discards = discards;
    expect_packet(e);
    return e;
  endfunction

  // Sustained workload
  function automatic expected_packet workload_occasion(int occasion, bit grouped, int shift);
    contribution parts[$];
    plan_occasion(occasion, 32, grouped);
    for (int n = 0; n < 16; n++) begin
      contribution ca;
      contribution cb;
      if (grouped) begin
        ca = make_part((n < 8) ? n : 8 + n);
        cb = make_part((n < 8) ? 8 + n : 16 + n);
      end else begin
        ca = make_part((occasion % 4 == 0) ? n : 16 + n);
        cb = make_part((occasion % 4 == 0) ? 16 + n : n);
      end
      void'(send_data(0, occasion, ca, occasion));
      void'(send_data(1, occasion, cb, occasion));
      parts.push_back(ca);
      parts.push_back(cb);
    end
    return expect_one(occasion, grouped, shift, $sformatf("workload %s occasion %0d", grouped ? "grouped" : "ungrouped",
                                                           occasion), parts);
  endfunction

  // Cycles per repetition from the first tlast of a phase to its last tlast
  function automatic real repetition_rate(string phase, expected_packet packets[$], int sections_after_first);
    realtime first;
    realtime last;
    real cycles_total;
    first = packets[0].departure;
    last = packets[0].departure;
    foreach (packets[n]) begin
      if (packets[n].departure < first)
        first = packets[n].departure;
      if (packets[n].departure > last)
        last = packets[n].departure;
    end
    cycles_total = (last - first) / core_period;
    progress($sformatf("%s: first tlast at %.1f ns, last at %.1f ns, %.0f cycles for %0d repetitions", phase, first,
                       last, cycles_total, sections_after_first));
    return cycles_total / sections_after_first;
  endfunction

  // Mean tlast spacing of one lane's packets after its first packet
  function automatic real lane_period(string what, expected_packet packets[$]);
    realtime first;
    realtime last;
    real period;
    if (packets.size() < 2) begin
      fail($sformatf("%s: %0d packets, too few for a period", what, packets.size()));
      return 0.0;
    end
    first = packets[0].departure;
    last = packets[0].departure;
    foreach (packets[n]) begin
      if (packets[n].departure < first)
        first = packets[n].departure;
      if (packets[n].departure > last)
        last = packets[n].departure;
    end
    period = (last - first) / core_period / (packets.size() - 1);
    progress($sformatf("%s: %0d packets, %.1f cycles between tlasts", what, packets.size(), period));
    return period;
  endfunction

  function automatic int single_shift(int number);
    return (number < 8) ? number : number % 16;
  endfunction

  function automatic real longer(real a, real b);
    return (a > b) ? a : b;
  endfunction

  // Drain length with tready held high, from the first beat to tlast
  function automatic void check_drain_lengths(expected_packet packets[$]);
    real span;
    real longest[2];
    int over[2];
    int count[2];
    int limit[2];
    string kind[2];
    limit[0] = 423;
    limit[1] = 840;
    kind[0] = "ungrouped";
    kind[1] = "grouped";
    for (int g = 0; g < 2; g++) begin
      longest[g] = 0.0;
      over[g] = 0;
      count[g] = 0;
    end
    foreach (packets[n]) begin
      int g;
      g = packets[n].grouped;
      span = (packets[n].departure - packets[n].arrival) / core_period;
      count[g]++;
      if (span > longest[g])
        longest[g] = span;
      if (span > limit[g] + 0.5)
        over[g]++;
    end
    for (int g = 0; g < 2; g++)
      progress($sformatf("%0d %s packets, longest %.0f cycles from the first beat to tlast, limit %0d, %0d over it",
                         count[g], kind[g], longest[g], limit[g], over[g]));
    for (int g = 0; g < 2; g++)
      if (over[g] != 0)
        fail($sformatf("workload: %0d of %0d %s packets took more than %0d cycles from the first beat to tlast with tready high, longest %.0f",
                       over[g], count[g], kind[g], limit[g], longest[g]));
      else if (count[g] != 0)
        pass_check();
  endfunction

  task automatic run_workload();
    expected_packet sustained[$];
    expected_packet singles[2][$];
    expected_packet grouped_pairs[$];
    expected_packet lane_pairs[2][$];
    expected_packet timed[$];
    contribution parts[$];
    contribution c;
    real per_repetition;
    real per_single;
    real per_grouped;
    real per_lane_pair;
    int use_id;

    setup_rus(0);
    for (int o = 0; o < 5; o++)
      send_occasion(1, o, 32, 16'hffff, 4 + o % 3, o % 2);
    wait_idle("workload configuration");
    lane_a.verbose = 1;
    lane_b.verbose = 1;
    rule_enabled = 1;

    // Occasions of 32 sections, ungrouped and grouped alternating
    progress("five occasions of 32 sections at full rate, ungrouped and grouped alternating");
    for (int o = 0; o < 5; o++)
      sustained.push_back(workload_occasion(o, o % 2, 4 + o % 3));
    wait_packets("workload 32-section occasions", 120000);
    foreach (sustained[n])
      progress($sformatf("%s: %.0f cycles from the first beat to tlast", sustained[n].label,
                         (sustained[n].departure - sustained[n].arrival) / core_period));
    progress($sformatf("lane A waited %0d pair times for credits and %0d for the engine rule; lane B %0d and %0d",
                       lane_a.credit_waits, lane_a.rule_waits, lane_b.credit_waits, lane_b.rule_waits));
    lane_a.verbose = 0;
    lane_b.verbose = 0;

    // One-section occasions, 20 a lane, lane A with the even occasions and lane B with the odd ones
    // An open consumes the arming and only eight entries exist, so from the ninth use on each
    // occasion is armed again by a configuration that its lane sends one section ahead of it.
    for (int o = 0; o < 8; o++)
      send_occasion(o % 2, o, 1, 16'hffff, o, 0);
    wait_idle("workload one-section configuration");
    progress("20 one-section occasions a lane at full rate");
    use_id = 8;
    for (int j = 0; j < 20; j++)
      for (int lane = 0; lane < 2; lane++) begin
        int u;
        u = 2 * j + lane;
        plan_occasion(use_id + u, 1, 0);
        c = make_part($urandom_range(0, 31));
        void'(send_data(lane, u % 8, c, use_id + u));
        parts.delete();
        parts.push_back(c);
        singles[lane].push_back(expect_one(u % 8, 0, single_shift(u), $sformatf("workload one-section use %0d, occasion %0d",
                                                                                u, u % 8), parts));
        if (j + 2 >= 4 && j + 2 < 20)
          send_occasion(lane, (u + 4) % 8, 1, 16'hffff, single_shift(u + 4), 0);
      end
    use_id += 40;
    wait_packets("workload one-section occasions", 80000);
    wait_idle("workload one-section end");

    // Grouped occasions of two sections, group 0 on lane A and group 1 on lane B
    // The configurations of later uses alternate between the lanes, so that each lane carries half.
    for (int o = 0; o < 8; o++)
      send_occasion(o % 2, o, 2, 16'hffff, 3, 1);
    wait_idle("workload grouped two-section configuration");
    progress("12 grouped occasions of one section a lane");
    for (int u = 0; u < 12; u++) begin
      contribution cb;
      plan_occasion(use_id + u, 2, 1);
      c = make_part(u % 16);
      cb = make_part(16 + (u + 5) % 16);
      void'(send_data(0, u % 8, c, use_id + u));
      void'(send_data(1, u % 8, cb, use_id + u));
      parts.delete();
      parts.push_back(c);
      parts.push_back(cb);
      grouped_pairs.push_back(expect_one(u % 8, 1, 3, $sformatf("workload grouped two-section use %0d, occasion %0d", u,
                                                                 u % 8), parts));
      if (u + 2 >= 8 && u + 2 < 12)
        send_occasion(u % 2, (u + 2) % 8, 2, 16'hffff, 3, 1);
    end
    use_id += 12;
    wait_packets("workload grouped two-section occasions", 40000);
    wait_idle("workload grouped two-section end");

    // Ungrouped occasions of two sections that both come on one lane
    for (int o = 0; o < 8; o++)
      send_occasion(o % 2, o, 2, 16'hffff, 5, 0);
    wait_idle("workload one-lane configuration");
    progress("8 ungrouped occasions a lane, both sections of each on one lane");
    for (int j = 0; j < 8; j++)
      for (int lane = 0; lane < 2; lane++) begin
        contribution second;
        int u;
        u = 2 * j + lane;
        plan_occasion(use_id + u, 2, 0);
        c = make_part((2 * u) % 32);
        second = make_part((2 * u + 1) % 32);
        void'(send_data(lane, u % 8, c, use_id + u));
        void'(send_data(lane, u % 8, second, use_id + u));
        parts.delete();
        parts.push_back(c);
        parts.push_back(second);
        lane_pairs[lane].push_back(expect_one(u % 8, 0, 5, $sformatf("workload one-lane use %0d, occasion %0d", u, u % 8),
                                              parts));
        if (j + 2 >= 4 && j + 2 < 8)
          send_occasion(lane, (u + 4) % 8, 2, 16'hffff, 5, 0);
      end
    wait_packets("workload one-lane occasions", 60000);
    wait_idle("workload end");
    rule_enabled = 0;

    // Rates of every phase
    per_repetition = repetition_rate("32-section occasions", sustained, 4 * 32);
    per_single = longer(lane_period("one-section occasions, lane A", singles[0]),
                        lane_period("one-section occasions, lane B", singles[1])) / 2.0;
    per_grouped = lane_period("grouped two-section occasions", grouped_pairs) / 2.0;
    per_lane_pair = longer(lane_period("one-lane occasions, lane A", lane_pairs[0]),
                           lane_period("one-lane occasions, lane B", lane_pairs[1])) / 4.0;
    $display("FIGURE cycles_per_repetition %.1f", per_repetition);
    $display("FIGURE cycles_per_repetition_single %.1f", per_single);
    progress($sformatf("cycles per repetition: 32-section %.1f, one-section %.1f, grouped two-section %.1f, one-lane two-section %.1f",
                       per_repetition, per_single, per_grouped, per_lane_pair));

    // Check the drain rate of every packet, since tready stays high throughout
    foreach (sustained[n])
      timed.push_back(sustained[n]);
    for (int lane = 0; lane < 2; lane++) begin
      foreach (singles[lane][n])
        timed.push_back(singles[lane][n]);
      foreach (lane_pairs[lane][n])
        timed.push_back(lane_pairs[lane][n]);
    end
    foreach (grouped_pairs[n])
      timed.push_back(grouped_pairs[n]);
    check_drain_lengths(timed);

    // Hold the multi-section phases to 480 cycles a repetition
    // The one-section figure goes to the sign-off goal and does not fail the run.
    if (per_single > 480.0)
      progress($sformatf("one-section occasions at %.1f cycles per repetition, above the goal of 480", per_single));
    if (per_repetition > 480.0)
      fail($sformatf("workload: %.1f cycles per repetition for 32-section occasions, above 480", per_repetition));
    else
      pass_check();
    if (per_grouped > 480.0)
      fail($sformatf("workload: %.1f cycles per repetition for grouped two-section occasions, above 480", per_grouped));
    else
      pass_check();
    if (per_lane_pair > 480.0)
      fail($sformatf("workload: %.1f cycles per repetition for two-section occasions on one lane, above 480",
                     per_lane_pair));
    else
      pass_check();
  endtask

  // Arithmetic corners
  task automatic run_arith();
    contribution parts[$];
    contribution c;
    lane_section s;

    send_ru(0, 0, 0, 16'h0100, 0);
    send_ru(0, 1, 16'h4000, 16'hffff, 1);
    send_ru(0, 2, $urandom, 16'h0001, 0);
    send_ru(0, 3, 16'hffff, 16'h0080, 1);
    send_ru(0, 4, 16'h0123, 16'h0100, 0);
    send_ru(0, 5, $urandom, 16'h01ff, 1);
    send_ru(0, 6, 0, 16'hffff, 0);
    send_ru(0, 8, 16'h8000, 16'h0100, 1);
    send_occasion(1, 1, 4, 16'hffff, 0, 0);
    send_occasion(1, 2, 4, 16'hffff, 3, 1);
    send_occasion(1, 3, 3, 16'hffff, 7, 0);
    send_occasion(1, 4, 1, 16'hffff, 2, 0);
    send_occasion(1, 5, 260, 16'hffff, 15, 0);
    wait_idle("arith configuration");

    // Occasion 1: rotations and gains at shift 0, so the output saturates
    progress("occasion 1: steps 0, 0x4000, random, 0xffff; gains 0x100, 0xffff, 1, 0x80; shift 0");
    parts.delete();
    for (int r = 0; r < 4; r++) begin
      c = make_part(r, 15);
      void'(send_data(r / 2, 1, c));
      parts.push_back(c);
    end
    void'(expect_one(1, 0, 0, "arith occasion 1", parts));

    // Occasion 2: grouped, both groups from both lanes
    progress("occasion 2: grouped, shift 3");
    parts.delete();
    c = make_part(0, 9);
    void'(send_data(0, 2, c));
    parts.push_back(c);
    c = make_part(1, 9);
    void'(send_data(1, 2, c));
    parts.push_back(c);
    c = make_part(3, 9);
    void'(send_data(0, 2, c));
    parts.push_back(c);
    c = make_part(4, 9);
    void'(send_data(1, 2, c));
    parts.push_back(c);
    void'(expect_one(2, 1, 3, "arith grouped occasion 2", parts));

    // Occasion 3: extreme mantissas, shift 7, half-turn step
    progress("occasion 3: extreme mantissas, shift 7");
    parts.delete();
    c = make_part(4, 15);
    c.constant_content(255, -256, 15);
    void'(send_data(0, 3, c));
    parts.push_back(c);
    c = make_part(5, 15);
    c.constant_content(-256, 255, 8);
    void'(send_data(1, 3, c));
    parts.push_back(c);
    c = make_part(8, 3);
    void'(send_data(1, 3, c));
    parts.push_back(c);
    void'(expect_one(3, 0, 7, "arith occasion 3", parts));
    wait_packets("arith occasions 1 to 3");

    // Occasion 4: a data section right behind its own RU configuration on the same lane
    progress("occasion 4: RU 7 configured and used back to back on lane A");
    send_ru(0, 7, $urandom, $urandom_range(16'h0100, 16'h0400), 0);
    parts.delete();
    c = make_part(7, 10);
    void'(send_data(0, 4, c));
    parts.push_back(c);
    void'(expect_one(4, 0, 2, "arith occasion 4", parts));

    // Occasion 5: 260 short aborted sections of full scale, so both sums saturate
    progress("occasion 5: 260 aborted sections of full scale saturate the sums");
    parts.delete();
    for (int n = 0; n < 260; n++) begin
      c = make_part(6, 15);
      c.constant_content(255, -256, 15);
      s = short_section(5, c, 8, n >= 258);
      push(n % 2, s);
      parts.push_back(c);
    end
    void'(expect_one(5, 0, 15, "arith saturating occasion 5", parts, 0, 1));
    wait_packets("arith occasion 5");

    // Occasion 6: sums saturate, then come back into range, so the saturated value shows at the output
    progress("occasion 6: 264 full-scale sections on lane A, then 160 of the opposite sign");
    send_occasion(0, 6, 424, 16'hffff, 15, 0);
    parts.delete();
    for (int n = 0; n < 424; n++) begin
      c = make_part(6, 15);
      if (n < 264)
        c.constant_content(255, -256, 15);
      else
        c.constant_content(-256, 255, 15);
      s = short_section(6, c, 8, n == 423);
      push(0, s);
      parts.push_back(c);
    end
    void'(expect_one(6, 0, 15, "arith saturating occasion 6", parts, 0, 1));
    wait_packets("arith");
  endtask

  // Output stalls and a reopen behind the clear
  task automatic run_stalls();
    contribution parts[$];
    contribution c;
    lane_section s;

    setup_rus(0);
    for (int o = 1; o < 5; o++)
      send_occasion(1, o, 2, 16'hffff, o, o == 2);
    for (int o = 5; o < 8; o++)
      send_occasion(1, o, 1, 16'hffff, o - 3, 0);
    wait_idle("stalls configuration");

    // Random tready
    for (int o = 1; o < 5; o++) begin
      sink.mode = (o < 3) ? 1 : 2;
      sink.ready_percent = (o == 1) ? 30 : 60;
      progress($sformatf("occasion %0d with %s tready", o, (o < 3) ? "random" : "long stalls of"));
      parts.delete();
      c = make_part((o == 2) ? 3 : $urandom_range(0, 31));
      void'(send_data(0, o, c));
      parts.push_back(c);
      c = make_part((o == 2) ? 20 : $urandom_range(0, 31));
      void'(send_data(1, o, c));
      parts.push_back(c);
      void'(expect_one(o, o == 2, o, $sformatf("stalls occasion %0d", o), parts));
    end
    wait_packets("stalls random", 100000);

    // Hold tready low so the drain pauses, then open a new occasion in the draining slot
    progress("tready held low; occasion 7 opens behind the paused clear of occasion 5");
    sink.mode = 3;
    parts.delete();
    c = make_part(1);
    void'(send_data(0, 5, c));
    parts.push_back(c);
    void'(expect_one(5, 0, 2, "stalls occasion 5", parts));
    parts.delete();
    c = make_part(2);
    void'(send_data(1, 6, c));
    parts.push_back(c);
    void'(expect_one(6, 0, 3, "stalls occasion 6", parts));
    parts.delete();
    c = make_part(3);
    void'(send_data(0, 7, c));
    parts.push_back(c);
    void'(expect_one(7, 0, 4, "stalls occasion 7", parts));
    cycles(4000);
    if (sink.packets != packets_checked)
      fail("stalls: packet count mismatch");
    progress("tready released");
    sink.mode = 1;
    sink.ready_percent = 80;
    wait_packets("stalls reopen", 20000);

    // Back-to-back packets under bursts of tready
    progress("eight one-section occasions back to back with tready in bursts");
    for (int o = 0; o < 8; o++)
      send_occasion(o % 2, o, 1, 16'hffff, (3 * o) % 16, 0);
    wait_idle("back-to-back configuration");
    sink.mode = 4;
    sink.burst_max = 6;
    sink.gap_max = 8;
    for (int o = 0; o < 8; o++) begin
      parts.delete();
      c = make_part($urandom_range(0, 31));
      void'(send_data(o % 2, o, c));
      parts.push_back(c);
      void'(expect_one(o, 0, (3 * o) % 16, $sformatf("stalls back-to-back occasion %0d", o), parts));
    end
    wait_packets("stalls back-to-back", 60000);

    // Grouped packets back to back under random tready
    progress("two grouped occasions back to back with random tready");
    sink.mode = 1;
    sink.ready_percent = 50;
    send_occasion(0, 1, 2, 16'hffff, 6, 1);
    send_occasion(1, 2, 2, 16'hffff, 2, 1);
    wait_idle("grouped back-to-back configuration");
    for (int o = 1; o < 3; o++) begin
      contribution cb;
      parts.delete();
      c = make_part($urandom_range(0, 15));
      cb = make_part($urandom_range(16, 31));
      void'(send_data(0, o, c));
      void'(send_data(1, o, cb));
      parts.push_back(c);
      parts.push_back(cb);
      void'(expect_one(o, 1, (o == 1) ? 6 : 2, $sformatf("stalls grouped back-to-back occasion %0d", o), parts));
    end
    wait_packets("stalls grouped back-to-back", 40000);

    // A drain stepped by single tready cycles while a new occasion waits at the guard in its slot
    progress("occasion 2 opens in the slot of the paused drain of occasion 1, occasion 3 holds the other slot; tready then comes a cycle at a time");
    send_occasion(0, 1, 1, 16'hffff, 2, 0);
    send_occasion(1, 3, 2, 16'hffff, 3, 0);
    send_occasion(0, 2, 1, 16'hffff, 4, 0);
    wait_idle("stepped drain configuration");
    sink.mode = 3;
    parts.delete();
    c = make_part(1);
    void'(send_data(0, 1, c));
    parts.push_back(c);
    void'(expect_one(1, 0, 2, "stalls stepped occasion 1", parts));
    parts.delete();
    c = make_part(2);
    void'(send_data(0, 2, c));
    parts.push_back(c);
    void'(expect_one(2, 0, 4, "stalls stepped occasion 2 behind the clear", parts));
    parts.delete();
    c = make_part(20);
    void'(send_data(1, 3, c));
    parts.push_back(c);
    c = make_part(21);
    s = data_section(3, c);
    s.not_before = $realtime + 3000.0;
    push(1, s);
    parts.push_back(c);
    void'(expect_one(3, 0, 3, "stalls stepped occasion 3", parts));
    cycles(2500);
    if (sink.packets != packets_checked)
      fail("stalls: packet count mismatch before the stepped drain");
    sink.mode = 4;
    sink.burst_max = 1;
    sink.gap_max = 20;
    wait_packets("stalls stepped drain", 60000);

    // A drain held at its start by the beats of the previous packet, with a new occasion waiting for its slot
    progress("occasion 3 waits for room behind the beats of occasion 1 while occasion 4 holds the slot of occasion 1; occasion 2 then opens in the slot of occasion 3");
    send_occasion(0, 1, 1, 16'hffff, 5, 0);
    send_occasion(1, 3, 1, 16'hffff, 6, 0);
    send_occasion(0, 4, 2, 16'hffff, 7, 0);
    send_occasion(1, 2, 1, 16'hffff, 8, 0);
    wait_idle("held start configuration");
    sink.mode = 3;
    parts.delete();
    c = make_part(4);
    void'(send_data(0, 1, c));
    parts.push_back(c);
    void'(expect_one(1, 0, 5, "stalls held start occasion 1", parts));
    parts.delete();
    c = make_part(5);
    s = data_section(3, c);
    s.not_before = $realtime + 200.0;
    push(1, s);
    parts.push_back(c);
    void'(expect_one(3, 0, 6, "stalls held start occasion 3", parts));
    parts.delete();
    c = make_part(6);
    void'(send_data(0, 4, c));
    parts.push_back(c);
    c = make_part(7);
    s = data_section(4, c);
    s.not_before = $realtime + 12000.0;
    push(0, s);
    parts.push_back(c);
    void'(expect_one(4, 0, 7, "stalls held start occasion 4", parts));
    parts.delete();
    c = make_part(8);
    void'(send_data(1, 2, c));
    parts.push_back(c);
    void'(expect_one(2, 0, 8, "stalls held start occasion 2 in the slot of occasion 3", parts));
    cycles(1500);
    sink.mode = 4;
    sink.burst_max = 1;
    sink.gap_max = 12;
    wait_packets("stalls held start", 60000);
    sink.mode = 0;
  endtask

  // Deadlines
  task automatic run_deadline();
    contribution parts[$];
    contribution c;
    lane_section s;
    expected_packet e;
    expected_packet e2;
    expected_packet e3;
    expected_packet e4;
    real start_ns;
    real quiet_ns;
    real elapsed;
    real quiet;
    int sample_limit;

    setup_rus(0);
    send_occasion(1, 1, 4, 30, 3, 0);
    wait_idle("deadline configuration");

    // Deadline counted from the open, not from the configuration
    progress("occasion 1 armed, opened 3000 cycles later with 2 of 4 sections");
    cycles(3000);
    parts.delete();
    c = make_part(0);
    void'(send_data(0, 1, c));
    parts.push_back(c);
    c = make_part(1);
    void'(send_data(1, 1, c));
    parts.push_back(c);
    e = expect_one(1, 0, 3, "deadline occasion 1", parts, 1, 1, 0);
    wait_idle("deadline occasion 1");
    start_ns = (lane_a.last_start_time < lane_b.last_start_time) ? lane_a.last_start_time : lane_b.last_start_time;
    wait_packets("deadline occasion 1", 10000);
    elapsed = (e.arrival - start_ns) / core_period;
    progress($sformatf("first beat %.0f cycles after the first start pair", elapsed));
    if (elapsed < 30 * 64)
      fail($sformatf("deadline drain %.0f cycles after the open, before 1920", elapsed));
    if (elapsed > 30 * 64 + 200)
      fail($sformatf("deadline drain %.0f cycles after the open, more than 200 past 1920", elapsed));

    // A straggler after the drain is discarded and counted
    progress("straggler of occasion 1, then occasion 1 armed again");
    c = make_part(2);
    void'(send_data(0, 1, c));
    wait_idle("straggler");
    cycles(300);
    send_occasion(0, 1, 1, 16'hffff, 2, 0);
    wait_idle("occasion 1 again");
    parts.delete();
    c = make_part(3);
    void'(send_data(1, 1, c));
    parts.push_back(c);
    void'(expect_one(1, 0, 2, "deadline occasion 1 reused", parts, 0, 0, 1));
    wait_packets("occasion 1 reused");

    // A third occasion holds lane A until a deadline frees a slot
    progress("occasions 2 and 3 hold both slots; occasion 4 waits for a deadline");
    send_occasion(0, 2, 2, 25, 4, 0);
    send_occasion(0, 3, 2, 25, 4, 0);
    send_occasion(0, 4, 1, 16'hffff, 4, 0);
    wait_idle("third occasion configuration");
    parts.delete();
    c = make_part(4);
    void'(send_data(0, 2, c));
    parts.push_back(c);
    e2 = expect_one(2, 0, 4, "deadline occasion 2", parts, 1, 1, 0);
    parts.delete();
    c = make_part(5);
    void'(send_data(1, 3, c));
    parts.push_back(c);
    e3 = expect_one(3, 0, 4, "deadline occasion 3", parts, 1, 1, 0);
    parts.delete();
    c = make_part(6);
    void'(send_data(0, 4, c));
    parts.push_back(c);
    e4 = expect_one(4, 0, 4, "deadline occasion 4", parts);
    wait_packets("third occasion", 20000);
    if (!(e4.arrival > e2.arrival && e4.arrival > e3.arrival))
      fail("deadline: occasion 4 came out before a deadline freed a slot");

    // Abort after 256 empty cycles that begin before the deadline
    progress("occasion 7: lane B alone goes quiet before the deadline of 640 cycles");
    send_occasion(0, 7, 2, 10, 4, 0);
    wait_idle("quiet lane configuration");
    lane_b.pause_at_word = 500;
    parts.delete();
    c = make_part(11);
    sample_limit = samples_in_words(500);
    c.unknown_prefix = 1;
    c.prefix_low = sample_limit;
    c.prefix_high = sample_limit;
    void'(send_data(1, 7, c));
    parts.push_back(c);
    e = expect_one(7, 0, 4, "deadline occasion 7 with a quiet lane", parts, 1, 1, 0);
    wait (lane_b.current != null);
    start_ns = lane_b.last_start_time;
    wait (lane_b.word_index == 500);
    quiet_ns = $realtime;
    wait_packets("quiet lane", 20000);
    elapsed = (e.arrival - start_ns) / core_period;
    quiet = (e.arrival - quiet_ns) / core_period;
    progress($sformatf("first beat %.0f cycles after the open and %.0f after the last pair", elapsed, quiet));
    if (elapsed < 10 * 64 || quiet < 256 || quiet > 256 + 100)
      fail($sformatf("quiet lane: drain %.0f cycles after the open and %.0f after the last pair, expected 256 to 356 after it",
                     elapsed, quiet));
    lane_b.pause_at_word = -1;
    wait_idle("quiet lane");

    // A lane that stops mid-section after the deadline
    progress("occasion 5: lane B stops after 400 words; the deadline must still drain it");
    send_occasion(0, 5, 2, 20, 4, 0);
    send_occasion(0, 6, 2, 16'hffff, 4, 0);
    wait_idle("dead lane configuration");
    lane_b.pause_at_word = 400;
    parts.delete();
    c = make_part(7);
    void'(send_data(0, 5, c));
    parts.push_back(c);
    c = make_part(8);
    sample_limit = samples_in_words(400);
    c.unknown_prefix = 1;
    c.prefix_low = sample_limit;
    c.prefix_high = sample_limit;
    void'(send_data(1, 5, c));
    parts.push_back(c);
    e = expect_one(5, 0, 4, "deadline occasion 5 with a dead lane", parts, 1, 1, 0);
    wait (lane_a.current != null && lane_b.current != null);
    start_ns = (lane_a.last_start_time < lane_b.last_start_time) ? lane_a.last_start_time : lane_b.last_start_time;
    wait_packets("dead lane", 20000);
    elapsed = (e.arrival - start_ns) / core_period;
    progress($sformatf("first beat %.0f cycles after the open", elapsed));
    if (elapsed < 20 * 64 || elapsed > 20 * 64 + 100)
      fail($sformatf("dead lane: drain %.0f cycles after the open, expected 1280 to 1380", elapsed));

    // The rest of the stopped section is dropped, then clean traffic
    lane_b.pause_at_word = -1;
    parts.delete();
    c = make_part(9);
    void'(send_data(0, 6, c));
    parts.push_back(c);
    c = make_part(10);
    void'(send_data(1, 6, c));
    parts.push_back(c);
    void'(expect_one(6, 0, 4, "deadline occasion 6 after the dead lane", parts));
    wait_packets("after dead lane");

    // Two records that become ready while a drain runs start in the order in which they became ready
    for (int order = 0; order < 2; order++) begin
      expected_packet first;
      expected_packet second;
      realtime start;
      progress($sformatf("occasion 1 drains with tready low; %s", (order == 0) ?
                         "aborted occasion 3 in its slot is ready before late occasion 2" :
                         "late occasion 2 is ready before aborted occasion 3 in the slot of occasion 1"));
      send_occasion(0, 1, 1, 16'hffff, 4, 0);
      send_occasion(1, 2, 2, 18, 4, 0);
      send_occasion(0, 3, 1, 16'hffff, 4, 0);
      wait_idle("drain order configuration");
      sink.mode = 3;
      start = $realtime + 20.0;
      parts.delete();
      c = make_part(12);
      s = data_section(1, c);
      s.not_before = start;
      push(0, s);
      parts.push_back(c);
      e = expect_one(1, 0, 4, "deadline drain order occasion 1", parts);
      parts.delete();
      c = make_part(13);
      s = data_section(2, c);
      s.not_before = start;
      push(1, s);
      parts.push_back(c);
      e2 = expect_one(2, 0, 4, "deadline drain order late occasion 2", parts, 1, 1, 0);
      parts.delete();
      c = make_part(14);
      s = short_section(3, c, 0, 1);
      s.not_before = (order == 0) ? start : start + 1400.0;
      push(0, s);
      parts.push_back(c);
      e3 = expect_one(3, 0, 4, "deadline drain order aborted occasion 3", parts, 0, 1, 0);
      cycles(2400);
      if (sink.packets != packets_checked)
        fail("deadline: packet count mismatch while tready is low");
      sink.mode = 0;
      wait_packets("drain order", 20000);
      first = (order == 0) ? e3 : e2;
      second = (order == 0) ? e2 : e3;
      if (!(e.arrival < first.arrival && first.arrival < second.arrival))
        fail($sformatf("deadline: packets of occasions 1, 2 and 3 began at %.1f, %.1f and %.1f ns, expected %s", e.arrival,
                       e2.arrival, e3.arrival, (order == 0) ? "1, 3, 2" : "1, 2, 3"));
      else
        pass_check();
    end
  endtask

  // Lane reset in a section, framing errors, reserved type
  task automatic run_framing();
    lane_section cut_section;
    contribution parts[$];
    contribution c;
    contribution cut;
    lane_section s;
    int words[$];

    setup_rus(0);
    send_occasion(1, 1, 2, 16'hffff, 4, 0);
    send_occasion(1, 2, 3, 16'hffff, 4, 0);
    send_occasion(1, 3, 1, 16'hffff, 4, 0);
    send_occasion(1, 4, 2, 16, 4, 0);
    wait_idle("framing configuration");

    // Lane reset alone in mid-section
    progress("occasion 1: lane A reset in mid-section");
    parts.delete();
    cut = make_part(0);
    cut_section = send_data(0, 1, cut);
    parts.push_back(cut);
    c = make_part(1);
    void'(send_data(1, 1, c));
    parts.push_back(c);
    void'(expect_one(1, 0, 4, "framing occasion 1 with lane reset", parts, 0, 1, 0));
    wait_section_words(0, cut_section, 420);
    bound_prefix(0, cut);
    pulse_lane_reset(0, 8.0, 0);
    wait_packets("lane reset occasion");
    wait_idle("lane reset recovery");

    // Framing errors on lane A
    progress("occasion 2: (0,1) pairs, an aborted section, a section cut by the next start pair");
    s = new();
    s.add_pair(1'b0, $urandom, 1'b1, $urandom);
    s.add_pair(1'b1, $urandom, 1'b1, $urandom);
    s.label = "stray pairs";
    push(0, s);
    parts.delete();
    c = make_part(2);
    c.data_words(2, 0, words);
    words = words[0:199];
    s = new();
    s.frame_words(words);
    s.add_pair(1'b0, $urandom, 1'b1, $urandom);
    for (int n = 0; n < 10; n++)
      s.add_pair(1'b1, $urandom, 1'b1, $urandom);
    s.is_data = 1;
    s.label = "section aborted by a (0,1) pair";
    push(0, s);
    c.limit = samples_in_words(200);
    parts.push_back(c);
    c = make_part(3);
    c.data_words(2, 0, words);
    words = words[0:299];
    s = new();
    s.frame_words(words);
    s.is_data = 1;
    s.label = "section cut by a start pair";
    push(0, s);
    c.limit = samples_in_words(300);
    parts.push_back(c);
    c = make_part(4);
    void'(send_data(0, 2, c));
    parts.push_back(c);
    void'(expect_one(2, 0, 4, "framing occasion 2", parts, 0, 1, 0));

    // Reserved type and two cut-short configurations on lane B
    progress("occasion 3: reserved section and two cut-short configurations ahead of it");
    s = new();
    words.delete();
    words.push_back(header_word(TYPE_RESERVED, 5, 3, 0));
    for (int n = 0; n < 79; n++)
      words.push_back($urandom);
    s.frame_words(words);
    s.label = "reserved section";
    push(1, s);
    s = new();
    s.add_pair(1'b1, header_word(TYPE_RU, 5, 0, 0), 1'b0, 16'h2222);
    s.label = "RU 5 configuration cut by the next start pair";
    push(1, s);
    s = new();
    s.add_pair(1'b1, header_word(TYPE_OCCASION, 0, 3, 0), 1'b0, 0);
    s.add_pair(1'b0, $urandom, 1'b1, $urandom);
    s.label = "occasion 3 configuration cut by a (0,1) pair";
    push(1, s);
    parts.delete();
    c = make_part(5);
    void'(send_data(1, 3, c));
    parts.push_back(c);
    void'(expect_one(3, 0, 4, "framing occasion 3", parts));
    wait_packets("framing errors");

    // Clean traffic and a deadline drain
    progress("occasion 4: one of two sections, drained by its deadline");
    parts.delete();
    c = make_part(6);
    void'(send_data(0, 4, c));
    parts.push_back(c);
    void'(expect_one(4, 0, 4, "framing deadline occasion 4", parts, 1, 1, 0));
    wait_packets("framing deadline");
  endtask

  // Occasion rules
  task automatic run_occasions();
    contribution parts[$];
    contribution c;
    lane_section s;
    expected_packet e;
    expected_packet g;
    expected_packet u3;
    expected_packet alternative;
    real start;

    setup_rus(0);
    send_occasion(1, 1, 2, 16'hffff, 4, 0);
    send_occasion(1, 2, 0, 16'hffff, 4, 0);
    send_occasion(1, 3, 1, 16'hffff, 4, 0);
    wait_idle("occasions configuration");

    // One section more than expected
    progress("occasion 1: three sections for two expected");
    parts.delete();
    c = make_part(0);
    void'(send_data(0, 1, c));
    parts.push_back(c);
    c = make_part(1);
    void'(send_data(0, 1, c));
    parts.push_back(c);
    c = make_part(2);
    s = data_section(1, c);
    s.not_before = $realtime + 1300.0;
    push(1, s);
    void'(expect_one(1, 0, 4, "occasions occasion 1", parts, 0, 0, 1));
    wait_packets("one more than expected");
    wait_idle("one more than expected");

    // Expected 0 and unarmed occasions are discarded, the count saturates
    progress("occasion 2 configured with 0, four sections of unarmed occasion 7, then occasion 3");
    c = make_part(3);
    void'(send_data(0, 2, c));
    for (int n = 0; n < 4; n++) begin
      c = make_part(4);
      push(1, short_section(7, c, 10, n == 3));
    end
    wait_idle("discards");
    parts.delete();
    c = make_part(5);
    void'(send_data(1, 3, c));
    parts.push_back(c);
    void'(expect_one(3, 0, 4, "occasions occasion 3", parts, 0, 0, 3));
    wait_packets("discards");

    // Both lanes open one occasion at nearly the same time
    for (int n = 0; n < 8; n++) begin
      int occasion;
      occasion = 4 + (n % 4);
      send_occasion(0, occasion, 2, 16'hffff, 0, 0);
      wait_idle("simultaneous open configuration");
      parts.delete();
      start = $realtime + 20.0;
      c = make_part(n);
      s = short_section(occasion, c, 12, 1);
      s.not_before = start;
      push(0, s);
      parts.push_back(c);
      c = make_part(n + 8);
      s = short_section(occasion, c, 12, 1);
      s.not_before = start + 0.25 * n;
      push(1, s);
      parts.push_back(c);
      void'(expect_one(occasion, 0, 0, $sformatf("simultaneous open %0d", n), parts, 0, 1, 0));
      wait_packets("simultaneous open", 5000);
    end
    progress("simultaneous opens done");

    // A grouped occasion waits while both slots hold ungrouped ones and is not starved
    progress("grouped occasion 3 behind ungrouped occasions 1 and 2; occasion 4 must not overtake it");
    send_occasion(0, 1, 2, 40, 4, 0);
    send_occasion(0, 2, 2, 16'hffff, 4, 0);
    send_occasion(0, 3, 2, 16'hffff, 4, 1);
    send_occasion(0, 4, 1, 16'hffff, 4, 0);
    wait_idle("grouped starvation configuration");
    parts.delete();
    c = make_part(0);
    void'(send_data(0, 1, c));
    parts.push_back(c);
    void'(expect_one(1, 0, 4, "occasions occasion 1 late", parts, 1, 1, 0));
    parts.delete();
    c = make_part(1);
    void'(send_data(1, 2, c));
    parts.push_back(c);
    c = make_part(2);
    void'(send_data(1, 2, c));
    parts.push_back(c);
    void'(expect_one(2, 0, 4, "occasions occasion 2", parts));
    parts.delete();
    c = make_part(3);
    void'(send_data(0, 3, c));
    parts.push_back(c);
    c = make_part(20);
    void'(send_data(0, 3, c));
    parts.push_back(c);
    g = expect_one(3, 1, 4, "occasions grouped occasion 3", parts);
    parts.delete();
    c = make_part(5);
    void'(send_data(1, 4, c));
    parts.push_back(c);
    u3 = expect_one(4, 0, 4, "occasions occasion 4", parts);
    wait_packets("grouped starvation", 30000);
    if (u3.arrival < g.arrival)
      fail("occasions: ungrouped occasion 4 overtook the waiting grouped occasion 3");

    // Configuration of the next use while the occasion is open
    progress("occasion 5 configured again while it is open");
    send_occasion(0, 5, 2, 16'hffff, 3, 0);
    wait_idle("occasion 5 configuration");
    parts.delete();
    c = make_part(6);
    void'(send_data(0, 5, c));
    parts.push_back(c);
    s = occasion_section(5, 1, 16'hffff, 2, 0);
    s.not_before = $realtime + 300.0;
    push(1, s);
    c = make_part(7);
    void'(send_data(0, 5, c));
    parts.push_back(c);
    void'(expect_one(5, 0, 3, "occasions occasion 5 first use", parts));
    wait_packets("occasion 5 first use");
    wait_idle("occasion 5 first use");
    parts.delete();
    c = make_part(8);
    void'(send_data(1, 5, c));
    parts.push_back(c);
    void'(expect_one(5, 0, 2, "occasions occasion 5 next use", parts));
    wait_packets("occasion 5 next use");

    // Table writes from both lanes at once
    progress("RU 8, 9 and 10 and occasion 6 written from both lanes at once");
    start = $realtime + 20.0;
    s = ru_section(8, 16'h1111, 16'h0100, 0);
    s.not_before = start;
    push(0, s);
    s = ru_section(9, 16'h2222, 16'h0180, 0);
    s.not_before = start;
    push(1, s);
    wait_idle("distinct entries");
    ru_step[8] = 16'h1111;
    ru_gain[8] = 16'h0100;
    ru_group[8] = 0;
    ru_step[9] = 16'h2222;
    ru_gain[9] = 16'h0180;
    ru_group[9] = 0;
    start = $realtime + 20.0;
    s = ru_section(10, 16'h3333, 16'h0100, 0);
    s.not_before = start;
    push(0, s);
    s = occasion_section(6, 3, 16'hffff, 1, 0);
    s.not_before = start + 4.0;
    push(0, s);
    s = ru_section(10, 16'h4444, 16'h0200, 0);
    s.not_before = start;
    push(1, s);
    s = occasion_section(6, 3, 16'hffff, 5, 0);
    s.not_before = start + 4.0;
    push(1, s);
    wait_idle("same entry");
    parts.delete();
    c = make_part(8);
    parts.push_back(c);
    void'(send_data(0, 6, c));
    c = make_part(9);
    parts.push_back(c);
    void'(send_data(1, 6, c));
    ru_step[10] = 16'h3333;
    ru_gain[10] = 16'h0100;
    c = make_part(10);
    parts.push_back(c);
    void'(send_data(0, 6, c));
    e = expect_one(6, 0, 1, "occasions occasion 6, lane A's writes", parts);
    for (int shift = 0; shift < 2; shift++)
      for (int value = 0; value < 2; value++) begin
        expected_packet option;
        contribution b;
        if (shift == 0 && value == 0)
          continue;
        option = new(6, 0, shift ? 5 : 1, $sformatf("occasions occasion 6, %s shift and %s RU 10",
                                                    shift ? "lane B's" : "lane A's", value ? "lane B's" : "lane A's"));
        option.add(parts[0]);
        option.add(parts[1]);
        b = new();
        b.ru = 10;
        b.samples = parts[2].samples;
        b.exponents = parts[2].exponents;
        b.group = 0;
        b.step = value ? 16'h4444 : 16'h3333;
        b.gain = value ? 16'h0200 : 16'h0100;
        option.add(b);
        option.alternative = null;
        if (alternative == null)
          e.alternative = option;
        else
          alternative.alternative = option;
        alternative = option;
      end
    wait_packets("same entry");

    // A grouped occasion waits behind an open grouped one, and an ungrouped one on lane A must not overtake it
    progress("grouped occasion 6 waits behind grouped occasion 5; occasion 7 on lane A must not overtake it");
    send_occasion(0, 5, 2, 30, 4, 1);
    send_occasion(0, 6, 2, 16'hffff, 4, 1);
    send_occasion(0, 7, 1, 16'hffff, 4, 0);
    wait_idle("grouped behind grouped configuration");
    start = $realtime;
    parts.delete();
    c = make_part(0);
    void'(send_data(0, 5, c));
    parts.push_back(c);
    void'(expect_one(5, 1, 4, "occasions grouped occasion 5 late", parts, 1, 1, 0));
    parts.delete();
    c = make_part(1);
    s = data_section(6, c);
    s.not_before = start + 300.0;
    push(1, s);
    parts.push_back(c);
    c = make_part(20);
    void'(send_data(1, 6, c));
    parts.push_back(c);
    g = expect_one(6, 1, 4, "occasions grouped occasion 6", parts);
    parts.delete();
    c = make_part(3);
    s = data_section(7, c);
    s.not_before = start + 1000.0;
    push(0, s);
    parts.push_back(c);
    u3 = expect_one(7, 0, 4, "occasions occasion 7", parts);
    wait_packets("grouped behind grouped", 30000);
    if (u3.arrival < g.arrival)
      fail("occasions: ungrouped occasion 7 overtook the waiting grouped occasion 6");
  endtask

  // Lane resets alone, each followed by a stray pair in the first lane cycle after it
  task automatic run_lane_reset();
    lane_section cut_section;
    contribution parts[$];
    contribution c;
    contribution cut;

    setup_rus(0);
    send_occasion(1, 1, 2, 16'hffff, 4, 0);
    send_occasion(1, 2, 2, 16'hffff, 4, 0);
    send_occasion(1, 3, 2, 16'hffff, 4, 0);
    wait_idle("lane reset configuration");

    for (int lane = 0; lane < 2; lane++) begin
      progress($sformatf("occasion %0d: lane %s reset at its minimum length in mid-section", lane + 1,
                         lane == 0 ? "A" : "B"));
      parts.delete();
      cut = make_part(lane);
      cut_section = send_data(lane, lane + 1, cut);
      parts.push_back(cut);
      c = make_part(2 + lane);
      void'(send_data(1 - lane, lane + 1, c));
      parts.push_back(c);
      void'(expect_one(lane + 1, 0, 4, $sformatf("lane reset occasion %0d", lane + 1), parts, 0, 1, 0));
      wait_section_words(lane, cut_section, 300 + 200 * lane);
      bound_prefix(lane, cut);
      pulse_lane_reset(lane, 8.0, 1);
      wait_packets("lane reset");
      wait_idle("lane reset recovery");
    end

    // Clean traffic through RU 5, which the stray pairs must not have written
    progress("occasion 3: clean traffic through RU 5");
    parts.delete();
    c = make_part(5);
    void'(send_data(0, 3, c));
    parts.push_back(c);
    c = make_part(6);
    void'(send_data(1, 3, c));
    parts.push_back(c);
    void'(expect_one(3, 0, 4, "lane reset occasion 3", parts));
    wait_packets("after lane resets");
  endtask

  // Core reset in mid-section with the engine sending
  task automatic run_core_reset();
    lane_section cut_section;
    contribution parts[$];
    contribution c;

    setup_rus(0);
    send_occasion(1, 0, 1, 16'hffff, 4, 0);
    send_occasion(1, 1, 2, 16'hffff, 4, 0);
    wait_idle("core reset configuration");

    progress("occasion 0 drains with random tready while occasion 1 is sent");
    sink.mode = 1;
    sink.ready_percent = 20;
    parts.delete();
    c = make_part(0);
    void'(send_data(1, 0, c));
    parts.push_back(c);
    void'(expect_one(0, 0, 4, "core reset occasion 0", parts));
    c = make_part(1);
    void'(send_data(0, 1, c));
    c = make_part(2);
    cut_section = send_data(1, 1, c);
    wait_section_words(1, cut_section, 200);
    wait (sink.packet != null);
    pulse_core_reset(4);

    // Offer a pair and a beat in the first cycle after the reset
    force_probe(0);
    force_probe(1);
    sink.mode = 0;
    wait_ready();
    progress($sformatf("ready back %0d cycles after the core reset", core_since_release));

    // Tables are empty after the reset: occasion 1 is discarded, RU 3 contributes zero
    c = make_part(1);
    void'(send_data(0, 1, c));
    wait_idle("discarded after core reset");
    send_ru(0, 5, $urandom, 16'h0100, 0);
    send_occasion(0, 2, 2, 16'hffff, 0, 0);
    wait_idle("configuration after core reset");
    parts.delete();
    c = make_part(3);
    void'(send_data(0, 2, c));
    parts.push_back(c);
    c = make_part(5);
    void'(send_data(1, 2, c));
    parts.push_back(c);
    void'(expect_one(2, 0, 0, "core reset occasion 2", parts, 0, 0, 1));
    wait_packets("after core reset");
  endtask

  // Pass-through and fab reset
  task automatic run_passthrough();
    contribution parts[$];
    contribution c;

    setup_rus(0);
    send_occasion(1, 1, 2, 16'hffff, 4, 0);
    wait_idle("passthrough configuration");
    parts.delete();
    c = make_part(0);
    void'(send_data(0, 1, c));
    parts.push_back(c);
    c = make_part(1);
    void'(send_data(1, 1, c));
    parts.push_back(c);
    void'(expect_one(1, 0, 4, "passthrough occasion 1", parts));
    cycles(200);
    pulse_fab_reset(4.0);
    cycles(100);
    pulse_fab_reset(4.3);
    cycles(100);
    pulse_fab_reset(50.0);
    wait_packets("passthrough");
    progress($sformatf("%0d pass-through words checked", pass.words_checked));
  endtask

  // Background traffic that leaves the tables as they are: rewrites of RU entries, unarmed data
  function automatic void background(int count);
    for (int n = 0; n < count; n++)
      for (int lane = 0; lane < 2; lane++) begin
        int r;
        contribution c;
        r = $urandom_range(0, 31);
        if ($urandom_range(0, 1) == 0) begin
          push(lane, ru_section(r, ru_step[r], ru_gain[r], ru_group[r]));
        end else begin
          c = make_part(r);
          push(lane, short_section(7, c, 2 * $urandom_range(1, 60), 0));
        end
      end
  endfunction

  task automatic wait_credit_a();
    do
      @(posedge core_clk);
    while (!rxa_credit);
  endtask

  // Resets at their minimum length over the transfers between clocks
  task automatic run_reset_sweep();
    contribution parts[$];
    contribution c;

    setup_rus(0);
    wait_idle("sweep configuration");

    // Lane reset edge swept over one lane pair
    for (int i = 0; i < 16; i++) begin
      int lane;
      lane = i % 2;
      background(6);
      cycles($urandom_range(20, 200));
      if (lane == 0)
        @(posedge rxa_clk);
      else
        @(posedge rxb_clk);
      #(0.25 * (i / 2));
      pulse_lane_reset(lane, 8.0, 1);
      cycles(60);
    end
    wait_idle("lane sweep");

    // Lane reset swept over the accept handshake
    for (int i = 0; i < 4; i++) begin
      background(2);
      pulse_lane_reset(0, 8.0, 1);
      wait (!rxa_ready);
      wait (rxa_ready);
      cycles(i);
      #(core_period * $urandom_range(0, 99) / 100.0);
      pulse_lane_reset(0, 8.0, 1);
      cycles(80);
    end
    wait_idle("handshake sweep");

    // Core reset swept over a credit transfer
    for (int i = 0; i < 4; i++) begin
      background(8);
      wait_credit_a();
      cycles(i);
      #(core_period * $urandom_range(0, 99) / 100.0);
      pulse_core_reset(4);
      wait_ready();
    end

    // Core reset swept over the rise of ready
    for (int i = 0; i < 4; i++) begin
      pulse_core_reset(4);
      background(3);
      wait (rxa_ready);
      cycles(i);
      #(core_period * $urandom_range(0, 99) / 100.0);
      pulse_core_reset(4);
      wait_ready();
    end

    // Fab reset swept over one fab cycle
    for (int i = 0; i < 8; i++) begin
      @(posedge fab_clk);
      #(0.125 * i);
      pulse_fab_reset(4.0);
      cycles(20);
    end

    // All resets together from random states
    for (int i = 0; i < 3; i++) begin
      setup_rus(i % 2);
      background(6);
      cycles($urandom_range(50, 800));
      #($urandom_range(0, 1999) / 1000.0);
      progress("all resets together at their minimum lengths");
      core_reset_effects();
      fork
        pulse_core_reset(4);
        pulse_lane_reset(0, 8.0, 1);
        pulse_lane_reset(1, 8.0, 1);
        pulse_fab_reset(4.0);
      join
      wait_ready();
    end

    // Clean traffic after the sweep
    progress("clean occasions after the sweep");
    setup_rus(0);
    send_occasion(1, 1, 2, 16'hffff, 4, 0);
    send_occasion(1, 2, 2, 16'hffff, 4, 1);
    wait_idle("sweep recovery configuration");
    parts.delete();
    c = make_part(0);
    void'(send_data(0, 1, c));
    parts.push_back(c);
    c = make_part(1);
    void'(send_data(1, 1, c));
    parts.push_back(c);
    void'(expect_one(1, 0, 4, "sweep occasion 1", parts, 0, 0, -1));
    parts.delete();
    c = make_part(2);
    void'(send_data(0, 2, c));
    parts.push_back(c);
    c = make_part(17);
    void'(send_data(1, 2, c));
    parts.push_back(c);
    void'(expect_one(2, 1, 4, "sweep grouped occasion 2", parts));
    wait_packets("sweep recovery");
  endtask

  // Engine that answers credits and ready within 2 ns
  task automatic run_fast_engine();
    lane_section cut_section;
    contribution parts[$];
    contribution c;
    contribution cut;

    lane_a.latency_ns = 2.0;
    lane_b.latency_ns = 2.0;
    setup_rus(0);
    send_occasion(1, 1, 4, 16'hffff, 5, 0);
    send_occasion(1, 2, 1, 16'hffff, 5, 0);
    wait_idle("fast engine configuration");

    progress("occasion 1 at full rate");
    parts.delete();
    for (int n = 0; n < 4; n++) begin
      c = make_part(n);
      void'(send_data(n % 2, 1, c));
      parts.push_back(c);
    end
    void'(expect_one(1, 0, 5, "fast engine occasion 1", parts));
    wait_packets("fast engine occasion 1");

    progress("core reset in mid-section");
    c = make_part(4);
    cut_section = send_data(0, 2, c);
    c = make_part(5);
    void'(send_data(1, 2, c));
    wait_section_words(0, cut_section, 500);
    pulse_core_reset(4);
    force_probe(0);
    force_probe(1);
    wait_ready();

    setup_rus(1);
    send_occasion(0, 2, 2, 16'hffff, 5, 0);
    send_occasion(0, 3, 2, 16'hffff, 5, 0);
    wait_idle("fast engine reconfiguration");
    progress("occasion 2 after the core reset, then a lane B reset in occasion 3");
    parts.delete();
    c = make_part(6);
    void'(send_data(0, 2, c));
    parts.push_back(c);
    c = make_part(7);
    void'(send_data(1, 2, c));
    parts.push_back(c);
    void'(expect_one(2, 0, 5, "fast engine occasion 2", parts));
    parts.delete();
    c = make_part(8);
    void'(send_data(0, 3, c));
    parts.push_back(c);
    cut = make_part(9);
    cut_section = send_data(1, 3, cut);
    parts.push_back(cut);
    void'(expect_one(3, 0, 5, "fast engine occasion 3", parts, 0, 1, 0));
    wait_section_words(1, cut_section, 600);
    bound_prefix(1, cut);
    pulse_lane_reset(1, 8.0, 1);
    wait_packets("fast engine");
  endtask

  // Packets of the reference model
  localparam int VECTOR_WORDS = 131072;
  localparam int VECTOR_BEATS = 32768;
  logic [18:0] vector_a[VECTOR_WORDS];
  logic [18:0] vector_b[VECTOR_WORDS];
  logic [95:0] vector_beats[VECTOR_BEATS];
  logic [31:0] vector_count[3];

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic run_vectors();
    string names[4] = '{"tests/cases/vectors_count.mem", "tests/cases/vectors_lane_a.mem",
                        "tests/cases/vectors_lane_b.mem", "tests/cases/vectors_expected.mem"};
    lane_section s;
    foreach (names[n])
      if (!file_present(names[n])) begin
        fail($sformatf("vectors: %s is missing", names[n]));
        return;
      end
    $readmemh(names[0], vector_count);
    if (vector_count[0] == 0 || vector_count[0] > VECTOR_WORDS || vector_count[1] > VECTOR_WORDS ||
        vector_count[2] == 0 || vector_count[2] > VECTOR_BEATS || vector_count[0][0] || vector_count[1][0]) begin
      fail($sformatf("vectors: counts %0h %0h %0h out of range", vector_count[0], vector_count[1], vector_count[2]));
      return;
    end
    $readmemh(names[1], vector_a, 0, vector_count[0] - 1);
    if (vector_count[1] != 0)
      $readmemh(names[2], vector_b, 0, vector_count[1] - 1);
    $readmemh(names[3], vector_beats, 0, vector_count[2] - 1);
    progress($sformatf("%0d lane A words, %0d lane B words, %0d beats", vector_count[0], vector_count[1],
                       vector_count[2]));
    raw_mode = 1;
    for (int j = 0; j < vector_count[2]; j++)
      raw_beats.push_back(vector_beats[j]);
    s = new();
    for (int i = 0; i < vector_count[0]; i++)
      s.words.push_back(vector_a[i]);
    s.label = "vectors lane A";
    push(0, s);
    s = new();
    for (int i = 0; i < vector_count[1]; i++)
      s.words.push_back(vector_b[i]);
    s.label = "vectors lane B";
    if (vector_count[1] != 0)
      push(1, s);
    sink.mode = 1;
    sink.ready_percent = 75;
    wait_idle("vectors", 400000);
    for (int n = 0; raw_index < raw_beats.size() && n < 200000; n++)
      @(posedge core_clk);
    if (raw_index != raw_beats.size())
      fail($sformatf("vectors: %0d of %0d beats received", raw_index, raw_beats.size()));
    cycles(2000);
    if (raw_index != raw_beats.size() || sink.packet != null)
      fail("vectors: extra beats after the expected ones");
  endtask

  // Final checks common to every run
  task automatic finish_run();
    wait_idle("end of run", 50000);
    cycles(500);
    if (pending.size() != 0)
      fail($sformatf("%0d expected packets never came, first %s", pending.size(), pending[0].label));
    if (sink.packet != null)
      fail("a packet was left unfinished");
    if (lane_a.sent_epoch != lane_a.credited_epoch || lane_b.sent_epoch != lane_b.credited_epoch)
      fail($sformatf("credits: lane A %0d sent %0d credited, lane B %0d sent %0d credited", lane_a.sent_epoch,
                     lane_a.credited_epoch, lane_b.sent_epoch, lane_b.credited_epoch));
    else
      pass_check();
    progress($sformatf("%0d packets and %0d beats checked, %0d pairs sent on lane A and %0d on lane B, %0d pass-through words",
                       packets_checked, beats_checked, lane_a.sent_total, lane_b.sent_total, pass.words_checked));
    if (failures == 0 && checks > 0 && packets_checked > 0 && pass.words_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      if (failures == 0)
        $display("BENCH FAIL: nothing was checked");
    end
    $finish;
  endtask

  // Run selection
  real watchdog_us = 400.0;

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      $display("[%0t ps] %s: seed %0d", $time, test, seed);
    end
    test_name = test;
    build_quarter_table();
    clear_shadow();
    $display("[%0t ps] %s: core period %.4f ns", $time, test, core_period);

    // Hold every reset, then release them
    #40.0;
    release_all();
    wait_ready();
    progress($sformatf("ready after %0d core cycles", core_since_release));

    case (test)
      "workload": run_workload();
      "arith": run_arith();
      "stalls": run_stalls();
      "deadline": run_deadline();
      "framing": run_framing();
      "occasions": run_occasions();
      "lane_reset": run_lane_reset();
      "core_reset": run_core_reset();
      "passthrough": run_passthrough();
      "reset_sweep": run_reset_sweep();
      "fast_engine": run_fast_engine();
      "vectors": run_vectors();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %.0f us", watchdog_us));
    $finish;
  end

endmodule
