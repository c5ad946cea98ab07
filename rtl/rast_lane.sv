module rast_lane #(
  parameter int PIXELS_PER_CLOCK = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [511:0] bus_data,
  input  logic [1:0]   bus_take,
  output logic         bus_credit,
  input  logic [13:0]  cfg_scissor_x_min,
  input  logic [13:0]  cfg_scissor_x_max,
  input  logic [13:0]  cfg_scissor_y_min,
  input  logic [13:0]  cfg_scissor_y_max,
  input  logic         cfg_lane_enable,
  output logic         cfg_contract_error,
  output logic [3:0]   head_valid,
  output logic [3:0]   head_end,
  output logic [3:0]   head_null,
  output logic [255:0] head_data,
  input  logic [4:0]   head_pop
);

  localparam int QUADS = PIXELS_PER_CLOCK / 4;

  // reset and clock

  logic reset;
  logic lane_enable;
  logic gated_clk;
  logic unused_test;

  always_ff @(posedge clk)
    reset <= !rst_n;

  // the gate sits at the root of the tile's tree and sees the clock about 300 ps ahead of the
  // registers, so its enable comes from a boundary register rather than straight from the port
  always_ff @(posedge clk)
    lane_enable <= cfg_lane_enable;

  rast_clock_gate clock_gate (
    .clk       (clk),
    .enable    (lane_enable | reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;
  assign unused_test = ^{test_mode, scan_in};

  // scissor, registered once because it only changes while the block is empty

  logic [13:0] scissor_x_min;
  logic [13:0] scissor_x_max;
  logic [13:0] scissor_y_min;
  logic [13:0] scissor_y_max;

  always_ff @(posedge gated_clk) begin
    scissor_x_min <= cfg_scissor_x_min;
    scissor_x_max <= cfg_scissor_x_max;
    scissor_y_min <= cfg_scissor_y_min;
    scissor_y_max <= cfg_scissor_y_max;
  end

  // input queue

  logic         record_valid;
  logic         record_ready;
  logic [248:0] record;

  rast_lane_input lane_input (
    .clk          (gated_clk),
    .reset        (reset),
    .bus_data     (bus_data),
    .bus_take     (bus_take),
    .bus_credit   (bus_credit),
    .record_valid (record_valid),
    .record       (record),
    .record_ready (record_ready)
  );

  // setup

  logic                                   primitive_valid;
  logic                                   primitive_ready;
  logic [2:0][15:0]                       edge_origin;
  logic [2:0][PIXELS_PER_CLOCK-1:0][15:0] edge_offset;
  logic [2:0][2:0][15:0]                  edge_step;
  logic [2:0]                             edge_carry;
  logic                                   reversed;
  logic [7:0]                             column_mask;
  logic [7:0]                             row_mask;
  logic                                   two_columns;
  logic                                   box_two_columns;
  logic                                   two_rows;
  logic [12:0]                            quad_x;
  logic [12:0]                            quad_y;
  logic [8:0]                             id;
  logic [48:0]                            depth_origin;
  logic [2:0][35:0]                       depth_step;
  logic [QUADS-1:0][36:0]                 depth_offset;

  rast_setup #(
    .PIXELS_PER_CLOCK (PIXELS_PER_CLOCK)
  ) setup (
    .clk             (gated_clk),
    .reset           (reset),
    .record_valid    (record_valid),
    .record          (record),
    .record_ready    (record_ready),
    .scissor_x_min   (scissor_x_min),
    .scissor_x_max   (scissor_x_max),
    .scissor_y_min   (scissor_y_min),
    .scissor_y_max   (scissor_y_max),
    .primitive_valid (primitive_valid),
    .primitive_ready (primitive_ready),
    .edge_origin     (edge_origin),
    .edge_offset     (edge_offset),
    .edge_step       (edge_step),
    .edge_carry      (edge_carry),
    .reversed        (reversed),
    .column_mask     (column_mask),
    .row_mask        (row_mask),
    .two_columns     (two_columns),
    .box_two_columns (box_two_columns),
    .two_rows        (two_rows),
    .quad_x          (quad_x),
    .quad_y          (quad_y),
    .id              (id),
    .depth_origin    (depth_origin),
    .depth_step      (depth_step),
    .depth_offset    (depth_offset),
    .contract_error  (cfg_contract_error)
  );

  // block test and depth

  logic                   block_valid;
  logic                   block_ready;
  logic                   block_last;
  logic [QUADS:0]         block_count;
  logic [8:0]             block_id;
  logic [12:0]            block_x;
  logic [12:0]            block_y;
  logic [QUADS-1:0][3:0]  block_mask;
  logic [QUADS-1:0][23:0] block_depth;

  rast_block_test #(
    .PIXELS_PER_CLOCK (PIXELS_PER_CLOCK)
  ) block_test (
    .clk             (gated_clk),
    .reset           (reset),
    .primitive_valid (primitive_valid),
    .primitive_ready (primitive_ready),
    .edge_origin     (edge_origin),
    .edge_offset     (edge_offset),
    .edge_step       (edge_step),
    .edge_carry      (edge_carry),
    .reversed        (reversed),
    .column_mask     (column_mask),
    .row_mask        (row_mask),
    .two_columns     (two_columns),
    .box_two_columns (box_two_columns),
    .two_rows        (two_rows),
    .quad_x          (quad_x),
    .quad_y          (quad_y),
    .id              (id),
    .depth_origin    (depth_origin),
    .depth_step      (depth_step),
    .depth_offset    (depth_offset),
    .block_ready     (block_ready),
    .block_valid     (block_valid),
    .block_last      (block_last),
    .block_count     (block_count),
    .block_id        (block_id),
    .block_x         (block_x),
    .block_y         (block_y),
    .block_mask      (block_mask),
    .block_depth     (block_depth)
  );

  // quad queue

  rast_quad_queue #(
    .QUADS (QUADS)
  ) quad_queue (
    .clk         (gated_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .block_valid (block_valid),
    .block_last  (block_last),
    .block_count (block_count),
    .block_id    (block_id),
    .block_x     (block_x),
    .block_y     (block_y),
    .block_mask  (block_mask),
    .block_depth (block_depth),
    .block_ready (block_ready),
    .head_valid  (head_valid),
    .head_end    (head_end),
    .head_null   (head_null),
    .head_data   (head_data),
    .head_pop    (head_pop)
  );

endmodule
