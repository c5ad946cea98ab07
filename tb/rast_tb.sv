`timescale 1ns/1ps

module rast_tb;

  localparam int MaxOps = 65536;
  localparam int MaxQuads = 262144;
  localparam int MaxPrims = 65536;
  localparam int RingSlots = 1024;

  localparam logic [7:0] OpEnd = 8'h00;
  localparam logic [7:0] OpPrim = 8'h01;
  localparam logic [7:0] OpConfig = 8'h02;
  localparam logic [7:0] OpDrain = 8'h03;
  localparam logic [7:0] OpIdle = 8'h04;
  localparam logic [7:0] OpExpect = 8'h05;
  localparam logic [7:0] OpMark = 8'h06;

  localparam logic [31:0] ScissorReset = 32'h3fff_0000;
  localparam logic [31:0] MaskReset = 32'h0000_00ff;

  localparam logic [1:0] RingKeep = 2'd0;
  localparam logic [1:0] RingAssert = 2'd1;
  localparam logic [1:0] RingRelease = 2'd2;

  typedef struct packed {
    logic valid;
    logic write;
    logic ack;
    logic [3:0] hops;
    logic [2:0] index;
    logic [31:0] data;
  } ring_packet_t;

  typedef struct packed {
    logic [1:0] reset_action;
    ring_packet_t packet;
    logic [31:0] tag;
  } ring_entry_t;

  typedef struct packed {
    logic idle;
    logic [1:0] valid;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] cycles;
  } west_entry_t;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] prim_valid = 2'b00;
  wire prim_ready;
  logic [511:0] prim_data = '0;
  wire [3:0] quad_valid;
  logic quad_ready = 1'b0;
  wire [255:0] quad_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic ring_in_ack = 1'b0;
  logic [3:0] ring_in_hops = '0;
  logic [2:0] ring_in_reg = '0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire [3:0] ring_out_hops;
  wire [2:0] ring_out_reg;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  rast_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_data(quad_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_hops(ring_in_hops),
    .ring_in_reg(ring_in_reg),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_hops(ring_out_hops),
    .ring_out_reg(ring_out_reg),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring clock phase is chosen to fall between core edges
  initial begin
    #3.37;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // run settings
  string test_name = "";
  // vector files: the test's own, or another test's where a test reuses its vectors under other conditions
  string case_name = "";
  // test_mode high for the whole run: both resets come straight from their pins
  bit bypass_run = 1'b0;
  logic [31:0] west_seed = 32'h1234_5678;
  logic [31:0] east_seed = 32'h9abc_def1;
  logic [31:0] ring_seed = 32'h2468_ace1;
  logic [31:0] plan_seed = 32'h1357_9bdf;
  int quad_ready_mode = 0;
  int quad_ready_percent = 100;
  bit west_random = 1'b0;
  int west_throttle = 0;
  bit buffer_fill = 1'b0;
  longint hold_start = -1;

  // vectors
  logic [287:0] ops [MaxOps];
  logic [63:0] out_words [MaxQuads + 1];
  logic [255:0] prim_record [MaxPrims];
  int prim_quads [MaxPrims];
  int prim_first [MaxPrims + 1];
  int prim_blocks [MaxPrims];
  int prim_block_quads [MaxPrims][4];
  int quad_owner [MaxQuads];
  int op_total = 0;
  int prim_total = 0;
  int quad_total = 0;
  int expect_total = 0;
  int window_first = -1;
  int window_last = -1;
  logic [7:0] window_mask = 8'h00;
  localparam int MaxStretches = 256;
  int stretch_first [MaxStretches];
  int stretch_last [MaxStretches];
  logic [7:0] stretch_mask [MaxStretches];
  int stretch_total = 0;
  int lane_window_first = -1;
  int lane_window_last = -1;

  // per primitive timing
  longint accept_edge [MaxPrims];
  longint first_out_edge [MaxPrims];
  longint last_out_edge [MaxPrims];
  bit idle_accept [MaxPrims];

  // core side state
  longint edge_count = 0;
  bit rst_at0 = 1'b0;
  bit rst_at1 = 1'b0;
  bit core_sync_reset = 1'b1;
  int core_stretch = 0;
  int core_reset_clocks = 16;
  bit monitor_armed = 1'b0;
  west_entry_t west_queue [$];
  bit beat_active = 1'b0;
  logic [1:0] beat_valid = 2'b00;
  int beat_prim [2];
  int idle_left = 0;
  logic [1:0] pvalid_driven = 2'b00;
  logic ready_seen = 1'b0;
  logic qready_driven = 1'b0;
  logic [3:0] qvalid_seen = '0;
  logic [255:0] qdata_seen = '0;
  int next_prim = 0;
  int exp_ptr = 0;
  logic [31:0] accepted_count = 0;
  logic [31:0] quads_sent = 0;
  logic [31:0] culled_count = 0;
  logic [31:0] stall_count = 0;
  longint last_accept_edge = -1000000;
  longint records_total = 0;
  longint transfers_total = 0;
  longint quads_total_sent = 0;
  int void_count = 0;
  int dropped_quads = 0;
  int core_resets = 0;
  bit in_reset = 1'b1;
  bit force_qready_low = 1'b0;
  bit force_qready_high = 1'b0;
  bit commit_guard = 1'b0;
  realtime commit_guard_from = 0.0;
  bit first_access_pending = 1'b0;
  int first_access_expected = 2;
  longint reset_last_active_edge = 0;
  int first_access_worst = 0;
  longint west_waits = 0;
  longint progress = 0;

  // measured windows on the east port
  int east_first = -1;
  int east_last = -1;
  longint east_start_edge = -1;
  longint east_end_edge = -1;
  longint east_start_count = 0;
  longint east_end_count = 0;

  // ring side state
  ring_entry_t ring_queue [$];
  ring_packet_t ring_result [RingSlots];
  bit ring_result_dropped [RingSlots];
  int ring_done_tag = 0;
  int ring_next_tag = 0;
  ring_packet_t ring_prev = '0;
  int ring_prev_tag = 0;
  bit rrst_at0 = 1'b0;
  bit rrst_at1 = 1'b0;
  bit ring_sync_reset = 1'b1;
  int ring_stretch = 0;
  longint ring_edge_count = 0;
  bit ring_armed = 1'b0;
  bit ring_ready = 1'b0;
  bit ring_lock = 1'b0;
  logic [31:0] shadow [3];
  logic [31:0] snapshot_value [4];
  bit snapshot_known = 1'b1;

  // commit sweep state
  localparam int SweepSlots = 64;
  localparam int SweepPoints = 266;
  bit fail_later = 1'b0;
  int failures = 0;
  string fail_where = "";
  bit ready_fell = 1'b0;
  longint ready_fell_edge = 0;
  bit pulse_done = 1'b1;
  ring_packet_t sweep_sent [SweepSlots];
  int sweep_tags [SweepSlots];
  int sweep_owner [SweepSlots];
  int sweep_pushed = 0;
  int sweep_checked = 0;
  bit zero_seen = 1'b1;
  bit fresh = 1'b0;
  int handshake_edge = -1;
  int failures_seen = 0;
  string point_where [SweepPoints];
  bit point_failed [SweepPoints];

  function automatic logic [31:0] next_random(ref logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state = value;
    return value;
  endfunction

  function automatic string quad_text(logic [63:0] quad);
    return $sformatf("qx %0d qy %0d mask %h depth %h id %h end %0d", quad[12:0], quad[25:13], quad[29:26],
                     quad[53:30], quad[62:54], quad[63]);
  endfunction

  function automatic string packet_text(ring_packet_t packet);
    return $sformatf("valid %0d write %0d ack %0d hops %0d reg %0d data %h", packet.valid, packet.write,
                     packet.ack, packet.hops, packet.index, packet.data);
  endfunction

  function automatic logic [31:0] register_mask(int index);
    if (index == 2)
      return 32'h0000_00ff;
    return 32'h3fff_3fff;
  endfunction

  function automatic int owed_quads();
    return prim_first[next_prim] - exp_ptr;
  endfunction

  function automatic string rate_text(longint count, longint cycles);
    longint milli;
    milli = (count * 1000) / cycles;
    return $sformatf("%0d.%03d", milli / 1000, milli % 1000);
  endfunction

  // a sweep counts its failures and goes on to the next point
  task automatic fail(input string reason);
    $display("BENCH FAIL %s%s", fail_where, reason);
    if (fail_later) begin
      failures++;
      return;
    end
    $fatal(1, "%s", reason);
  endtask

  task automatic core_tick();
    @(negedge clk);
    #(period_ns * 0.1);
  endtask

  // blocks walked for a primitive and the quads of each, no blocks when it yields none
  task automatic walk_blocks(input logic [255:0] record, input logic [31:0] scissor_x, input logic [31:0] scissor_y,
                             input int first, input int count, output int blocks, output int quads [4]);
    int low [2];
    int high [2];
    int origin [2];
    int columns [2];
    int vertex;
    int block;

    blocks = 0;
    for (int index = 0; index < 4; index++)
      quads[index] = 0;
    for (int axis = 0; axis < 2; axis++) begin
      for (int k = 0; k < 3; k++) begin
        vertex = int'($signed(record[48 * k + 24 * axis +: 24]));
        if (k == 0 || vertex < low[axis])
          low[axis] = vertex;
        if (k == 0 || vertex > high[axis])
          high[axis] = vertex;
      end
      low[axis] = (low[axis] + 127) >>> 8;
      high[axis] = (high[axis] - 128) >>> 8;
      if ((high[axis] >>> 1) - (low[axis] >>> 1) + 1 > 4)
        return;
      if (low[axis] < int'(axis == 0 ? scissor_x[13:0] : scissor_y[13:0]))
        low[axis] = int'(axis == 0 ? scissor_x[13:0] : scissor_y[13:0]);
      if (high[axis] > int'(axis == 0 ? scissor_x[29:16] : scissor_y[29:16]))
        high[axis] = int'(axis == 0 ? scissor_x[29:16] : scissor_y[29:16]);
      if (low[axis] > high[axis])
        return;
      origin[axis] = low[axis] >>> 1;
      columns[axis] = (high[axis] >>> 1) >= origin[axis] + 2 ? 2 : 1;
    end
    blocks = columns[0] * columns[1];
    for (int quad = first; quad < first + count; quad++) begin
      block = (int'(out_words[quad + 1][25:13]) - origin[1] >= 2 ? columns[0] : 0)
            + (int'(out_words[quad + 1][12:0]) - origin[0] >= 2 ? 1 : 0);
      quads[block]++;
    end
  endtask

  // Clock of the last pop of each primitive of a beat taken into an idle block, with the first block pushed in
  // clock 0. Every lane walks one block a clock and holds back the newest entry of an open primitive. The merge
  // takes four entries a clock in primitive order and moves on in the same clock after an end.
  task automatic ideal_pops(input int first, input int count, output int last [2]);
    int visible_at [2][16];
    int entries [2];
    int next_push;
    int taken [2];
    int current;
    int slots;
    int from_lane;

    for (int member = 0; member < count; member++) begin
      entries[member] = 0;
      taken[member] = 0;
      for (int block = 0; block < prim_blocks[first + member]; block++) begin
        next_push = prim_blocks[first + member] - 1;
        for (int later = prim_blocks[first + member] - 2; later > block; later--)
          if (prim_block_quads[first + member][later] > 0)
            next_push = later;
        for (int entry = 0; entry < prim_block_quads[first + member][block]; entry++) begin
          visible_at[member][entries[member]] =
              (entry == prim_block_quads[first + member][block] - 1 ? next_push : block) + 1;
          entries[member]++;
        end
      end
    end

    current = 0;
    for (int clock = 1; current < count && clock < 64; clock++) begin
      slots = 4;
      while (current < count && slots > 0) begin
        from_lane = 0;
        while (slots > 0 && from_lane < 4 && taken[current] < entries[current]
               && visible_at[current][taken[current]] <= clock) begin
          taken[current]++;
          from_lane++;
          slots--;
        end
        if (taken[current] < entries[current])
          break;
        last[current] = clock;
        current++;
      end
    end
  endtask

  // vectors
  task automatic load_vectors();
    string in_path;
    string out_path;
    int handle;
    int index;
    int quad_index;
    int prim_index;
    logic [7:0] code;
    logic [7:0] lane_mask;
    logic [31:0] scissor_x;
    logic [31:0] scissor_y;
    bit single_lane;
    int run_start;
    int best_length;

    in_path = {"tests/cases/", case_name, ".in.hex"};
    out_path = {"tests/cases/", case_name, ".out.hex"};
    handle = $fopen(in_path, "r");
    if (handle == 0)
      fail({"cannot open ", in_path});
    $fclose(handle);
    handle = $fopen(out_path, "r");
    if (handle == 0)
      fail({"cannot open ", out_path});
    $fclose(handle);

    for (index = 0; index < MaxOps; index++)
      ops[index] = {8'hff, 280'd0};
    for (index = 0; index <= MaxQuads; index++)
      out_words[index] = '0;
    $readmemh(in_path, ops);
    $readmemh(out_path, out_words);

    // primitive table and measured windows
    prim_index = 0;
    quad_index = 0;
    lane_mask = 8'hff;
    scissor_x = ScissorReset;
    scissor_y = ScissorReset;
    single_lane = 1'b0;
    run_start = -1;
    best_length = 0;
    for (index = 0; index < MaxOps; index++) begin
      code = ops[index][287:280];
      if (code == OpEnd)
        break;
      if (code == OpPrim) begin
        if (prim_index >= MaxPrims)
          fail("too many primitives in the vectors");
        prim_record[prim_index] = ops[index][255:0];
        prim_quads[prim_index] = int'(ops[index][279:256]);
        prim_first[prim_index] = quad_index;
        walk_blocks(prim_record[prim_index], scissor_x, scissor_y, quad_index, prim_quads[prim_index],
                    prim_blocks[prim_index], prim_block_quads[prim_index]);
        for (int quad = 0; quad < prim_quads[prim_index]; quad++) begin
          if (quad_index >= MaxQuads)
            fail("too many quads in the vectors");
          quad_owner[quad_index] = prim_index;
          quad_index++;
        end
        if (single_lane && run_start < 0)
          run_start = prim_index;
        prim_index++;
      end else if (code == OpConfig || code == OpDrain || code == OpExpect) begin
        if (run_start >= 0 && stretch_total < MaxStretches) begin
          stretch_first[stretch_total] = run_start;
          stretch_last[stretch_total] = prim_index - 1;
          stretch_mask[stretch_total] = lane_mask;
          stretch_total++;
        end
        if (run_start >= 0 && prim_index - run_start > best_length) begin
          best_length = prim_index - run_start;
          lane_window_first = run_start;
          lane_window_last = prim_index - 1;
        end
        run_start = -1;
        if (code == OpConfig && ops[index][71:64] != 8'h00)
          lane_mask = ops[index][71:64];
        if (code == OpConfig) begin
          scissor_x = ops[index][31:0];
          scissor_y = ops[index][63:32];
        end
        if (code == OpConfig)
          single_lane = $countones(lane_mask) == 1;
        if (code == OpExpect)
          expect_total++;
      end else if (code == OpMark) begin
        if (ops[index][279:256] == 24'd1) begin
          scissor_x = ScissorReset;
          scissor_y = ScissorReset;
        end
        if (ops[index][279:256] == 24'd3) begin
          window_first = prim_index;
          window_mask = lane_mask;
        end
        if (ops[index][279:256] == 24'd4)
          window_last = prim_index - 1;
      end else if (code != OpIdle) begin
        fail($sformatf("unknown op %h at line %0d of %s", code, index, in_path));
      end
    end
    if (index == MaxOps)
      fail({"no END op in ", in_path});
    if (run_start >= 0 && stretch_total < MaxStretches) begin
      stretch_first[stretch_total] = run_start;
      stretch_last[stretch_total] = prim_index - 1;
      stretch_mask[stretch_total] = lane_mask;
      stretch_total++;
    end
    if (run_start >= 0 && prim_index - run_start > best_length) begin
      lane_window_first = run_start;
      lane_window_last = prim_index - 1;
    end
    op_total = index;
    prim_total = prim_index;
    quad_total = quad_index;
    prim_first[prim_total] = quad_total;
    if (out_words[0] != 64'(quad_total))
      fail($sformatf("%s holds %0d quads, the PRIM ops promise %0d", out_path, out_words[0], quad_total));

    // east window ends on primitives that leave quads
    if (window_first >= 0 && window_last >= window_first) begin
      for (index = window_first; index <= window_last; index++)
        if (prim_quads[index] > 0) begin
          east_first = index;
          break;
        end
      for (index = window_last; index >= window_first; index--)
        if (prim_quads[index] > 0) begin
          east_last = index;
          break;
        end
    end
    $display("vectors: %0d ops, %0d primitives, %0d quads", op_total, prim_total, quad_total);
  endtask

  task automatic setup_run();
    int seed;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    seed = 0;
    for (int index = 0; index < test_name.len(); index++)
      seed = seed * 31 + int'(test_name[index]);
    void'($value$plusargs("seed=%d", seed));
    west_seed = west_seed ^ seed;
    east_seed = east_seed ^ (seed * 7);
    ring_seed = ring_seed ^ (seed * 13);
    plan_seed = plan_seed ^ (seed * 29);
    if (west_seed == 0)
      west_seed = 1;
    if (east_seed == 0)
      east_seed = 1;
    if (ring_seed == 0)
      ring_seed = 1;
    if (plan_seed == 0)
      plan_seed = 1;

    case_name = test_name;
    case (test_name)
      // The quads vectors with test_mode held high from the first clock (scan_en low): the specification's
      // test_mode bypasses both reset synchronizers and nothing else, so the ports are closed exactly while
      // rst_n is low, and every quad slot must carry the same records as in func.
      "test_mode": begin
        quad_ready_mode = 0;
        case_name = "quads";
        bypass_run = 1'b1;
        test_mode = 1'b1;
      end
      "random": begin
        quad_ready_mode = 1;
        west_random = 1'b1;
      end
      "backpressure": quad_ready_mode = 2;
      "scissor", "contract", "core_reset", "ring": begin
        quad_ready_mode = 3;
        quad_ready_percent = 75;
      end
      "workload": begin
        quad_ready_mode = 0;
        buffer_fill = 1'b1;
      end
      "smoke", "quads", "latency", "masks": quad_ready_mode = 0;
      default: fail({"unknown test ", test_name});
    endcase
    $display("run %s seed %0d", test_name, seed);
  endtask

  // core side, every clock
  initial begin
    forever begin
      @(negedge clk);
      core_cycle();
    end
  end

  task automatic east_edge(bit active);
    int owner;
    int slot_count;
    bit window_end;
    logic [63:0] record;
    logic [63:0] expected;

    if (qready_driven && qvalid_seen != 4'b0000) begin
      if (active)
        fail($sformatf("quad beat transferred at clock %0d while the core reset was active", edge_count));
      slot_count = 0;
      window_end = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        if (!qvalid_seen[slot])
          continue;
        record = qdata_seen[64 * slot +: 64];
        if (exp_ptr >= prim_first[next_prim])
          fail($sformatf("unexpected quad at clock %0d slot %0d: %s (%0d of %0d expected quads sent)",
                         edge_count, slot, quad_text(record), exp_ptr, prim_first[next_prim]));
        expected = out_words[exp_ptr + 1];
        owner = quad_owner[exp_ptr];
        if (record !== expected)
          fail($sformatf("quad %0d (primitive %0d) at clock %0d slot %0d: got %h (%s), expected %h (%s)",
                         exp_ptr, owner, edge_count, slot, record, quad_text(record), expected,
                         quad_text(expected)));
        if (exp_ptr == prim_first[owner])
          first_out_edge[owner] = edge_count;
        if (exp_ptr == prim_first[owner + 1] - 1) begin
          last_out_edge[owner] = edge_count;
          if (owner == east_last)
            window_end = 1'b1;
        end
        if (owner == east_first && exp_ptr == prim_first[owner]) begin
          east_start_edge = edge_count;
          east_start_count = quads_total_sent;
        end
        exp_ptr++;
        slot_count++;
        quads_sent = quads_sent + 1;
      end
      quads_total_sent += longint'(slot_count);
      if (window_end) begin
        east_end_edge = edge_count;
        east_end_count = quads_total_sent;
      end
      transfers_total++;
      progress++;
    end
    if (!qready_driven && qvalid_seen != 4'b0000)
      stall_count = stall_count + 1;
  endtask

  task automatic west_edge(bit active, bit grace);
    int prim_index;

    if (pvalid_driven != 2'b00 && !ready_seen && !active)
      west_waits++;
    if (pvalid_driven == 2'b00 || !ready_seen)
      return;
    if (active)
      fail($sformatf("primitive beat accepted at clock %0d while the core reset was active", edge_count));

    // a beat taken just before the reset acts is lost, so it is offered again
    if (grace) begin
      void_count++;
      return;
    end

    for (int slot = 0; slot < 2; slot++) begin
      if (!pvalid_driven[slot])
        continue;
      prim_index = beat_prim[slot];
      if (prim_index != next_prim)
        fail($sformatf("bench order error: primitive %0d sent, %0d due", prim_index, next_prim));
      accept_edge[prim_index] = edge_count;
      idle_accept[prim_index] = exp_ptr == prim_first[prim_index] && edge_count - last_accept_edge > 32;
      last_accept_edge = edge_count;
      next_prim++;
      accepted_count = accepted_count + 1;
      if (prim_quads[prim_index] == 0)
        culled_count = culled_count + 1;
      records_total++;
    end
    beat_active = 1'b0;
    progress++;

    // prim_ready rises one clock after the release, so a waiting beat transfers at the second edge; a commit
    // pending in the core through the reset loads in the first clock after it and delays that by one clock
    if (first_access_pending) begin
      first_access_pending = 1'b0;
      first_access_worst = int'(edge_count - reset_last_active_edge);
      if (edge_count - reset_last_active_edge != first_access_expected)
        fail($sformatf("record waiting through a core reset taken %0d clocks after the release, expected %0d",
                       edge_count - reset_last_active_edge, first_access_expected));
    end
  endtask

  task automatic drive_west();
    west_entry_t entry;
    logic [511:0] data;
    logic [31:0] draw;

    while (!beat_active && idle_left == 0 && west_queue.size() > 0) begin
      entry = west_queue.pop_front();
      if (entry.idle) begin
        idle_left = int'(entry.cycles);
      end else begin
        beat_active = 1'b1;
        beat_valid = entry.valid;
        beat_prim[0] = int'(entry.first);
        beat_prim[1] = int'(entry.second);
      end
    end

    for (int word = 0; word < 16; word++)
      data[32 * word +: 32] = next_random(west_seed);

    // a waiting single record may move to the other slot, and a waiting beat may be withdrawn for a clock
    draw = next_random(west_seed);
    if (beat_active && west_random && beat_valid != 2'b11 && draw[3:0] == 4'd0)
      beat_valid = ~beat_valid;
    if (beat_active && west_random && draw[9:4] < 6'd6) begin
      pvalid_driven = 2'b00;
    end else if (beat_active) begin
      pvalid_driven = beat_valid;
      for (int slot = 0; slot < 2; slot++)
        if (beat_valid[slot])
          data[256 * slot +: 256] = prim_record[beat_prim[slot]];
    end else begin
      pvalid_driven = 2'b00;
      if (idle_left > 0)
        idle_left--;
    end
    prim_valid = pvalid_driven;
    prim_data = data;
  endtask

  task automatic drive_east();
    logic ready;
    longint phase;
    logic [31:0] draw;

    draw = next_random(east_seed);
    case (quad_ready_mode)
      0: ready = 1'b1;
      1: ready = (draw % 100) < 32'(30 + 20 * ((edge_count / 256) % 4)) && (edge_count < 150 || edge_count >= 650);
      2: begin
        phase = (edge_count / 400) % 5;
        case (phase)
          0: ready = edge_count[0];
          1: ready = (draw % 100) < 25;
          2: ready = (edge_count % 140) >= 120;
          3: ready = (draw % 100) < 90;
          default: ready = (edge_count % 3) != 0;
        endcase
      end
      default: ready = (draw % 100) < 32'(quad_ready_percent);
    endcase
    // after the measured window the east port stops long enough for the input buffer to fill
    if (buffer_fill && hold_start < 0 && east_end_edge >= 0)
      hold_start = edge_count;
    if (hold_start >= 0 && edge_count < hold_start + 400)
      ready = 1'b0;
    if (force_qready_high)
      ready = 1'b1;
    if (force_qready_low || !monitor_armed)
      ready = 1'b0;
    qready_driven = ready;
    quad_ready = ready;
  endtask

  task automatic core_cycle();
    bit active;
    bit grace;
    bit gated;
    logic ready_now;
    logic [3:0] qvalid_now;
    logic [255:0] qdata_now;

    edge_count++;
    rst_at1 = rst_at0;
    rst_at0 = rst_n;

    // The synchronized reset follows rst_n two edges late and, once asserted, stays for at least four clocks.
    // active: the core was in reset through the clock that ended at this edge. gated: it is in reset after it.
    // With test_mode high the reset is rst_n itself, which changes only in the drive slot after this sample.
    if (bypass_run) begin
      active = !rst_at0;
      core_sync_reset = !rst_at0;
      gated = !rst_at0;
      grace = 1'b0;
    end else begin
      active = core_sync_reset;
      if (!rst_at1 && !core_sync_reset)
        core_stretch = 4;
      core_sync_reset = !rst_at1 || core_stretch > 0;
      if (core_stretch > 0)
        core_stretch--;
      gated = core_sync_reset;
      grace = !active && (!rst_at0 || !rst_at1);
    end
    if (edge_count >= 3)
      monitor_armed = 1'b1;

    // transfers at the edge just passed
    if (monitor_armed) begin
      east_edge(active);
      west_edge(active, grace);
      if (active) begin
        if (!in_reset)
          core_resets++;
        in_reset = 1'b1;
        dropped_quads += owed_quads();
        exp_ptr = prim_first[next_prim];
        accepted_count = 0;
        quads_sent = 0;
        culled_count = 0;
        stall_count = 0;
        reset_last_active_edge = edge_count;
      end else begin
        in_reset = 1'b0;
      end
    end

    // outputs after that edge
    ready_now = prim_ready;
    qvalid_now = quad_valid;
    qdata_now = quad_data;
    if (monitor_armed) begin
      if ($isunknown(ready_now) || $isunknown(qvalid_now))
        fail($sformatf("unknown prim_ready or quad_valid at clock %0d", edge_count));
      for (int slot = 0; slot < 4; slot++)
        if (qvalid_now[slot] && $isunknown(qdata_now[64 * slot +: 64]))
          fail($sformatf("unknown quad_data in valid slot %0d at clock %0d", slot, edge_count));
      if (gated && ready_now)
        fail($sformatf("prim_ready high at clock %0d while the core reset was active", edge_count));
      if (gated && qvalid_now != 4'b0000)
        fail($sformatf("quad_valid high at clock %0d while the core reset was active", edge_count));
      if (!gated && qvalid_seen != 4'b0000 && !qready_driven) begin
        if (qvalid_now != qvalid_seen)
          fail($sformatf("quad_valid changed from %b to %b under back-pressure at clock %0d", qvalid_seen,
                         qvalid_now, edge_count));
        for (int slot = 0; slot < 4; slot++)
          if (qvalid_seen[slot] && qdata_now[64 * slot +: 64] != qdata_seen[64 * slot +: 64])
            fail($sformatf("quad_data slot %0d changed under back-pressure at clock %0d", slot, edge_count));
      end
      if (commit_guard && $realtime >= commit_guard_from && owed_quads() > 0 && ready_now)
        fail($sformatf("prim_ready high at clock %0d while a commit waits for %0d quads in flight", edge_count,
                       owed_quads()));
    end

    // inputs for the next edge
    ready_seen = ready_now;
    qvalid_seen = qvalid_now;
    qdata_seen = qdata_now;
    drive_west();
    drive_east();

    // registered outputs must not follow the inputs just driven
    #(period_ns * 0.2);
    if (monitor_armed) begin
      if (prim_ready !== ready_now)
        fail($sformatf("prim_ready changed between clock edges at clock %0d", edge_count));
      if (quad_valid !== qvalid_now)
        fail($sformatf("quad_valid changed between clock edges at clock %0d", edge_count));
      for (int slot = 0; slot < 4; slot++)
        if (qvalid_now[slot] && quad_data[64 * slot +: 64] !== qdata_now[64 * slot +: 64])
          fail($sformatf("quad_data slot %0d changed between clock edges at clock %0d", slot, edge_count));
    end
  endtask

  // ring side, every ring clock
  initial begin
    forever begin
      @(negedge ring_clk);
      ring_cycle();
    end
  end

  task automatic check_ring_packet(ring_packet_t sent, ring_packet_t seen);
    ring_packet_t expected;

    if (sent.ack) begin
      if (seen !== sent)
        fail({"ring packet with ack changed: sent ", packet_text(sent), ", got ", packet_text(seen)});
    end else if (sent.hops != 4'd0) begin
      expected = sent;
      expected.hops = sent.hops - 4'd1;
      if (seen !== expected)
        fail({"ring packet passing through: sent ", packet_text(sent), ", got ", packet_text(seen)});
    end else begin
      if (seen.write !== sent.write || seen.index !== sent.index || seen.hops !== 4'd15)
        fail({"ring packet served: sent ", packet_text(sent), ", got ", packet_text(seen)});
      if (sent.write && seen.data !== sent.data)
        fail({"ring write served with changed data: sent ", packet_text(sent), ", got ", packet_text(seen)});
      if (!sent.write && seen.ack !== 1'b1)
        fail({"ring read served without ack: sent ", packet_text(sent), ", got ", packet_text(seen)});
      if ($isunknown(seen))
        fail({"unknown ring output: ", packet_text(seen)});
    end
  endtask

  task automatic ring_cycle();
    bit active;
    ring_packet_t seen;
    ring_packet_t next;
    ring_entry_t entry;
    logic [31:0] draw;
    int tag;

    ring_edge_count++;
    rrst_at1 = rrst_at0;
    rrst_at0 = ring_rst_n;

    // the synchronized ring reset is stretched like the core reset, and a packet sampled while it holds is dropped;
    // with test_mode high it is ring_rst_n itself
    if (bypass_run) begin
      active = !rrst_at0;
      ring_sync_reset = !rrst_at0;
    end else begin
      active = ring_sync_reset;
      if (!rrst_at1 && !ring_sync_reset)
        ring_stretch = 4;
      ring_sync_reset = !rrst_at1 || ring_stretch > 0;
      if (ring_stretch > 0)
        ring_stretch--;
    end
    if (ring_edge_count >= 3)
      ring_armed = 1'b1;

    seen = {ring_out_valid, ring_out_write, ring_out_ack, ring_out_hops, ring_out_reg, ring_out_data};
    if (ring_armed) begin
      if ($isunknown(ring_out_valid))
        fail($sformatf("unknown ring_out_valid at ring clock %0d", ring_edge_count));
      if (active) begin
        if (ring_out_valid)
          fail($sformatf("ring_out_valid high at ring clock %0d while the ring reset was active", ring_edge_count));
      end else begin
        if (ring_out_valid !== ring_prev.valid)
          fail($sformatf("ring_out_valid %0d at ring clock %0d after a packet with valid %0d", ring_out_valid,
                         ring_edge_count, ring_prev.valid));
        if (ring_prev.valid)
          check_ring_packet(ring_prev, seen);
      end
      if (ring_prev_tag != 0) begin
        ring_result[ring_prev_tag % RingSlots] = seen;
        ring_result_dropped[ring_prev_tag % RingSlots] = active;
        ring_done_tag = ring_prev_tag;
        progress++;
      end
    end

    // power-on ring reset
    if (ring_edge_count == 6)
      ring_rst_n = 1'b1;
    if (ring_edge_count == 10)
      ring_ready = 1'b1;

    draw = next_random(ring_seed);
    next = {1'b0, draw[8:0], next_random(ring_seed)};
    tag = 0;
    if (ring_ready && ring_queue.size() > 0) begin
      entry = ring_queue.pop_front();
      if (entry.reset_action == RingAssert)
        ring_rst_n = 1'b0;
      if (entry.reset_action == RingRelease)
        ring_rst_n = 1'b1;
      next = entry.packet;
      tag = int'(entry.tag);
    end
    {ring_in_valid, ring_in_write, ring_in_ack, ring_in_hops, ring_in_reg, ring_in_data} = next;
    ring_prev = next;
    ring_prev_tag = tag;
  endtask

  // ring transactions
  function automatic ring_packet_t make_packet(logic write, logic [2:0] index, logic [31:0] data, logic [3:0] hops,
                                               logic ack);
    ring_packet_t packet;
    packet.valid = 1'b1;
    packet.write = write;
    packet.ack = ack;
    packet.hops = hops;
    packet.index = index;
    packet.data = data;
    return packet;
  endfunction

  task automatic ring_push(input ring_packet_t packet, input logic [1:0] action, output int tag);
    ring_entry_t entry;
    ring_next_tag++;
    tag = ring_next_tag;
    entry.reset_action = action;
    entry.packet = packet;
    entry.tag = 32'(tag);
    ring_queue.push_back(entry);
  endtask

  task automatic ring_wait(input int tag, output ring_packet_t result, output bit dropped);
    wait (ring_done_tag >= tag);
    result = ring_result[tag % RingSlots];
    dropped = ring_result_dropped[tag % RingSlots];
  endtask

  task automatic ring_read(input int index, output logic [31:0] value);
    ring_packet_t result;
    bit dropped;
    int tag;

    ring_push(make_packet(1'b0, 3'(index), next_random(ring_seed), 4'd0, 1'b0), RingKeep, tag);
    ring_wait(tag, result, dropped);
    if (dropped)
      fail($sformatf("ring read of register %0d dropped", index));
    value = result.data;
    if (index <= 2 && value !== shadow[index])
      fail($sformatf("ring register %0d reads %h, expected %h", index, value, shadow[index]));
    if (index == 3 && value[31:4] !== 28'd0)
      fail($sformatf("ring register 3 reads %h with unused bits set", value));
    if (index >= 4 && snapshot_known && value !== snapshot_value[index - 4])
      fail($sformatf("ring register %0d reads %h, expected %h", index, value, snapshot_value[index - 4]));
  endtask

  task automatic ring_write(input int index, input logic [31:0] value, input bit expect_ack);
    ring_packet_t result;
    bit dropped;
    int tag;

    ring_push(make_packet(1'b1, 3'(index), value, 4'd0, 1'b0), RingKeep, tag);
    ring_wait(tag, result, dropped);
    if (dropped)
      fail($sformatf("ring write of register %0d dropped", index));
    if (result.ack !== expect_ack)
      fail($sformatf("ring write of %h to register %0d returned ack %0d, expected %0d", value, index, result.ack,
                     expect_ack));
    if (expect_ack && index <= 2)
      shadow[index] = value & register_mask(index);
  endtask

  task automatic ring_check_reset_values();
    logic [31:0] value;

    shadow[0] = ScissorReset;
    shadow[1] = ScissorReset;
    shadow[2] = MaskReset;
    for (int index = 0; index < 4; index++)
      snapshot_value[index] = 32'd0;
    snapshot_known = 1'b1;
    for (int index = 0; index < 8; index++) begin
      ring_read(index, value);
      if (index == 3 && value[1:0] !== 2'b00)
        fail($sformatf("ring register 3 reads %h after a ring reset", value));
    end
  endtask

  // commit and snapshot
  task automatic wait_west_idle();
    while (beat_active || idle_left != 0 || west_queue.size() != 0)
      core_tick();
  endtask

  task automatic drain();
    wait_west_idle();
    while (owed_quads() != 0)
      core_tick();
  endtask

  task automatic poll_control(input int bit_index, input bit fresh, output logic [31:0] value);
    int polls;

    polls = 0;
    ring_read(3, value);
    if (fresh && value[bit_index] !== 1'b1)
      fail($sformatf("ring register 3 reads %h right after setting bit %0d", value, bit_index));
    while (value[bit_index]) begin
      polls++;
      if (polls > 2000)
        fail($sformatf("ring register 3 bit %0d still set after %0d reads", bit_index, polls));
      ring_read(3, value);
      if (value[1 - bit_index] !== 1'b0)
        fail($sformatf("ring register 3 reads %h while only bit %0d was requested", value, bit_index));
    end
  endtask

  task automatic config_commit(input logic [95:0] setting);
    logic [31:0] value;

    for (int index = 0; index < 3; index++)
      ring_write(index, setting[32 * index +: 32], 1'b1);
    for (int index = 0; index < 3; index++)
      ring_read(index, value);
    ring_write(3, 32'h1, 1'b1);
    commit_guard_from = $realtime + 8 * period_ns;
    commit_guard = 1'b1;
    poll_control(0, 1'b1, value);
    commit_guard = 1'b0;
  endtask

  // The read registers keep the last capture until the acknowledge has come back through two ring flops, so
  // counters read in the two ring clocks after the request still show it.
  task automatic take_snapshot(output logic [31:0] values [4]);
    logic [31:0] value;
    ring_packet_t result;
    bit dropped;
    int tags [4];

    ring_push(make_packet(1'b1, 3'd3, 32'h2, 4'd0, 1'b0), RingKeep, tags[0]);
    ring_push(make_packet(1'b0, 3'd4, next_random(ring_seed), 4'd0, 1'b0), RingKeep, tags[1]);
    ring_push(make_packet(1'b0, 3'd5, next_random(ring_seed), 4'd0, 1'b0), RingKeep, tags[2]);
    ring_push(make_packet(1'b0, 3'd3, next_random(ring_seed), 4'd0, 1'b0), RingKeep, tags[3]);
    for (int index = 0; index < 4; index++) begin
      ring_wait(tags[index], result, dropped);
      if (dropped || result.ack !== 1'b1)
        fail({"snapshot request or the reads behind it: got ", packet_text(result)});
      if (index >= 1 && index <= 2 && snapshot_known && result.data !== snapshot_value[index - 1])
        fail($sformatf("ring register %0d reads %h %0d ring clocks after a snapshot request, expected %h",
                       index + 3, result.data, index, snapshot_value[index - 1]));
      if (index == 3 && result.data[1] !== 1'b1)
        fail($sformatf("ring register 3 reads %h right after setting bit 1", result.data));
    end
    poll_control(1, 1'b0, value);
    snapshot_known = 1'b0;
    for (int index = 0; index < 4; index++)
      ring_read(index + 4, values[index]);
    for (int index = 0; index < 4; index++)
      snapshot_value[index] = values[index];
    snapshot_known = 1'b1;
  endtask

  task automatic compare_counters(input string where, input logic [31:0] values [4]);
    if (values[0] !== accepted_count || values[1] !== quads_sent || values[2] !== culled_count ||
        values[3] !== stall_count)
      fail($sformatf("%s: counters read %0d accepted, %0d quads, %0d culled, %0d stalls; expected %0d, %0d, %0d, %0d",
                     where, values[0], values[1], values[2], values[3], accepted_count, quads_sent, culled_count,
                     stall_count));
  endtask

  task automatic settle();
    drain();
    wait (!ring_lock);
    west_throttle = 0;
    drain();
    repeat (40) core_tick();
  endtask

  task automatic expect_counters(input logic [255:0] payload, input bit last_of_run);
    logic [31:0] values [4];
    logic [31:0] value;

    settle();
    if (accepted_count !== payload[31:0] || quads_sent !== payload[63:32] || culled_count !== payload[95:64])
      fail($sformatf("vectors expect %0d accepted, %0d quads, %0d culled; the bench counted %0d, %0d, %0d",
                     payload[31:0], payload[63:32], payload[95:64], accepted_count, quads_sent, culled_count));
    ring_read(3, value);
    if (value !== {28'd0, payload[97], payload[96], 2'b00})
      fail($sformatf("ring register 3 reads %h, expected contract error %0d and mask error %0d", value,
                     payload[96], payload[97]));
    if (last_of_run && test_name == "core_reset")
      snapshot_under_reset();
    else begin
      take_snapshot(values);
      compare_counters("snapshot", values);
    end
    $display("expect: %0d accepted, %0d quads, %0d culled, %0d stalls, status %h at clock %0d", accepted_count,
             quads_sent, culled_count, stall_count, value, edge_count);
  endtask

  // the core reset lands after the snapshot acknowledge and lasts past the ring capture
  task automatic snapshot_under_reset();
    logic [31:0] old_set [4];
    logic [31:0] new_set [4];
    logic [31:0] values [4];
    logic [31:0] value;
    bit whole_old;
    bit whole_new;

    for (int index = 0; index < 4; index++)
      old_set[index] = snapshot_value[index];
    new_set[0] = accepted_count;
    new_set[1] = quads_sent;
    new_set[2] = culled_count;
    new_set[3] = stall_count;
    if (old_set[0] == new_set[0])
      fail("core_reset vectors: the last EXPECT must count other primitives than the one before it");
    ring_write(3, 32'h2, 1'b1);
    core_tick();
    rst_n = 1'b0;
    repeat (40) core_tick();
    rst_n = 1'b1;
    repeat (10) core_tick();
    poll_control(1, 1'b0, value);
    snapshot_known = 1'b0;
    for (int index = 0; index < 4; index++)
      ring_read(index + 4, values[index]);
    whole_old = 1'b1;
    whole_new = 1'b1;
    for (int index = 0; index < 4; index++) begin
      if (values[index] !== old_set[index])
        whole_old = 1'b0;
      if (values[index] !== new_set[index])
        whole_new = 1'b0;
    end
    if (!whole_old && !whole_new)
      fail($sformatf("core reset during a snapshot: read %0d %0d %0d %0d, old set %0d %0d %0d %0d, new set %0d %0d %0d %0d",
                     values[0], values[1], values[2], values[3], old_set[0], old_set[1], old_set[2], old_set[3],
                     new_set[0], new_set[1], new_set[2], new_set[3]));
    for (int index = 0; index < 4; index++)
      snapshot_value[index] = values[index];
    snapshot_known = 1'b1;
    $display("core reset during a snapshot: the ring read the whole %s counter set", whole_new ? "new" : "old");

    // the reset cleared counters and status
    take_snapshot(values);
    compare_counters("snapshot after a core reset", values);
    ring_read(3, value);
    if (value !== 32'd0)
      fail($sformatf("ring register 3 reads %h after a core reset", value));
  endtask

  // register checks of the ring run
  task automatic ring_register_tests();
    logic [31:0] patterns [6];
    logic [31:0] value;
    logic [31:0] values [4];
    ring_packet_t result;
    bit dropped;
    int tags [16];

    ring_check_reset_values();

    // shadows write and read back
    patterns[0] = 32'hffff_ffff;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'h5555_5555;
    patterns[3] = 32'haaaa_aaaa;
    patterns[4] = next_random(ring_seed);
    patterns[5] = next_random(ring_seed);
    for (int pattern = 0; pattern < 6; pattern++) begin
      for (int index = 0; index < 3; index++)
        ring_write(index, patterns[pattern] ^ (32'h0101_0101 * index), 1'b1);
      for (int index = 0; index < 3; index++)
        ring_read(index, value);
    end

    // counters and control ignore these writes
    for (int index = 4; index < 8; index++)
      ring_write(index, next_random(ring_seed) | 32'h1, 1'b1);
    ring_write(3, 32'hffff_fffc, 1'b1);
    for (int index = 3; index < 8; index++) begin
      ring_read(index, value);
      if (index == 3 && value !== 32'd0)
        fail($sformatf("ring register 3 reads %h after writes to bits 2 and up", value));
    end

    // packets for other stations and packets already answered
    for (int hops = 1; hops < 16; hops++)
      ring_push(make_packet(hops[0], 3'(hops % 3), next_random(ring_seed), 4'(hops), 1'b0), RingKeep, tags[hops]);
    ring_push(make_packet(1'b1, 3'd1, 32'h0bad_0bad, 4'd0, 1'b1), RingKeep, tags[0]);
    for (int hops = 0; hops < 16; hops++) begin
      ring_wait(tags[hops], result, dropped);
      if (dropped)
        fail("ring packet dropped outside a ring reset");
    end
    for (int index = 0; index < 3; index++)
      ring_read(index, value);

    // back-to-back reads of every register
    for (int index = 0; index < 8; index++)
      ring_push(make_packet(1'b0, 3'(index), next_random(ring_seed), 4'd0, 1'b0), RingKeep, tags[index]);
    for (int index = 0; index < 8; index++) begin
      ring_wait(tags[index], result, dropped);
      if (index <= 2 && result.data !== shadow[index])
        fail($sformatf("back-to-back read of register %0d gave %h, expected %h", index, result.data, shadow[index]));
      if (index >= 4 && result.data !== snapshot_value[index - 4])
        fail($sformatf("back-to-back read of register %0d gave %h", index, result.data));
    end

    // idle snapshot and commit of the reset configuration
    ring_write(3, 32'h2, 1'b1);
    ring_write(3, 32'h2, 1'b1);
    poll_control(1, 1'b1, value);
    for (int index = 4; index < 8; index++)
      ring_read(index, value);
    ring_write(0, ScissorReset, 1'b1);
    ring_write(1, ScissorReset, 1'b1);
    ring_write(2, MaskReset, 1'b1);
    ring_write(3, 32'h1, 1'b1);
    poll_control(0, 1'b1, value);
    ring_write(3, 32'h3, 1'b1);
    ring_read(3, value);
    if (value !== 32'h3)
      fail($sformatf("ring register 3 reads %h after a write of both bits", value));
    while (value[1:0] != 2'b00)
      ring_read(3, value);
    take_snapshot(values);
    compare_counters("idle snapshot", values);
    $display("ring: registers, reset values and hop counts checked");
  endtask

  // ring resets at MARK 2, first with a commit held pending, then with traffic running
  task automatic ring_reset_sequence();
    logic [31:0] value;
    ring_packet_t result;
    bit dropped;
    int tags [8];
    longint records_before;
    longint transfers_before;

    // commit held pending behind a stalled east port
    force_qready_low = 1'b1;
    repeat (4) core_tick();
    if (owed_quads() == 0)
      fail("ring vectors: no quads in flight at MARK 2");
    ring_write(0, 32'h0007_0000, 1'b1);
    ring_write(1, 32'h0007_0000, 1'b1);
    ring_write(2, 32'h0000_0001, 1'b1);
    ring_write(3, 32'h1, 1'b1);
    commit_guard_from = $realtime + 8 * period_ns;
    commit_guard = 1'b1;
    ring_read(3, value);
    if (value[1:0] !== 2'b01)
      fail($sformatf("ring register 3 reads %h with a commit pending", value));
    ring_write(0, 32'h1234_5678, 1'b0);
    ring_write(1, 32'h0bcd_0123, 1'b0);
    ring_write(2, 32'h0000_0000, 1'b0);
    ring_write(3, 32'h1, 1'b1);
    ring_write(5, 32'hffff_ffff, 1'b1);
    for (int index = 0; index < 4; index++)
      ring_read(index, value);
    if (value[1:0] !== 2'b01)
      fail($sformatf("ring register 3 reads %h with a commit pending", value));
    if (owed_quads() == 0)
      fail("ring run: the block emptied with the east port stalled");
    commit_guard = 1'b0;

    // the ring reset withdraws the commit, and packets sampled in it and at the two edges after it are dropped
    ring_push('0, RingAssert, tags[0]);
    ring_push('0, RingKeep, tags[1]);
    ring_push(make_packet(1'b0, 3'd2, 32'h1111_1111, 4'd0, 1'b0), RingKeep, tags[2]);
    ring_push(make_packet(1'b1, 3'd0, 32'h0001_0001, 4'd0, 1'b0), RingKeep, tags[3]);
    ring_push(make_packet(1'b0, 3'd1, 32'h2222_2222, 4'd3, 1'b0), RingKeep, tags[4]);
    ring_push(make_packet(1'b0, 3'd0, 32'h3333_3333, 4'd0, 1'b0), RingRelease, tags[5]);
    ring_push(make_packet(1'b1, 3'd2, 32'h0000_0003, 4'd0, 1'b0), RingKeep, tags[6]);
    ring_push(make_packet(1'b0, 3'd2, 32'h4444_4444, 4'd0, 1'b0), RingKeep, tags[7]);
    for (int index = 0; index < 8; index++) begin
      ring_wait(tags[index], result, dropped);
      if (index >= 2 && index <= 6 && !dropped)
        fail($sformatf("bench timing: ring packet %0d of the reset sequence was not in the reset window", index));
      if (index == 7) begin
        if (dropped || result !== make_packet(1'b0, 3'd2, MaskReset, 4'd15, 1'b1))
          fail({"first ring packet after the ring reset window: got ", packet_text(result)});
      end
    end
    ring_check_reset_values();

    // the core saw the request drop before the block could empty
    repeat (40) core_tick();
    force_qready_low = 1'b0;
    $display("ring: write during a pending commit refused, ring reset withdrew the commit at clock %0d", edge_count);

    // ring reset alone with traffic running
    records_before = records_total;
    transfers_before = transfers_total;
    ring_push('0, RingAssert, tags[0]);
    ring_push('0, RingKeep, tags[1]);
    ring_push(make_packet(1'b0, 3'd0, 32'h5555_5555, 4'd0, 1'b0), RingKeep, tags[2]);
    ring_push(make_packet(1'b0, 3'd4, 32'h6666_6666, 4'd0, 1'b0), RingKeep, tags[3]);
    ring_push(make_packet(1'b1, 3'd2, 32'h0000_000f, 4'd0, 1'b0), RingKeep, tags[4]);
    ring_push(make_packet(1'b0, 3'd1, 32'h7777_7777, 4'd2, 1'b0), RingRelease, tags[5]);
    ring_push(make_packet(1'b0, 3'd3, 32'h8888_8888, 4'd0, 1'b0), RingKeep, tags[6]);
    ring_push(make_packet(1'b0, 3'd2, 32'h9999_9999, 4'd0, 1'b0), RingKeep, tags[7]);
    for (int index = 0; index < 8; index++) begin
      ring_wait(tags[index], result, dropped);
      if (index >= 2 && index <= 6 && !dropped)
        fail($sformatf("bench timing: ring packet %0d of the reset sequence was not in the reset window", index));
      if (index == 7) begin
        if (dropped || result !== make_packet(1'b0, 3'd2, MaskReset, 4'd15, 1'b1))
          fail({"first ring packet after the ring reset window: got ", packet_text(result)});
      end
    end
    if (records_total == records_before || transfers_total == transfers_before)
      fail("ring run: no traffic on the west or east port during the ring reset");
    $display("ring: reset in traffic, %0d records and %0d beats passed meanwhile", records_total - records_before,
             transfers_total - transfers_before);
    ring_check_reset_values();

    // pulses that one, two and three ring edges sample low, the first with a commit held pending
    for (int low_clocks = 1; low_clocks <= 3; low_clocks++)
      ring_short_reset(low_clocks, low_clocks == 1);
    ring_lock = 1'b0;
  endtask

  // A pulse shorter than four ring clocks still drops the packets sampled at the third to the sixth edge after
  // the fall. The first two packets are served, and the shadows read their reset values afterwards.
  task automatic ring_short_reset(input int low_clocks, input bit with_commit);
    logic [31:0] value;
    ring_packet_t result;
    ring_packet_t refused;
    bit dropped;
    int tags [8];
    logic [31:0] held [3];
    longint records_before;
    longint transfers_before;

    // commit held pending behind a stalled east port, and a write refused by it
    if (with_commit) begin
      force_qready_low = 1'b1;
      repeat (4) core_tick();
      if (owed_quads() == 0)
        fail("ring vectors: no quads in flight for the short ring reset");
      ring_write(0, 32'h0005_0002, 1'b1);
      ring_write(1, 32'h0009_0003, 1'b1);
      ring_write(2, 32'h0000_0002, 1'b1);
      ring_write(3, 32'h1, 1'b1);
      commit_guard_from = $realtime + 8 * period_ns;
      commit_guard = 1'b1;
      ring_push(make_packet(1'b1, 3'd1, 32'h0bad_0001, 4'd0, 1'b0), RingKeep, tags[0]);
      ring_wait(tags[0], refused, dropped);
      if (dropped || refused !== make_packet(1'b1, 3'd1, 32'h0bad_0001, 4'd15, 1'b0))
        fail({"write during a pending commit: got ", packet_text(refused)});
      ring_read(3, value);
      if (value[1:0] !== 2'b01)
        fail($sformatf("ring register 3 reads %h with a commit pending", value));
      commit_guard = 1'b0;
    end

    for (int index = 0; index < 3; index++)
      held[index] = shadow[index];
    records_before = records_total;
    transfers_before = transfers_total;
    ring_push(make_packet(1'b0, 3'd0, 32'h0, 4'd0, 1'b0), RingAssert, tags[0]);
    for (int index = 1; index < 8; index++) begin
      case (index)
        1: ring_push(make_packet(1'b0, 3'd2, 32'h0, 4'd0, 1'b0), RingKeep, tags[index]);
        2: ring_push(make_packet(1'b1, 3'd0, 32'h0002_0001, 4'd0, 1'b0), RingKeep, tags[index]);
        3: ring_push(make_packet(1'b0, 3'd1, 32'h0, 4'd0, 1'b0), RingKeep, tags[index]);
        4: ring_push(make_packet(1'b1, 3'd3, 32'h3, 4'd0, 1'b0), RingKeep, tags[index]);
        5: ring_push(make_packet(1'b0, 3'd2, 32'h0, 4'd2, 1'b0), RingKeep, tags[index]);
        6: ring_push(make_packet(1'b0, 3'd2, 32'h0, 4'd0, 1'b0), RingKeep, tags[index]);
        default: ring_push(make_packet(1'b0, 3'd3, 32'h0, 4'd0, 1'b0), RingKeep, tags[index]);
      endcase
      if (index == low_clocks)
        ring_queue[$].reset_action = RingRelease;
    end
    for (int index = 0; index < 8; index++) begin
      ring_wait(tags[index], result, dropped);
      if (dropped != (index >= 2 && index <= 5))
        fail($sformatf("ring reset low at %0d ring edges: packet %0d after the fall %s, got %s", low_clocks, index,
                       dropped ? "dropped" : "served", packet_text(result)));
      if (index <= 1 && result.data !== held[2 * index])
        fail($sformatf("ring reset low at %0d ring edges: read of register %0d at edge %0d gave %h, expected %h",
                       low_clocks, 2 * index, index + 1, result.data, held[2 * index]));
      if (index == 6 && result.data !== MaskReset)
        fail($sformatf("ring reset low at %0d ring edges: mask reads %h after it", low_clocks, result.data));
      if (index == 7 && result.data[1:0] !== 2'b00)
        fail($sformatf("ring reset low at %0d ring edges: register 3 reads %h after it", low_clocks, result.data));
    end
    ring_check_reset_values();

    // the refused write comes back round as the next station would see it, and must pass without effect
    if (with_commit) begin
      ring_push(refused, RingKeep, tags[0]);
      ring_wait(tags[0], result, dropped);
      refused.hops = 4'd14;
      if (dropped || result !== refused)
        fail({"refused write passing a station: got ", packet_text(result)});
      ring_read(1, value);
      repeat (40) core_tick();
      force_qready_low = 1'b0;
      for (int wait_clocks = 0; wait_clocks < 200 && transfers_total == transfers_before; wait_clocks++)
        core_tick();
      if (transfers_total == transfers_before)
        fail("ring run: the east port stayed idle after the withdrawn commit");
    end else if (records_total == records_before && transfers_total == transfers_before)
      fail($sformatf("ring run: no traffic on the west or east port during the ring reset of %0d edges", low_clocks));
    $display("ring: reset low at %0d ring edges dropped packets 2 to 5 after the fall, %0d records and %0d beats passed",
             low_clocks, records_total - records_before, transfers_total - transfers_before);
  endtask

  // A commit waits behind the stalled east port when the core reset comes, so the core loads it in the first
  // clock after the reset. The shadows hold the reset configuration, which keeps the stream the same.
  task automatic commit_before_reset();
    force_qready_low = 1'b1;
    ring_write(0, ScissorReset, 1'b1);
    ring_write(1, ScissorReset, 1'b1);
    ring_write(2, MaskReset, 1'b1);
    if (owed_quads() == 0)
      fail("core_reset vectors: no quads in flight at the first MARK 1");
    ring_write(3, 32'h1, 1'b1);
    repeat (10) core_tick();
    ring_lock = 1'b1;
    fork
      begin
        logic [31:0] value;

        repeat (4) core_tick();
        force_qready_low = 1'b0;
        poll_control(0, 1'b1, value);
        ring_lock = 1'b0;
        $display("core reset: the commit pending at the reset completed after it at clock %0d", edge_count);
      end
    join_none
  endtask

  // commit under a core reset: x 50 to 500, x 7000 to 9000, lane 2 alone
  localparam logic [31:0] ScissorWest = 32'h01f4_0032;
  localparam logic [31:0] ScissorEast = 32'h2328_1b58;
  localparam logic [31:0] SweepMask = 32'h0000_0004;

  // one pixel's triangle with flat depth, which yields one quad of one pixel
  function automatic logic [255:0] pixel_record(int x, int y, logic [23:0] depth, logic [15:0] ident);
    logic [255:0] record;

    record = '0;
    record[0 +: 24] = 24'(256 * x + 64);
    record[24 +: 24] = 24'(256 * y + 64);
    record[48 +: 24] = 24'(256 * x + 224);
    record[72 +: 24] = 24'(256 * y + 64);
    record[96 +: 24] = 24'(256 * x + 64);
    record[120 +: 24] = 24'(256 * y + 224);
    record[208 +: 32] = {8'd0, depth};
    record[240 +: 16] = ident;
    return record;
  endfunction

  function automatic logic [63:0] pixel_quad(int x, int y, logic [23:0] depth, logic [15:0] ident);
    logic [3:0] mask;

    mask = 4'b0001 << (x % 2 + 2 * (y % 2));
    return {1'b1, ident[8:0], depth, mask, 13'(y / 2), 13'(x / 2)};
  endfunction

  function automatic bit inside_x(int x, logic [31:0] scissor_x);
    return x >= int'(scissor_x[13:0]) && x <= int'(scissor_x[29:16]);
  endfunction

  // a pixel in each scissor, in one beat, the one outside scissor_x first
  task automatic send_pixels(input logic [31:0] scissor_x);
    int xs [2];
    int y;
    logic [23:0] depth;
    west_entry_t entry;

    xs[0] = 300 + prim_total % 2;
    xs[1] = 8000 + prim_total / 2 % 2;
    if (inside_x(xs[0], scissor_x)) begin
      xs[0] = xs[1];
      xs[1] = 300 + prim_total % 2;
    end
    y = 40 + prim_total % 1001;

    entry = '0;
    entry.valid = 2'b11;
    entry.first = 32'(prim_total);
    entry.second = 32'(prim_total + 1);
    for (int k = 0; k < 2; k++) begin
      depth = 24'(next_random(plan_seed));
      prim_record[prim_total] = pixel_record(xs[k], y, depth, 16'(prim_total));
      prim_first[prim_total] = quad_total;
      prim_quads[prim_total] = 0;
      if (inside_x(xs[k], scissor_x)) begin
        prim_quads[prim_total] = 1;
        out_words[quad_total + 1] = pixel_quad(xs[k], y, depth, 16'(prim_total));
        quad_owner[quad_total] = prim_total;
        quad_total++;
      end
      prim_total++;
      prim_first[prim_total] = quad_total;
    end
    west_queue.push_back(entry);
  endtask

  // prim_ready low for a commit, not for the core reset
  initial begin
    forever begin
      @(negedge clk);
      #(period_ns * 0.2);
      if (prim_ready === 1'b0 && !core_sync_reset && edge_count - reset_last_active_edge > 2) begin
        if (!ready_fell)
          ready_fell_edge = edge_count;
        ready_fell = 1'b1;
      end
    end
  end

  // With no core reset during the handshake, the acknowledge crosses into the ring side twice, through two
  // flops each time, and the request drops in between, so bit 0 reads 0 no sooner than the sixth edge after
  // the commit write. Five is checked, on the commit that follows the reset.
  task automatic handshake_end(input int edge_index);
    if (handshake_edge >= 0 && sweep_checked - handshake_edge < 5)
      fail($sformatf("commit pending for only %0d edges, ended at edge %0d", sweep_checked - handshake_edge,
                     edge_index));
    handshake_edge = -1;
  endtask

  // edge 0 commits the shadows, which hold the active scissor, and every edge after it reads register 3 except
  // for the write of the other scissor and its commit. a point starts at a rising ring edge and returns at one
  // with its last read still in flight, so that the next point follows at once and checks that read.
  task automatic commit_under_reset(input int point, input int position, input int low_clocks,
                                    input bit fixed_edges);
    ring_packet_t packet;
    ring_packet_t result;
    logic [31:0] target;
    string order;
    int start;
    int slot;
    int write_at;
    int commit_edge;
    bit mine;
    bit written;
    bit loaded;
    bit probed;
    bit finished;
    longint probe_clock;

    target = shadow[0] == ScissorWest ? ScissorEast : ScissorWest;
    if (fixed_edges)
      order = "write at edges 4 and 5";
    else
      order = "write after bit 0 read 0";
    point_where[point] = $sformatf("commit sweep, rst_n low %0d clocks after the commit edge for %0d clocks, %s: ",
                                   position, low_clocks, order);
    start = sweep_pushed;
    write_at = fixed_edges ? start + 4 : -1;
    commit_edge = -1;
    written = 1'b0;
    loaded = 1'b0;
    probed = 1'b0;
    finished = 1'b0;
    probe_clock = -1;

    // reset pulse, counted from edge 0
    pulse_done = 1'b0;
    fork
      begin
        @(posedge ring_clk);
        repeat (position) core_tick();
        rst_n = 1'b0;
        repeat (low_clocks) core_tick();
        rst_n = 1'b1;
        pulse_done = 1'b1;
      end
    join_none

    while (!finished) begin
      // results in edge order, the first one possibly of the point before
      while (sweep_checked < sweep_pushed && ring_done_tag >= sweep_tags[sweep_checked % SweepSlots]) begin
        slot = sweep_checked % SweepSlots;
        packet = sweep_sent[slot];
        result = ring_result[sweep_tags[slot] % RingSlots];
        mine = sweep_owner[slot] == point;
        fail_where = point_where[sweep_owner[slot]];
        failures_seen = failures;
        if (ring_result_dropped[sweep_tags[slot] % RingSlots])
          fail($sformatf("packet of edge %0d dropped", sweep_checked - start));
        if (packet.write && packet.index == 3'd3) begin
          if (result.ack !== 1'b1)
            fail($sformatf("commit write at edge %0d returned ack %0d", sweep_checked - start, result.ack));
          if (zero_seen) begin
            fresh = 1'b1;
            if (mine && written) begin
              commit_edge = sweep_checked;
              handshake_edge = sweep_checked;
            end
          end
          zero_seen = 1'b0;
        end else if (packet.write) begin
          // an accepted write shows that no commit is pending, as a read of 0 would
          if (result.ack === 1'b1) begin
            handshake_end(sweep_checked - start);
            written = 1'b1;
            zero_seen = 1'b1;
            shadow[0] = target;
          end else if (zero_seen) begin
            fail($sformatf("write of register 0 at edge %0d refused after bit 0 read 0", sweep_checked - start));
          end
        end else begin
          if (result.data[31:1] !== 31'd0)
            fail($sformatf("register 3 reads %h at edge %0d", result.data, sweep_checked - start));
          if (fresh && result.data[0] !== 1'b1)
            fail($sformatf("bit 0 reads 0 at edge %0d, right after a commit write that found none pending",
                           sweep_checked - start));
          else if (zero_seen && result.data[0] !== 1'b0)
            fail($sformatf("bit 0 reads 1 again at edge %0d with no write of 1 since it read 0",
                           sweep_checked - start));
          fresh = 1'b0;
          zero_seen = result.data[0] === 1'b0;
          if (zero_seen)
            handshake_end(sweep_checked - start);
          if (mine && zero_seen && commit_edge >= 0)
            loaded = 1'b1;
          if (mine && zero_seen && !written && write_at < sweep_checked)
            write_at = sweep_pushed;
        end
        if (failures != failures_seen)
          point_failed[sweep_owner[slot]] = 1'b1;
        fail_where = point_where[point];
        sweep_checked++;
      end

      // primitives once the commit holds the west port, and their quads
      failures_seen = failures;
      if (commit_edge >= 0 && !probed && (ready_fell || sweep_pushed > commit_edge + 4)) begin
        if (!ready_fell)
          fail($sformatf("prim_ready stayed high after the commit write at edge %0d", commit_edge - start));
        send_pixels(target);
        probed = 1'b1;
      end
      if (probed && probe_clock < 0 && next_prim == prim_total)
        probe_clock = edge_count;
      if (loaded && probe_clock >= 0 && pulse_done) begin
        if (owed_quads() <= 0) begin
          finished = 1'b1;
        end else if (edge_count - probe_clock > 60) begin
          fail($sformatf("%0d quads missing %0d clocks after the primitives went in", owed_quads(),
                         edge_count - probe_clock));
          finished = 1'b1;
        end
      end
      if (!finished && sweep_pushed - start == 48) begin
        fail_later = 1'b0;
        fail($sformatf("no end after 48 edges (written %0d, commit edge %0d, loaded %0d)", written,
                       commit_edge - start, loaded));
      end
      if (failures != failures_seen)
        point_failed[point] = 1'b1;

      // next packet
      if (!finished) begin
        if (sweep_pushed == start || sweep_pushed == write_at + 1)
          packet = make_packet(1'b1, 3'd3, 32'h1, 4'd0, 1'b0);
        else if (sweep_pushed == write_at)
          packet = make_packet(1'b1, 3'd0, target, 4'd0, 1'b0);
        else
          packet = make_packet(1'b0, 3'd3, next_random(ring_seed), 4'd0, 1'b0);
        slot = sweep_pushed % SweepSlots;
        sweep_sent[slot] = packet;
        sweep_owner[slot] = point;
        ring_push(packet, RingKeep, sweep_tags[slot]);
        sweep_pushed++;

        @(posedge ring_clk);
        if (packet.write && packet.index == 3'd3 && sweep_pushed - 1 > start)
          ready_fell = 1'b0;
      end
    end

    // a failed point leaves the quad stream out of step
    if (point_failed[point]) begin
      repeat (40) core_tick();
      exp_ptr = prim_first[next_prim];
      @(posedge ring_clk);
    end
    fail_where = "";
  endtask

  task automatic commit_reset_sweep();
    ring_packet_t result;
    int point;
    int failed_points;

    config_commit({SweepMask, ScissorReset, ScissorWest});
    send_pixels(ScissorWest);
    drain();

    // even lengths write at fixed edges, odd ones after the read of 0
    fail_later = 1'b1;
    point = 0;
    @(posedge ring_clk);
    for (int position = 4; position <= 22; position++)
      for (int low_clocks = 1; low_clocks <= 14; low_clocks++) begin
        point_failed[point] = 1'b0;
        commit_under_reset(point, position, low_clocks, low_clocks % 2 == 0);
        point++;
      end

    // the last read
    wait (ring_done_tag >= sweep_tags[(sweep_pushed - 1) % SweepSlots]);
    result = ring_result[sweep_tags[(sweep_pushed - 1) % SweepSlots] % RingSlots];
    if (result.data[0] !== 1'b0) begin
      fail_where = point_where[point - 1];
      fail("bit 0 reads 1 again at the last edge");
      point_failed[point - 1] = 1'b1;
      fail_where = "";
    end
    fail_later = 1'b0;

    failed_points = 0;
    for (int index = 0; index < point; index++)
      if (point_failed[index])
        failed_points++;
    if (failed_points > 0)
      fail($sformatf("commit sweep: %0d of %0d points failed", failed_points, point));
    $display("commit sweep: %0d points passed, rst_n low 4 to 22 clocks after the commit edge for 1 to 14 clocks",
             point);
  endtask

  // Commit restart sweep. A write of 1 to bit 0 at ring edge R0 commits the unchanged shadows, which the core loads
  // at once; rst_n falls 2 to 20 clocks after R0, for 1 to 13 clocks. With the east port stalled, one beat brings a
  // primitive out of contract and a primitive with one quad as soon as the reset has released, and bit 0 is written
  // 1 again at one of the ring edges R1 to R9; every other edge reads register 3. Once prim_ready has fallen
  // after that write with the quad's primitive accepted before, bit 0 must read 1 and prim_ready stay low while
  // the quad is owed. The first read of 0 after the fall must show the contract error cleared by the load if the
  // out-of-contract primitive was accepted before prim_ready fell, and set if after. If prim_ready never falls
  // after the write, because it found a commit still pending, bit 0 is written 1 again once it has read 0. A write
  // that follows a read of 0 raises a request, and bit 0 must read 1 for the four edges after it.
  localparam int RestartWrites = 9;
  int restart_tags [$];
  bit restart_writes [$];
  bit restart_expect_one [$];
  bit restart_after_held [$];
  bit restart_ended = 1'b0;
  bit restart_error_expected = 1'b0;
  bit restart_last_zero = 1'b0;
  int restart_edges [$];
  int restart_fresh_until = -1;

  // a triangle 17 pixels wide, a box of more than four quads on the x axis
  function automatic logic [255:0] contract_record(int x, int y, logic [15:0] ident);
    logic [255:0] record;

    record = '0;
    record[0 +: 24] = 24'(256 * x + 64);
    record[24 +: 24] = 24'(256 * y + 64);
    record[48 +: 24] = 24'(256 * (x + 16) + 224);
    record[72 +: 24] = 24'(256 * y + 64);
    record[96 +: 24] = 24'(256 * x + 64);
    record[120 +: 24] = 24'(256 * y + 224);
    record[240 +: 16] = ident;
    return record;
  endfunction

  // one beat: the primitive out of contract, then one pixel inside scissor_x
  task automatic send_contract_pair(input logic [31:0] scissor_x, output int contract_prim);
    int x;
    int y;
    logic [23:0] depth;
    west_entry_t entry;

    x = int'(scissor_x[13:0]) + 2 + prim_total % 2;
    y = 40 + prim_total % 1001;
    entry = '0;
    entry.valid = 2'b11;
    entry.first = 32'(prim_total);
    entry.second = 32'(prim_total + 1);
    contract_prim = prim_total;
    prim_record[prim_total] = contract_record(x, y + 2, 16'(prim_total));
    prim_first[prim_total] = quad_total;
    prim_quads[prim_total] = 0;
    prim_total++;
    prim_first[prim_total] = quad_total;
    depth = 24'(next_random(plan_seed));
    prim_record[prim_total] = pixel_record(x, y, depth, 16'(prim_total));
    prim_quads[prim_total] = 1;
    out_words[quad_total + 1] = pixel_quad(x, y, depth, 16'(prim_total));
    quad_owner[quad_total] = prim_total;
    quad_total++;
    prim_total++;
    prim_first[prim_total] = quad_total;
    west_queue.push_back(entry);
  endtask

  task automatic restart_results();
    ring_packet_t result;

    while (restart_tags.size() > 0 && ring_done_tag >= restart_tags[0]) begin
      result = ring_result[restart_tags[0] % RingSlots];
      if (ring_result_dropped[restart_tags[0] % RingSlots])
        fail("ring packet dropped");
      if (restart_writes[0]) begin
        if (result.ack !== 1'b1)
          fail($sformatf("write of register 3 returned ack %0d", result.ack));
        // after a read of 0 the write raises a request, and each acknowledge edge crosses two ring flops
        if (restart_last_zero)
          restart_fresh_until = restart_edges[0] + 4;
        restart_last_zero = 1'b0;
      end else begin
        if (restart_edges[0] <= restart_fresh_until && result.data[0] !== 1'b1)
          fail($sformatf("bit 0 reads 0 at R%0d, %0d edges after a write of 1 that found no commit pending",
                         restart_edges[0], restart_edges[0] + 4 - restart_fresh_until));
        if (result.data[31:3] !== 29'd0 || result.data[1] !== 1'b0)
          fail($sformatf("register 3 reads %h", result.data));
        if (restart_expect_one[0] && result.data[0] !== 1'b1)
          fail($sformatf("bit 0 reads 0 at clock %0d while prim_ready is held for a commit and a quad is owed",
                         edge_count));
        if (restart_after_held[0] && result.data[0] === 1'b0 && !restart_ended) begin
          restart_ended = 1'b1;
          if (result.data[2] !== restart_error_expected)
            fail($sformatf("bit 0 reads 0 at clock %0d with the contract error at %0d, expected %0d", edge_count,
                           result.data[2], restart_error_expected));
        end
        restart_last_zero = result.data[0] === 1'b0;
      end
      void'(restart_tags.pop_front());
      void'(restart_edges.pop_front());
      void'(restart_writes.pop_front());
      void'(restart_expect_one.pop_front());
      void'(restart_after_held.pop_front());
    end
  endtask

  task automatic commit_restart(input int position, input int low_clocks, input int write_edge_first);
    ring_packet_t packet;
    int tag;
    int edge_index;
    int write_edge;
    int held_edge;
    int writes_done;
    int contract_prim;
    bit sent;
    bit held;
    bit guarded;
    bit write_now;

    fail_where = $sformatf("commit restart, rst_n low %0d clocks after R0 for %0d clocks, second write served at R%0d: ",
                           position, low_clocks, write_edge_first);
    edge_index = 0;
    write_edge = -1;
    contract_prim = -1;
    held_edge = -1;
    writes_done = 0;
    sent = 1'b0;
    held = 1'b0;
    guarded = 1'b0;
    restart_ended = 1'b0;
    restart_fresh_until = -1;
    force_qready_low = 1'b1;

    pulse_done = 1'b0;
    fork
      begin
        repeat (2) @(posedge ring_clk);
        repeat (position) core_tick();
        rst_n = 1'b0;
        repeat (low_clocks) core_tick();
        rst_n = 1'b1;
        pulse_done = 1'b1;
      end
    join_none

    while (!(restart_ended && owed_quads() == 0 && pulse_done)) begin
      restart_results();

      // the beat once the reset has released, and prim_ready held for the request
      if (pulse_done && !sent) begin
        send_contract_pair(shadow[0], contract_prim);
        sent = 1'b1;
      end
      // the commit waits for the quad only if its primitive was accepted before prim_ready fell
      if (write_edge >= 0 && !held && ready_fell) begin
        held = 1'b1;
        held_edge = edge_index;
        restart_error_expected = !(next_prim > contract_prim && accept_edge[contract_prim] < ready_fell_edge);
        guarded = next_prim > contract_prim + 1 && accept_edge[contract_prim + 1] < ready_fell_edge;
        commit_guard_from = $realtime;
        commit_guard = guarded;
      end
      if (held && edge_index >= held_edge + 4)
        force_qready_low = 1'b0;

      // the writes: a packet pushed here is served at ring edge R(edge_index); the second write again once bit 0
      // has read 0 with prim_ready never held for it
      write_now = 1'b0;
      if (edge_index == 0 || edge_index == write_edge_first)
        write_now = 1'b1;
      if (write_edge >= 0 && !held && edge_index > write_edge + 12 && restart_last_zero) begin
        if (writes_done >= 2)
          fail("prim_ready did not fall for a commit written after bit 0 read 0");
        write_now = 1'b1;
      end
      if (edge_index == 60)
        fail($sformatf("no end after 60 ring edges (held %0d, ended %0d, %0d quads owed)", held, restart_ended,
                       owed_quads()));
      if (edge_index == 60)
        break;

      if (write_now)
        packet = make_packet(1'b1, 3'd3, 32'h1, 4'd0, 1'b0);
      else
        packet = make_packet(1'b0, 3'd3, next_random(ring_seed), 4'd0, 1'b0);
      ring_push(packet, RingKeep, tag);
      restart_tags.push_back(tag);
      restart_edges.push_back(edge_index);
      restart_writes.push_back(write_now);
      restart_expect_one.push_back(guarded && owed_quads() > 0);
      restart_after_held.push_back(held);
      @(posedge ring_clk);
      edge_index++;
      if (write_now && edge_index > 1) begin
        write_edge = edge_index;
        writes_done++;
        ready_fell = 1'b0;
      end
    end

    // the reads still in flight
    while (restart_tags.size() > 0) begin
      @(posedge ring_clk);
      restart_results();
    end
    commit_guard = 1'b0;
    force_qready_low = 1'b0;
    if (!held)
      fail("prim_ready never fell for a commit");
    fail_where = "";
  endtask

  task automatic commit_restart_sweep();
    int points;
    int failures_before;
    int failed_points;

    drain();
    fail_later = 1'b1;
    points = 0;
    failed_points = 0;
    @(posedge ring_clk);
    for (int position = 2; position <= 20; position += 2)
      for (int low_clocks = 1; low_clocks <= 13; low_clocks += 3)
        for (int write_edge_first = 1; write_edge_first <= RestartWrites; write_edge_first++) begin
          failures_before = failures;
          commit_restart(position, low_clocks, write_edge_first);
          if (failures != failures_before) begin
            failed_points++;
            // a failed point leaves the quad stream out of step
            force_qready_low = 1'b0;
            repeat (60) core_tick();
            exp_ptr = prim_first[next_prim];
            @(posedge ring_clk);
          end
          points++;
        end
    fail_later = 1'b0;
    if (failed_points > 0)
      fail($sformatf("commit restart sweep: %0d of %0d points failed", failed_points, points));
    $display("commit restart sweep: %0d points passed, rst_n low 2 to 20 clocks after R0 for 1 to 13 clocks, second write at R1 to R%0d",
             points, RestartWrites);
  endtask

  // op list
  task automatic push_idle(int cycles);
    west_entry_t entry;
    entry = '0;
    entry.idle = 1'b1;
    entry.cycles = 32'(cycles);
    west_queue.push_back(entry);
  endtask

  task automatic run_ops();
    int index;
    int prim_cursor;
    int single_count;
    int expect_count;
    int mark_resets;
    logic [7:0] code;
    logic [23:0] argument;
    logic [255:0] payload;
    west_entry_t entry;
    bit pair;
    logic [31:0] draw;

    index = 0;
    prim_cursor = 0;
    single_count = 0;
    expect_count = 0;
    mark_resets = 0;
    while (index < op_total) begin
      code = ops[index][287:280];
      argument = ops[index][279:256];
      payload = ops[index][255:0];
      case (code)
        OpPrim: begin
          pair = ops[index + 1][287:280] == OpPrim && west_throttle == 0;
          draw = next_random(plan_seed);
          if (west_random && draw % 3 == 0)
            pair = 1'b0;
          entry = '0;
          entry.first = 32'(prim_cursor);
          if (pair) begin
            entry.valid = 2'b11;
            entry.second = 32'(prim_cursor + 1);
            prim_cursor += 2;
            index += 2;
          end else begin
            if (west_random ? draw[4] : single_count % 2 == 1)
              entry.valid = 2'b10;
            else
              entry.valid = 2'b01;
            entry.second = 32'(prim_cursor);
            single_count++;
            prim_cursor++;
            index++;
          end
          west_queue.push_back(entry);
          if (west_throttle > 0)
            push_idle(west_throttle);
          if (west_random && draw[10:8] == 3'd0)
            push_idle(1 + int'(draw[14:12]));
        end
        OpConfig: begin
          wait_west_idle();
          wait (!ring_lock);
          west_throttle = 0;
          config_commit(payload[95:0]);
          index++;
        end
        OpDrain: begin
          drain();
          index++;
        end
        OpIdle: begin
          push_idle(int'(argument));
          index++;
        end
        OpExpect: begin
          expect_count++;
          expect_counters(payload, expect_count == expect_total);
          index++;
        end
        OpMark: begin
          if (argument == 24'd1) begin
            wait_west_idle();
            mark_resets++;
            if (mark_resets == 1)
              commit_before_reset();
            // rst_n changes only in the drive slot after a falling clk edge, where the monitor expects it
            core_reset_clocks = payload[7:0] == 8'd0 ? 16 : int'(payload[7:0]);
            core_tick();
            first_access_pending = 1'b1;
            first_access_expected = mark_resets == 1 ? 3 : 2;
            rst_n = 1'b0;
            fork
              begin
                int low_clocks;

                low_clocks = core_reset_clocks;
                repeat (low_clocks) core_tick();
                rst_n = 1'b1;
                $display("core reset: rst_n low at %0d clk edges, released after clock %0d", low_clocks, edge_count);
              end
            join_none
          end
          if (argument == 24'd2) begin
            wait_west_idle();
            wait (!ring_lock);
            ring_lock = 1'b1;
            // the traffic after the mark is spaced out so that it lasts through both ring resets
            west_throttle = int'(10.0 / period_ns);
            fork
              ring_reset_sequence();
            join_none
          end
          index++;
        end
        default: fail($sformatf("unknown op %h", code));
      endcase
    end
  endtask

  task automatic report_figures();
    longint cycles;
    longint count;
    longint worst;
    longint base;
    int walked;
    int members;
    int last [2];

    if (test_name == "workload" || test_name == "quads") begin
      if (window_first < 0 || window_last < window_first || east_start_edge < 0 || east_end_edge < 0)
        fail("no measured window between MARK 3 and MARK 4");
      cycles = accept_edge[window_last] - accept_edge[window_first] + 1;
      count = longint'(window_last - window_first + 1);
      $display("window: %0d records in %0d clocks at the west port (%s per clock), clocks %0d to %0d", count, cycles,
               rate_text(count, cycles), accept_edge[window_first], accept_edge[window_last]);
      if (test_name == "workload") begin
        longint east_cycles;
        longint east_count;

        // the input buffer can hide a slow block from the west port for 256 records, so the east side's
        // figure is taken when the same primitives need clearly more clocks to leave than to enter
        east_cycles = last_out_edge[east_last] - last_out_edge[east_first];
        east_count = longint'(east_last - east_first);
        $display("window: %0d primitives completed in %0d clocks at the east port (%s per clock)", east_count,
                 east_cycles, rate_text(east_count, east_cycles));
        if (east_cycles > cycles + 16) begin
          count = east_count;
          cycles = east_cycles;
        end
        $display("FIGURE prims_per_clock %s", rate_text(count, cycles));
        // requirement: the block sustains two primitives per clock while they average two quads or fewer
        if (count < 2 * cycles)
          fail($sformatf("sustained workload: %s primitives per clock, below the two per clock the block sustains",
                         rate_text(count, cycles)));
        $display("FIGURE window_start_ns %0d", longint'(accept_edge[window_first] * period_ns));
        $display("FIGURE window_end_ns %0d", longint'(accept_edge[window_last] * period_ns) + 1);
      end else begin
        cycles = east_end_edge - east_start_edge + 1;
        count = east_end_count - east_start_count;
        $display("window: %0d quad records in %0d clocks at the east port, clocks %0d to %0d", count, cycles,
                 east_start_edge, east_end_edge);
        $display("FIGURE quads_per_clock %s", rate_text(count, cycles));
        // requirement: four quads per clock while primitives average more than two quads
        if (count < 4 * cycles)
          fail($sformatf("sustained quads: %s quad records per clock, below the four per clock the block sustains",
                         rate_text(count, cycles)));
      end
    end

    if (test_name == "masks") begin
      int first;
      int last;
      logic [7:0] measured_lanes;

      // a window marked in the vectors wins over the longest stretch with one lane enabled
      first = -1;
      last = -1;
      if (window_first >= 0 && window_last >= window_first) begin
        lane_window_first = window_first;
        lane_window_last = window_last;
      end
      if (lane_window_first >= 0)
        for (int index = lane_window_first; index <= lane_window_last; index++)
          if (prim_quads[index] > 0) begin
            if (first < 0)
              first = index;
            last = index;
          end
      if (first < 0 || last - first < 8)
        fail("masks vectors: no stretch of primitives with one lane enabled");
      cycles = last_out_edge[last] - last_out_edge[first];
      count = longint'(last - first);
      $display("one lane: primitives %0d to %0d completed in %0d clocks", first, last, cycles);
      $display("FIGURE single_lane_prims_per_clock %s", rate_text(count, cycles));
      if (count * 100 > cycles * 55)
        fail($sformatf("one lane enabled completed %s primitives per clock, more than two credits allow",
                       rate_text(count, cycles)));
      // two credits over a round trip of four clocks (lanes 0 to 3) or five (lanes 4 to 7) give 0.5 or 0.4
      // primitives per clock; fewer means a credit is lost or held
      if ($countones(window_mask) != 1)
        fail($sformatf("masks vectors: lane mask %02h in the measured window, not one lane", window_mask));
      else if (count * 100 < cycles * ((window_mask & 8'h0f) != 0 ? 50 : 40))
        fail($sformatf("one lane enabled (mask %02h) completed %s primitives per clock, fewer than two credits give",
                       window_mask, rate_text(count, cycles)));

      // the same two bounds on every lane: each stretch with one lane enabled whose primitives are one block
      // each and leave quads, at least 16 long, measured from its fifth primitive so that the commit and the
      // traffic before it have settled
      measured_lanes = 8'h00;
      for (int stretch = 0; stretch < stretch_total; stretch++) begin
        bit one_block;

        first = stretch_first[stretch] + 4;
        last = stretch_last[stretch];
        if (last - first < 12)
          continue;
        one_block = 1'b1;
        for (int index = stretch_first[stretch]; index <= last; index++)
          if (prim_quads[index] == 0 || prim_blocks[index] != 1)
            one_block = 1'b0;
        if (!one_block)
          continue;
        measured_lanes |= stretch_mask[stretch];
        cycles = last_out_edge[last] - last_out_edge[first];
        count = longint'(last - first);
        $display("one lane (mask %02h): primitives %0d to %0d completed in %0d clocks (%s per clock)",
                 stretch_mask[stretch], first, last, cycles, rate_text(count, cycles));
        if (count * 100 > cycles * 55)
          fail($sformatf("one lane enabled (mask %02h) completed %s primitives per clock, more than two credits allow",
                         stretch_mask[stretch], rate_text(count, cycles)));
        if (count * 100 < cycles * ((stretch_mask[stretch] & 8'h0f) != 0 ? 50 : 40))
          fail($sformatf("one lane enabled (mask %02h) completed %s primitives per clock, fewer than two credits give",
                         stretch_mask[stretch], rate_text(count, cycles)));
      end
      if (measured_lanes != 8'hff)
        fail($sformatf("masks vectors: lanes %02h have no stretch of one-block primitives with that lane alone",
                       ~measured_lanes));
    end

    if (test_name == "latency") begin
      worst = -1;
      for (int index = 0; index < prim_total; index++)
        if (prim_quads[index] > 0 && idle_accept[index]) begin
          if (first_out_edge[index] - accept_edge[index] > worst)
            worst = first_out_edge[index] - accept_edge[index];
        end
      if (worst < 0)
        fail("latency vectors: no primitive sent into an idle block");
      $display("FIGURE latency_cycles %0d", worst);
      // requirement: at most 18 cycles from the input handshake to the first quad in an otherwise idle block
      if (worst > 18)
        fail($sformatf("latency: %0d cycles from input handshake to first quad in an idle block, more than 18", worst));

      // Beats taken into an idle block must end as the block walk and the merge allow, counted from the
      // fastest single primitive of one block.
      base = -1;
      for (int index = 0; index < prim_total; index++)
        if (prim_quads[index] > 0 && idle_accept[index] && prim_blocks[index] == 1
            && (index + 1 == prim_total || accept_edge[index + 1] != accept_edge[index]))
          if (base < 0 || last_out_edge[index] - accept_edge[index] < base)
            base = last_out_edge[index] - accept_edge[index];
      if (base < 0)
        fail("latency vectors: no one-block primitive sent alone into an idle block");
      walked = 0;
      for (int index = 0; index < prim_total; index++) begin
        if (!idle_accept[index])
          continue;
        members = (index + 1 < prim_total && accept_edge[index + 1] == accept_edge[index]) ? 2 : 1;
        if (prim_quads[index] == 0 || prim_quads[index + members - 1] == 0)
          continue;
        ideal_pops(index, members, last);
        for (int member = 0; member < members; member++) begin
          if (last_out_edge[index + member] - accept_edge[index] > base + last[member] - 1)
            fail($sformatf("primitive %0d of an idle beat ended %0d clocks after the handshake, the walk allows %0d",
                           index + member, last_out_edge[index + member] - accept_edge[index],
                           base + last[member] - 1));
          walked++;
        end
      end
      $display("latency: %0d primitives of idle beats ended as the walk allows, one block alone after %0d clocks",
               walked, base);
    end
  endtask

  // watchdog
  initial begin
    longint last_progress;
    longint stuck;

    last_progress = -1;
    stuck = 0;
    forever begin
      repeat (1000) @(negedge clk);
      if (progress == last_progress)
        stuck += 1000;
      else
        stuck = 0;
      last_progress = progress;
      // the watchdog ends a sweep too
      if (stuck >= 20000 || edge_count > 2000000)
        fail_later = 1'b0;
      if (stuck >= 20000)
        fail($sformatf("watchdog: nothing moved for %0d clocks at clock %0d (%0d of %0d primitives, %0d of %0d quads)",
                       stuck, edge_count, next_prim, prim_total, exp_ptr, quad_total));
      if (edge_count > 2000000)
        fail("watchdog: run longer than 2000000 clocks");
    end
  end

  // run
  initial begin
    logic [31:0] values [4];

    setup_run();
    load_vectors();
    repeat (40) core_tick();
    rst_n = 1'b1;
    wait (ring_ready);
    repeat (20) core_tick();
    shadow[0] = ScissorReset;
    shadow[1] = ScissorReset;
    shadow[2] = MaskReset;
    for (int index = 0; index < 4; index++)
      snapshot_value[index] = 32'd0;

    if (test_name == "ring")
      ring_register_tests();
    run_ops();

    // the commit under a core reset, swept with quad_ready high
    if (test_name == "core_reset") begin
      settle();
      force_qready_high = 1'b1;
      commit_reset_sweep();
      commit_restart_sweep();
    end

    // every quad out, nothing more after it
    settle();
    take_snapshot(values);
    compare_counters("final snapshot", values);
    force_qready_high = 1'b1;
    repeat (100) core_tick();
    if (next_prim != prim_total || exp_ptr != quad_total)
      fail($sformatf("run ended with %0d of %0d primitives accepted and %0d of %0d quads compared", next_prim,
                     prim_total, exp_ptr, quad_total));
    $display("summary: %0d primitives, %0d quads compared, %0d dropped by %0d core resets, %0d beats offered again",
             prim_total, quad_total - dropped_quads, dropped_quads, core_resets, void_count);
    if (test_name == "core_reset")
      $display("core reset: a record waiting through the reset was taken %0d clocks after the release",
               first_access_worst);
    $display("west: %0d clocks with a beat offered and prim_ready low", west_waits);
    report_figures();
    $display("clocks %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
