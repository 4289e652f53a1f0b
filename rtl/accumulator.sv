// Accumulator

module accumulator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // schedule phase
  output logic [2:0]       tdm_phase,

  // pipe samples from bank_align
  input  logic [1:0]       sample_valid,
  input  logic [1:0][7:0]  sample_address,
  input  logic [1:0][23:0] sample_i,
  input  logic [1:0][23:0] sample_q,

  // drain control
  input  logic             drain_start,
  input  logic             drain_grouped,
  input  logic             drain_slot,
  input  logic             drain_output,
  output logic             drain_busy,

  // clear progress per slot
  output logic [1:0]       clearing,
  output logic [1:0][9:0]  clear_position,

  // drain streams to output stage
  input  logic             room,
  output logic [1:0]       beat_claim,
  output logic             stream0_valid,
  output logic             stream0_odd,
  output logic             stream0_last,
  output logic [63:0]      stream0_data,
  output logic             stream1_valid,
  output logic             stream1_odd,
  output logic [63:0]      stream1_data
);

  localparam int LAST_K = 838;

  // Count the schedule phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tdm_phase <= '0;
    end else begin
      tdm_phase <= tdm_phase + 3'd1;
    end
  end

  // Walk the drain
  // An ungrouped drain walks the even rows on stream 0, and stream 1 reads the odd row above each word.
  logic       active_q;
  logic       grouped_q;
  logic       stream0_slot_q;
  logic       stream1_slot_q;
  logic       output_q;
  logic [9:0] drain_k_q;
  logic       aligned;
  logic       issue;
  logic       drain_last;
  logic       last_row;
  logic       row_end;
  logic       shadow;
  logic [1:0] claim;

  // A read of subcarrier k must reach its bank in slot 2, one cycle after the issue.
  assign aligned = (tdm_phase == drain_k_q[2:0] + 3'd1);
  assign issue = active_q & aligned & (room | ~output_q);
  assign drain_last = (drain_k_q == 10'(LAST_K));
  assign last_row = (drain_k_q[9:3] == 7'(LAST_K / 8));
  assign row_end = (drain_k_q[2:0] == 3'd7) & ~grouped_q;
  assign shadow = grouped_q | ~last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      grouped_q <= 1'b0;
      stream0_slot_q <= 1'b0;
      stream1_slot_q <= 1'b0;
      output_q <= 1'b0;
      drain_k_q <= '0;
    end else if (drain_start) begin
      active_q <= 1'b1;
      grouped_q <= drain_grouped;
      stream0_slot_q <= drain_slot & ~drain_grouped;
      stream1_slot_q <= drain_slot | drain_grouped;
      output_q <= drain_output;
      drain_k_q <= '0;
    end else if (issue) begin
      active_q <= ~drain_last;
      drain_k_q <= drain_k_q + (row_end ? 10'd9 : 10'd1);
    end
  end

  // Count the beats that each read completes
  // An odd subcarrier completes a beat on each stream, and row 104 has no stream 1 word.
  always_comb begin
    if (grouped_q) begin
      claim = 2'd1;
    end else if (drain_k_q[0]) begin
      claim = last_row ? 2'd1 : 2'd2;
    end else begin
      claim = {1'b0, drain_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_claim <= '0;
    end else begin
      beat_claim <= (issue & output_q) ? claim : 2'd0;
    end
  end

  // Track each issued subcarrier through its reads and clears
  // Stream 0 reads at stage 1 and clears at stage 5. Stream 1 reads at stage 4 and clears at stage 6.
  logic [5:1]      track_valid_q;
  logic [6:1]      shadow_valid_q;
  logic [6:1]      track_last_q;
  logic [6:1]      track_odd_q;
  logic [4:1][6:0] track_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid_q <= '0;
      shadow_valid_q <= '0;
    end else begin
      track_valid_q <= {track_valid_q[4:1], issue};
      shadow_valid_q <= {shadow_valid_q[5:1], issue & shadow};
    end
  end

  // Point stream 1 at the odd row above the even row of stream 0
  always_ff @(posedge clk) begin
    track_last_q <= {track_last_q[5:1], drain_last};
    track_odd_q <= {track_odd_q[5:1], drain_k_q[0]};
    track_word_q[3:1] <= {track_word_q[2:1], drain_k_q[9:3]};
    track_word_q[4] <= {track_word_q[3][6:1], track_word_q[3][0] | ~grouped_q};
  end

  // Broadcast the drain reads
  logic [1:0]      drain_valid;
  logic [1:0][7:0] drain_address;

  assign drain_valid[0] = track_valid_q[1];
  assign drain_address[0] = {stream0_slot_q, track_word_q[1]};
  assign drain_valid[1] = shadow_valid_q[4];
  assign drain_address[1] = {stream1_slot_q, track_word_q[4]};

  // Build the banks
  logic [7:0][63:0] read_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    bank_unit #(
      .BANK (b)
    ) u_bank_unit (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .sample_valid   (sample_valid),
      .sample_address (sample_address),
      .sample_i       (sample_i),
      .sample_q       (sample_q),
      .drain_valid    (drain_valid),
      .drain_address  (drain_address),
      .read_data      (read_data[b])
    );
  end

  // Return the drain words from the bank in slot 4 and slot 7
  logic [2:0] stream0_bank;
  logic [2:0] stream1_bank;

  assign stream0_bank = tdm_phase - 3'd4;
  assign stream1_bank = tdm_phase - 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream0_valid <= 1'b0;
      stream1_valid <= 1'b0;
    end else begin
      stream0_valid <= track_valid_q[3] & output_q;
      stream1_valid <= shadow_valid_q[6] & output_q;
    end
  end

  always_ff @(posedge clk) begin
    stream0_odd <= track_odd_q[3];
    stream0_last <= track_last_q[3];
    stream1_odd <= track_odd_q[6];
    stream0_data <= read_data[stream0_bank];
    stream1_data <= read_data[stream1_bank];
  end

  // Advance the clear position of each slot
  // The position is one above the last word that clear 0 wrote, or clear 1 for slot 1 of a grouped
  // drain. Clear 0 of an ungrouped drain skips the odd rows, so the position jumps from 16m + 8 to
  // 16m + 17. It returns to zero with the clearing flag, so that a parser never pairs the flag of a
  // new drain with the position of the previous one.
  logic       clear0_done;
  logic       clear1_done;
  logic [1:0] clear_step;
  logic [1:0] clear_end;
  logic [1:0] clear_jump;

  assign clear0_done = track_valid_q[5];
  assign clear1_done = shadow_valid_q[6] & grouped_q;
  assign clear_step[0] = clear0_done & ~stream0_slot_q;
  assign clear_step[1] = (clear0_done & stream0_slot_q) | clear1_done;
  assign clear_end[0] = clear_step[0] & track_last_q[5];
  assign clear_end[1] = (clear0_done & stream0_slot_q & track_last_q[5]) | (clear1_done & track_last_q[6]);

  for (genvar s = 0; s < 2; s++) begin : g_jump
    assign clear_jump[s] = ~grouped_q & (clear_position[s][3:0] == 4'd8);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= '0;
      clear_position <= '0;
    end else if (drain_start) begin
      for (int s = 0; s < 2; s++) begin
        if (drain_grouped || drain_slot == 1'(s)) begin
          clearing[s] <= 1'b1;
          clear_position[s] <= '0;
        end
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (clear_end[s]) begin
          clearing[s] <= 1'b0;
          clear_position[s] <= '0;
        end else if (clear_step[s]) begin
          clear_position[s] <= clear_position[s] + (clear_jump[s] ? 10'd9 : 10'd1);
        end
      end
    end
  end

  // Hold busy until the last clear is written and the last word has left
  assign drain_busy = active_q | (|track_valid_q) | (|shadow_valid_q) | stream0_valid | stream1_valid;

endmodule
