module rast_lane_input (
  input  logic         clk,
  input  logic         reset,
  input  logic [511:0] bus_data,
  input  logic [1:0]   bus_take,
  output logic         bus_credit,
  output logic         record_valid,
  output logic [248:0] record,
  input  logic         record_ready
);

  // the head always sits in entry 0, so setup reads a register and not a multiplexer, and free
  // entries load the bus every clock so that only the valid bits wait for the take strobe

  logic [248:0] head;
  logic [248:0] second;
  logic         head_valid;
  logic         second_valid;
  logic         take;
  logic         leave;
  logic [248:0] incoming;
  logic         unused_bus;

  // the id above bit 8 never reaches a quad record
  assign unused_bus = ^{bus_data[511:505], bus_data[255:249]};

  assign take = |bus_take;
  assign incoming = bus_take[1] ? bus_data[504:256] : bus_data[248:0];

  assign record_valid = head_valid;
  assign record = head;
  assign leave = head_valid & record_ready;

  always_ff @(posedge clk) begin
    if (leave | !head_valid)
      head <= second_valid ? second : incoming;
    if (leave | !second_valid)
      second <= incoming;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      bus_credit <= 1'b0;
    end else begin
      if (leave) begin
        head_valid <= second_valid | take;
        second_valid <= second_valid & take;
      end else begin
        head_valid <= head_valid | take;
        second_valid <= second_valid | (head_valid & take);
      end
      bus_credit <= leave;
    end
  end

endmodule
