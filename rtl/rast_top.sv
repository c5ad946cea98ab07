module rast_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   prim_valid,
  output logic         prim_ready,
  input  logic [511:0] prim_data,

  output logic [3:0]   quad_valid,
  input  logic         quad_ready,
  output logic [255:0] quad_data,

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

  input  logic         scan_en,
  input  logic         test_mode,
  // the core and ring chains are stitched at scan insertion, so scan_in[20:16] has no reader yet
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out
);

  logic          core_rst_n;
  logic          ring_core_rst_n;

  logic          commit_hold;
  logic          commit_load;
  logic [13:0]   cfg_scissor_x_min;
  logic [13:0]   cfg_scissor_x_max;
  logic [13:0]   cfg_scissor_y_min;
  logic [13:0]   cfg_scissor_y_max;
  logic [7:0]    cfg_lane_enable;
  logic          snapshot_take;
  logic [127:0]  snapshot_data;

  logic [1:0]    record_valid;
  logic [511:0]  record_data;
  logic [1:0]    record_take;
  logic [511:0]  bus_data;
  logic [15:0]   bus_take;
  logic [7:0]    bus_credit;
  logic [1:0]    dispatched_count;

  logic [31:0]   head_valid;
  logic [31:0]   head_end;
  logic [31:0]   head_null;
  logic [2047:0] head_data;
  logic [39:0]   head_pop;
  logic [7:0]    lane_contract_error;
  logic [15:0]   lane_scan_out;

  logic [3:0]    beat_valid;
  logic [255:0]  beat_data;
  logic          beat_freed;

  logic [1:0]    accepted_count;
  logic [2:0]    quads_count;
  logic [2:0]    culled_count;
  logic          stall;

  logic          input_empty;
  logic          dispatch_empty;
  logic          merge_empty;
  logic          output_empty;
  logic          block_empty;
  logic          contract_error;

  // reset synchronisers
  rast_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rast_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // west port and input buffer
  rast_input u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .commit_hold    (commit_hold),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_take    (record_take),
    .accepted_count (accepted_count),
    .empty          (input_empty)
  );

  // lane assignment and bus register
  rast_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .commit_load      (commit_load),
    .lane_enable      (cfg_lane_enable),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_take      (record_take),
    .bus_data         (bus_data),
    .bus_take         (bus_take),
    .bus_credit       (bus_credit),
    .dispatched_count (dispatched_count),
    .empty            (dispatch_empty)
  );

  // lane tiles
  rast_lane u_lane0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[1:0]),
    .scan_out           (lane_scan_out[1:0]),
    .bus_data           (bus_data),
    .bus_take           (bus_take[1:0]),
    .bus_credit         (bus_credit[0]),
    .cfg_scissor_x_min  (cfg_scissor_x_min),
    .cfg_scissor_x_max  (cfg_scissor_x_max),
    .cfg_scissor_y_min  (cfg_scissor_y_min),
    .cfg_scissor_y_max  (cfg_scissor_y_max),
    .cfg_lane_enable    (cfg_lane_enable[0]),
    .cfg_contract_error (lane_contract_error[0]),
    .head_valid         (head_valid[3:0]),
    .head_end           (head_end[3:0]),
    .head_null          (head_null[3:0]),
    .head_data          (head_data[255:0]),
    .head_pop           (head_pop[4:0])
  );

  rast_lane u_lane1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:2]),
    .scan_out           (lane_scan_out[3:2]),
    .bus_data           (bus_data),
    .bus_take           (bus_take[3:2]),
    .bus_credit         (bus_credit[1]),
    .cfg_scissor_x_min  (cfg_scissor_x_min),
    .cfg_scissor_x_max  (cfg_scissor_x_max),
    .cfg_scissor_y_min  (cfg_scissor_y_min),
    .cfg_scissor_y_max  (cfg_scissor_y_max),
    .cfg_lane_enable    (cfg_lane_enable[1]),
    .cfg_contract_error (lane_contract_error[1]),
    .head_valid         (head_valid[7:4]),
    .head_end           (head_end[7:4]),
    .head_null          (head_null[7:4]),
    .head_data          (head_data[511:256]),
    .head_pop           (head_pop[9:5])
  );

  rast_lane u_lane2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[5:4]),
    .scan_out           (lane_scan_out[5:4]),
    .bus_data           (bus_data),
    .bus_take           (bus_take[5:4]),
    .bus_credit         (bus_credit[2]),
    .cfg_scissor_x_min  (cfg_scissor_x_min),
    .cfg_scissor_x_max  (cfg_scissor_x_max),
    .cfg_scissor_y_min  (cfg_scissor_y_min),
    .cfg_scissor_y_max  (cfg_scissor_y_max),
    .cfg_lane_enable    (cfg_lane_enable[2]),
    .cfg_contract_error (lane_contract_error[2]),
    .head_valid         (head_valid[11:8]),
    .head_end           (head_end[11:8]),
    .head_null          (head_null[11:8]),
    .head_data          (head_data[767:512]),
    .head_pop           (head_pop[14:10])
  );

  rast_lane u_lane3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:6]),
    .scan_out           (lane_scan_out[7:6]),
    .bus_data           (bus_data),
    .bus_take           (bus_take[7:6]),
    .bus_credit         (bus_credit[3]),
    .cfg_scissor_x_min  (cfg_scissor_x_min),
    .cfg_scissor_x_max  (cfg_scissor_x_max),
    .cfg_scissor_y_min  (cfg_scissor_y_min),
    .cfg_scissor_y_max  (cfg_scissor_y_max),
    .cfg_lane_enable    (cfg_lane_enable[3]),
    .cfg_contract_error (lane_contract_error[3]),
    .head_valid         (head_valid[15:12]),
    .head_end           (head_end[15:12]),
    .head_null          (head_null[15:12]),
    .head_data          (head_data[1023:768]),
    .head_pop           (head_pop[19:15])
  );

  rast_lane u_lane4 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[9:8]),
    .scan_out           (lane_scan_out[9:8]),
    .bus_data           (bus_data),
    .bus_take           (bus_take[9:8]),
    .bus_credit         (bus_credit[4]),
    .cfg_scissor_x_min  (cfg_scissor_x_min),
    .cfg_scissor_x_max  (cfg_scissor_x_max),
    .cfg_scissor_y_min  (cfg_scissor_y_min),
    .cfg_scissor_y_max  (cfg_scissor_y_max),
    .cfg_lane_enable    (cfg_lane_enable[4]),
    .cfg_contract_error (lane_contract_error[4]),
    .head_valid         (head_valid[19:16]),
    .head_end           (head_end[19:16]),
    .head_null          (head_null[19:16]),
    .head_data          (head_data[1279:1024]),
    .head_pop           (head_pop[24:20])
  );

  rast_lane u_lane5 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:10]),
    .scan_out           (lane_scan_out[11:10]),
    .bus_data           (bus_data),
    .bus_take           (bus_take[11:10]),
    .bus_credit         (bus_credit[5]),
    .cfg_scissor_x_min  (cfg_scissor_x_min),
    .cfg_scissor_x_max  (cfg_scissor_x_max),
    .cfg_scissor_y_min  (cfg_scissor_y_min),
    .cfg_scissor_y_max  (cfg_scissor_y_max),
    .cfg_lane_enable    (cfg_lane_enable[5]),
    .cfg_contract_error (lane_contract_error[5]),
    .head_valid         (head_valid[23:20]),
    .head_end           (head_end[23:20]),
    .head_null          (head_null[23:20]),
    .head_data          (head_data[1535:1280]),
    .head_pop           (head_pop[29:25])
  );

  rast_lane u_lane6 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[13:12]),
    .scan_out           (lane_scan_out[13:12]),
    .bus_data           (bus_data),
    .bus_take           (bus_take[13:12]),
    .bus_credit         (bus_credit[6]),
    .cfg_scissor_x_min  (cfg_scissor_x_min),
    .cfg_scissor_x_max  (cfg_scissor_x_max),
    .cfg_scissor_y_min  (cfg_scissor_y_min),
    .cfg_scissor_y_max  (cfg_scissor_y_max),
    .cfg_lane_enable    (cfg_lane_enable[6]),
    .cfg_contract_error (lane_contract_error[6]),
    .head_valid         (head_valid[27:24]),
    .head_end           (head_end[27:24]),
    .head_null          (head_null[27:24]),
    .head_data          (head_data[1791:1536]),
    .head_pop           (head_pop[34:30])
  );

  rast_lane u_lane7 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:14]),
    .scan_out           (lane_scan_out[15:14]),
    .bus_data           (bus_data),
    .bus_take           (bus_take[15:14]),
    .bus_credit         (bus_credit[7]),
    .cfg_scissor_x_min  (cfg_scissor_x_min),
    .cfg_scissor_x_max  (cfg_scissor_x_max),
    .cfg_scissor_y_min  (cfg_scissor_y_min),
    .cfg_scissor_y_max  (cfg_scissor_y_max),
    .cfg_lane_enable    (cfg_lane_enable[7]),
    .cfg_contract_error (lane_contract_error[7]),
    .head_valid         (head_valid[31:28]),
    .head_end           (head_end[31:28]),
    .head_null          (head_null[31:28]),
    .head_data          (head_data[2047:1792]),
    .head_pop           (head_pop[39:35])
  );

  // ordered merge
  rast_merge u_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .commit_load      (commit_load),
    .lane_enable      (cfg_lane_enable),
    .head_valid       (head_valid),
    .head_end         (head_end),
    .head_null        (head_null),
    .head_data        (head_data),
    .head_pop         (head_pop),
    .dispatched_count (dispatched_count),
    .beat_freed       (beat_freed),
    .out_valid        (beat_valid),
    .out_data         (beat_data),
    .culled_count     (culled_count),
    .empty            (merge_empty)
  );

  // east port
  rast_output u_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_freed  (beat_freed),
    .quad_valid  (quad_valid),
    .quad_ready  (quad_ready),
    .quad_data   (quad_data),
    .quads_count (quads_count),
    .stall       (stall),
    .empty       (output_empty)
  );

  // register ring and event counters
  assign block_empty = input_empty & dispatch_empty & merge_empty & output_empty;
  assign contract_error = |lane_contract_error;

  rast_ring u_ring (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_core_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_ack       (ring_in_ack),
    .ring_in_hops      (ring_in_hops),
    .ring_in_reg       (ring_in_reg),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_ack      (ring_out_ack),
    .ring_out_hops     (ring_out_hops),
    .ring_out_reg      (ring_out_reg),
    .ring_out_data     (ring_out_data),
    .block_empty       (block_empty),
    .commit_hold       (commit_hold),
    .commit_load       (commit_load),
    .cfg_scissor_x_min (cfg_scissor_x_min),
    .cfg_scissor_x_max (cfg_scissor_x_max),
    .cfg_scissor_y_min (cfg_scissor_y_min),
    .cfg_scissor_y_max (cfg_scissor_y_max),
    .cfg_lane_enable   (cfg_lane_enable),
    .contract_error    (contract_error),
    .snapshot_take     (snapshot_take),
    .snapshot_data     (snapshot_data)
  );

  rast_counters u_counters (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .accepted_count (accepted_count),
    .quads_count    (quads_count),
    .culled_count   (culled_count),
    .stall          (stall),
    .snapshot_take  (snapshot_take),
    .snapshot_data  (snapshot_data)
  );

  // core and ring chains are tied low until scan insertion
  assign scan_out = {5'd0, lane_scan_out};

endmodule
