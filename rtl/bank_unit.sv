// Bank unit

module bank_unit #(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // pipe samples
  input  logic [1:0]       sample_valid,
  input  logic [1:0][7:0]  sample_address,
  input  logic [1:0][23:0] sample_i,
  input  logic [1:0][23:0] sample_q,

  // drain reads
  input  logic [1:0]       drain_valid,
  input  logic [1:0][7:0]  drain_address,

  // registered read data
  output logic [63:0]      read_data
);

  localparam logic [7:0] SLOT_RESET = 8'(1) << ((8 - BANK) % 8);

  logic gated_clk;
  logic gate_enable;

  logic [7:0]       slot_q;
  logic [1:0]       pipe_valid_q;
  logic [1:0][7:0]  pipe_address_q;
  logic [23:0]      pipe1_i_q;
  logic [23:0]      pipe1_q_q;
  logic [23:0]      addend_i_q;
  logic [23:0]      addend_q_q;
  logic [1:0]       clear_pending_q;
  logic [1:0][7:0]  clear_address_q;
  logic             forward_q;
  logic [63:0]      read_q;
  logic [63:0]      sum_q;

  // Rotate the one-hot schedule slot of this bank
  // The ring leaves reset in step with the accumulator's phase counter, and each bank keeps its own copy so
  // that no select of the add loop is shared across banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= SLOT_RESET;
    end else begin
      slot_q <= {slot_q[6:0], slot_q[7]};
    end
  end

  // Gate the bank while no operation is near
  assign gate_enable = (|sample_valid) | (|drain_valid) | (|pipe_valid_q) | (|clear_pending_q) | ~rst_n;

  clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // Take pipe samples off the crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
    end else begin
      if (slot_q[7]) begin
        pipe_valid_q[0] <= sample_valid[0];
      end
      if (slot_q[0]) begin
        pipe_valid_q[1] <= sample_valid[1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot_q[7]) begin
      pipe_address_q[0] <= sample_address[0];
    end
    if (slot_q[0]) begin
      pipe_address_q[1] <= sample_address[1];
      pipe1_i_q <= sample_i[1];
      pipe1_q_q <= sample_q[1];
    end
  end

  // Load the addend of the next add
  // Pipe 0's sample goes straight to the addend register for its add in slot 2, and pipe 1's moves there
  // after it, so the add loop has no addend select.
  always_ff @(posedge gated_clk) begin
    if (slot_q[7]) begin
      addend_i_q <= sample_i[0];
      addend_q_q <= sample_q[0];
    end
    if (slot_q[2]) begin
      addend_i_q <= pipe1_i_q;
      addend_q_q <= pipe1_q_q;
    end
  end

  // Remember drain reads for their clears
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending_q <= '0;
    end else begin
      if (slot_q[2]) begin
        clear_pending_q[0] <= drain_valid[0];
      end
      if (slot_q[5]) begin
        clear_pending_q[1] <= drain_valid[1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot_q[2]) begin
      clear_address_q[0] <= drain_address[0];
    end
    if (slot_q[5]) begin
      clear_address_q[1] <= drain_address[1];
    end
  end

  // Drive the SRAM from the slot of this cycle
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic        pipe0_slot;
  logic        pipe1_slot;
  logic        clear_slot;

  assign pipe0_slot = slot_q[0] | slot_q[3];
  assign pipe1_slot = slot_q[1] | slot_q[4];
  assign clear_slot = slot_q[6] | slot_q[7];

  assign sram_enable = (pipe0_slot & pipe_valid_q[0])
                     | (pipe1_slot & pipe_valid_q[1])
                     | (slot_q[2] & drain_valid[0])
                     | (slot_q[5] & drain_valid[1])
                     | (slot_q[6] & clear_pending_q[0])
                     | (slot_q[7] & clear_pending_q[1]);
  assign sram_write = slot_q[3] | slot_q[4] | clear_slot;
  assign sram_address = ({8{pipe0_slot}} & pipe_address_q[0])
                      | ({8{pipe1_slot}} & pipe_address_q[1])
                      | ({8{slot_q[2]}} & drain_address[0])
                      | ({8{slot_q[5]}} & drain_address[1])
                      | ({8{slot_q[6]}} & clear_address_q[0])
                      | ({8{slot_q[7]}} & clear_address_q[1]);
  assign sram_write_data = clear_slot ? 64'd0 : sum_q;

  bank_sram u_bank_sram (
    .clock        (clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  // Register the read word
  always_ff @(posedge gated_clk) begin
    read_q <= sram_read_data;
  end

  assign read_data = read_q;

  // Decide forwarding for the pipe 1 add
  // Pipe 1 reads its word before pipe 0 writes it back, so a shared address takes pipe 0's sum instead.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= slot_q[2] & pipe_valid_q[0] & pipe_valid_q[1] & (pipe_address_q[0] == pipe_address_q[1]);
    end
  end

  // Add and saturate, pipe 0 in slot 2 and pipe 1 in slot 3
  // The overflow comes from the operand signs and the sign of the sum, so the clamp is one mux after the carry.
  logic [31:0] base_i;
  logic [31:0] base_q;
  logic [31:0] addend_i;
  logic [31:0] addend_q;
  logic [31:0] total_i;
  logic [31:0] total_q;
  logic        overflow_i;
  logic        overflow_q;
  logic [31:0] next_i;
  logic [31:0] next_q;

  assign base_i = forward_q ? sum_q[31:0] : read_q[31:0];
  assign base_q = forward_q ? sum_q[63:32] : read_q[63:32];
  assign addend_i = 32'(signed'(addend_i_q));
  assign addend_q = 32'(signed'(addend_q_q));
  assign total_i = base_i + addend_i;
  assign total_q = base_q + addend_q;
  assign overflow_i = (base_i[31] == addend_i[31]) & (total_i[31] != base_i[31]);
  assign overflow_q = (base_q[31] == addend_q[31]) & (total_q[31] != base_q[31]);
  assign next_i = overflow_i ? {base_i[31], {31{~base_i[31]}}} : total_i;
  assign next_q = overflow_q ? {base_q[31], {31{~base_q[31]}}} : total_q;

  always_ff @(posedge gated_clk) begin
    sum_q <= {next_q, next_i};
  end

endmodule
