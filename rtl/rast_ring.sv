module rast_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_ack,
  input  logic [3:0]   ring_in_hops,
  input  logic [2:0]   ring_in_reg,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_ack,
  output logic [3:0]   ring_out_hops,
  output logic [2:0]   ring_out_reg,
  output logic [31:0]  ring_out_data,

  input  logic         block_empty,
  output logic         commit_hold,
  output logic         commit_load,
  output logic [13:0]  cfg_scissor_x_min,
  output logic [13:0]  cfg_scissor_x_max,
  output logic [13:0]  cfg_scissor_y_min,
  output logic [13:0]  cfg_scissor_y_max,
  output logic [7:0]   cfg_lane_enable,
  input  logic         contract_error,
  output logic         snapshot_take,
  input  logic [127:0] snapshot_data
);

  // ring side
  logic [13:0]  shadow_x_min;
  logic [13:0]  shadow_x_max;
  logic [13:0]  shadow_y_min;
  logic [13:0]  shadow_y_max;
  logic [7:0]   shadow_lane_enable;
  logic         ring_rst_n_prev;
  logic         commit_req;
  logic         snapshot_req;
  logic         commit_ack_ring;
  logic         snapshot_ack_ring;
  logic         commit_ending;
  logic         snapshot_ending;
  logic [1:0]   error_ring;
  logic [127:0] snapshot_copy;

  logic         commit_pending;
  logic         snapshot_pending;
  logic         serve;
  logic         refuse;
  logic         register_write;
  logic         snapshot_capture;
  logic [31:0]  read_data;

  // core side
  logic         commit_req_core;
  logic         snapshot_req_core;
  logic         commit_ack;
  logic         snapshot_ack;
  logic         commit_take;
  logic         status_contract_error;
  logic         status_mask_error;

  // crossings into the core
  // Both are left out of core reset, so each acknowledge can follow its request down during a core reset.
  rast_sync u_commit_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (commit_req),
    .q     (commit_req_core)
  );

  rast_sync u_snapshot_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snapshot_req),
    .q     (snapshot_req_core)
  );

  // crossings into the ring
  rast_sync u_commit_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (commit_ack),
    .q     (commit_ack_ring)
  );

  rast_sync u_snapshot_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_ring)
  );

  rast_sync #(
    .WIDTH (2)
  ) u_error_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({status_mask_error, status_contract_error}),
    .q     (error_ring)
  );

  // station
  // A handshake is pending while its request is high and, after the request drops on the acknowledge, until the
  // synchronized acknowledge reads low once. The core raises each acknowledge once for each request, and the
  // acknowledge falls only after the request, so the acknowledge that ends a request always belongs to it.
  assign commit_pending = commit_req | (commit_ending & commit_ack_ring);
  assign snapshot_pending = snapshot_req | (snapshot_ending & snapshot_ack_ring);
  assign serve = ring_in_valid & ~ring_in_ack & (ring_in_hops == 4'd0);
  assign refuse = ring_in_write & commit_pending & (ring_in_reg <= 3'd2);
  assign register_write = serve & ring_in_write & ~refuse;

  always_comb begin
    case (ring_in_reg)
      3'd0: read_data = {2'b00, shadow_x_max, 2'b00, shadow_x_min};
      3'd1: read_data = {2'b00, shadow_y_max, 2'b00, shadow_y_min};
      3'd2: read_data = {24'd0, shadow_lane_enable};
      3'd3: read_data = {28'd0, error_ring, snapshot_pending, commit_pending};
      3'd4: read_data = snapshot_copy[31:0];
      3'd5: read_data = snapshot_copy[63:32];
      3'd6: read_data = snapshot_copy[95:64];
      3'd7: read_data = snapshot_copy[127:96];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= ring_in_valid;
  end

  // a served or refused packet leaves with hops 15, which is 0 - 1 wrapped
  always_ff @(posedge ring_clk) begin
    ring_out_write <= ring_in_write;
    ring_out_ack <= ring_in_ack | (serve & ~refuse);
    ring_out_hops <= ring_in_ack ? ring_in_hops : ring_in_hops - 4'd1;
    ring_out_reg <= ring_in_reg;
    ring_out_data <= (serve & ~ring_in_write) ? read_data : ring_in_data;
  end

  // shadows
  // The shadows clear from the second cycle of ring reset, after the commit request has gone, because the core
  // may still be loading them in the first. A write taken in that first cycle is cleared in the next.
  always_ff @(posedge ring_clk) begin
    ring_rst_n_prev <= ring_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n && !ring_rst_n_prev) begin
      shadow_x_min <= 14'd0;
      shadow_x_max <= 14'd16383;
      shadow_y_min <= 14'd0;
      shadow_y_max <= 14'd16383;
      shadow_lane_enable <= 8'hff;
    end else if (register_write) begin
      case (ring_in_reg)
        3'd0: begin
          shadow_x_min <= ring_in_data[13:0];
          shadow_x_max <= ring_in_data[29:16];
        end
        3'd1: begin
          shadow_y_min <= ring_in_data[13:0];
          shadow_y_max <= ring_in_data[29:16];
        end
        3'd2: shadow_lane_enable <= ring_in_data[7:0];
        default: ;
      endcase
    end
  end

  // commit and snapshot requests, each with the phase that waits for its acknowledge to fall
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      commit_req <= 1'b0;
    else if (commit_req && commit_ack_ring)
      commit_req <= 1'b0;
    else if (register_write && ring_in_reg == 3'd3 && ring_in_data[0] && !commit_pending)
      commit_req <= 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      commit_ending <= 1'b0;
    else if (commit_req && commit_ack_ring)
      commit_ending <= 1'b1;
    else if (!commit_ack_ring)
      commit_ending <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      snapshot_req <= 1'b0;
    else if (snapshot_req && snapshot_ack_ring)
      snapshot_req <= 1'b0;
    else if (register_write && ring_in_reg == 3'd3 && ring_in_data[1] && !snapshot_pending)
      snapshot_req <= 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      snapshot_ending <= 1'b0;
    else if (snapshot_req && snapshot_ack_ring)
      snapshot_ending <= 1'b1;
    else if (!snapshot_ack_ring)
      snapshot_ending <= 1'b0;
  end

  // snapshot capture, once per handshake
  assign snapshot_capture = snapshot_req & snapshot_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      snapshot_copy <= '0;
    else if (snapshot_capture)
      snapshot_copy <= snapshot_data;
  end

  // commit in the core
  // block_empty must stay low while prim_ready is still high, because the registered ready can take one more
  // beat after commit_hold rises.
  // The acknowledge has no reset: it rises only with a load out of reset and always falls with the request, so
  // a core reset neither ends a handshake nor lets the core acknowledge a request twice.
  assign commit_hold = commit_req_core & ~commit_ack;
  assign commit_take = rst_n & commit_hold & block_empty;

  always_ff @(posedge clk) begin
    commit_ack <= commit_req_core & (commit_ack | commit_take);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_load <= 1'b0;
    else
      commit_load <= commit_take;
  end

  // active configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_scissor_x_min <= 14'd0;
      cfg_scissor_x_max <= 14'd16383;
      cfg_scissor_y_min <= 14'd0;
      cfg_scissor_y_max <= 14'd16383;
      cfg_lane_enable <= 8'hff;
      status_mask_error <= 1'b0;
    end else if (commit_take) begin
      cfg_scissor_x_min <= shadow_x_min;
      cfg_scissor_x_max <= shadow_x_max;
      cfg_scissor_y_min <= shadow_y_min;
      cfg_scissor_y_max <= shadow_y_max;
      if (shadow_lane_enable == 8'd0) begin
        status_mask_error <= 1'b1;
      end else begin
        cfg_lane_enable <= shadow_lane_enable;
        status_mask_error <= 1'b0;
      end
    end
  end

  // a pulse in the commit cycle wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n)
      status_contract_error <= 1'b0;
    else if (contract_error)
      status_contract_error <= 1'b1;
    else if (commit_take)
      status_contract_error <= 1'b0;
  end

  // snapshot in the core
  // The acknowledge has no reset: it only rises out of reset and always falls with the request.
  assign snapshot_take = rst_n & snapshot_req_core & ~snapshot_ack;

  always_ff @(posedge clk) begin
    snapshot_ack <= snapshot_req_core & (snapshot_ack | rst_n);
  end

endmodule
