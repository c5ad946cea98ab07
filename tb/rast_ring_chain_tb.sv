`timescale 1ns/1ps

module rast_ring_chain_tb;

  typedef struct packed {
    logic valid;
    logic write;
    logic ack;
    logic [3:0] hops;
    logic [2:0] index;
    logic [31:0] data;
  } ring_packet_t;

  localparam logic [31:0] ScissorReset = 32'h3fff_0000;
  localparam logic [31:0] MaskReset = 32'h0000_00ff;

  // box of 4x4 quads at the surface origin, ten quads
  localparam logic [255:0] BoxRecord = {16'h0, 32'h0, 32'h0, 32'h0, 24'd2048, 24'd0, 24'd0, 24'd2048, 24'd0, 24'd0};

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [1:0] prim_valid [2];
  wire prim_ready [2];
  wire [3:0] quad_valid [2];
  wire [255:0] quad_data [2];
  logic quad_ready [2];
  wire [20:0] scan_out [2];

  ring_packet_t ring_in;
  ring_packet_t ring_mid;
  ring_packet_t ring_out;

  rast_top engine0 (
    .clk(clk),
    .rst_n(rst_n),
    .prim_valid(prim_valid[0]),
    .prim_ready(prim_ready[0]),
    .prim_data({256'd0, BoxRecord}),
    .quad_valid(quad_valid[0]),
    .quad_ready(quad_ready[0]),
    .quad_data(quad_data[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in.valid),
    .ring_in_write(ring_in.write),
    .ring_in_ack(ring_in.ack),
    .ring_in_hops(ring_in.hops),
    .ring_in_reg(ring_in.index),
    .ring_in_data(ring_in.data),
    .ring_out_valid(ring_mid.valid),
    .ring_out_write(ring_mid.write),
    .ring_out_ack(ring_mid.ack),
    .ring_out_hops(ring_mid.hops),
    .ring_out_reg(ring_mid.index),
    .ring_out_data(ring_mid.data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(21'd0),
    .scan_out(scan_out[0])
  );

  rast_top engine1 (
    .clk(clk),
    .rst_n(rst_n),
    .prim_valid(prim_valid[1]),
    .prim_ready(prim_ready[1]),
    .prim_data({256'd0, BoxRecord}),
    .quad_valid(quad_valid[1]),
    .quad_ready(quad_ready[1]),
    .quad_data(quad_data[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_mid.valid),
    .ring_in_write(ring_mid.write),
    .ring_in_ack(ring_mid.ack),
    .ring_in_hops(ring_mid.hops),
    .ring_in_reg(ring_mid.index),
    .ring_in_data(ring_mid.data),
    .ring_out_valid(ring_out.valid),
    .ring_out_write(ring_out.write),
    .ring_out_ack(ring_out.ack),
    .ring_out_hops(ring_out.hops),
    .ring_out_reg(ring_out.index),
    .ring_out_data(ring_out.data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(21'd0),
    .scan_out(scan_out[1])
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // expected shadows of each engine, whose scissors always hold the box
  logic [31:0] shadow [2][3];
  int records_left [2];
  int quads_seen [2];
  int transactions = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  function automatic string packet_text(ring_packet_t packet);
    return $sformatf("valid %0d write %0d ack %0d hops %0d reg %0d data %h", packet.valid, packet.write,
                     packet.ack, packet.hops, packet.index, packet.data);
  endfunction

  function automatic ring_packet_t make_packet(logic write, logic [3:0] hops, logic [2:0] index, logic [31:0] data);
    ring_packet_t packet;
    packet.valid = 1'b1;
    packet.write = write;
    packet.ack = 1'b0;
    packet.hops = hops;
    packet.index = index;
    packet.data = data;
    return packet;
  endfunction

  function automatic ring_packet_t passed(ring_packet_t packet);
    ring_packet_t result;
    result = packet;
    if (!packet.ack)
      result.hops = packet.hops - 4'd1;
    return result;
  endfunction

  function automatic ring_packet_t served(ring_packet_t packet, logic [31:0] value, bit refused);
    ring_packet_t result;
    result = packet;
    result.hops = 4'd15;
    result.ack = !refused;
    if (!packet.write)
      result.data = value;
    return result;
  endfunction

  // core side of each engine: boxes offered while records are left, quads counted
  logic ready_seen [2] = '{1'b0, 1'b0};
  logic [3:0] valid_seen [2] = '{4'b0, 4'b0};
  logic taken_seen [2] = '{1'b0, 1'b0};

  always @(negedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (prim_valid[engine] != 2'b00 && ready_seen[engine] === 1'b1)
        records_left[engine]--;
      if (valid_seen[engine] != 4'b0000 && taken_seen[engine])
        quads_seen[engine] += $countones(valid_seen[engine]);
    end
    #0.1;
    for (int engine = 0; engine < 2; engine++)
      prim_valid[engine] = records_left[engine] > 0 ? 2'b01 : 2'b00;
    #0.2;
    for (int engine = 0; engine < 2; engine++) begin
      ready_seen[engine] = prim_ready[engine];
      valid_seen[engine] = quad_valid[engine];
      taken_seen[engine] = quad_ready[engine];
    end
  end

  // one packet through both stations, seen after each
  task automatic transact(input ring_packet_t sent, output ring_packet_t middle, output ring_packet_t last);
    @(negedge ring_clk);
    ring_in = sent;
    @(negedge ring_clk);
    ring_in = '0;
    middle = ring_mid;
    @(negedge ring_clk);
    last = ring_out;
    transactions++;
    if ($isunknown(middle) || $isunknown(last))
      fail({"unknown ring output for ", packet_text(sent)});
  endtask

  task automatic expect_pair(input string what, input ring_packet_t sent, input ring_packet_t middle,
                             input ring_packet_t last);
    ring_packet_t seen_middle;
    ring_packet_t seen_last;
    transact(sent, seen_middle, seen_last);
    if (seen_middle !== middle || seen_last !== last)
      fail({what, ": sent ", packet_text(sent), "; after engine 0 ", packet_text(seen_middle), " (expected ",
            packet_text(middle), "); after engine 1 ", packet_text(seen_last), " (expected ", packet_text(last), ")"});
  endtask

  task automatic read_register(input int engine, input int index, input logic [31:0] value);
    ring_packet_t sent;
    ring_packet_t first;
    sent = make_packet(1'b0, 4'(engine), 3'(index), 32'h5a5a_0000 | 32'(index));
    if (engine == 0) begin
      first = served(sent, value, 1'b0);
      expect_pair($sformatf("read of engine 0 register %0d", index), sent, first, first);
    end else begin
      first = passed(sent);
      expect_pair($sformatf("read of engine 1 register %0d", index), sent, first, served(first, value, 1'b0));
    end
  endtask

  task automatic write_register(input int engine, input int index, input logic [31:0] value, input bit refused);
    ring_packet_t sent;
    ring_packet_t first;
    sent = make_packet(1'b1, 4'(engine), 3'(index), value);
    if (engine == 0) begin
      first = served(sent, 32'd0, refused);
      expect_pair($sformatf("write of engine 0 register %0d", index), sent, first, passed(first));
    end else begin
      first = passed(sent);
      expect_pair($sformatf("write of engine 1 register %0d", index), sent, first, served(first, 32'd0, refused));
    end
    if (!refused && index <= 2)
      shadow[engine][index] = value & (index == 2 ? 32'h0000_00ff : 32'h3fff_3fff);
  endtask

  task automatic check_shadows(input string when);
    for (int engine = 0; engine < 2; engine++)
      for (int index = 0; index < 3; index++)
        read_register(engine, index, shadow[engine][index]);
    $display("chain: shadows of both engines read back %s", when);
  endtask

  task automatic control_value(input int engine, output logic [31:0] value);
    ring_packet_t seen_middle;
    ring_packet_t seen_last;
    transact(make_packet(1'b0, 4'(engine), 3'd3, 32'h0), seen_middle, seen_last);
    value = engine == 0 ? seen_middle.data : seen_last.data;
    if ((engine == 0 ? seen_middle.ack : seen_last.ack) !== 1'b1)
      fail($sformatf("read of engine %0d register 3 not served", engine));
  endtask

  // quad_ready changes in the drive slot, so that the beat count sees it as the engine does
  task automatic set_quad_ready(input int engine, input logic ready);
    @(negedge clk);
    #0.2;
    quad_ready[engine] = ready;
  endtask

  // commit held pending in one engine behind its stalled east port
  task automatic hold_commit(input int engine);
    logic [31:0] value;
    set_quad_ready(engine, 1'b0);
    records_left[engine] = 6;
    repeat (60) @(negedge clk);
    write_register(engine, 3, 32'h1, 1'b0);
    control_value(engine, value);
    if (value[0] !== 1'b1)
      fail($sformatf("engine %0d register 3 reads %h with its east port stalled after a commit", engine, value));
  endtask

  task automatic finish_commit(input int engine);
    logic [31:0] value;
    set_quad_ready(engine, 1'b1);
    for (int polls = 0; polls < 200; polls++) begin
      control_value(engine, value);
      if (value[0] === 1'b0)
        return;
    end
    fail($sformatf("engine %0d commit still pending after its east port was released", engine));
  endtask

  // watchdog
  initial begin
    #400us;
    fail("watchdog: chain run longer than 400 us");
  end

  initial begin
    ring_packet_t sent;
    ring_packet_t first;
    ring_packet_t travelling;
    ring_packet_t seen_middle;
    ring_packet_t seen_last;

    ring_in = '0;
    for (int engine = 0; engine < 2; engine++) begin
      prim_valid[engine] = 2'b00;
      quad_ready[engine] = 1'b1;
      records_left[engine] = 0;
      quads_seen[engine] = 0;
      shadow[engine][0] = ScissorReset;
      shadow[engine][1] = ScissorReset;
      shadow[engine][2] = MaskReset;
    end
    repeat (60) @(negedge clk);
    ring_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);

    // reset values, then own values in each engine
    check_shadows("after reset");
    for (int index = 3; index < 8; index++) begin
      read_register(0, index, 32'd0);
      read_register(1, index, 32'd0);
    end
    write_register(0, 0, 32'h1234_0000, 1'b0);
    write_register(1, 0, 32'h3456_0000, 1'b0);
    write_register(0, 1, 32'h2345_0000, 1'b0);
    write_register(1, 1, 32'h0567_0000, 1'b0);
    write_register(0, 2, 32'h0000_000f, 1'b0);
    write_register(1, 2, 32'h0000_00f0, 1'b0);
    check_shadows("after writes to each");

    // packets for stations further on pass both, and answered packets pass unchanged
    for (int hops = 2; hops < 16; hops++) begin
      sent = make_packet(hops[0], 4'(hops), 3'(hops % 3), 32'hc0de_0000 | 32'(hops));
      expect_pair("packet for a later station", sent, passed(sent), passed(passed(sent)));
    end
    sent = make_packet(1'b1, 4'd0, 3'd0, 32'h0bad_0bad);
    sent.ack = 1'b1;
    expect_pair("answered packet", sent, sent, sent);
    check_shadows("after packets for other stations");

    // A write refused by engine 0 during its commit leaves with hops 15 and ack 0, so engine 1 passes it.
    // A write for engine 1 passes engine 0 and is served there.
    hold_commit(0);
    sent = make_packet(1'b1, 4'd0, 3'd0, 32'h0111_0001);
    first = served(sent, 32'd0, 1'b1);
    expect_pair("write refused by engine 0", sent, first, passed(first));
    write_register(0, 1, 32'h0222_0002, 1'b1);
    write_register(0, 2, 32'h0000_0003, 1'b1);
    write_register(1, 1, 32'h0333_0000, 1'b0);
    write_register(1, 2, 32'h0000_0081, 1'b0);
    read_register(0, 0, shadow[0][0]);
    read_register(1, 0, shadow[1][0]);
    finish_commit(0);
    check_shadows("after the refused writes of engine 0");
    write_register(0, 0, 32'h0444_0000, 1'b0);
    read_register(0, 0, shadow[0][0]);

    // the same with engine 1 committing, and engine 0 serving its own write meanwhile
    hold_commit(1);
    write_register(1, 0, 32'h0555_0005, 1'b1);
    write_register(1, 2, 32'h0000_0011, 1'b1);
    write_register(0, 1, 32'h0666_0000, 1'b0);
    read_register(1, 0, shadow[1][0]);
    finish_commit(1);
    check_shadows("after the refused writes of engine 1");

    // A refused packet looped through both engines seven more times has passed fifteen stations after its own
    // and leaves with hops 0, served by none.
    hold_commit(0);
    sent = make_packet(1'b1, 4'd0, 3'd2, 32'h0000_0044);
    transact(sent, seen_middle, travelling);
    if (seen_middle !== served(sent, 32'd0, 1'b1))
      fail({"write refused by engine 0 before the loop: got ", packet_text(seen_middle)});
    finish_commit(0);
    for (int loop = 0; loop < 7; loop++) begin
      transact(travelling, seen_middle, seen_last);
      if (seen_middle !== passed(travelling) || seen_last !== passed(passed(travelling)))
        fail($sformatf("refused write on loop %0d: sent %s, got %s then %s", loop, packet_text(travelling),
                       packet_text(seen_middle), packet_text(seen_last)));
      travelling = seen_last;
    end
    if (travelling.hops !== 4'd0 || travelling.ack !== 1'b0)
      fail({"refused write after fifteen later stations: ", packet_text(travelling)});
    check_shadows("after a refused write passed fifteen stations");

    // both engines idle again
    for (int engine = 0; engine < 2; engine++) begin
      logic [31:0] value;
      control_value(engine, value);
      if (value !== 32'd0)
        fail($sformatf("engine %0d register 3 reads %h at the end", engine, value));
      if (quads_seen[engine] != 10 * (engine == 0 ? 12 : 6))
        fail($sformatf("engine %0d sent %0d quads, expected %0d", engine, quads_seen[engine],
                       10 * (engine == 0 ? 12 : 6)));
    end
    $display("chain: %0d ring transactions, %0d and %0d quads sent by engines 0 and 1", transactions, quads_seen[0],
             quads_seen[1]);
    $display("BENCH PASS");
    $finish;
  end

endmodule
