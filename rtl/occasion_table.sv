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

  // Flags of every entry
  output logic [7:0]  armed,
  output logic [7:0]  grouped,

  // Registered read of the tracker's header lookup
  input  logic [2:0]  read_address,
  output logic        read_armed,
  output logic [9:0]  read_expected,
  output logic [15:0] read_deadline,
  output logic [3:0]  read_shift,
  output logic        read_grouped
);

  logic [9:0]  expected [8];
  logic [15:0] deadline [8];
  logic [3:0]  shift    [8];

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

  // Read the entry as it stands in the next cycle
  // A write or consume in the lookup cycle is passed on, so that the tracker decides in the next
  // cycle on exactly the values that the entry then holds.
  logic read_hit_a;
  logic read_hit_b;
  logic read_hit_consume;

  assign read_hit_a       = write_enable_a && write_address_a == read_address;
  assign read_hit_b       = write_enable_b && write_address_b == read_address;
  assign read_hit_consume = consume_enable && consume_address == read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_armed <= 1'b0;
    end else if (read_hit_a) begin
      read_armed <= write_expected_a != '0;
    end else if (read_hit_b) begin
      read_armed <= write_expected_b != '0;
    end else begin
      read_armed <= armed[read_address] && !read_hit_consume;
    end
  end

  always_ff @(posedge clk) begin
    if (read_hit_a) begin
      read_expected <= write_expected_a;
      read_deadline <= write_deadline_a;
      read_shift    <= write_shift_a;
      read_grouped  <= write_grouped_a;
    end else if (read_hit_b) begin
      read_expected <= write_expected_b;
      read_deadline <= write_deadline_b;
      read_shift    <= write_shift_b;
      read_grouped  <= write_grouped_b;
    end else begin
      read_expected <= expected[read_address];
      read_deadline <= deadline[read_address];
      read_shift    <= shift[read_address];
      read_grouped  <= grouped[read_address];
    end
  end

endmodule
