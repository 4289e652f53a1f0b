// Pass-through

module passthrough (
  input  logic         fab_clock,
  input  logic         fab_rst_n,
  input  logic [15:0]  in_ctrl,
  input  logic [511:0] in_data,
  output logic [15:0]  out_ctrl,
  output logic [511:0] out_data
);

  logic [15:0]  west_stage_ctrl;
  logic [511:0] west_stage_data;
  logic [15:0]  east_stage_ctrl;
  logic [511:0] east_stage_data;

  // Register the west stage
  always_ff @(posedge fab_clock) begin
    if (!fab_rst_n) begin
      west_stage_ctrl <= '0;
    end else begin
      west_stage_ctrl <= in_ctrl;
    end
    west_stage_data <= in_data;
  end

  // Register the east stage
  always_ff @(posedge fab_clock) begin
    if (!fab_rst_n) begin
      east_stage_ctrl <= '0;
    end else begin
      east_stage_ctrl <= west_stage_ctrl;
    end
    east_stage_data <= west_stage_data;
  end

  assign out_ctrl = east_stage_ctrl;
  assign out_data = east_stage_data;

endmodule
