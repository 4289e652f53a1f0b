// Occasion configuration table

module occasion_table (
  input  logic        clk,
  input  logic        rst_n,

  // Write ports, lane A wins a same-entry write
  input  logic        write_enable_a,
  input  logic [2:0]  write_address_a,
  input  logic [9:0]  write_expected_a,
  input  logic [15:0] write_deadline_a,
  input  logic [3:0]  write_shift_a,
  input  logic        write_grouped_a,
  input  logic        write_enable_b,
  input  logic [2:0]  write_address_b,
  input  logic [9:0]  write_expected_b,
  input  logic [15:0] write_deadline_b,
  input  logic [3:0]  write_shift_b,
  input  logic        write_grouped_b,

  // Consume of the armed bit at open, a same-cycle write wins
  input  logic        consume_enable,
  input  logic [2:0]  consume_address,

  // Read ports, one per header request
  output logic [7:0]  armed,
  input  logic [2:0]  read_address_a,
  output logic [9:0]  read_expected_a,
  output logic [15:0] read_deadline_a,
  output logic [3:0]  read_shift_a,
  output logic        read_grouped_a,
  input  logic [2:0]  read_address_b,
  output logic [9:0]  read_expected_b,
  output logic [15:0] read_deadline_b,
  output logic [3:0]  read_shift_b,
  output logic        read_grouped_b
);

  logic [9:0]  expected [8];
  logic [15:0] deadline [8];
  logic [3:0]  shift    [8];
  logic        grouped  [8];

  // Write entries and consume arming
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (!rst_n) begin
        armed[entry]    <= 1'b0;
        expected[entry] <= '0;
        deadline[entry] <= '0;
        shift[entry]    <= '0;
        grouped[entry]  <= 1'b0;
      end else if (write_enable_a && write_address_a == 3'(entry)) begin
        armed[entry]    <= write_expected_a != '0;
        expected[entry] <= write_expected_a;
        deadline[entry] <= write_deadline_a;
        shift[entry]    <= write_shift_a;
        grouped[entry]  <= write_grouped_a;
      end else if (write_enable_b && write_address_b == 3'(entry)) begin
        armed[entry]    <= write_expected_b != '0;
        expected[entry] <= write_expected_b;
        deadline[entry] <= write_deadline_b;
        shift[entry]    <= write_shift_b;
        grouped[entry]  <= write_grouped_b;
      end else if (consume_enable && consume_address == 3'(entry)) begin
        armed[entry]    <= 1'b0;
      end
    end
  end

  // Read entries
  assign read_expected_a = expected[read_address_a];
  assign read_deadline_a = deadline[read_address_a];
  assign read_shift_a    = shift[read_address_a];
  assign read_grouped_a  = grouped[read_address_a];
  assign read_expected_b = expected[read_address_b];
  assign read_deadline_b = deadline[read_address_b];
  assign read_shift_b    = shift[read_address_b];
  assign read_grouped_b  = grouped[read_address_b];

endmodule
