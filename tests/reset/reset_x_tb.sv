// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.9042;
  localparam real LANE_PERIOD = 2.0;
  localparam real FAB_PERIOD = 1.0;
  localparam int  MINIMUM_EDGES = 4;
  localparam int  READY_CYCLES = 1000;
  localparam int  WINDOW_CYCLES = 300;
  localparam real START_NS = 0.2;

  // Clocks at the periods and phases of the top-level testbench
  logic core_clk = 1'b0;
  logic rxa_clk = 1'b0;
  logic rxb_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(LANE_PERIOD / 2.0) rxa_clk = ~rxa_clk;
  end

  initial begin
    #1.13;
    forever #(LANE_PERIOD / 2.0) rxb_clk = ~rxb_clk;
  end

  initial begin
    #0.61;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // Inputs
  // The resets are unknown until they are asserted at START_NS, before the first edge of any clock.
  // Every register of the design is unknown at that point. The lane data, the pass-through data and the
  // scan inputs stay unknown throughout, because an idle pair, a data bit and a scan input in the
  // functional mode are never stored as control. m_axis_tready is unknown while core_rst_n is asserted,
  // as AXI4-Stream permits, and a defined pseudo-random level after the release.
  logic         core_rst_n = 1'bx;
  logic         rxa_rst_n = 1'bx;
  logic         rxb_rst_n = 1'bx;
  logic         fab_rst_n = 1'bx;
  logic [17:0]  rxa_data = 'x;
  logic         rxa_frame = 1'b0;
  logic [17:0]  rxb_data = 'x;
  logic         rxb_frame = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic         m_axis_tready = 1'bx;
  logic [511:0] pt_in_data = 'x;
  logic [15:0]  pt_in_ctrl = '0;

  wire          rxa_credit;
  wire          rxa_ready;
  wire          rxb_credit;
  wire          rxb_ready;
  wire  [7:0]   scan_out;
  wire          m_axis_tvalid;
  wire  [63:0]  m_axis_tdata;
  wire  [7:0]   m_axis_tkeep;
  wire          m_axis_tlast;
  wire  [7:0]   m_axis_tuser;
  wire  [511:0] pt_out_data;
  wire  [15:0]  pt_out_ctrl;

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

  // Drive tready from a fixed LFSR once the core reset is released
  logic [15:0] lfsr = 16'hB5A3;

  always @(posedge core_clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (core_rst_n === 1'b1) begin
      m_axis_tready <= #0.1 lfsr[0];
    end else begin
      m_axis_tready <= #0.1 1'bx;
    end
  end

  // Count rising edges inside each reset
  int core_edges = 0;
  int rxa_edges = 0;
  int rxb_edges = 0;
  int fab_edges = 0;
  int core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_edges <= (core_rst_n === 1'b0) ? core_edges + 1 : 0;
  end

  always @(posedge rxa_clk) begin
    rxa_edges <= (rxa_rst_n === 1'b0) ? rxa_edges + 1 : 0;
  end

  always @(posedge rxb_clk) begin
    rxb_edges <= (rxb_rst_n === 1'b0) ? rxb_edges + 1 : 0;
  end

  always @(posedge fab_clk) begin
    fab_edges <= (fab_rst_n === 1'b0) ? fab_edges + 1 : 0;
  end

  // Start checking a domain once its reset has lasted the minimum length
  bit core_checking = 0;
  bit fab_checking = 0;

  always @(posedge core_clk) begin
    if (core_edges + 1 == MINIMUM_EDGES && core_rst_n === 1'b0 && !core_checking) begin
      core_checking <= 1;
      $display("reset_x: %.3f ns checking core_clk outputs from core cycle %0d", $realtime, core_cycle + 1);
    end
  end

  always @(posedge fab_clk) begin
    if (fab_edges + 1 == MINIMUM_EDGES && fab_rst_n === 1'b0 && !fab_checking) begin
      fab_checking <= 1;
      $display("reset_x: %.3f ns checking pt_out_ctrl from the fourth fab_clk edge in reset", $realtime);
    end
  end

  // Record the first unknown and the first wrong idle value of every output
  localparam int OUTPUTS = 9;
  string output_name [OUTPUTS] = '{"rxa_credit", "rxa_ready", "rxb_credit", "rxb_ready", "m_axis_tvalid",
                                   "m_axis_tlast", "m_axis_tkeep", "m_axis_tuser", "pt_out_ctrl"};
  int    output_width [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 8, 8, 16};
  int    unknown_count [OUTPUTS];
  int    wrong_count [OUTPUTS];
  int    checked_core = 0;
  int    checked_fab = 0;

  function automatic void check_output(int index, logic [15:0] value, bit may_be_high);
    string bits;
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        bits = $sformatf("%b", value);
        $display("reset_x: %.3f ns %s is unknown (%s)", $realtime, output_name[index],
                 bits.substr(16 - output_width[index], 15));
      end
      unknown_count[index]++;
    end else if (value != 16'd0 && !may_be_high) begin
      if (wrong_count[index] == 0) begin
        $display("reset_x: %.3f ns %s is %0h, expected 0 with idle inputs", $realtime, output_name[index], value);
      end
      wrong_count[index]++;
    end
  endfunction

  // Sample the core outputs in the middle of every core cycle
  always @(negedge core_clk) begin
    if (core_checking) begin
      check_output(0, 16'(rxa_credit), 0);
      check_output(1, 16'(rxa_ready), 1);
      check_output(2, 16'(rxb_credit), 0);
      check_output(3, 16'(rxb_ready), 1);
      check_output(4, 16'(m_axis_tvalid), 0);
      check_output(5, 16'(m_axis_tlast), 0);
      check_output(6, 16'(m_axis_tkeep), 0);
      check_output(7, 16'(m_axis_tuser), 0);
      checked_core++;
    end
  end

  // Sample pt_out_ctrl in the middle of every fab_clk cycle
  always @(negedge fab_clk) begin
    if (fab_checking) begin
      check_output(8, 16'(pt_out_ctrl), 0);
      checked_fab++;
    end
  end

  // Report each ready rise
  bit rxa_seen = 0;
  bit rxb_seen = 0;

  always @(posedge core_clk) begin
    if (rxa_ready === 1'b1 && !rxa_seen) begin
      rxa_seen <= 1;
      $display("reset_x: %.3f ns rxa_ready rose at core cycle %0d", $realtime, core_cycle);
    end
    if (rxb_ready === 1'b1 && !rxb_seen) begin
      rxb_seen <= 1;
      $display("reset_x: %.3f ns rxb_ready rose at core cycle %0d", $realtime, core_cycle);
    end
  end

  // Release schedules
  // Every reset is asserted at START_NS and held for its own minimum length unless the schedule holds it
  // longer, so that the releases come in different orders and at unrelated phases of the four clocks.
  string scenario;
  real   core_length;
  real   rxa_length;
  real   rxb_length;
  real   fab_length;
  string failure = "";

  function automatic void add_failure(string reason);
    if (failure == "") begin
      failure = reason;
    end else begin
      failure = {failure, "; ", reason};
    end
  endfunction

  function automatic void check_length(string name, int edges);
    $display("reset_x: %.3f ns %s released after %0d rising edges of its clock", $realtime, name, edges);
    if (edges < MINIMUM_EDGES) begin
      add_failure($sformatf("%s held for %0d edges only", name, edges));
    end
  endfunction

  initial begin
    core_length = MINIMUM_EDGES * CORE_PERIOD;
    rxa_length = MINIMUM_EDGES * LANE_PERIOD;
    rxb_length = MINIMUM_EDGES * LANE_PERIOD;
    fab_length = MINIMUM_EDGES * FAB_PERIOD;
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "minimum";
    end
    if (scenario == "together") begin
      core_length = rxa_length;
      fab_length = rxa_length;
    end else if (scenario == "lanes_late") begin
      rxa_length = 1000.0;
      rxb_length = 1200.4;
    end else if (scenario == "core_late") begin
      core_length = 500.3;
      fab_length = 300.2;
    end else if (scenario != "minimum") begin
      $display("reset_x: FAIL %s, unknown scenario", scenario);
      $finish;
    end
    $display("reset_x: scenario %s, resets held %.4f ns (core), %.1f ns (lane A), %.1f ns (lane B), %.1f ns (fab)",
             scenario, core_length, rxa_length, rxb_length, fab_length);

    // Assert every reset
    #(START_NS);
    core_rst_n = 1'b0;
    rxa_rst_n = 1'b0;
    rxb_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    $display("reset_x: %.3f ns all four resets asserted", $realtime);

    // Release each after its length
    fork
      begin
        #(core_length);
        check_length("core_rst_n", core_edges);
        core_rst_n = 1'b1;
      end
      begin
        #(rxa_length);
        check_length("rxa_rst_n", rxa_edges);
        rxa_rst_n = 1'b1;
      end
      begin
        #(rxb_length);
        check_length("rxb_rst_n", rxb_edges);
        rxb_rst_n = 1'b1;
      end
      begin
        #(fab_length);
        check_length("fab_rst_n", fab_edges);
        fab_rst_n = 1'b1;
      end
    join

    // Wait for both lanes to become ready
    begin
      int release_cycle;
      release_cycle = core_cycle;
      while (!(rxa_ready === 1'b1 && rxb_ready === 1'b1) && core_cycle - release_cycle < READY_CYCLES) begin
        @(posedge core_clk);
      end
      if (rxa_ready === 1'b1 && rxb_ready === 1'b1) begin
        $display("reset_x: %.3f ns both lanes ready %0d core cycles after the last release", $realtime,
                 core_cycle - release_cycle);
      end else begin
        add_failure($sformatf("ready %b %b after %0d core cycles", rxa_ready, rxb_ready, READY_CYCLES));
      end
    end

    // Keep checking for a window after ready
    repeat (WINDOW_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $display("reset_x: %.3f ns window done, %0d core samples and %0d fab samples checked", $realtime,
             checked_core, checked_fab);

    // Summarize
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] > 0) begin
        add_failure($sformatf("%s unknown in %0d samples", output_name[i], unknown_count[i]));
      end
      if (wrong_count[i] > 0) begin
        add_failure($sformatf("%s not idle in %0d samples", output_name[i], wrong_count[i]));
      end
    end
    if (checked_core < WINDOW_CYCLES || checked_fab < WINDOW_CYCLES) begin
      add_failure("too few samples checked");
    end
    $display("reset_x: scan_out %b, not checked because it follows the last flop of each chain", scan_out);
    $display("reset_x: m_axis_tdata %s, pt_out_data %s, not checked because they are not reset",
             $isunknown(m_axis_tdata) ? "unknown" : "known", $isunknown(pt_out_data) ? "unknown" : "known");
    if (failure == "") begin
      $display("reset_x: PASS %s", scenario);
    end else begin
      $display("reset_x: FAIL %s, %s", scenario, failure);
    end
    $finish;
  end

  // Stop a run that never ends
  initial begin
    #(5000.0);
    $display("reset_x: FAIL %s, time-out at %.3f ns", scenario, $realtime);
    $finish;
  end

endmodule
