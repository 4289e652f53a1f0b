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
  input  logic [1:0]  beat_claim,
  input  logic        stream0_valid,
  input  logic        stream0_odd,
  input  logic        stream0_last,
  input  logic [63:0] stream0_data,
  input  logic        stream1_valid,
  input  logic        stream1_odd,
  input  logic [63:0] stream1_data,
  output logic        room,
  output logic        start_room,
  output logic        start_room_grouped,

  // AXI4-Stream master
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser
);

  localparam int DEPTH = 16;
  localparam int ROOM = DEPTH + 1;
  localparam int REORDER_DEPTH = 4;
  localparam int ROW_BEATS = 4;

  typedef struct packed {
    logic [7:0]  user;
    logic        last;
    logic        full;
    logic [63:0] data;
  } beat_t;

  logic gated_clk;
  logic gate_enable;

  logic [4:0] reserved_q;
  logic       out_valid_q;
  beat_t      out_q;

  // Gate the stage while no packet is in flight
  assign gate_enable = packet_valid | (|beat_claim) | stream0_valid | stream1_valid | (reserved_q != 5'd0) | ~rst_n;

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

  always_ff @(posedge gated_clk) begin
    delay_half_q <= {delay_half_q[1:0], half0};
    delay_last_q <= {delay_last_q[1:0], stream0_last};
  end

  // Pack grouped beats, which go straight to the queue
  logic  grouped_valid;
  beat_t grouped_beat;

  assign grouped_valid = grouped_q & stream1_valid;
  assign grouped_beat = '{user: user_q, last: delay_last_q[2], full: 1'b1, data: {half1, delay_half_q[2]}};

  // Pack each ungrouped stream into beats of its own row
  // Stream 0 also ends the packet with a half beat that holds subcarrier 838 alone.
  logic [31:0] low_half0_q;
  logic [31:0] low_half1_q;
  logic [1:0]  row_valid;
  logic        row_last;
  logic [63:0] row_data [2];

  always_ff @(posedge gated_clk) begin
    if (stream0_valid & ~stream0_odd) begin
      low_half0_q <= half0;
    end
    if (stream1_valid & ~stream1_odd) begin
      low_half1_q <= half1;
    end
  end

  assign row_valid[0] = ~grouped_q & stream0_valid & (stream0_odd | stream0_last);
  assign row_valid[1] = ~grouped_q & stream1_valid & stream1_odd;
  assign row_last = stream0_last;
  assign row_data[0] = stream0_last ? {32'd0, half0} : {half0, low_half0_q};
  assign row_data[1] = {half1, low_half1_q};

  // Hold each stream's beats until the merge reaches them
  logic [1:0]  reorder_empty;
  logic [1:0]  reorder_full;
  logic [1:0]  reorder_pop;
  logic [63:0] reorder_head [2];
  logic        reorder_head_last;

  for (genvar stream = 0; stream < 2; stream++) begin : g_reorder
    logic [63:0] data_q [REORDER_DEPTH];
    logic [2:0]  write_pointer_q;
    logic [2:0]  read_pointer_q;

    always_ff @(posedge gated_clk) begin
      if (row_valid[stream]) begin
        data_q[write_pointer_q[1:0]] <= row_data[stream];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        write_pointer_q <= '0;
        read_pointer_q <= '0;
      end else begin
        if (row_valid[stream]) begin
          write_pointer_q <= write_pointer_q + 3'd1;
        end
        if (reorder_pop[stream]) begin
          read_pointer_q <= read_pointer_q + 3'd1;
        end
      end
    end

    assign reorder_empty[stream] = (write_pointer_q == read_pointer_q);
    assign reorder_full[stream] = (write_pointer_q == {~read_pointer_q[2], read_pointer_q[1:0]});
    assign reorder_head[stream] = data_q[read_pointer_q[1:0]];

    // Mark the half beat that ends the packet, which only stream 0 carries
    if (stream == 0) begin : g_last
      logic last_q [REORDER_DEPTH];

      always_ff @(posedge gated_clk) begin
        if (row_valid[stream]) begin
          last_q[write_pointer_q[1:0]] <= row_last;
        end
      end

      assign reorder_head_last = last_q[read_pointer_q[1:0]];
    end
  end

  // Merge the streams in beat order, a row of four beats from each in turn
  // The merge returns to stream 0 after the last beat, because a packet of 105 rows ends on stream 0.
  // The packet's user field is taken at its first merged beat, since the next packet can latch its
  // own while this packet's last beats still wait here.
  logic       merge_stream_q;
  logic [1:0] merge_count_q;
  logic       merge_first_q;
  logic [7:0] merge_user_q;
  logic       merge_valid;
  logic       merge_last;
  beat_t      merge_beat;

  assign merge_valid = ~reorder_empty[merge_stream_q];
  assign merge_last = ~merge_stream_q & reorder_head_last;
  assign reorder_pop[0] = merge_valid & ~merge_stream_q;
  assign reorder_pop[1] = merge_valid & merge_stream_q;
  assign merge_beat.user = merge_first_q ? user_q : merge_user_q;
  assign merge_beat.last = merge_last;
  assign merge_beat.full = ~merge_last;
  assign merge_beat.data = reorder_head[merge_stream_q];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      merge_stream_q <= 1'b0;
      merge_count_q <= '0;
      merge_first_q <= 1'b1;
    end else if (merge_valid) begin
      merge_first_q <= merge_last;
      if (merge_last) begin
        merge_stream_q <= 1'b0;
        merge_count_q <= '0;
      end else begin
        merge_count_q <= merge_count_q + 2'd1;
        if (merge_count_q == 2'(ROW_BEATS - 1)) begin
          merge_stream_q <= ~merge_stream_q;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (merge_valid & merge_first_q) begin
      merge_user_q <= user_q;
    end
  end

  // Take the next beat for the queue
  logic  beat_valid;
  beat_t beat;

  assign beat_valid = grouped_valid | merge_valid;
  assign beat = grouped_valid ? grouped_beat : merge_beat;

  // Queue every beat ahead of the output register
  // Every beat is written, and a beat that finds the queue empty is read in the same cycle straight into
  // the output register. The pointers carry a wrap bit so that the queue needs no count, which keeps
  // m_axis_tready on the output register's load enable and the read pointer increment alone.
  beat_t      fifo_q [DEPTH];
  logic [4:0] write_pointer_q;
  logic [4:0] read_pointer_q;
  logic [4:0] read_pointer_next;
  logic       fifo_empty;
  logic       pop;
  logic       load;
  (* keep *) logic fifo_ready;
  logic       fifo_read;
  beat_t      fifo_head;

  assign fifo_empty = (write_pointer_q == read_pointer_q);
  assign read_pointer_next = read_pointer_q + 5'd1;
  assign pop = out_valid_q & m_axis_tready;
  assign load = ~out_valid_q | m_axis_tready;
  assign fifo_ready = ~fifo_empty | beat_valid;
  assign fifo_read = load & fifo_ready;
  assign fifo_head = fifo_empty ? beat : fifo_q[read_pointer_q[3:0]];

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      fifo_q[write_pointer_q[3:0]] <= beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (beat_valid) begin
      write_pointer_q <= write_pointer_q + 5'd1;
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
  // A claim arrives one cycle after its read was issued, and two reads in a row commit at most two beats
  // together, so room holds two beats back for the claim in flight and the read that it allows. A drain
  // may start when its first two rows fit, 8 beats ungrouped or 16 grouped, so that rows 0 and 1 are read
  // without a pause. Both outcomes of a transfer are counted ahead and kept as nets, so that synthesis
  // leaves m_axis_tready one select level in front of the count.
  (* keep *) logic [4:0] reserved_kept;
  (* keep *) logic [4:0] reserved_popped;
  (* keep *) logic [2:0] room_kept;
  (* keep *) logic [2:0] room_popped;

  assign reserved_kept = reserved_q + 5'(beat_claim);
  assign reserved_popped = reserved_kept - 5'd1;
  assign room_kept[0] = reserved_kept <= 5'(ROOM - 2);
  assign room_kept[1] = reserved_kept <= 5'(ROOM - 2 * ROW_BEATS);
  assign room_kept[2] = reserved_kept <= 5'(ROOM - 4 * ROW_BEATS);
  assign room_popped[0] = reserved_popped <= 5'(ROOM - 2);
  assign room_popped[1] = reserved_popped <= 5'(ROOM - 2 * ROW_BEATS);
  assign room_popped[2] = reserved_popped <= 5'(ROOM - 4 * ROW_BEATS);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
      room <= 1'b1;
      start_room <= 1'b1;
      start_room_grouped <= 1'b1;
    end else if (pop) begin
      reserved_q <= reserved_popped;
      {start_room_grouped, start_room, room} <= room_popped;
    end else begin
      reserved_q <= reserved_kept;
      {start_room_grouped, start_room, room} <= room_kept;
    end
  end

  // Check the queue never overflows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid && !fifo_read && write_pointer_q == {~read_pointer_q[4], read_pointer_q[3:0]}));
      assert (!(grouped_valid && merge_valid));
      assert (!(row_valid[0] && reorder_full[0]));
      assert (!(row_valid[1] && reorder_full[1]));
    end
  end

endmodule
