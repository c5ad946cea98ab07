module rast_block_test #(
  parameter int PIXELS_PER_CLOCK = 16
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   primitive_valid,
  output logic                                   primitive_ready,
  input  logic [2:0][15:0]                       edge_origin,
  input  logic [2:0][PIXELS_PER_CLOCK-1:0][15:0] edge_offset,
  input  logic [2:0][2:0][15:0]                  edge_step,
  input  logic [2:0]                             edge_carry,
  input  logic                                   reversed,
  input  logic [7:0]                             column_mask,
  input  logic [7:0]                             row_mask,
  input  logic                                   two_columns,
  input  logic                                   box_two_columns,
  input  logic                                   two_rows,
  input  logic [12:0]                            quad_x,
  input  logic [12:0]                            quad_y,
  input  logic [8:0]                             id,
  input  logic [48:0]                            depth_origin,
  input  logic [2:0][35:0]                       depth_step,
  input  logic [PIXELS_PER_CLOCK/4-1:0][36:0]   depth_offset,
  input  logic                                   block_ready,
  output logic                                   block_valid,
  output logic                                   block_last,
  output logic [PIXELS_PER_CLOCK/4:0]            block_count,
  output logic [8:0]                             block_id,
  output logic [12:0]                            block_x,
  output logic [12:0]                            block_y,
  output logic [PIXELS_PER_CLOCK/4-1:0][3:0]     block_mask,
  output logic [PIXELS_PER_CLOCK/4-1:0][23:0]    block_depth
);

  localparam int QUAD_ROWS = PIXELS_PER_CLOCK / 8;
  localparam int QUADS = 2 * QUAD_ROWS;
  localparam int PIXEL_ROWS = 2 * QUAD_ROWS;
  localparam int PASSES = 2 / QUAD_ROWS;

  // primitive register, loaded at the end of setup and walked one pass per clock

  logic                                   active;
  logic [2:0][15:0]                       base;
  logic [2:0][PIXELS_PER_CLOCK-1:0][15:0] offset;
  logic [2:0][2:0][15:0]                  step;
  logic [2:0]                             carry;
  logic                                   inverted;
  logic [7:0]                             columns;
  logic [7:0]                             rows;
  logic                                   wide;
  logic                                   tall;
  logic [12:0]                            origin_x;
  logic [12:0]                            origin_y;
  logic [8:0]                             primitive_id;
  logic                                   column;
  logic                                   row;
  logic                                   pass;
  logic                                   last_pass;
  logic                                   last;
  logic                                   issue;
  logic                                   load;
  logic                                   advance;
  logic [2:0]                             step_select;
  logic                                   column_next;
  logic                                   pass_next;
  logic                                   last_pass_next;
  logic [2:0]                             select_after;
  logic                                   first_across;
  logic [2:0]                             select_next;
  logic [15:0]                            chosen_step [3];

  assign last_pass = (PASSES == 1) | pass;
  assign last = last_pass & (column | !wide) & (row | !tall);
  assign issue = active & block_ready;
  assign advance = issue & !last;
  assign primitive_ready = !active | (block_ready & last);
  assign load = primitive_valid & primitive_ready;

  // step of the next advance: vertical, across to the right block, back to the next block row
  // The select is registered one-hot, so that no decode of the walk position sits in front of the
  // wide step selects of the edge and depth adders.
  assign column_next = step_select[1] | (column & !last_pass);
  assign pass_next = (PASSES == 2) & !last_pass;
  assign last_pass_next = (PASSES == 1) | pass_next;
  assign select_after[1] = last_pass_next & wide & !column_next;
  assign select_after[2] = last_pass_next & column_next;
  assign select_after[0] = !select_after[1] & !select_after[2];
  assign first_across = (PASSES == 1) & two_columns;
  assign select_next = load ? {1'b0, first_across, !first_across} : select_after;

  always_ff @(posedge clk) begin
    if (load | advance)
      step_select <= select_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      active <= 1'b0;
    else if (load)
      active <= 1'b1;
    else if (issue & last)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      offset <= edge_offset;
      carry <= edge_carry;
      step <= edge_step;
      inverted <= reversed;
      columns <= column_mask;
      rows <= row_mask;
      wide <= two_columns;
      tall <= two_rows;
      origin_x <= quad_x;
      origin_y <= quad_y;
      primitive_id <= id;
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      chosen_step[k] = '0;
      for (int s = 0; s < 3; s++)
        chosen_step[k] = chosen_step[k] | (step[k][s] & {16{step_select[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      base <= edge_origin;
      column <= 1'b0;
      row <= 1'b0;
      pass <= 1'b0;
    end else if (advance) begin
      for (int k = 0; k < 3; k++)
        base[k] <= base[k] + chosen_step[k];
      column <= step_select[1] | (column & !last_pass);
      row <= row | step_select[2] | (step_select[0] & last_pass);
      pass <= (PASSES == 2) & !last_pass;
    end
  end

  // edge tests: one addition and a sign per pixel and edge

  logic [PIXELS_PER_CLOCK-1:0] interior [3];
  logic [15:0]                 value [3][PIXELS_PER_CLOCK];
  logic [3:0]                  column_window;
  logic [PIXEL_ROWS-1:0]       row_window;
  logic [2:0]                  row_start;
  logic [PIXELS_PER_CLOCK-1:0] covered;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < PIXELS_PER_CLOCK; p++)
        value[k][p] = base[k] + offset[k][p] + 16'(carry[k]);
      for (int p = 0; p < PIXELS_PER_CLOCK; p++)
        interior[k][p] = !(value[k][p][15] ^ inverted);
    end
  end

  // column and row masks of the clipped box
  assign column_window = column ? columns[7:4] : columns[3:0];
  assign row_start = (PASSES == 2) ? {row, pass, 1'b0} : {row, 2'b00};
  assign row_window = rows[row_start +: PIXEL_ROWS];

  always_comb begin
    for (int p = 0; p < PIXELS_PER_CLOCK; p++)
      covered[p] = interior[0][p] & interior[1][p] & interior[2][p] & column_window[p%4] & row_window[p/4];
  end

  // depth per quad

  logic [QUADS-1:0][23:0] depth;

  rast_depth #(
    .QUAD_ROWS (QUAD_ROWS)
  ) depth_walk (
    .clk          (clk),
    .load         (load),
    .advance      (advance),
    .select_after (select_after),
    .first_across ((PASSES == 1) & box_two_columns),
    .origin       (depth_origin),
    .step         (depth_step),
    .quad_offset  (depth_offset),
    .depth        (depth)
  );

  // non-empty quads, counted one-hot for the queue

  logic [QUADS-1:0][3:0] mask;
  logic [QUADS:0]        count;

  always_comb begin
    count = '0;
    count[0] = 1'b1;
    for (int q = 0; q < QUADS; q++) begin
      mask[q] = {covered[2*(q%2)+8*(q/2)+5], covered[2*(q%2)+8*(q/2)+4], covered[2*(q%2)+8*(q/2)+1], covered[2*(q%2)+8*(q/2)]};
      if (|mask[q])
        count = count << 1;
    end
  end

  // block register

  always_ff @(posedge clk) begin
    if (reset)
      block_valid <= 1'b0;
    else if (block_ready)
      block_valid <= active;
  end

  always_ff @(posedge clk) begin
    if (block_ready) begin
      block_last <= last;
      block_count <= count;
      block_id <= primitive_id;
      block_x <= origin_x + {11'd0, column, 1'b0};
      block_y <= origin_y + {11'd0, row, pass};
      for (int q = 0; q < QUADS; q++) begin
        block_mask[q] <= mask[q];
        block_depth[q] <= depth[q];
      end
    end
  end

endmodule
