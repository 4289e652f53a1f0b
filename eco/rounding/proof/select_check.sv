// Drain select check

module select_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       tdm_phase,
  input  logic [7:0][7:0]  bank_slot,
  input  logic [7:0]       stream0_select,
  input  logic [7:0]       stream1_select,
  input  logic [7:0][63:0] read_data,
  input  logic [63:0]      stream0_word,
  input  logic [63:0]      stream1_word
);

  // Note the first reset
  // The registers power up in any state, so the rule is checked only from the
  // cycle after the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Compare each slot register with the phase
  logic ring_ok;

  always_comb begin
    ring_ok = 1'b1;
    for (int b = 0; b < 8; b++) begin
      if (bank_slot[b] != (8'd1 << 3'(tdm_phase - 3'(b)))) begin
        ring_ok = 1'b0;
      end
    end
  end

  // Require one-hot selects
  logic one_hot_ok;

  assign one_hot_ok = (stream0_select != 8'd0) && ((stream0_select & (stream0_select - 8'd1)) == 8'd0)
                   && (stream1_select != 8'd0) && ((stream1_select & (stream1_select - 8'd1)) == 8'd0);

  // Compare the words with release 1.1's decoded banks
  logic word_ok;

  assign word_ok = (stream0_word == read_data[3'(tdm_phase - 3'd4)])
                && (stream1_word == read_data[3'(tdm_phase - 3'd7)]);

  // Combine the rule
  (* keep *) logic select_ok;

  assign select_ok = !reset_seen || (ring_ok && one_hot_ok && word_ok);

endmodule

// Attach to the accumulator
bind accumulator select_check u_select_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .tdm_phase      (tdm_phase),
  .bank_slot      (bank_slot),
  .stream0_select (stream0_select),
  .stream1_select (stream1_select),
  .read_data      (read_data),
  .stream0_word   (stream0_word),
  .stream1_word   (stream1_word)
);
