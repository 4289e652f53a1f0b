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

  // Shared read port, lane A first on a same-cycle request
  input  logic        read_request_a,
  input  logic [4:0]  read_address_a,
  output logic        read_grant_a,
  input  logic        read_request_b,
  input  logic [4:0]  read_address_b,
  output logic        read_grant_b,
  output logic [15:0] read_step,
  output logic [15:0] read_gain,
  output logic        read_group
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

  // Read one entry a cycle
  logic [4:0] read_address;

  assign read_grant_a = read_request_a;
  assign read_grant_b = read_request_b && !read_request_a;
  assign read_address = read_request_a ? read_address_a : read_address_b;
  assign read_step    = step[read_address];
  assign read_gain    = gain[read_address];
  assign read_group   = group[read_address];

endmodule
