module rast_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          commit_load,
  input  logic [7:0]    lane_enable,

  input  logic [31:0]   head_valid,
  input  logic [31:0]   head_end,
  input  logic [31:0]   head_null,
  input  logic [2047:0] head_data,
  output logic [39:0]   head_pop,

  input  logic [1:0]    dispatched_count,
  input  logic          beat_freed,

  output logic [3:0]    out_valid,
  output logic [255:0]  out_data,
  output logic [2:0]    culled_count,
  output logic          empty
);

  // counts are thermometer codes: bit k is set when the count is at least k, bit 0 is always set.
  // the sum of the first steps' needs is written as one sum of products so that it stays shallow.
  function automatic logic [5:0] sum_counts(input logic [4:0] first, input logic [4:0] second,
                                            input logic [4:0] third, input logic [4:0] fourth);
    logic [5:0] sum;
    sum = 6'b000001;
    for (int k = 1; k <= 5; k++) begin
      for (int a = 0; a <= 4; a++) begin
        for (int b = 0; b <= 4; b++) begin
          for (int c = 0; c <= 4; c++) begin
            if (a + b + c <= k && k - a - b - c <= 4)
              sum[k] = sum[k] | (first[a] & second[b] & third[c] & fourth[k - a - b - c]);
          end
        end
      end
    end
    sum_counts = sum;
  endfunction

  function automatic logic [5:0] add_counts(input logic [5:0] left, input logic [4:0] right);
    logic [5:0] sum;
    sum = 6'b000001;
    for (int k = 1; k <= 5; k++) begin
      for (int part = 0; part <= k; part++) begin
        if (k - part <= 4)
          sum[k] = sum[k] | (left[part] & right[k - part]);
      end
    end
    add_counts = sum;
  endfunction

  // lanes reached from a one-hot lane set through a step matrix; row from of the matrix holds the lanes
  // that lane from leads to
  function automatic logic [7:0] step_through(input logic [7:0] lanes, input logic [63:0] matrix);
    logic [7:0] reached;
    reached = 8'd0;
    for (int from = 0; from < 8; from++)
      reached = reached | ({8{lanes[from]}} & matrix[8 * from +: 8]);
    step_through = reached;
  endfunction

  // offset of slot q in the choice, entries 0..q of every lane
  function automatic integer select_base(input integer slot);
    select_base = 4 * slot * (slot + 1);
  endfunction

  logic [63:0] successor;
  logic [63:0] successor_d;
  logic [63:0] successor_2;
  logic [63:0] successor_2_d;
  logic [63:0] successor_4;
  logic [63:0] successor_4_d;
  logic [7:0]  order [8];
  logic [3:1]  step_allowed;
  logic [3:1]  step_allowed_d;
  logic [3:0]  step_open;
  logic [7:0]  lowest_lane;
  logic [3:0]  enabled_count;
  logic        reload;

  logic [2:0]  credit_count;
  logic        have_credit;

  logic [7:0]  lane_null;
  logic [7:0]  lane_end;
  logic [4:0]  lane_need [8];

  logic [7:0]  visit [4];
  logic [4:0]  advance;
  logic [7:0]  visit_d [4];
  logic [3:0]  step_null;
  logic [3:0]  step_end;
  logic [4:0]  step_need [4];
  logic [5:0]  total [5];
  logic [3:0]  active;
  logic [3:0]  ended;
  logic        chain;
  logic [4:0]  pop_count [4];

  logic [3:0]  slot_step [4];
  logic [3:0]  slot_valid;
  logic [79:0] select_d;
  logic [2:0]  ends_d;
  logic [2:0]  culled_d;

  logic [3:0]  choice_valid;
  logic [79:0] choice_select;
  logic [255:0] out_data_d;
  logic [2:0]  ends;
  logic [7:0]  in_flight;

  // successor[8 * from + to]: lane to is the next enabled lane after lane from. successor_2 and
  // successor_4 lead two and four enabled lanes on. All three follow lane_enable, which changes only at a
  // commit load or a core reset, and are registered, so the merge order below takes at most three steps
  // from registers in place of seven.
  always_comb begin
    for (int from = 0; from < 8; from++) begin
      for (int to = 0; to < 8; to++) begin
        successor_d[8 * from + to] = lane_enable[to];
        for (int distance = 1; distance < (to - from + 8) % 8; distance++)
          successor_d[8 * from + to] = successor_d[8 * from + to] & ~lane_enable[(from + distance) % 8];
      end
      successor_d[8 * from + from] = lane_enable[from] && lane_enable == 8'(1 << from);
    end
    for (int from = 0; from < 8; from++)
      successor_2_d[8 * from +: 8] = step_through(successor_d[8 * from +: 8], successor_d);
    for (int from = 0; from < 8; from++)
      successor_4_d[8 * from +: 8] = step_through(successor_2_d[8 * from +: 8], successor_2_d);
    enabled_count = 4'd0;
    for (int lane = 0; lane < 8; lane++)
      enabled_count = enabled_count + 4'(lane_enable[lane]);
    lowest_lane = lane_enable & (~lane_enable + 8'd1);
    for (int step = 1; step <= 3; step++)
      step_allowed_d[step] = enabled_count > 4'(step);
  end

  always_ff @(posedge clk) begin
    step_allowed <= step_allowed_d;
    successor <= successor_d;
    successor_2 <= successor_2_d;
    successor_4 <= successor_4_d;
  end

  // lanes 0..7 steps after the oldest open primitive, from registers only. The first step is the
  // merge pointer itself; step k goes through the matrices of the binary digits of k.
  always_comb begin
    order[0] = visit[0];
    order[1] = step_through(visit[0], successor);
    order[2] = step_through(visit[0], successor_2);
    order[3] = step_through(order[2], successor);
    order[4] = step_through(visit[0], successor_4);
    order[5] = step_through(order[4], successor);
    order[6] = step_through(order[4], successor_2);
    order[7] = step_through(order[6], successor);
  end

  // per lane: entries needed to finish the open primitive, or all visible ones
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_null[lane] = head_valid[4 * lane] & head_null[4 * lane];
      lane_end[lane] = |(head_valid[4 * lane +: 4] & head_end[4 * lane +: 4]);
      lane_need[lane][0] = 1'b1;
      lane_need[lane][1] = head_valid[4 * lane] & ~head_null[4 * lane];
      lane_need[lane][2] = head_valid[4 * lane + 1] & ~head_end[4 * lane];
      lane_need[lane][3] = head_valid[4 * lane + 2] & ~head_end[4 * lane] & ~head_end[4 * lane + 1];
      lane_need[lane][4] = head_valid[4 * lane + 3] & ~|head_end[4 * lane +: 3];
    end
  end

  // the four lanes in merge order are registered one-hot, so the selects settle before the flags arrive.
  always_comb begin
    for (int step = 0; step < 4; step++) begin
      step_null[step] = |(visit[step] & lane_null);
      step_end[step] = |(visit[step] & lane_end);
      step_need[step] = 5'b00000;
      for (int lane = 0; lane < 8; lane++)
        step_need[step] = step_need[step] | ({5{visit[step][lane]}} & lane_need[lane]);
    end
  end

  // slots taken before each step, and which steps finish a primitive. A step is active when every
  // earlier step ended and the slots before it fit, which covers the earlier steps' fits as well.
  assign have_credit = credit_count != 3'd0;
  assign step_open = {step_allowed, 1'b1};

  always_comb begin
    total[0] = 6'b000001;
    total[1] = {1'b0, step_need[0]};
    total[2] = sum_counts(step_need[0], step_need[1], 5'b00001, 5'b00001);
    total[3] = sum_counts(step_need[0], step_need[1], step_need[2], 5'b00001);
    total[4] = add_counts(total[3], step_need[3]);
  end

  always_comb begin
    for (int step = 0; step < 4; step++) begin
      chain = step_open[step];
      for (int earlier = 0; earlier < step; earlier++)
        chain = chain & step_end[earlier];
      active[step] = chain & (have_credit ? ~total[step][5] : ~total[step][1]);
      ended[step] = chain & step_end[step] & (have_credit ? ~total[step + 1][5] : ~total[step + 1][1]);
    end
  end

  // pop count of each step, one-hot: all its needed entries when they fit, else the slots left.
  always_comb begin
    for (int step = 0; step < 4; step++) begin
      pop_count[step][0] = ~active[step]
                         | ~step_null[step] & (~step_need[step][1] | ~have_credit | total[step][4]);
      pop_count[step][1] = active[step] & step_null[step]
                         | active[step] & have_credit & step_need[step][1] & ~step_need[step][2] & ~total[step][4]
                         | active[step] & have_credit & step_need[step][2] & total[step][3] & ~total[step][4];
      for (int count = 2; count <= 3; count++) begin
        pop_count[step][count] =
            active[step] & have_credit & step_need[step][count] & ~step_need[step][count + 1] & ~total[step][5 - count]
          | active[step] & have_credit & step_need[step][count + 1] & total[step][4 - count] & ~total[step][5 - count];
      end
      pop_count[step][4] = active[step] & have_credit & step_need[step][4] & ~total[step][1];
    end
  end

  // pops go to the visited lanes; every other lane pops nothing.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      head_pop[5 * lane] = 1'b1;
      for (int step = 0; step < 4; step++)
        head_pop[5 * lane] = head_pop[5 * lane] & (~visit[step][lane] | pop_count[step][0]);
      for (int count = 1; count <= 4; count++) begin
        head_pop[5 * lane + count] = 1'b0;
        for (int step = 0; step < 4; step++)
          head_pop[5 * lane + count] = head_pop[5 * lane + count] | (visit[step][lane] & pop_count[step][count]);
      end
    end
  end

  // slot q takes entry q - total of the step whose quads cover it
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int step = 0; step < 4; step++)
        slot_step[slot][step] = have_credit & active[step] & ~total[step][slot + 1] & total[step + 1][slot + 1];
      slot_valid[slot] = |slot_step[slot];
      for (int lane = 0; lane < 8; lane++) begin
        for (int entry = 0; entry <= slot; entry++) begin
          select_d[select_base(slot) + lane * (slot + 1) + entry] = 1'b0;
          for (int step = 0; step < 4; step++) begin
            select_d[select_base(slot) + lane * (slot + 1) + entry] =
                select_d[select_base(slot) + lane * (slot + 1) + entry]
              | (visit[step][lane] & slot_step[slot][step] & total[step][slot - entry] & ~total[step][slot - entry + 1]);
          end
        end
      end
    end
  end

  always_comb begin
    ends_d = 3'd0;
    culled_d = 3'd0;
    for (int step = 0; step < 4; step++) begin
      ends_d = ends_d + 3'(ended[step]);
      culled_d = culled_d + 3'(active[step] & step_null[step]);
    end
  end

  // visit order moves by the number of primitives ended
  always_comb begin
    advance[0] = ~ended[0];
    advance[1] = ended[0] & ~ended[1];
    advance[2] = ended[1] & ~ended[2];
    advance[3] = ended[2] & ~ended[3];
    advance[4] = ended[3];
    for (int step = 0; step < 4; step++) begin
      visit_d[step] = 8'd0;
      for (int count = 0; count <= 4; count++)
        visit_d[step] = visit_d[step] | ({8{advance[count]}} & order[step + count]);
    end
  end

  // pointer reload, output credits and primitives in flight
  always_ff @(posedge clk) begin
    if (!rst_n)
      reload <= 1'b0;
    else
      reload <= commit_load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int step = 0; step < 4; step++)
        visit[step] <= 8'(1 << step);
      credit_count <= 3'd5;
      choice_valid <= 4'b0000;
      ends <= 3'd0;
      culled_count <= 3'd0;
      in_flight <= 8'd0;
    end else begin
      if (reload)
        visit[0] <= lowest_lane;
      else
        visit[0] <= visit_d[0];
      for (int step = 1; step < 4; step++)
        visit[step] <= visit_d[step];
      credit_count <= credit_count - 3'(slot_valid[0]) + 3'(beat_freed);
      choice_valid <= slot_valid;
      ends <= ends_d;
      culled_count <= culled_d;
      in_flight <= in_flight + 8'(dispatched_count) - 8'(ends);
    end
  end

  always_ff @(posedge clk) begin
    choice_select <= select_d;
  end

  // data select from the heads' registered copies
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      out_data_d[64 * slot +: 64] = 64'd0;
      for (int lane = 0; lane < 8; lane++) begin
        for (int entry = 0; entry <= slot; entry++) begin
          out_data_d[64 * slot +: 64] = out_data_d[64 * slot +: 64]
                                      | ({64{choice_select[select_base(slot) + lane * (slot + 1) + entry]}}
                                         & head_data[256 * lane + 64 * entry +: 64]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 4'b0000;
    else
      out_valid <= choice_valid;
  end

  always_ff @(posedge clk) begin
    out_data <= out_data_d;
  end

  assign empty = in_flight == 8'd0 && choice_valid == 4'b0000 && out_valid == 4'b0000;

endmodule
