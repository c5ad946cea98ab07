module rast_depth #(
  parameter int QUAD_ROWS = 2
) (
  input  logic                         clk,
  input  logic                         load,
  input  logic                         advance,
  input  logic [2:0]                   step_select,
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
  logic [48:0]            quad_value [QUADS];

  // Z + 1 at the upper-left pixel of the current pass relative to the unclipped origin quad, stepped exactly
  always_ff @(posedge clk) begin
    if (load) begin
      value <= origin;
      step_value <= step;
      offset <= quad_offset;
    end else if (advance) begin
      value <= value + 49'($signed(chosen_step));
    end
  end

  always_comb begin
    chosen_step = '0;
    for (int k = 0; k < 3; k++)
      chosen_step = chosen_step | (step_value[k] & {36{step_select[k]}});
  end

  // round half up and clamp to 24-bit unorm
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
