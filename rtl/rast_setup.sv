module rast_setup #(
  parameter int PIXELS_PER_CLOCK = 16
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   record_valid,
  input  logic [248:0]                           record,
  output logic                                   record_ready,
  input  logic [13:0]                            scissor_x_min,
  input  logic [13:0]                            scissor_x_max,
  input  logic [13:0]                            scissor_y_min,
  input  logic [13:0]                            scissor_y_max,
  output logic                                   primitive_valid,
  input  logic                                   primitive_ready,
  output logic [2:0][15:0]                       edge_origin,
  output logic [2:0][PIXELS_PER_CLOCK-1:0][15:0] edge_offset,
  output logic [2:0][2:0][15:0]                  edge_step,
  output logic [2:0]                             edge_carry,
  output logic                                   reversed,
  output logic [7:0]                             column_mask,
  output logic [7:0]                             row_mask,
  output logic                                   two_columns,
  output logic                                   box_two_columns,
  output logic                                   two_rows,
  output logic [12:0]                            quad_x,
  output logic [12:0]                            quad_y,
  output logic [8:0]                             id,
  output logic [48:0]                            depth_origin,
  output logic [2:0][35:0]                       depth_step,
  output logic [PIXELS_PER_CLOCK/4-1:0][36:0]   depth_offset,
  output logic                                   contract_error
);

  localparam int PIXEL_ROWS = PIXELS_PER_CLOCK / 4;
  localparam int PASSES = 16 / PIXELS_PER_CLOCK;
  localparam int ROW_SHIFT = (PIXEL_ROWS == 4) ? 2 : 1;

  // stage 1: bounding box at full width, vertex differences

  logic signed [23:0] vertex_x [3];
  logic signed [23:0] vertex_y [3];
  logic               x_less_01;
  logic               x_less_02;
  logic               x_less_12;
  logic               y_less_01;
  logic               y_less_02;
  logic               y_less_12;
  logic signed [16:0] low_x [3];
  logic signed [16:0] high_x [3];
  logic signed [16:0] low_y [3];
  logic signed [16:0] high_y [3];
  logic signed [16:0] box_x0;
  logic signed [16:0] box_x1;
  logic signed [16:0] box_y0;
  logic signed [16:0] box_y1;
  logic [33:0]        plane_sum;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      vertex_x[k] = record[48*k +: 24];
      vertex_y[k] = record[48*k+24 +: 24];
    end
  end

  assign x_less_01 = vertex_x[0] < vertex_x[1];
  assign x_less_02 = vertex_x[0] < vertex_x[2];
  assign x_less_12 = vertex_x[1] < vertex_x[2];
  assign y_less_01 = vertex_y[0] < vertex_y[1];
  assign y_less_02 = vertex_y[0] < vertex_y[2];
  assign y_less_12 = vertex_y[1] < vertex_y[2];

  // first and last pixel centre inside the extent: both roundings are monotonic, so each vertex is
  // rounded in parallel with the comparisons and the extreme one is selected afterwards
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      low_x[k] = 17'((25'(vertex_x[k]) + 25'sd127) >>> 8);
      high_x[k] = 17'((25'(vertex_x[k]) - 25'sd128) >>> 8);
      low_y[k] = 17'((25'(vertex_y[k]) + 25'sd127) >>> 8);
      high_y[k] = 17'((25'(vertex_y[k]) - 25'sd128) >>> 8);
    end
  end

  assign box_x0 = (x_less_01 & x_less_02) ? low_x[0] : (!x_less_01 & x_less_12) ? low_x[1] : low_x[2];
  assign box_x1 = (!x_less_01 & !x_less_02) ? high_x[0] : (x_less_01 & !x_less_12) ? high_x[1] : high_x[2];
  assign box_y0 = (y_less_01 & y_less_02) ? low_y[0] : (!y_less_01 & y_less_12) ? low_y[1] : low_y[2];
  assign box_y1 = (!y_less_01 & !y_less_02) ? high_y[0] : (y_less_01 & !y_less_12) ? high_y[1] : high_y[2];

  // pixel centre of the unclipped origin quad relative to each vertex, modulo 2^13
  // The sum is formed for each vertex that can give the box corner and picked with the corner, so
  // that stage 2 starts its products from registers.
  logic [12:0] offset_x [3];
  logic [12:0] offset_y [3];
  logic [3:0]  corner_x [3][3];
  logic [3:0]  corner_y [3][3];
  logic [12:0] to_origin_x [3];
  logic [12:0] to_origin_y [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      offset_x[k] = 13'd128 - vertex_x[k][12:0];
      offset_y[k] = 13'd128 - vertex_y[k][12:0];
      for (int v = 0; v < 3; v++) begin
        corner_x[k][v] = offset_x[k][12:9] + low_x[v][4:1];
        corner_y[k][v] = offset_y[k][12:9] + low_y[v][4:1];
      end
      to_origin_x[k][8:0] = offset_x[k][8:0];
      to_origin_y[k][8:0] = offset_y[k][8:0];
      to_origin_x[k][12:9] = (x_less_01 & x_less_02) ? corner_x[k][0] : (!x_less_01 & x_less_12) ? corner_x[k][1] : corner_x[k][2];
      to_origin_y[k][12:9] = (y_less_01 & y_less_02) ? corner_y[k][0] : (!y_less_01 & y_less_12) ? corner_y[k][1] : corner_y[k][2];
    end
  end

  // A + B + 2C + 1, the origin terms of the depth and its rounding
  assign plane_sum = 34'($signed(record[175:144])) + 34'($signed(record[207:176])) + 34'($signed({record[239:208], 1'b1}));

  logic                      s1_valid;
  logic                      s1_ready;
  logic signed [16:0]        s1_box_x0;
  logic signed [16:0]        s1_box_x1;
  logic signed [16:0]        s1_box_y0;
  logic signed [16:0]        s1_box_y1;
  logic signed [12:0]        s1_edge_x [3];
  logic signed [12:0]        s1_edge_y [3];
  logic [12:0]               s1_to_origin_x [3];
  logic [12:0]               s1_to_origin_y [3];
  logic [31:0]               s1_plane_a;
  logic [31:0]               s1_plane_b;
  logic [33:0]               s1_plane_sum;
  logic [8:0]                s1_id;

  always_ff @(posedge clk) begin
    if (reset)
      s1_valid <= 1'b0;
    else if (s1_ready)
      s1_valid <= record_valid;
  end

  // differences modulo 2^13 are exact inside the contract
  always_ff @(posedge clk) begin
    if (s1_ready) begin
      s1_box_x0 <= box_x0;
      s1_box_x1 <= box_x1;
      s1_box_y0 <= box_y0;
      s1_box_y1 <= box_y1;
      for (int k = 0; k < 3; k++) begin
        s1_edge_x[k] <= vertex_x[(k+1)%3][12:0] - vertex_x[k][12:0];
        s1_edge_y[k] <= vertex_y[(k+1)%3][12:0] - vertex_y[k][12:0];
        s1_to_origin_x[k] <= to_origin_x[k];
        s1_to_origin_y[k] <= to_origin_y[k];
      end
      s1_plane_a <= record[175:144];
      s1_plane_b <= record[207:176];
      s1_plane_sum <= plane_sum;
      s1_id <= record[248:240];
    end
  end

  // stage 2: contract check, scissor clip, products at the unclipped origin quad
  // the products start from registers here and end in carry-save form, so that no stage holds a
  // whole multiplier, and stage 3 adds the rows and moves the origin to the clipped box

  logic signed [16:0] span_x;
  logic signed [16:0] span_y;
  logic               wide;
  logic signed [16:0] clip_x_min;
  logic signed [16:0] clip_x_max;
  logic signed [16:0] clip_y_min;
  logic signed [16:0] clip_y_max;
  logic               empty;
  logic [13:0]        first_x;
  logic [2:0]         last_x;
  logic [13:0]        first_y;
  logic [2:0]         last_y;
  logic [2:0]         last_column;
  logic [2:0]         last_row;
  logic               skip;
  logic [7:0]         columns;
  logic [7:0]         rows;
  logic [13:0]        origin_x;
  logic [13:0]        origin_y;
  logic [1:0]         shift_x;
  logic [1:0]         shift_y;

  assign span_x = 17'({s1_box_x1[16], s1_box_x1[16:1]}) - 17'({s1_box_x0[16], s1_box_x0[16:1]});
  assign span_y = 17'({s1_box_y1[16], s1_box_y1[16:1]}) - 17'({s1_box_y0[16], s1_box_y0[16:1]});
  assign wide = (span_x > 17'sd3) | (span_y > 17'sd3);

  assign clip_x_min = 17'(scissor_x_min);
  assign clip_x_max = 17'(scissor_x_max);
  assign clip_y_min = 17'(scissor_y_min);
  assign clip_y_max = 17'(scissor_y_max);

  // each pair compared on its own so that the empty test does not wait for the clip
  assign empty = (s1_box_x0 > s1_box_x1) | (s1_box_x0 > clip_x_max) | (clip_x_min > s1_box_x1) | (clip_x_min > clip_x_max)
               | (s1_box_y0 > s1_box_y1) | (s1_box_y0 > clip_y_max) | (clip_y_min > s1_box_y1) | (clip_y_min > clip_y_max);

  assign first_x = (s1_box_x0 > clip_x_min) ? s1_box_x0[13:0] : scissor_x_min;
  assign last_x = (s1_box_x1 < clip_x_max) ? s1_box_x1[2:0] : scissor_x_max[2:0];
  assign first_y = (s1_box_y0 > clip_y_min) ? s1_box_y0[13:0] : scissor_y_min;
  assign last_y = (s1_box_y1 < clip_y_max) ? s1_box_y1[2:0] : scissor_y_max[2:0];

  assign last_column = last_x - {first_x[2:1], 1'b0};
  assign last_row = last_y - {first_y[2:1], 1'b0};
  assign skip = wide | empty;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      columns[o] = !skip & (3'(o) >= {2'b00, first_x[0]}) & (3'(o) <= last_column);
      rows[o] = !skip & (3'(o) >= {2'b00, first_y[0]}) & (3'(o) <= last_row);
    end
  end

  // unclipped origin quad, at most three quads before the clipped one inside the contract
  assign origin_x = s1_box_x0[14:1];
  assign origin_y = s1_box_y0[14:1];

  // clipped origin quad relative to the unclipped one
  assign shift_x = first_x[2:1] - origin_x[1:0];
  assign shift_y = first_y[2:1] - origin_y[1:0];

  // radix-4 booth rows, two products a row set, one row of carry-in bits per product
  // a row keeps its bits up to the sign at bit top with the sign inverted, which drops the sign
  // extension and leaves a constant that is added once in the first carry-in row
  function automatic logic [48:0] booth_row(input logic [48:0] multiplicand, input logic [2:0] bits, input logic negate, input int top);
    logic one;
    logic two;
    logic [48:0] magnitude;
    logic [48:0] row;
    one = bits[1] ^ bits[0];
    two = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    magnitude = ({49{one}} & multiplicand) | ({49{two}} & {multiplicand[47:0], 1'b0});
    row = magnitude ^ {49{bits[2] ^ negate}};
    for (int b = 0; b < 49; b++) begin
      if (b > top)
        row[b] = 1'b0;
      else if (b == top)
        row[b] = !row[b];
    end
    return row;
  endfunction

  // minus the dropped signs of two products of seven rows each, the sign of row d at bit top + 2d + shift
  function automatic logic [48:0] sign_constant(input int top, input int shift);
    logic [48:0] total;
    total = '0;
    for (int d = 0; d < 7; d++)
      total = total - (49'd2 << (top + 2*d + shift));
    return total;
  endfunction

  // one level of 3:2 compression over the first count rows
  function automatic logic [16:0][48:0] compress(input logic [16:0][48:0] row, input int count);
    logic [16:0][48:0] result;
    int groups;
    result = '0;
    groups = count / 3;
    for (int g = 0; g < 5; g++) begin
      if (g < groups) begin
        result[2*g] = row[3*g] ^ row[3*g+1] ^ row[3*g+2];
        result[2*g+1] = ((row[3*g] & row[3*g+1]) | (row[3*g] & row[3*g+2]) | (row[3*g+1] & row[3*g+2])) << 1;
      end
    end
    for (int r = 0; r < 17; r++) begin
      if ((r >= 3*groups) && (r < count))
        result[r - groups] = row[r];
    end
    return result;
  endfunction

  logic [16:0][48:0] edge_rows [3];
  logic [16:0][48:0] area_rows;
  logic [16:0][48:0] depth_rows;
  logic [14:0]       edge_digits_x [3];
  logic [14:0]       edge_digits_y [3];
  logic [14:0]       area_digits_x;
  logic [14:0]       area_digits_y;
  logic [14:0]       depth_digits_x;
  logic [14:0]       depth_digits_y;
  int                count;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      // E = ex (Py - Ya) - ey (Px - Xa), modulo 2^24
      edge_digits_x[k] = {14'(s1_edge_x[k]), 1'b0};
      edge_digits_y[k] = {14'(s1_edge_y[k]), 1'b0};
      edge_rows[k] = '0;
      for (int d = 0; d < 7; d++) begin
        edge_rows[k][d] = booth_row(49'($signed(s1_to_origin_y[k])), edge_digits_x[k][2*d +: 3], 1'b0, 13) << (2*d);
        edge_rows[k][7+d] = booth_row(49'($signed(s1_to_origin_x[k])), edge_digits_y[k][2*d +: 3], 1'b1, 13) << (2*d);
        edge_rows[k][14][2*d] = edge_digits_x[k][2*d+2];
        edge_rows[k][15][2*d] = !edge_digits_y[k][2*d+2];
      end
      edge_rows[k][14] = edge_rows[k][14] | sign_constant(13, 0);
      count = 16;
      for (int level = 0; level < 6; level++) begin
        edge_rows[k] = compress(edge_rows[k], count);
        count = 2 * (count / 3) + count % 3;
      end
    end

    // twice the signed area, (x1 - x0)(y2 - y0) - (y1 - y0)(x2 - x0), modulo 2^24
    area_digits_x = {14'(s1_edge_x[2]), 1'b0};
    area_digits_y = {14'(s1_edge_y[2]), 1'b0};
    area_rows = '0;
    for (int d = 0; d < 7; d++) begin
      area_rows[d] = booth_row(49'(s1_edge_y[0]), area_digits_x[2*d +: 3], 1'b0, 13) << (2*d);
      area_rows[7+d] = booth_row(49'(s1_edge_x[0]), area_digits_y[2*d +: 3], 1'b1, 13) << (2*d);
      area_rows[14][2*d] = area_digits_x[2*d+2];
      area_rows[15][2*d] = !area_digits_y[2*d+2];
    end
    area_rows[14] = area_rows[14] | sign_constant(13, 0);
    count = 16;
    for (int level = 0; level < 5; level++) begin
      area_rows = compress(area_rows, count);
      count = 2 * (count / 3) + count % 3;
    end

    // Z + 1 = 4 (A qx + B qy) + A + B + 2C + 1 at the unclipped origin quad
    depth_digits_x = {origin_x, 1'b0};
    depth_digits_y = {origin_y, 1'b0};
    depth_rows = '0;
    for (int d = 0; d < 7; d++) begin
      depth_rows[d] = booth_row(49'($signed(s1_plane_a)), depth_digits_x[2*d +: 3], 1'b0, 32) << (2*d+2);
      depth_rows[7+d] = booth_row(49'($signed(s1_plane_b)), depth_digits_y[2*d +: 3], 1'b0, 32) << (2*d+2);
      depth_rows[14][2*d+2] = depth_digits_x[2*d+2];
      depth_rows[15][2*d+2] = depth_digits_y[2*d+2];
    end
    depth_rows[14] = depth_rows[14] | sign_constant(32, 2);
    depth_rows[16] = 49'($signed(s1_plane_sum));
    count = 17;
    for (int level = 0; level < 6; level++) begin
      depth_rows = compress(depth_rows, count);
      count = 2 * (count / 3) + count % 3;
    end
  end

  // clip shift of the edge values, two pixels per quad
  logic [15:0] edge_x3 [3];
  logic [15:0] edge_y3 [3];
  logic [15:0] row_shift [3];
  logic [15:0] column_shift [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      edge_x3[k] = 16'(s1_edge_x[k]) + (16'(s1_edge_x[k]) <<< 1);
      edge_y3[k] = 16'(s1_edge_y[k]) + (16'(s1_edge_y[k]) <<< 1);
      case (shift_y)
        2'd0: row_shift[k] = '0;
        2'd1: row_shift[k] = 16'(s1_edge_x[k]) <<< 1;
        2'd2: row_shift[k] = 16'(s1_edge_x[k]) <<< 2;
        default: row_shift[k] = edge_x3[k] <<< 1;
      endcase
      case (shift_x)
        2'd0: column_shift[k] = '0;
        2'd1: column_shift[k] = 16'(s1_edge_y[k]) <<< 1;
        2'd2: column_shift[k] = 16'(s1_edge_y[k]) <<< 2;
        default: column_shift[k] = edge_y3[k] <<< 1;
      endcase
    end
  end

  logic                      s2_valid;
  logic                      s2_ready;
  logic                      s2_wide;
  logic [12:0]               s2_quad_x;
  logic [12:0]               s2_quad_y;
  logic [15:0]               s2_row_shift [3];
  logic [15:0]               s2_column_shift [3];
  logic [1:0][4:1]           s2_quad_shift_x;
  logic [1:0][4:1]           s2_quad_shift_y;
  logic [7:0]                s2_columns;
  logic [7:0]                s2_rows;
  logic                      s2_two_columns;
  logic                      s2_two_rows;
  logic signed [12:0]        s2_edge_x [3];
  logic signed [12:0]        s2_edge_y [3];
  logic [15:0]               s2_edge_x3 [3];
  logic [15:0]               s2_edge_y3 [3];
  logic [2:0][1:0][23:0]     s2_edge_sum;
  logic [2:0][23:0]          s2_area_sum;
  logic [1:0][48:0]          s2_depth_sum;
  logic [31:0]               s2_plane_a;
  logic [31:0]               s2_plane_b;
  logic [33:0]               s2_plane_a3;
  logic [33:0]               s2_plane_b3;
  logic [8:0]                s2_id;

  always_ff @(posedge clk) begin
    if (reset)
      s2_valid <= 1'b0;
    else if (s2_ready)
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s2_ready) begin
      s2_wide <= s1_valid & wide;
      s2_quad_x <= first_x[13:1];
      s2_quad_y <= first_y[13:1];
      for (int q = 0; q < 2; q++) begin
        s2_quad_shift_x[q] <= 4'(5'b00001 << (3'(shift_x) + 3'(q)) >> 1);
        s2_quad_shift_y[q] <= 4'(5'b00001 << (3'(shift_y) + 3'(q)) >> 1);
      end
      s2_columns <= columns;
      s2_rows <= rows;
      s2_two_columns <= !skip & last_column[2];
      s2_two_rows <= !skip & last_row[2];
      s2_edge_x <= s1_edge_x;
      s2_edge_y <= s1_edge_y;
      for (int k = 0; k < 3; k++) begin
        s2_edge_x3[k] <= edge_x3[k];
        s2_edge_y3[k] <= edge_y3[k];
        s2_row_shift[k] <= row_shift[k];
        s2_column_shift[k] <= column_shift[k];
        for (int r = 0; r < 2; r++)
          s2_edge_sum[k][r] <= edge_rows[k][r][23:0];
      end
      for (int r = 0; r < 3; r++)
        s2_area_sum[r] <= area_rows[r][23:0];
      for (int r = 0; r < 2; r++)
        s2_depth_sum[r] <= depth_rows[r];
      s2_plane_a <= s1_plane_a;
      s2_plane_b <= s1_plane_b;
      s2_plane_a3 <= 34'($signed(s1_plane_a)) + 34'($signed({s1_plane_a, 1'b0}));
      s2_plane_b3 <= 34'($signed(s1_plane_b)) + 34'($signed({s1_plane_b, 1'b0}));
      s2_id <= s1_id;
    end
  end

  // stage 3: winding, edge values at the clipped origin with the tie bias, per-pixel offsets, steps
  // the area and the edge values stay in carry-save form until the last adder, and the sign and zero
  // tests read the carry-save pair so that they run beside that adder and not after it

  logic [23:0]        area_sum;
  logic [23:0]        area_carry;
  logic               reversed_winding;
  logic               flat;
  logic               top_left [3];
  logic               bias [3];
  logic [23:0]        edge_rows3 [3][4];
  logic [23:0]        edge_middle [3][2];
  logic [23:0]        edge_pair [3][2];
  logic [23:0]        edge_value [3];
  logic               low_zero [3];
  logic               carry_in [3];
  logic [15:0]        multiple_x [3][4];
  logic [15:0]        multiple_y [3][4];
  logic [15:0]        row_step [3];
  logic [35:0]        depth_x;
  logic [35:0]        depth_y;
  logic [36:0]        quad_step_x [5];
  logic [36:0]        quad_step_y [5];
  logic [36:0]        quad_term_x [2];
  logic [36:0]        quad_term_y [2];

  // the sum of two rows is zero exactly when each sum bit equals the carry that a zero result needs
  function automatic logic pair_zero(input logic [23:0] sum, input logic [23:0] carry, input int width);
    logic [23:0] differs;
    differs = (sum ^ carry) ^ ((sum | carry) << 1);
    for (int b = 0; b < 24; b++) begin
      if (b >= width)
        differs[b] = 1'b0;
    end
    return differs == 24'd0;
  endfunction

  assign area_sum = s2_area_sum[0] ^ s2_area_sum[1] ^ s2_area_sum[2];
  assign area_carry = ((s2_area_sum[0] & s2_area_sum[1]) | (s2_area_sum[0] & s2_area_sum[2]) | (s2_area_sum[1] & s2_area_sum[2])) << 1;
  assign reversed_winding = 1'((area_sum + area_carry) >> 23);
  assign flat = pair_zero(area_sum, area_carry, 24);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      multiple_x[k][0] = 16'd0;
      multiple_y[k][0] = 16'd0;
      multiple_x[k][1] = 16'(s2_edge_x[k]);
      multiple_y[k][1] = 16'(s2_edge_y[k]);
      multiple_x[k][2] = multiple_x[k][1] <<< 1;
      multiple_y[k][2] = multiple_y[k][1] <<< 1;
      multiple_x[k][3] = s2_edge_x3[k];
      multiple_y[k][3] = s2_edge_y3[k];

      // E at the clipped origin less one unit, from four rows in two levels of 3:2, so that the pixel
      // offsets need no select
      edge_rows3[k][0] = s2_edge_sum[k][0];
      edge_rows3[k][1] = s2_edge_sum[k][1];
      edge_rows3[k][2] = {s2_row_shift[k], 8'd0};
      edge_rows3[k][3] = {~s2_column_shift[k], 8'd0};
      edge_middle[k][0] = edge_rows3[k][0] ^ edge_rows3[k][1] ^ edge_rows3[k][2];
      edge_middle[k][1] = ((edge_rows3[k][0] & edge_rows3[k][1]) | (edge_rows3[k][0] & edge_rows3[k][2])
                         | (edge_rows3[k][1] & edge_rows3[k][2])) << 1;
      edge_pair[k][0] = edge_middle[k][0] ^ edge_middle[k][1] ^ edge_rows3[k][3];
      edge_pair[k][1] = ((edge_middle[k][0] & edge_middle[k][1]) | (edge_middle[k][0] & edge_rows3[k][3])
                       | (edge_middle[k][1] & edge_rows3[k][3])) << 1;
      edge_value[k] = edge_pair[k][0] + edge_pair[k][1];
      edge_origin[k] = edge_value[k][23:8];

      if (reversed_winding)
        top_left[k] = (s2_edge_y[k] > 13'sd0) | ((s2_edge_y[k] == 13'sd0) & (s2_edge_x[k] < 13'sd0));
      else
        top_left[k] = (s2_edge_y[k] < 13'sd0) | ((s2_edge_y[k] == 13'sd0) & (s2_edge_x[k] > 13'sd0));

      // the edges keep their order on a reversed winding and the block test inverts the sign instead
      // the origin is one unit low, and the block test adds the unit back as a carry-in unless the
      // edge is not top-left and the dropped low byte is zero
      bias[k] = !(top_left[k] ^ reversed_winding);
      low_zero[k] = pair_zero(edge_pair[k][0], edge_pair[k][1], 8);
      carry_in[k] = !(bias[k] & low_zero[k]);

      // pixel p sits at column p % 4 and row p / 4 of the pass
      for (int p = 0; p < PIXELS_PER_CLOCK; p++)
        edge_offset[k][p] = multiple_x[k][p/4] - multiple_y[k][p%4];

      edge_carry[k] = carry_in[k];

      row_step[k] = 16'(s2_edge_x[k]) <<< ROW_SHIFT;
      edge_step[k][0] = row_step[k];
      edge_step[k][1] = (PASSES == 2) ? -(multiple_y[k][2] <<< 1) - row_step[k] : -(multiple_y[k][2] <<< 1);
      edge_step[k][2] = (multiple_y[k][2] <<< 1) + row_step[k];
    end
  end

  // depth: the walk starts at the unclipped origin and each quad adds its whole quad offset from it
  assign depth_origin = s2_depth_sum[0] + s2_depth_sum[1];

  assign depth_x = 36'($signed(s2_plane_a)) <<< 3;
  assign depth_y = 36'($signed(s2_plane_b)) <<< (ROW_SHIFT + 1);
  assign depth_step[0] = depth_y;
  assign depth_step[1] = (PASSES == 2) ? depth_x - depth_y : depth_x;
  assign depth_step[2] = depth_y - depth_x;

  // offset of each quad of a pass from the unclipped origin quad, 0 to 4 quads on each axis
  always_comb begin
    quad_step_x[0] = '0;
    quad_step_y[0] = '0;
    quad_step_x[1] = 37'($signed(s2_plane_a)) <<< 2;
    quad_step_y[1] = 37'($signed(s2_plane_b)) <<< 2;
    quad_step_x[2] = 37'($signed(s2_plane_a)) <<< 3;
    quad_step_y[2] = 37'($signed(s2_plane_b)) <<< 3;
    quad_step_x[3] = 37'($signed(s2_plane_a3)) <<< 2;
    quad_step_y[3] = 37'($signed(s2_plane_b3)) <<< 2;
    quad_step_x[4] = 37'($signed(s2_plane_a)) <<< 4;
    quad_step_y[4] = 37'($signed(s2_plane_b)) <<< 4;
    for (int h = 0; h < 2; h++) begin
      quad_term_x[h] = '0;
      quad_term_y[h] = '0;
      for (int s = 1; s < 5; s++) begin
        quad_term_x[h] = quad_term_x[h] | (quad_step_x[s] & {37{s2_quad_shift_x[h][s]}});
        quad_term_y[h] = quad_term_y[h] | (quad_step_y[s] & {37{s2_quad_shift_y[h][s]}});
      end
    end
    for (int q = 0; q < PIXELS_PER_CLOCK / 4; q++)
      depth_offset[q] = quad_term_x[q % 2] + quad_term_y[q / 2];
  end

  assign reversed = reversed_winding;
  assign column_mask = s2_columns & {8{!flat}};
  assign row_mask = s2_rows;
  assign two_columns = s2_two_columns & !flat;
  assign box_two_columns = s2_two_columns;
  assign two_rows = s2_two_rows & !flat;
  assign quad_x = s2_quad_x;
  assign quad_y = s2_quad_y;
  assign id = s2_id;

  // handshake
  assign primitive_valid = s2_valid;
  assign s2_ready = !s2_valid | primitive_ready;
  assign s1_ready = !s1_valid | s2_ready;
  assign record_ready = s1_ready;

  always_ff @(posedge clk) begin
    if (reset)
      contract_error <= 1'b0;
    else
      contract_error <= s2_valid & s2_wide & primitive_ready;
  end

endmodule
