// Rotate pipe

module rotate_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // parser issue
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic        in_slot,
  input  logic [9:0]  in_k,
  input  logic        in_first,
  input  logic [8:0]  in_i,
  input  logic [8:0]  in_q,
  input  logic [3:0]  in_exponent,
  input  logic [15:0] in_step,
  input  logic [15:0] in_gain,

  // rotated sample
  output logic        out_valid,
  output logic        out_marker,
  output logic        out_slot,
  output logic [9:0]  out_k,
  output logic [23:0] out_i,
  output logic [23:0] out_q,

  // pipe status
  output logic        busy
);

  logic gated_clk;
  logic gate_enable;

  logic        s1_valid;
  logic        s1_marker;
  logic        s1_slot;
  logic [9:0]  s1_k;
  logic [15:0] s1_gain;
  logic [15:0] s1_xi;
  logic [15:0] s1_xq;
  logic [8:0]  s1_near;
  logic [8:0]  s1_far;
  logic [1:0]  s1_quadrant;

  logic        s2_valid;
  logic        s2_marker;
  logic        s2_slot;
  logic [9:0]  s2_k;
  logic [15:0] s2_gain;
  logic [15:0] s2_xi;
  logic [15:0] s2_xq;
  logic [15:0] s2_near_value;
  logic [15:0] s2_far_value;
  logic [1:0]  s2_quadrant;

  logic        s3_valid;
  logic        s3_marker;
  logic        s3_slot;
  logic [9:0]  s3_k;
  logic [15:0] s3_gain;
  logic [15:0] s3_xi;
  logic [15:0] s3_xq;
  logic [15:0] s3_sin;
  logic [15:0] s3_cos;

  logic        s4_valid;
  logic        s4_marker;
  logic        s4_slot;
  logic [9:0]  s4_k;
  logic [15:0] s4_gain;
  logic [2:0][21:0] s4_i_cos;
  logic [2:0][21:0] s4_q_sin;
  logic [2:0][21:0] s4_q_cos;
  logic [2:0][21:0] s4_i_sin;

  logic        s5_valid;
  logic        s5_marker;
  logic        s5_slot;
  logic [9:0]  s5_k;
  logic [15:0] s5_gain;
  logic [31:0] s5_i_cos;
  logic [31:0] s5_q_sin;
  logic [31:0] s5_q_cos;
  logic [31:0] s5_i_sin;

  logic        s6_valid;
  logic        s6_marker;
  logic        s6_slot;
  logic [9:0]  s6_k;
  logic [15:0] s6_gain;
  logic [17:0] s6_sum_i;
  logic [17:0] s6_sum_q;

  logic        s7_valid;
  logic        s7_marker;
  logic        s7_slot;
  logic [9:0]  s7_k;
  logic [15:0] s7_gain;
  logic [15:0] s7_yi;
  logic [15:0] s7_yq;

  logic        s8_valid;
  logic        s8_marker;
  logic        s8_slot;
  logic [9:0]  s8_k;
  logic [2:0][22:0] s8_i_gain;
  logic [2:0][22:0] s8_q_gain;

  // Gate the pipe while it is empty
  assign busy = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid | s8_valid | out_valid;
  assign gate_enable = in_valid | busy | ~rst_n;

  clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // Stage 1: block floating point expansion
  logic signed [23:0] shifted_i;
  logic signed [23:0] shifted_q;
  logic [15:0]        expanded_i;
  logic [15:0]        expanded_q;

  assign shifted_i = 24'(signed'(in_i)) <<< in_exponent;
  assign shifted_q = 24'(signed'(in_q)) <<< in_exponent;

  always_comb begin
    expanded_i = shifted_i[15:0];
    if (shifted_i > 24'sd32767) begin
      expanded_i = 16'h7fff;
    end
    if (shifted_i < -24'sd32768) begin
      expanded_i = 16'h8000;
    end
    expanded_q = shifted_q[15:0];
    if (shifted_q > 24'sd32767) begin
      expanded_q = 16'h7fff;
    end
    if (shifted_q < -24'sd32768) begin
      expanded_q = 16'h8000;
    end
  end

  // Stage 1: phase accumulator and rounded table index
  // The register holds the phase of the next sample, so the index is rounded from local state while the
  // first flag only selects between the result and phase 0.
  logic [15:0] phase_q;
  logic [15:0] step_q;
  logic [9:0]  running_index;
  logic [7:0]  running_offset;
  logic        sample_in;

  assign sample_in = in_valid & ~in_marker;
  assign running_index = phase_q[15:6] + 10'(phase_q[5]);
  assign running_offset = running_index[7:0];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase_q <= '0;
      step_q <= '0;
    end else if (sample_in) begin
      phase_q <= in_first ? in_step : phase_q + step_q;
      step_q <= in_first ? in_step : step_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_marker <= in_marker;
    s1_slot <= in_slot;
    s1_k <= in_k;
    s1_gain <= in_gain;
    s1_xi <= expanded_i;
    s1_xq <= expanded_q;
    s1_near <= in_first ? 9'd0 : {1'b0, running_offset};
    s1_far <= in_first ? 9'd256 : 9'd256 - {1'b0, running_offset};
    s1_quadrant <= in_first ? 2'd0 : running_index[9:8];
  end

  // Stage 2: quarter-wave lookup
  logic [15:0] near_value;
  logic [15:0] far_value;

  sine_table u_near_table (
    .index (s1_near),
    .value (near_value)
  );

  sine_table u_far_table (
    .index (s1_far),
    .value (far_value)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s2_marker <= s1_marker;
    s2_slot <= s1_slot;
    s2_k <= s1_k;
    s2_gain <= s1_gain;
    s2_xi <= s1_xi;
    s2_xq <= s1_xq;
    s2_near_value <= near_value;
    s2_far_value <= far_value;
    s2_quadrant <= s1_quadrant;
  end

  // Stage 3: quadrant mapping and signs
  logic [15:0] sin_magnitude;
  logic [15:0] cos_magnitude;
  logic        sin_negative;
  logic        cos_negative;

  assign sin_magnitude = s2_quadrant[0] ? s2_far_value : s2_near_value;
  assign cos_magnitude = s2_quadrant[0] ? s2_near_value : s2_far_value;
  assign sin_negative = s2_quadrant[1];
  assign cos_negative = s2_quadrant[1] ^ s2_quadrant[0];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s3_marker <= s2_marker;
    s3_slot <= s2_slot;
    s3_k <= s2_k;
    s3_gain <= s2_gain;
    s3_xi <= s2_xi;
    s3_xq <= s2_xq;
    s3_sin <= sin_negative ? 16'd0 - sin_magnitude : sin_magnitude;
    s3_cos <= cos_negative ? 16'd0 - cos_magnitude : cos_magnitude;
  end

  // Stage 4: rotation partial products on three slices of the trig value
  // Slices 0 and 1 are unsigned 5-bit fields and slice 2 carries the sign, so the slice products add up to
  // the exact 32-bit product.
  logic signed [15:0]     xi;
  logic signed [15:0]     xq;
  logic [2:0][5:0]        cos_slice;
  logic [2:0][5:0]        sin_slice;

  assign xi = signed'(s3_xi);
  assign xq = signed'(s3_xq);
  assign cos_slice[0] = {1'b0, s3_cos[4:0]};
  assign cos_slice[1] = {1'b0, s3_cos[9:5]};
  assign cos_slice[2] = s3_cos[15:10];
  assign sin_slice[0] = {1'b0, s3_sin[4:0]};
  assign sin_slice[1] = {1'b0, s3_sin[9:5]};
  assign sin_slice[2] = s3_sin[15:10];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s4_marker <= s3_marker;
    s4_slot <= s3_slot;
    s4_k <= s3_k;
    s4_gain <= s3_gain;
    for (int j = 0; j < 3; j++) begin
      s4_i_cos[j] <= 22'(xi * signed'(cos_slice[j]));
      s4_q_sin[j] <= 22'(xq * signed'(sin_slice[j]));
      s4_q_cos[j] <= 22'(xq * signed'(cos_slice[j]));
      s4_i_sin[j] <= 22'(xi * signed'(sin_slice[j]));
    end
  end

  // Stage 5: assemble the four products
  function automatic logic [31:0] assemble(input logic [2:0][21:0] slices);
    return (32'(signed'(slices[2])) <<< 10) + (32'(signed'(slices[1])) <<< 5) + 32'(signed'(slices[0]));
  endfunction

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s5_marker <= s4_marker;
    s5_slot <= s4_slot;
    s5_k <= s4_k;
    s5_gain <= s4_gain;
    s5_i_cos <= assemble(s4_i_cos);
    s5_q_sin <= assemble(s4_q_sin);
    s5_q_cos <= assemble(s4_q_cos);
    s5_i_sin <= assemble(s4_i_sin);
  end

  // Stage 6: sum the products with the rounding constant
  logic signed [32:0] rounding;
  logic signed [32:0] rotation_i;
  logic signed [32:0] rotation_q;

  assign rounding = 33'sd16384;
  assign rotation_i = 33'(signed'(s5_i_cos)) + 33'(signed'(s5_q_sin)) + rounding;
  assign rotation_q = 33'(signed'(s5_q_cos)) - 33'(signed'(s5_i_sin)) + rounding;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s6_marker <= s5_marker;
    s6_slot <= s5_slot;
    s6_k <= s5_k;
    s6_gain <= s5_gain;
    s6_sum_i <= rotation_i[32:15];
    s6_sum_q <= rotation_q[32:15];
  end

  // Stage 7: saturate the rotation
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;
  logic [15:0]        rotated_i;
  logic [15:0]        rotated_q;

  assign scaled_i = s6_sum_i;
  assign scaled_q = s6_sum_q;

  always_comb begin
    rotated_i = scaled_i[15:0];
    if (scaled_i > 18'sd32767) begin
      rotated_i = 16'h7fff;
    end
    if (scaled_i < -18'sd32768) begin
      rotated_i = 16'h8000;
    end
    rotated_q = scaled_q[15:0];
    if (scaled_q > 18'sd32767) begin
      rotated_q = 16'h7fff;
    end
    if (scaled_q < -18'sd32768) begin
      rotated_q = 16'h8000;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s7_marker <= s6_marker;
    s7_slot <= s6_slot;
    s7_k <= s6_k;
    s7_gain <= s6_gain;
    s7_yi <= rotated_i;
    s7_yq <= rotated_q;
  end

  // Stage 8: gain partial products on three slices of the gain
  logic signed [15:0] yi;
  logic signed [15:0] yq;
  logic [2:0][6:0]    gain_slice;

  assign yi = signed'(s7_yi);
  assign yq = signed'(s7_yq);
  assign gain_slice[0] = {2'b0, s7_gain[4:0]};
  assign gain_slice[1] = {2'b0, s7_gain[9:5]};
  assign gain_slice[2] = {1'b0, s7_gain[15:10]};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s8_marker <= s7_marker;
    s8_slot <= s7_slot;
    s8_k <= s7_k;
    for (int j = 0; j < 3; j++) begin
      s8_i_gain[j] <= 23'(yi * signed'(gain_slice[j]));
      s8_q_gain[j] <= 23'(yq * signed'(gain_slice[j]));
    end
  end

  // Stage 9: sum and round the gain product
  logic [31:0] gained_i;
  logic [31:0] gained_q;

  assign gained_i = (32'(signed'(s8_i_gain[2])) <<< 10) + (32'(signed'(s8_i_gain[1])) <<< 5) + 32'(signed'(s8_i_gain[0])) + 32'd128;
  assign gained_q = (32'(signed'(s8_q_gain[2])) <<< 10) + (32'(signed'(s8_q_gain[1])) <<< 5) + 32'(signed'(s8_q_gain[0])) + 32'd128;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s8_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_marker <= s8_marker;
    out_slot <= s8_slot;
    out_k <= s8_k;
    out_i <= gained_i[31:8];
    out_q <= gained_q[31:8];
  end

endmodule
