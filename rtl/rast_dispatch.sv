module rast_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         commit_load,
  input  logic [7:0]   lane_enable,

  input  logic [1:0]   record_valid,
  input  logic [511:0] record_data,
  output logic [1:0]   record_take,

  output logic [511:0] bus_data,
  output logic [15:0]  bus_take,
  input  logic [7:0]   bus_credit,

  output logic [1:0]   dispatched_count,
  output logic         empty
);

  logic [2:0]  next_lane [8];
  logic [2:0]  next_lane_d [8];
  logic [2:0]  lowest_lane;
  logic        reload;

  logic [2:0]  pointer;
  logic        head_bank;
  logic [2:0]  first_lane;
  logic [2:0]  second_lane;
  logic        first_take;
  logic        second_take;
  logic [15:0] take_d;

  logic [3:0]  credit_centre;
  logic [7:0]  credit_arrival;
  logic [1:0]  credit_count [8];
  logic [7:0]  credit_ready;
  logic [7:0]  lane_take;

  // lane order tables, rebuilt every clock from the active mask
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      next_lane_d[lane] = 3'(lane);
      for (int step = 7; step >= 1; step--) begin
        if (lane_enable[(lane + step) % 8])
          next_lane_d[lane] = 3'((lane + step) % 8);
      end
    end
    lowest_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (lane_enable[lane])
        lowest_lane = 3'(lane);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++)
      next_lane[lane] <= next_lane_d[lane];
  end

  // the pointer is loaded one clock after the commit pulse, when the new mask is certainly active.
  always_ff @(posedge clk) begin
    if (!rst_n)
      reload <= 1'b0;
    else
      reload <= commit_load;
  end

  // credits, registered on arrival and once more in the centre column for the east lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_centre <= 4'd0;
      credit_arrival <= 8'd0;
    end else begin
      credit_centre <= bus_credit[7:4];
      credit_arrival <= {credit_centre, bus_credit[3:0]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      credit_ready[lane] = credit_count[lane] != 2'd0 || credit_arrival[lane];
  end

  // two records in order, to consecutive enabled lanes
  assign first_lane = pointer;
  assign second_lane = next_lane[pointer];
  assign first_take = record_valid[head_bank] && credit_ready[first_lane];
  assign second_take = first_take
                    && record_valid[!head_bank]
                    && credit_ready[second_lane]
                    && second_lane != first_lane;

  assign record_take[0] = head_bank ? second_take : first_take;
  assign record_take[1] = head_bank ? first_take : second_take;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      take_d[2 * lane] = first_take && first_lane == 3'(lane) && !head_bank
                      || second_take && second_lane == 3'(lane) && head_bank;
      take_d[2 * lane + 1] = first_take && first_lane == 3'(lane) && head_bank
                          || second_take && second_lane == 3'(lane) && !head_bank;
      lane_take[lane] = take_d[2 * lane] || take_d[2 * lane + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
      head_bank <= 1'b0;
      bus_take <= 16'd0;
      dispatched_count <= 2'd0;
      for (int lane = 0; lane < 8; lane++)
        credit_count[lane] <= 2'd2;
    end else begin
      if (reload)
        pointer <= lowest_lane;
      else if (second_take)
        pointer <= next_lane[second_lane];
      else if (first_take)
        pointer <= second_lane;
      head_bank <= head_bank ^ first_take ^ second_take;
      bus_take <= take_d;
      dispatched_count <= {second_take, first_take && !second_take};
      for (int lane = 0; lane < 8; lane++)
        credit_count[lane] <= credit_count[lane] + 2'(credit_arrival[lane]) - 2'(lane_take[lane]);
    end
  end

  // slot k of the bus register follows the read register of bank k every clock without a load enable.
  // a lane samples it only in the clock after its take strobe, so the untaken copies are never read.
  always_ff @(posedge clk) begin
    bus_data <= record_data;
  end

  assign empty = bus_take == 16'd0;

endmodule
