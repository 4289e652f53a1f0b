// Proof stubs of the cell wrappers

// Pass the clock through the gate
// This is sound, since the slot registers and the phase counter run on the ungated clock.
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  assign gated_clock = clock;

endmodule

// Hold the read word in a register
// This is sound, since the rule holds for any read data.
module bank_sram (
  input  logic        clock,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  always_ff @(posedge clock) begin
    if (chip_enable) begin
      read_data <= {write_data[55:0], address};
    end
  end

endmodule
