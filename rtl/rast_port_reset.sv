// One copy of a reset synchronizer's held output, registered beside the gate of one port bit. The copy loads
// the synchronizer's next held value, so it equals that output in every clock, and the gate's path from the
// register to the pin stays short where the synchronizer sits at the centroid of its wide fanout. The
// register keeps its own cell, so that synthesis does not merge the copies of the ports into one.
module rast_port_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic held_next_n,
  output logic rst_n_out
);

  logic held_n;

  (* keep *) always_ff @(posedge clk) held_n <= held_next_n;

  // scan controls reset straight from the pin, as at the synchronizer
  assign rst_n_out = test_mode ? rst_n : held_n;

endmodule
