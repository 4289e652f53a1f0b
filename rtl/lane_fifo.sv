// Lane FIFO

module lane_fifo (
  // lane side
  input  logic        lane_clock,
  input  logic        lane_rst_n,
  input  logic        pair_valid,
  input  logic [37:0] pair,

  // core side
  input  logic        core_clock,
  input  logic        core_rst_n,
  input  logic        init_busy,
  input  logic        pop,
  output logic        entry_valid,
  output logic [37:0] entry,
  output logic        fifo_empty,
  output logic        lane_flush,
  output logic        credit,
  output logic        ready
);

  logic        accept_req;
  logic        accept_req_lane;
  logic        live;
  logic        accept_ack;
  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_core;
  logic [37:0] storage [0:7];
  logic [3:0]  read_pointer;
  logic [3:0]  read_gray;
  logic [5:0]  hold_count;
  logic        hold_done;
  logic        do_pop;

  // Bring the accept request into the lane domain
  synchronizer #(.WIDTH(1)) u_request_sync (
    .clock    (lane_clock),
    .rst_n    (lane_rst_n),
    .data_in  (accept_req),
    .data_out (accept_req_lane)
  );

  // Register the live flag
  always_ff @(posedge lane_clock) begin
    if (!lane_rst_n) begin
      live <= 1'b0;
    end else begin
      live <= accept_req_lane;
    end
  end

  // Advance the write pointer
  // The pointer clears one lane cycle after live falls, not from the reset itself, so the core sees
  // accept_ack fall at least one core cycle before the pointer jumps back to zero.
  always_ff @(posedge lane_clock) begin
    if (!live) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (pair_valid) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
    end
  end

  // Write the pair
  always_ff @(posedge lane_clock) begin
    if (live && pair_valid) begin
      storage[write_pointer[2:0]] <= pair;
    end
  end

  // Bring the write pointer and live flag into the core domain
  synchronizer #(.WIDTH(4)) u_write_sync (
    .clock    (core_clock),
    .rst_n    (core_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  synchronizer #(.WIDTH(1)) u_ack_sync (
    .clock    (core_clock),
    .rst_n    (core_rst_n),
    .data_in  (live),
    .data_out (accept_ack)
  );

  // Count the quiet time after ready falls
  always_ff @(posedge core_clock) begin
    if (!core_rst_n || ready) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 6'd1;
    end
  end

  assign hold_done = hold_count[5];

  // Run the accept handshake
  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      accept_req <= 1'b0;
      ready <= 1'b0;
    end else if (ready && !accept_ack) begin
      accept_req <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (!accept_req && !accept_ack && write_gray_core == 4'd0 && hold_done && !init_busy) begin
        accept_req <= 1'b1;
      end
      if (accept_req && accept_ack && !init_busy) begin
        ready <= 1'b1;
      end
    end
  end

  assign lane_flush = !ready;

  // Read the head entry
  assign entry_valid = ready && (write_gray_core != read_gray);
  assign fifo_empty = !entry_valid;
  assign entry = storage[read_pointer[2:0]];
  assign do_pop = pop && entry_valid;

  // Advance the read pointer, flushed while not ready
  always_ff @(posedge core_clock) begin
    if (!core_rst_n || !ready) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (do_pop) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= (read_pointer + 4'd1) ^ ((read_pointer + 4'd1) >> 1);
    end
  end

  // Return one credit a pop
  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= do_pop;
    end
  end

endmodule
