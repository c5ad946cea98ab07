module rast_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   beat_valid,
  input  logic [255:0] beat_data,
  output logic         beat_freed,

  output logic [3:0]   quad_valid,
  input  logic         quad_ready,
  output logic [255:0] quad_data,

  output logic [2:0]   quads_count,
  output logic         stall,
  output logic         empty
);

  logic [3:0]   port_valid;
  logic [255:0] port_data;
  logic         port_busy;
  logic         port_open;
  logic         transfer;

  logic [3:0]   store_valid [4];
  logic [255:0] store_data [4];
  logic [1:0]   store_head;
  logic [1:0]   store_tail;
  logic [2:0]   store_count;
  logic         store_filled;

  logic         beat_present;
  logic         from_store;
  logic         from_beat;
  logic         push_store;

  // the port is the head of the five beats, so quad_valid and quad_data come straight from flops.
  assign quad_valid = port_valid & {4{rst_n}};
  assign quad_data = port_data;

  assign port_busy = port_valid != 4'b0000;
  assign transfer = port_busy && quad_ready;
  assign port_open = !port_busy || quad_ready;

  assign beat_present = beat_valid != 4'b0000;
  assign store_filled = store_count != 3'd0;
  assign store_tail = store_head + store_count[1:0];
  assign from_store = port_open && store_filled;
  assign from_beat = port_open && !store_filled && beat_present;
  assign push_store = beat_present && !from_beat;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 4'b0000;
    else if (from_store)
      port_valid <= store_valid[store_head];
    else if (from_beat)
      port_valid <= beat_valid;
    else if (port_open)
      port_valid <= 4'b0000;
  end

  always_ff @(posedge clk) begin
    if (from_store)
      port_data <= store_data[store_head];
    else if (from_beat)
      port_data <= beat_data;
  end

  // four beats behind the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_head <= 2'd0;
      store_count <= 3'd0;
    end else begin
      store_head <= store_head + 2'(from_store);
      store_count <= store_count + 3'(push_store) - 3'(from_store);
    end
  end

  always_ff @(posedge clk) begin
    if (push_store) begin
      store_valid[store_tail] <= beat_valid;
      store_data[store_tail] <= beat_data;
    end
  end

  // credit to the merge, events to the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_freed <= 1'b0;
      quads_count <= 3'd0;
      stall <= 1'b0;
    end else begin
      beat_freed <= transfer;
      quads_count <= transfer ? 3'(port_valid[0]) + 3'(port_valid[1]) + 3'(port_valid[2]) + 3'(port_valid[3]) : 3'd0;
      stall <= port_busy && !quad_ready;
    end
  end

  assign empty = !port_busy && !store_filled;

endmodule
