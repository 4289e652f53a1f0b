// AXI4-Stream sink and protocol checker

`timescale 1ns / 1ps

module axi_sink
  import combiner_model_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset_active,
  output logic        tready,
  input  logic        tvalid,
  input  logic [63:0] tdata,
  input  logic [7:0]  tkeep,
  input  logic        tlast,
  input  logic [7:0]  tuser
);

  // Ready pattern: 0 always ready, 1 random with the given percentage, 2 long stalls, 3 held low,
  // 4 bursts of 1 to burst_max ready cycles between 1 to gap_max stalled ones
  int mode = 0;
  int ready_percent = 100;
  int stall_cycles = 0;
  int burst_max = 4;
  int gap_max = 12;
  int burst_left = 0;

  received_packet packet;
  int packets = 0;
  int beats = 0;
  realtime last_tlast_time = 0.0;
  int stalled_cycles = 0;

  bit held = 0;
  logic [63:0] held_data;
  logic [7:0] held_keep;
  logic last_held;
  logic [7:0] held_user;

  // Drop a packet cut short by a core reset
  function automatic void discard_partial();
    if (packet != null && packet.data.size() != 0)
      $display("[%0t ps] axi: packet cut by core reset after %0d beats discarded", $time, packet.data.size());
    packet = null;
    held = 0;
  endfunction

  // Choose tready for the next edge
  function automatic bit next_ready();
    case (mode)
      0: return 1'b1;
      1: return ($urandom_range(0, 99) < ready_percent);
      2: begin
        if (stall_cycles > 0) begin
          stall_cycles--;
          return 1'b0;
        end
        if ($urandom_range(0, 199) == 0)
          stall_cycles = $urandom_range(20, 300);
        return 1'b1;
      end
      4: begin
        if (burst_left > 0) begin
          burst_left--;
          return 1'b1;
        end
        if (stall_cycles > 0) begin
          stall_cycles--;
          return 1'b0;
        end
        burst_left = $urandom_range(0, burst_max - 1);
        stall_cycles = $urandom_range(1, gap_max);
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  initial tready = 1'b0;

  always @(posedge clk) begin
    // Check that a stalled beat is held
    if (held && !core_reset_active) begin
      if (!tvalid)
        fail("axi: tvalid dropped before tready");
      else if (tdata !== held_data || tkeep !== held_keep || tlast !== last_held || tuser !== held_user)
        fail($sformatf("axi: payload changed while stalled: %016h %02h %0d %02h, was %016h %02h %0d %02h", tdata,
                       tkeep, tlast, tuser, held_data, held_keep, last_held, held_user));
    end
    held = 0;

    if (core_reset_active) begin
      discard_partial();
    end else if (tvalid && tready) begin
      if (packet == null) begin
        packet = new();
        packet.first_time = $realtime;
      end
      packet.data.push_back(tdata);
      packet.keep.push_back(tkeep);
      packet.user.push_back(tuser);
      packet.last.push_back(tlast);
      beats++;
      if (packet.data.size() > 2000)
        fail("axi: packet longer than 2000 beats");
      if (tlast) begin
        packet.last_time = $realtime;
        last_tlast_time = $realtime;
        packets++;
        check_packet(packet);
        packet = null;
      end
    end else if (tvalid) begin
      held = 1;
      held_data = tdata;
      held_keep = tkeep;
      last_held = tlast;
      held_user = tuser;
    end
    if (tvalid && !tready)
      stalled_cycles++;
    tready <= next_ready();
  end

endmodule
