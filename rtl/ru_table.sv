// RU configuration table

module ru_table (
  input  logic        clk,
  input  logic        rst_n,

  // Write ports, lane A wins a same-entry write
  input  logic        write_enable_a,
  input  logic [4:0]  write_address_a,
  input  logic [15:0] write_step_a,
  input  logic [15:0] write_gain_a,
  input  logic        write_group_a,
  input  logic        write_enable_b,
  input  logic [4:0]  write_address_b,
  input  logic [15:0] write_step_b,
  input  logic [15:0] write_gain_b,
  input  logic        write_group_b,

  // Read ports
  input  logic [4:0]  read_address_a,
  output logic [15:0] read_step_a,
  output logic [15:0] read_gain_a,
  output logic        read_group_a,
  input  logic [4:0]  read_address_b,
  output logic [15:0] read_step_b,
  output logic [15:0] read_gain_b,
  output logic        read_group_b
);

  logic [15:0] step  [32];
  logic [15:0] gain  [32];
  logic        group [32];

  // Write entries
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 32; entry++) begin
      if (!rst_n) begin
        step[entry]  <= '0;
        gain[entry]  <= '0;
        group[entry] <= 1'b0;
      end else if (write_enable_a && write_address_a == 5'(entry)) begin
        step[entry]  <= write_step_a;
        gain[entry]  <= write_gain_a;
        group[entry] <= write_group_a;
      end else if (write_enable_b && write_address_b == 5'(entry)) begin
        step[entry]  <= write_step_b;
        gain[entry]  <= write_gain_b;
        group[entry] <= write_group_b;
      end
    end
  end

  // Read entries
  assign read_step_a  = step[read_address_a];
  assign read_gain_a  = gain[read_address_a];
  assign read_group_a = group[read_address_a];
  assign read_step_b  = step[read_address_b];
  assign read_gain_b  = gain[read_address_b];
  assign read_group_b = group[read_address_b];

endmodule
