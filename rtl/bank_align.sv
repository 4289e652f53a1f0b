// Bank alignment queue

module bank_align #(
  parameter int PIPE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // schedule phase
  input  logic [2:0]  tdm_phase,

  // rotated sample
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic        in_slot,
  input  logic [9:0]  in_k,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,

  // crossbar source
  output logic        sample_valid,
  output logic [7:0]  sample_address,
  output logic [23:0] sample_i,
  output logic [23:0] sample_q,

  // aborted contribution done
  output logic        abort_valid,
  output logic        abort_slot,

  // queue status
  output logic        empty
);

  localparam int DEPTH = 8;
  localparam int DONE_DELAY = 6;

  typedef struct packed {
    logic        marker;
    logic        slot;
    logic [9:0]  k;
    logic [23:0] i;
    logic [23:0] q;
  } entry_t;

  entry_t     queue_q [DEPTH];
  logic [2:0] write_pointer_q;
  logic [2:0] read_pointer_q;
  logic [3:0] count_q;
  logic [2:0] due_bank_q;
  entry_t     head;
  logic       push;
  logic       pop;

  // Name the bank whose pipe slot is two cycles away
  // The sample leaves now, crosses in the next cycle and is read in the cycle after.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_bank_q <= 3'(2 - PIPE);
    end else begin
      due_bank_q <= tdm_phase + 3'(3 - PIPE);
    end
  end

  // Release the head at its bank slot, or at once for a marker
  assign head = queue_q[read_pointer_q];
  assign push = in_valid;
  assign pop = (count_q != 4'd0) & (head.marker | (head.k[2:0] == due_bank_q));

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[write_pointer_q] <= '{marker: in_marker, slot: in_slot, k: in_k, i: in_i, q: in_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

  // Drive the crossbar source register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pop & ~head.marker;
    end
  end

  always_ff @(posedge clk) begin
    sample_address <= {head.slot, head.k[9:3]};
    sample_i <= head.i;
    sample_q <= head.q;
  end

  // Report an aborted section once the writes ahead of its marker have landed
  logic [DONE_DELAY-1:0] done_valid_q;
  logic [DONE_DELAY-1:0] done_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= '0;
    end else begin
      done_valid_q <= {done_valid_q[DONE_DELAY-2:0], pop & head.marker};
    end
  end

  always_ff @(posedge clk) begin
    done_slot_q <= {done_slot_q[DONE_DELAY-2:0], head.slot};
  end

  assign abort_valid = done_valid_q[DONE_DELAY-1];
  assign abort_slot = done_slot_q[DONE_DELAY-1];

  assign empty = (count_q == 4'd0) & ~sample_valid & ~(|done_valid_q);

  // Check the queue never overflows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count_q == 4'(DEPTH)));
    end
  end

endmodule
