// Pass-through stimulus and checker

`timescale 1ns / 1ps

module passthrough_check
  import combiner_model_pkg::*;
(
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  output logic [511:0] pt_in_data,
  output logic [15:0]  pt_in_ctrl,
  input  logic [511:0] pt_out_data,
  input  logic [15:0]  pt_out_ctrl
);

  bit enabled = 1;
  int words_checked = 0;
  int edges = 0;

  // Input present at each edge, newest last
  logic [527:0] history[$];
  int reset_edges = 0;
  int release_edges = 100;
  bit control_restored = 1;

  function automatic logic [527:0] random_word();
    logic [527:0] word;
    for (int i = 0; i < 17; i++)
      word[i * 32 +: 32] = $urandom;
    return word;
  endfunction

  initial begin
    {pt_in_ctrl, pt_in_data} = random_word();
  end

  // Count edges in and after fab reset
  always @(posedge fab_clk) begin
    history.push_back({pt_in_ctrl, pt_in_data});
    if (history.size() > 4)
      void'(history.pop_front());
    edges++;
    if (!fab_rst_n) begin
      reset_edges++;
      release_edges = 0;
      control_restored = 0;
    end else begin
      reset_edges = 0;
      if (release_edges < 1000)
        release_edges++;
    end
  end

  // Check the output between edges, then present the next word
  always @(negedge fab_clk) begin
    logic [527:0] expected;
    if (enabled && history.size() >= 2 && edges > 4) begin
      // After edge n+1 the output holds the input of edge n
      expected = history[history.size() - 2];
      if (pt_out_data !== expected[511:0])
        fail($sformatf("pass-through data: got %0h..., expected %0h...", pt_out_data[63:0], expected[63:0]));
      else
        words_checked++;

      if (reset_edges >= 2) begin
        if (pt_out_ctrl !== 16'h0)
          fail($sformatf("pass-through control %04h during fab reset", pt_out_ctrl));
      end else if (!fab_rst_n || !control_restored) begin
        // Zero until the first word taken after the release reaches the output
        if (pt_out_ctrl === expected[527:512] && release_edges >= 2 && fab_rst_n)
          control_restored = 1;
        else if (pt_out_ctrl !== 16'h0 && reset_edges == 0 && fab_rst_n)
          fail($sformatf("pass-through control %04h after fab reset, expected 0 or %04h", pt_out_ctrl,
                         expected[527:512]));
        if (fab_rst_n && release_edges > 6 && !control_restored)
          fail("pass-through control still zero six edges after fab reset");
      end else if (pt_out_ctrl !== expected[527:512]) begin
        fail($sformatf("pass-through control: got %04h, expected %04h", pt_out_ctrl, expected[527:512]));
      end
    end
    {pt_in_ctrl, pt_in_data} = random_word();
  end

endmodule
