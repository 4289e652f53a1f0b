// Occasion tracker

module occasion_tracker (
  input  logic        clk,
  input  logic        rst_n,

  // Header requests, lane A first
  input  logic        request_a,
  input  logic [2:0]  request_occasion_a,
  input  logic        request_group_a,
  input  logic        request_b,
  input  logic [2:0]  request_occasion_b,
  input  logic        request_group_b,
  output logic        grant_a,
  output logic        grant_b,
  output logic        grant_admit,
  output logic        grant_slot,
  output logic [1:0]  slot_late,

  // Occasion table, the read is registered in the table
  input  logic [7:0]  armed,
  input  logic [7:0]  grouped,
  output logic [2:0]  table_address,
  input  logic        table_armed,
  input  logic [9:0]  table_expected,
  input  logic [15:0] table_deadline,
  input  logic [3:0]  table_shift,
  input  logic        table_grouped,
  output logic        consume_enable,
  output logic [2:0]  consume_address,

  // Completions per lane, at the last sample that a parser issues or at an abort marker leaving bank_align
  input  logic [1:0]  complete_valid,
  input  logic [1:0]  complete_slot,
  input  logic [1:0]  abort_valid,
  input  logic [1:0]  abort_slot,

  // Drain engine
  output logic        drain_start,
  output logic        drain_grouped,
  output logic        drain_slot,
  output logic        drain_output,
  input  logic        drain_busy,
  input  logic        start_room,
  input  logic        start_room_grouped,

  // Packet metadata, valid with drain_start and drain_output
  output logic [2:0]  packet_occasion,
  output logic        packet_late,
  output logic        packet_partial,
  output logic        packet_grouped,
  output logic [1:0]  packet_discards,
  output logic [3:0]  packet_shift,

  // Slot initialization after reset
  output logic        init_busy
);

  // Slot records, a grouped occasion lives in record 0 and holds both slots
  logic        record_valid     [2];
  logic [2:0]  record_occasion  [2];
  logic [9:0]  record_expected  [2];
  logic [9:0]  record_admitted  [2];
  logic [9:0]  record_completed [2];
  logic        record_aborted   [2];
  logic [5:0]  record_prescale  [2];
  logic [15:0] record_ticks     [2];
  logic        record_late      [2];
  logic [3:0]  record_shift     [2];
  logic        record_admitting [2];
  logic        record_grouped;

  logic        grouped_active;
  logic [1:0]  slot_free;

  assign grouped_active = record_valid[0] && record_grouped;
  assign slot_free[0]   = !record_valid[0];
  assign slot_free[1]   = !record_valid[1] && !grouped_active;

  // Gather both lane requests
  logic        request          [2];
  logic [2:0]  request_occasion [2];
  logic        request_group    [2];

  assign request[0]          = request_a;
  assign request[1]          = request_b;
  assign request_occasion[0] = request_occasion_a;
  assign request_occasion[1] = request_occasion_b;
  assign request_group[0]    = request_group_a;
  assign request_group[1]    = request_group_b;

  // Look up one request, lane A first
  // A header takes two cycles: the lookup registers the request, its occasion match and the table
  // entry, and the decision follows in the next cycle. After a wait the other lane is looked up
  // first, so that a join that frees a slot is never held behind an open that waits for one.
  logic        deciding;
  logic        prefer_b;
  logic        select;
  logic        look_lane;
  logic [2:0]  look_occasion;
  logic        look_group;
  logic [1:0]  look_match;

  assign select        = request[1] && (!request[0] || prefer_b);
  assign table_address = request_occasion[select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deciding <= 1'b0;
    end else begin
      deciding <= !deciding && (request[0] || request[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!deciding) begin
      look_lane     <= select;
      look_occasion <= request_occasion[select];
      look_group    <= request_group[select];
      for (int r = 0; r < 2; r++) begin
        look_match[r] <= record_occasion[r] == request_occasion[select];
      end
    end
  end

  // Classify the looked-up request against the current records
  // A record only stops admitting between lookup and decision, so the registered match is
  // qualified with the current flag. Records open only at decisions.
  logic [1:0]  join_match;
  logic        joins;
  logic        opens;
  logic        can_open;
  logic        waits;
  logic        target;
  logic        slot_pick;
  logic        reserve;
  logic [1:0]  grouped_waiting;

  assign join_match[0] = look_match[0] && record_admitting[0];
  assign join_match[1] = look_match[1] && record_admitting[1];
  assign joins         = join_match != 2'b00;
  assign opens         = !joins && table_armed;

  // Hold ungrouped opens while a grouped open waits, so that it gets both slots
  assign reserve = (grouped_waiting[0] && request[0]) || (grouped_waiting[1] && request[1]);

  always_comb begin
    if (joins) begin
      target    = !join_match[0];
      slot_pick = grouped_active ? look_group : !join_match[0];
    end else if (table_grouped) begin
      target    = 1'b0;
      slot_pick = look_group;
    end else begin
      target    = !slot_free[0];
      slot_pick = !slot_free[0];
    end
    if (table_grouped) begin
      can_open = slot_free == 2'b11;
    end else begin
      can_open = slot_free != 2'b00 && !reserve;
    end
    waits = opens && !can_open;
  end

  // Decide the looked-up request
  // The request is checked again in the decision cycle, because a flush withdraws it.
  logic decided;
  logic admit_now;
  logic open_now;
  logic join_now;
  logic discard_now;

  assign decided     = deciding && request[look_lane] && !waits;
  assign join_now    = decided && joins;
  assign open_now    = decided && opens;
  assign admit_now   = join_now || open_now;
  assign discard_now = decided && !admit_now;

  assign grant_a     = decided && !look_lane;
  assign grant_b     = decided && look_lane;
  assign grant_admit = admit_now;
  assign grant_slot  = slot_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_b <= 1'b0;
    end else if (deciding) begin
      prefer_b <= !look_lane && waits;
    end
  end

  // Consume the arming at open
  assign consume_enable  = open_now;
  assign consume_address = look_occasion;

  // Track grouped opens that wait
  // The lane that is not decided is classified on the current state, as a header of its own would be.
  logic other_lane;
  logic other_joins;
  logic other_grouped_open;

  assign other_lane  = !look_lane;
  assign other_joins = (record_admitting[0] && record_occasion[0] == request_occasion[other_lane])
                    || (record_admitting[1] && record_occasion[1] == request_occasion[other_lane]);
  assign other_grouped_open = !other_joins && armed[request_occasion[other_lane]]
                           && grouped[request_occasion[other_lane]];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (!rst_n || !request[l]) begin
        grouped_waiting[l] <= 1'b0;
      end else if (deciding && look_lane == l[0]) begin
        grouped_waiting[l] <= waits && table_grouped;
      end else if (deciding) begin
        grouped_waiting[l] <= other_grouped_open;
      end
    end
  end

  // Map completions to records
  logic [1:0] complete_record;
  logic [1:0] abort_record;
  logic [2:0] done_count [2];
  logic       done_abort [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      complete_record[lane] = complete_slot[lane] && !grouped_active;
      abort_record[lane]    = abort_slot[lane] && !grouped_active;
    end
    for (int r = 0; r < 2; r++) begin
      done_count[r] = 3'(complete_valid[0] && complete_record[0] == r[0])
                    + 3'(complete_valid[1] && complete_record[1] == r[0])
                    + 3'(abort_valid[0] && abort_record[0] == r[0])
                    + 3'(abort_valid[1] && abort_record[1] == r[0]);
      done_abort[r] = (abort_valid[0] && abort_record[0] == r[0])
                   || (abort_valid[1] && abort_record[1] == r[0]);
    end
  end

  // Pick a record for the drain engine
  // Ready records start in the order in which they became ready, record 0 first when both became ready
  // in the same cycle. The start also waits for the output stage to take the first two rows of the drain.
  logic [1:0] ready;
  logic       first_ready_q;
  logic       drain_pending;
  logic       drain_free;
  logic       init_started;
  logic       init_now;
  logic       start_now;
  logic       pick;
  logic       pick_grouped;
  logic       pick_room;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ready[r] = record_valid[r]
              && (record_completed[r] == record_expected[r]
                  || (record_late[r] && record_completed[r] == record_admitted[r]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_ready_q <= 1'b0;
    end else if (ready != 2'b11) begin
      first_ready_q <= ready[1];
    end
  end

  assign drain_free   = !drain_busy && !drain_pending;
  assign init_now     = init_busy && !init_started && drain_free;
  assign pick         = ready[1] && (!ready[0] || first_ready_q);
  assign pick_grouped = !pick && record_grouped;
  assign pick_room    = pick_grouped ? start_room_grouped : start_room;
  assign start_now    = drain_free && ready != 2'b00 && pick_room;

  // Update slot records
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (!rst_n) begin
        record_valid[r]     <= 1'b0;
        record_occasion[r]  <= '0;
        record_expected[r]  <= '0;
        record_admitted[r]  <= '0;
        record_completed[r] <= '0;
        record_aborted[r]   <= 1'b0;
        record_prescale[r]  <= '0;
        record_ticks[r]     <= '0;
        record_late[r]      <= 1'b0;
        record_shift[r]     <= '0;
        record_admitting[r] <= 1'b0;
      end else if (open_now && target == r[0]) begin
        record_valid[r]     <= 1'b1;
        record_occasion[r]  <= look_occasion;
        record_expected[r]  <= table_expected;
        record_admitted[r]  <= 10'd1;
        record_completed[r] <= '0;
        record_aborted[r]   <= 1'b0;
        record_prescale[r]  <= '0;
        record_ticks[r]     <= table_deadline;
        record_late[r]      <= table_deadline == '0;
        record_shift[r]     <= table_shift;
        record_admitting[r] <= table_expected != 10'd1 && table_deadline != '0;
      end else begin
        if (start_now && pick == r[0]) begin
          record_valid[r] <= 1'b0;
        end
        if (join_now && target == r[0]) begin
          record_admitted[r]  <= record_admitted[r] + 10'd1;
          record_admitting[r] <= record_admitted[r] + 10'd1 != record_expected[r];
        end
        record_completed[r] <= record_completed[r] + 10'(done_count[r]);
        if (done_abort[r]) begin
          record_aborted[r] <= 1'b1;
        end

        // Count the deadline in 64-cycle ticks from the open
        if (record_valid[r] && !record_late[r]) begin
          record_prescale[r] <= record_prescale[r] + 6'd1;
          if (record_prescale[r] == 6'd63) begin
            record_ticks[r] <= record_ticks[r] - 16'd1;
            record_late[r]  <= record_ticks[r] == 16'd1;
            if (record_ticks[r] == 16'd1) begin
              record_admitting[r] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_grouped <= 1'b0;
    end else if (open_now && !target) begin
      record_grouped <= table_grouped;
    end
  end

  assign slot_late[0] = record_valid[0] && record_late[0];
  assign slot_late[1] = grouped_active ? record_late[0] : record_valid[1] && record_late[1];

  // Count discards since the previous packet
  logic [1:0] discards;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discards <= '0;
    end else if (start_now) begin
      discards <= 2'(discard_now);
    end else if (discard_now && discards != 2'd3) begin
      discards <= discards + 2'd1;
    end
  end

  // Start drains and hand over packet metadata
  // The record is freed in the cycle of the start. The accumulator raises clearing one cycle later,
  // still before a section admitted into the freed slot can issue its first sample.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start     <= 1'b0;
      drain_grouped   <= 1'b0;
      drain_slot      <= 1'b0;
      drain_output    <= 1'b0;
      packet_occasion <= '0;
      packet_late     <= 1'b0;
      packet_partial  <= 1'b0;
      packet_grouped  <= 1'b0;
      packet_discards <= '0;
      packet_shift    <= '0;
    end else begin
      drain_start  <= start_now || init_now;
      drain_output <= start_now;
      if (init_now) begin
        drain_grouped <= 1'b1;
        drain_slot    <= 1'b0;
      end else if (start_now) begin
        drain_grouped   <= pick_grouped;
        drain_slot      <= pick;
        packet_occasion <= record_occasion[pick];
        packet_late     <= record_late[pick];
        packet_partial  <= record_aborted[pick] || record_completed[pick] != record_expected[pick];
        packet_grouped  <= pick_grouped;
        packet_discards <= discards;
        packet_shift    <= record_shift[pick];
      end
    end
  end

  // Wait for the drain engine to take each start
  // drain_busy rises one cycle after drain_start, so a second start is held until it has been seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
    end else if (start_now || init_now) begin
      drain_pending <= 1'b1;
    end else if (drain_busy) begin
      drain_pending <= 1'b0;
    end
  end

  // Clear both slots once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy    <= 1'b1;
      init_started <= 1'b0;
    end else if (init_now) begin
      init_started <= 1'b1;
    end else if (init_started && drain_free) begin
      init_busy <= 1'b0;
    end
  end

endmodule
