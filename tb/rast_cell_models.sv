// behaviour of the kit's clock gate for benches outside sign-off: a latch open while CLK is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input logic CLK,
  input logic ENA,
  input logic SE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
