// PRACH combiner top

module prach_combiner #(
  parameter int PIPES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rxa_clk,
  input  logic         rxa_rst_n,
  input  logic [17:0]  rxa_data,
  input  logic         rxa_frame,
  output logic         rxa_credit,
  output logic         rxa_ready,

  input  logic         rxb_clk,
  input  logic         rxb_rst_n,
  input  logic [17:0]  rxb_data,
  input  logic         rxb_frame,
  output logic         rxb_credit,
  output logic         rxb_ready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         m_axis_tready,
  output logic         m_axis_tvalid,
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,

  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [511:0] pt_in_data,
  input  logic [15:0]  pt_in_ctrl,
  output logic [511:0] pt_out_data,
  output logic [15:0]  pt_out_ctrl
);

  // Release each domain reset synchronously
  logic core_reset_n;
  logic rxa_reset_n;
  logic rxb_reset_n;
  logic fab_reset_n;

  reset_synchronizer u_core_reset (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_rxa_reset (
    .clock       (rxa_clk),
    .reset_in_n  (rxa_rst_n),
    .reset_out_n (rxa_reset_n)
  );

  reset_synchronizer u_rxb_reset (
    .clock       (rxb_clk),
    .reset_in_n  (rxb_rst_n),
    .reset_out_n (rxb_reset_n)
  );

  reset_synchronizer u_fab_reset (
    .clock       (fab_clk),
    .reset_in_n  (fab_rst_n),
    .reset_out_n (fab_reset_n)
  );

  // Lane receivers and crossing FIFOs
  logic        init_busy;
  logic        rxa_pair_valid;
  logic [37:0] rxa_pair;
  logic        rxb_pair_valid;
  logic [37:0] rxb_pair;
  logic [1:0]  entry_valid;
  logic [37:0] entry [2];
  logic [1:0]  fifo_empty;
  logic [1:0]  lane_flush;
  logic [1:0]  pop;

  lane_rx u_rxa (
    .lane_clock (rxa_clk),
    .lane_frame (rxa_frame),
    .lane_data  (rxa_data),
    .pair_valid (rxa_pair_valid),
    .pair       (rxa_pair)
  );

  lane_fifo u_rxa_fifo (
    .lane_clock  (rxa_clk),
    .lane_rst_n  (rxa_reset_n),
    .pair_valid  (rxa_pair_valid),
    .pair        (rxa_pair),
    .core_clock  (core_clk),
    .core_rst_n  (core_reset_n),
    .init_busy   (init_busy),
    .pop         (pop[0]),
    .entry_valid (entry_valid[0]),
    .entry       (entry[0]),
    .fifo_empty  (fifo_empty[0]),
    .lane_flush  (lane_flush[0]),
    .credit      (rxa_credit),
    .ready       (rxa_ready)
  );

  lane_rx u_rxb (
    .lane_clock (rxb_clk),
    .lane_frame (rxb_frame),
    .lane_data  (rxb_data),
    .pair_valid (rxb_pair_valid),
    .pair       (rxb_pair)
  );

  lane_fifo u_rxb_fifo (
    .lane_clock  (rxb_clk),
    .lane_rst_n  (rxb_reset_n),
    .pair_valid  (rxb_pair_valid),
    .pair        (rxb_pair),
    .core_clock  (core_clk),
    .core_rst_n  (core_reset_n),
    .init_busy   (init_busy),
    .pop         (pop[1]),
    .entry_valid (entry_valid[1]),
    .entry       (entry[1]),
    .fifo_empty  (fifo_empty[1]),
    .lane_flush  (lane_flush[1]),
    .credit      (rxb_credit),
    .ready       (rxb_ready)
  );

  // Section parsers, lane A feeds pipe 0 and lane B pipe 1
  logic [1:0]       ru_read_request;
  logic [4:0]       ru_read_address [2];
  logic [1:0]       ru_read_grant;
  logic [15:0]      ru_read_step;
  logic [15:0]      ru_read_gain;
  logic             ru_read_group;
  logic             ru_write_enable [2];
  logic [4:0]       ru_write_address [2];
  logic [15:0]      ru_write_step   [2];
  logic [15:0]      ru_write_gain   [2];
  logic             ru_write_group  [2];
  logic             occasion_write_enable   [2];
  logic [2:0]       occasion_write_address  [2];
  logic [9:0]       occasion_write_expected [2];
  logic [15:0]      occasion_write_deadline [2];
  logic [3:0]       occasion_write_shift    [2];
  logic             occasion_write_grouped  [2];
  logic [1:0]       header_request;
  logic [2:0]       header_occasion [2];
  logic [1:0]       header_group;
  logic [1:0]       header_grant;
  logic             header_admit;
  logic             header_slot;
  logic [1:0]       slot_late;
  logic [1:0]       clearing;
  logic [1:0][9:0]  clear_position;
  logic [1:0]       pipe_empty;

  logic [1:0]       issue_valid;
  logic [1:0]       issue_marker;
  logic [1:0]       issue_last;
  logic [1:0]       issue_first;
  logic [1:0]       issue_slot;
  logic [9:0]       issue_k        [2];
  logic [8:0]       issue_i        [2];
  logic [8:0]       issue_q        [2];
  logic [3:0]       issue_exponent [2];
  logic [15:0]      issue_step     [2];
  logic [15:0]      issue_gain     [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_parser
    section_parser u_parser (
      .clk                     (core_clk),
      .rst_n                   (core_reset_n),
      .entry_valid             (entry_valid[lane]),
      .entry                   (entry[lane]),
      .fifo_empty              (fifo_empty[lane]),
      .lane_flush              (lane_flush[lane]),
      .pop                     (pop[lane]),
      .ru_read_request         (ru_read_request[lane]),
      .ru_read_address         (ru_read_address[lane]),
      .ru_read_grant           (ru_read_grant[lane]),
      .ru_read_step            (ru_read_step),
      .ru_read_gain            (ru_read_gain),
      .ru_read_group           (ru_read_group),
      .ru_write_enable         (ru_write_enable[lane]),
      .ru_write_address        (ru_write_address[lane]),
      .ru_write_step           (ru_write_step[lane]),
      .ru_write_gain           (ru_write_gain[lane]),
      .ru_write_group          (ru_write_group[lane]),
      .occasion_write_enable   (occasion_write_enable[lane]),
      .occasion_write_address  (occasion_write_address[lane]),
      .occasion_write_expected (occasion_write_expected[lane]),
      .occasion_write_deadline (occasion_write_deadline[lane]),
      .occasion_write_shift    (occasion_write_shift[lane]),
      .occasion_write_grouped  (occasion_write_grouped[lane]),
      .header_request          (header_request[lane]),
      .header_occasion         (header_occasion[lane]),
      .header_group            (header_group[lane]),
      .header_grant            (header_grant[lane]),
      .header_admit            (header_admit),
      .header_slot             (header_slot),
      .slot_late               (slot_late),
      .clearing                (clearing),
      .clear_position          (clear_position),
      .pipe_empty              (pipe_empty[lane]),
      .sample_valid            (issue_valid[lane]),
      .sample_marker           (issue_marker[lane]),
      .sample_last             (issue_last[lane]),
      .sample_first            (issue_first[lane]),
      .sample_slot             (issue_slot[lane]),
      .sample_k                (issue_k[lane]),
      .sample_i                (issue_i[lane]),
      .sample_q                (issue_q[lane]),
      .sample_exponent         (issue_exponent[lane]),
      .sample_step             (issue_step[lane]),
      .sample_gain             (issue_gain[lane])
    );
  end

  // Configuration tables
  logic [7:0]  armed;
  logic [7:0]  grouped;
  logic [2:0]  table_address;
  logic        table_armed;
  logic [9:0]  table_expected;
  logic [15:0] table_deadline;
  logic [3:0]  table_shift;
  logic        table_grouped;
  logic        consume_enable;
  logic [2:0]  consume_address;

  ru_table u_ru_table (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .write_enable_a  (ru_write_enable[0]),
    .write_address_a (ru_write_address[0]),
    .write_step_a    (ru_write_step[0]),
    .write_gain_a    (ru_write_gain[0]),
    .write_group_a   (ru_write_group[0]),
    .write_enable_b  (ru_write_enable[1]),
    .write_address_b (ru_write_address[1]),
    .write_step_b    (ru_write_step[1]),
    .write_gain_b    (ru_write_gain[1]),
    .write_group_b   (ru_write_group[1]),
    .read_request_a  (ru_read_request[0]),
    .read_address_a  (ru_read_address[0]),
    .read_grant_a    (ru_read_grant[0]),
    .read_request_b  (ru_read_request[1]),
    .read_address_b  (ru_read_address[1]),
    .read_grant_b    (ru_read_grant[1]),
    .read_step       (ru_read_step),
    .read_gain       (ru_read_gain),
    .read_group      (ru_read_group)
  );

  occasion_table u_occasion_table (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .write_enable_a   (occasion_write_enable[0]),
    .write_address_a  (occasion_write_address[0]),
    .write_expected_a (occasion_write_expected[0]),
    .write_deadline_a (occasion_write_deadline[0]),
    .write_shift_a    (occasion_write_shift[0]),
    .write_grouped_a  (occasion_write_grouped[0]),
    .write_enable_b   (occasion_write_enable[1]),
    .write_address_b  (occasion_write_address[1]),
    .write_expected_b (occasion_write_expected[1]),
    .write_deadline_b (occasion_write_deadline[1]),
    .write_shift_b    (occasion_write_shift[1]),
    .write_grouped_b  (occasion_write_grouped[1]),
    .consume_enable   (consume_enable),
    .consume_address  (consume_address),
    .armed            (armed),
    .grouped          (grouped),
    .read_address     (table_address),
    .read_armed       (table_armed),
    .read_expected    (table_expected),
    .read_deadline    (table_deadline),
    .read_shift       (table_shift),
    .read_grouped     (table_grouped)
  );

  // Rotate pipes and bank alignment queues
  logic [2:0]       tdm_phase;
  logic [PIPES-1:0] rotate_busy;
  logic [PIPES-1:0] align_empty;
  logic [1:0]       abort_valid;
  logic [1:0]       abort_slot;
  logic [1:0]       bank_valid;
  logic [1:0][7:0]  bank_address;
  logic [1:0][23:0] bank_i;
  logic [1:0][23:0] bank_q;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    logic        rotated_valid;
    logic        rotated_marker;
    logic        rotated_slot;
    logic [9:0]  rotated_k;
    logic [23:0] rotated_i;
    logic [23:0] rotated_q;

    rotate_pipe u_rotate (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .in_valid    (issue_valid[pipe]),
      .in_marker   (issue_marker[pipe]),
      .in_slot     (issue_slot[pipe]),
      .in_k        (issue_k[pipe]),
      .in_first    (issue_first[pipe]),
      .in_i        (issue_i[pipe]),
      .in_q        (issue_q[pipe]),
      .in_exponent (issue_exponent[pipe]),
      .in_step     (issue_step[pipe]),
      .in_gain     (issue_gain[pipe]),
      .out_valid   (rotated_valid),
      .out_marker  (rotated_marker),
      .out_slot    (rotated_slot),
      .out_k       (rotated_k),
      .out_i       (rotated_i),
      .out_q       (rotated_q),
      .busy        (rotate_busy[pipe])
    );

    bank_align #(
      .PIPE (pipe)
    ) u_align (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .tdm_phase      (tdm_phase),
      .in_valid       (rotated_valid),
      .in_marker      (rotated_marker),
      .in_slot        (rotated_slot),
      .in_k           (rotated_k),
      .in_i           (rotated_i),
      .in_q           (rotated_q),
      .sample_valid   (bank_valid[pipe]),
      .sample_address (bank_address[pipe]),
      .sample_i       (bank_i[pipe]),
      .sample_q       (bank_q[pipe]),
      .abort_valid    (abort_valid[pipe]),
      .abort_slot     (abort_slot[pipe]),
      .empty          (align_empty[pipe])
    );

    assign pipe_empty[pipe] = !rotate_busy[pipe] && align_empty[pipe];
  end

  // Occasion tracker
  // A section that ends normally completes when its parser issues sample 838.
  logic [1:0]  complete_valid;
  logic        drain_start;
  logic        drain_grouped;
  logic        drain_slot;
  logic        drain_output;
  logic        drain_busy;
  logic [2:0]  packet_occasion;
  logic        packet_late;
  logic        packet_partial;
  logic        packet_grouped;
  logic [1:0]  packet_discards;
  logic [3:0]  packet_shift;
  logic        start_room;
  logic        start_room_grouped;

  assign complete_valid = issue_valid & issue_last;

  occasion_tracker u_tracker (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .request_a          (header_request[0]),
    .request_occasion_a (header_occasion[0]),
    .request_group_a    (header_group[0]),
    .request_b          (header_request[1]),
    .request_occasion_b (header_occasion[1]),
    .request_group_b    (header_group[1]),
    .grant_a            (header_grant[0]),
    .grant_b            (header_grant[1]),
    .grant_admit        (header_admit),
    .grant_slot         (header_slot),
    .slot_late          (slot_late),
    .armed              (armed),
    .grouped            (grouped),
    .table_address      (table_address),
    .table_armed        (table_armed),
    .table_expected     (table_expected),
    .table_deadline     (table_deadline),
    .table_shift        (table_shift),
    .table_grouped      (table_grouped),
    .consume_enable     (consume_enable),
    .consume_address    (consume_address),
    .complete_valid     (complete_valid),
    .complete_slot      (issue_slot),
    .abort_valid        (abort_valid),
    .abort_slot         (abort_slot),
    .drain_start        (drain_start),
    .drain_grouped      (drain_grouped),
    .drain_slot         (drain_slot),
    .drain_output       (drain_output),
    .drain_busy         (drain_busy),
    .start_room         (start_room),
    .start_room_grouped (start_room_grouped),
    .packet_occasion    (packet_occasion),
    .packet_late        (packet_late),
    .packet_partial     (packet_partial),
    .packet_grouped     (packet_grouped),
    .packet_discards    (packet_discards),
    .packet_shift       (packet_shift),
    .init_busy          (init_busy)
  );

  // Accumulator with the bank units and SRAMs
  logic        room;
  logic [1:0]  beat_claim;
  logic        stream0_valid;
  logic        stream0_odd;
  logic        stream0_last;
  logic [63:0] stream0_data;
  logic        stream1_valid;
  logic        stream1_odd;
  logic [63:0] stream1_data;

  accumulator u_accumulator (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .tdm_phase      (tdm_phase),
    .sample_valid   (bank_valid),
    .sample_address (bank_address),
    .sample_i       (bank_i),
    .sample_q       (bank_q),
    .drain_start    (drain_start),
    .drain_grouped  (drain_grouped),
    .drain_slot     (drain_slot),
    .drain_output   (drain_output),
    .drain_busy     (drain_busy),
    .clearing       (clearing),
    .clear_position (clear_position),
    .room           (room),
    .beat_claim     (beat_claim),
    .stream0_valid  (stream0_valid),
    .stream0_odd    (stream0_odd),
    .stream0_last   (stream0_last),
    .stream0_data   (stream0_data),
    .stream1_valid  (stream1_valid),
    .stream1_odd    (stream1_odd),
    .stream1_data   (stream1_data)
  );

  // Output stage and AXI4-Stream master
  output_stage u_output (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .packet_valid       (drain_start && drain_output),
    .packet_occasion    (packet_occasion),
    .packet_late        (packet_late),
    .packet_partial     (packet_partial),
    .packet_grouped     (packet_grouped),
    .packet_discards    (packet_discards),
    .packet_shift       (packet_shift),
    .beat_claim         (beat_claim),
    .stream0_valid      (stream0_valid),
    .stream0_odd        (stream0_odd),
    .stream0_last       (stream0_last),
    .stream0_data       (stream0_data),
    .stream1_valid      (stream1_valid),
    .stream1_odd        (stream1_odd),
    .stream1_data       (stream1_data),
    .room               (room),
    .start_room         (start_room),
    .start_room_grouped (start_room_grouped),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tkeep       (m_axis_tkeep),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser)
  );

  // Pass-through on the fabric clock
  passthrough u_passthrough (
    .fab_clock (fab_clk),
    .fab_rst_n (fab_reset_n),
    .in_ctrl   (pt_in_ctrl),
    .in_data   (pt_in_data),
    .out_ctrl  (pt_out_ctrl),
    .out_data  (pt_out_data)
  );

  // Tie scan outputs until stitched
  // The scan inputs are read only by the chains that the flow inserts.
  logic unused_scan;

  assign unused_scan = &scan_in;
  assign scan_out    = '0;

endmodule
