module rast_depth #(
  parameter int QUAD_ROWS = 2
) (
  input  logic                         clk,
  input  logic                         load,
  input  logic                         advance,
  input  logic [2:0]                   select_after,
  input  logic                         first_across,
  input  logic [48:0]                  origin,
  input  logic [2:0][35:0]             step,
  input  logic [2*QUAD_ROWS-1:0][36:0] quad_offset,
  output logic [2*QUAD_ROWS-1:0][23:0] depth
);

  localparam int QUADS = 2 * QUAD_ROWS;

  logic [48:0]            value;
  logic [2:0][35:0]       step_value;
  logic [QUADS-1:0][36:0] offset;
  logic [35:0]            chosen_step;
  logic [35:0]            increment;
  logic [48:0]            quad_value [QUADS];

  // the step of the next advance is chosen a clock ahead, and the first one is never the return step
  // The first choice reads the box width before the zero-area test, because that test is late and a
  // flat primitive emits no depth.
  always_comb begin
    chosen_step = '0;
    for (int k = 0; k < 3; k++)
      chosen_step = chosen_step | (step_value[k] & {36{select_after[k]}});
  end

  // Z + 1 at the upper-left pixel of the current pass relative to the unclipped origin quad, stepped exactly
  always_ff @(posedge clk) begin
    if (load) begin
      value <= origin;
      step_value <= step;
      offset <= quad_offset;
      increment <= first_across ? step[1] : step[0];
    end else if (advance) begin
      value <= value + 49'($signed(increment));
      increment <= chosen_step;
    end
  end

  // round half up and clamp to the 24-bit code
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      quad_value[q] = value + 49'($signed(offset[q]));
      if (quad_value[q][48])
        depth[q] = 24'd0;
      else if (|quad_value[q][47:25])
        depth[q] = 24'hffffff;
      else
        depth[q] = quad_value[q][24:1];
    end
  end

endmodule
