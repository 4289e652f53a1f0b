// Lane receive

module lane_rx (
  input  logic        lane_clock,
  input  logic        lane_frame,
  input  logic [17:0] lane_data,

  // assembled pair, valid at the rising edge after its falling word
  output logic        pair_valid,
  output logic [37:0] pair
);

  logic        rise_frame;
  logic [17:0] rise_data;
  logic        fall_frame;
  logic [17:0] fall_data;

  // Capture the rising word
  always_ff @(posedge lane_clock) begin
    rise_frame <= lane_frame;
    rise_data <= lane_data;
  end

  // Capture the falling word
  always_ff @(negedge lane_clock) begin
    fall_frame <= lane_frame;
    fall_data <= lane_data;
  end

  // Assemble the pair and drop idle ones
  assign pair = {fall_frame, rise_frame, fall_data, rise_data};
  assign pair_valid = rise_frame | fall_frame;

endmodule
