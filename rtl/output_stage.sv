// Output stage

module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // packet metadata at drain start
  input  logic        packet_valid,
  input  logic [2:0]  packet_occasion,
  input  logic        packet_late,
  input  logic        packet_partial,
  input  logic        packet_grouped,
  input  logic [1:0]  packet_discards,
  input  logic [3:0]  packet_shift,

  // drain streams
  input  logic        beat_claim,
  input  logic        stream0_valid,
  input  logic        stream0_odd,
  input  logic        stream0_last,
  input  logic [63:0] stream0_data,
  input  logic        stream1_valid,
  input  logic [63:0] stream1_data,
  output logic        room,

  // AXI4-Stream master
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [7:0]  user;
    logic        last;
    logic        full;
    logic [63:0] data;
  } beat_t;

  logic gated_clk;
  logic gate_enable;

  logic [3:0] reserved_q;
  logic       out_valid_q;
  beat_t      out_q;

  // Gate the stage while no packet is in flight
  assign gate_enable = packet_valid | beat_claim | stream0_valid | stream1_valid | (reserved_q != 4'd0) | ~rst_n;

  clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // Latch the packet metadata at drain start
  // The clamp mask marks the sum bits [31:15] that must equal the sign after the shift, so the saturation
  // test runs beside the shifter instead of after it.
  logic        grouped_q;
  logic [3:0]  shift_q;
  logic [16:0] clamp_mask_q;
  logic [7:0]  user_q;
  logic [16:0] clamp_mask;

  always_comb begin
    for (int j = 0; j < 17; j++) begin
      clamp_mask[j] = (5'(j) >= {1'b0, packet_shift});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      grouped_q <= 1'b0;
      shift_q <= '0;
      clamp_mask_q <= '1;
      user_q <= '0;
    end else if (packet_valid) begin
      grouped_q <= packet_grouped;
      shift_q <= packet_shift;
      clamp_mask_q <= clamp_mask;
      user_q <= {packet_discards, packet_grouped, packet_partial, packet_late, packet_occasion};
    end
  end

  // Shift and saturate both streams
  function automatic logic [15:0] scale(input logic [31:0] sum, input logic [3:0] shift, input logic [16:0] mask);
    logic [31:0] shifted;
    logic        clamp;
    shifted = 32'(signed'(sum) >>> shift);
    clamp = |((sum[31:15] ^ {17{sum[31]}}) & mask);
    if (clamp) begin
      return {sum[31], {15{~sum[31]}}};
    end
    return shifted[15:0];
  endfunction

  logic [31:0] half0;
  logic [31:0] half1;

  assign half0 = {scale(stream0_data[63:32], shift_q, clamp_mask_q), scale(stream0_data[31:0], shift_q, clamp_mask_q)};
  assign half1 = {scale(stream1_data[63:32], shift_q, clamp_mask_q), scale(stream1_data[31:0], shift_q, clamp_mask_q)};

  // Pair stream 0 with stream 1, which returns subcarrier k three cycles later
  logic [2:0][31:0] delay_half_q;
  logic [2:0]       delay_last_q;
  logic [31:0]      low_half_q;

  always_ff @(posedge gated_clk) begin
    delay_half_q <= {delay_half_q[1:0], half0};
    delay_last_q <= {delay_last_q[1:0], stream0_last};
  end

  always_ff @(posedge gated_clk) begin
    if (stream0_valid & ~stream0_odd) begin
      low_half_q <= half0;
    end
  end

  // Pack beats
  logic  beat_valid;
  beat_t beat;

  always_comb begin
    beat_valid = 1'b0;
    beat.user = user_q;
    beat.last = 1'b0;
    beat.full = 1'b1;
    beat.data = {half1, delay_half_q[2]};
    if (grouped_q) begin
      beat_valid = stream1_valid;
      beat.last = delay_last_q[2];
    end else if (stream0_last) begin
      beat_valid = stream0_valid;
      beat.last = 1'b1;
      beat.full = 1'b0;
      beat.data = {32'd0, half0};
    end else begin
      beat_valid = stream0_valid & stream0_odd;
      beat.data = {half0, low_half_q};
    end
  end

  // Queue every beat ahead of the output register
  // Every beat is written, and a beat that finds the queue empty is read in the same cycle straight into
  // the output register. The pointers carry a wrap bit so that the queue needs no count, which keeps
  // m_axis_tready on the output register's load enable and the read pointer increment alone.
  beat_t      fifo_q [DEPTH];
  logic [3:0] write_pointer_q;
  logic [3:0] read_pointer_q;
  logic [3:0] read_pointer_next;
  logic       fifo_empty;
  logic       pop;
  logic       load;
  (* keep *) logic fifo_ready;
  logic       fifo_read;
  beat_t      fifo_head;

  assign fifo_empty = (write_pointer_q == read_pointer_q);
  assign read_pointer_next = read_pointer_q + 4'd1;
  assign pop = out_valid_q & m_axis_tready;
  assign load = ~out_valid_q | m_axis_tready;
  assign fifo_ready = ~fifo_empty | beat_valid;
  assign fifo_read = load & fifo_ready;
  assign fifo_head = fifo_empty ? beat : fifo_q[read_pointer_q[2:0]];

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      fifo_q[write_pointer_q[2:0]] <= beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (beat_valid) begin
      write_pointer_q <= write_pointer_q + 4'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
    end else if (fifo_read) begin
      read_pointer_q <= read_pointer_next;
    end
  end

  // Drive the AXI4-Stream register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= fifo_ready;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_q.user <= '0;
      out_q.last <= 1'b0;
      out_q.full <= 1'b0;
    end else if (fifo_read) begin
      out_q.user <= fifo_head.user;
      out_q.last <= fifo_head.last;
      out_q.full <= fifo_head.full;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fifo_read) begin
      out_q.data <= fifo_head.data;
    end
  end

  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tdata = out_q.data;
  assign m_axis_tlast = out_q.last;
  assign m_axis_tuser = out_q.user;
  // Drive tkeep low while idle so that no output bit is a constant
  assign m_axis_tkeep = {{4{out_valid_q & out_q.full}}, {4{out_valid_q}}};

  // Reserve room for every beat the drain has committed
  // The claim arrives one cycle after the drain issued, so room falls one beat early to cover it. Both
  // outcomes of a transfer are counted ahead and kept as nets, so that synthesis leaves m_axis_tready one
  // select level in front of the count.
  (* keep *) logic [3:0] reserved_kept;
  (* keep *) logic [3:0] reserved_popped;
  (* keep *) logic       room_kept;
  (* keep *) logic       room_popped;

  assign reserved_kept = reserved_q + 4'(beat_claim);
  assign reserved_popped = reserved_kept - 4'd1;
  assign room_kept = reserved_kept < 4'd8;
  assign room_popped = reserved_popped < 4'd8;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
      room <= 1'b1;
    end else if (pop) begin
      reserved_q <= reserved_popped;
      room <= room_popped;
    end else begin
      reserved_q <= reserved_kept;
      room <= room_kept;
    end
  end

  // Check the queue never overflows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid && !fifo_read && write_pointer_q == {~read_pointer_q[3], read_pointer_q[2:0]}));
    end
  end

endmodule
