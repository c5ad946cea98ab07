module rast_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic       stage1;
  logic       stage2;
  logic [3:1] history_n;
  logic       stretch;
  logic       held_n;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // a reset shorter than four clocks is stretched to four, because the tiles see it a clock later than
  // the merge and dispatch, and a one-clock reset would leave their pointers out of step. The stretch
  // keeps the output low while its low has lasted fewer than four clocks. It is registered from the
  // history's next values, so that the output is one gate from flops ahead of its wide fanout.
  always_ff @(posedge clk) begin
    history_n <= {history_n[2:1], held_n};
    stretch <= ~held_n & (history_n[1] | history_n[2] | history_n[3]);
  end

  assign held_n = stage2 & ~stretch;

  // scan controls reset straight from the pin
  assign rst_n_out = test_mode ? rst_n : held_n;

endmodule
