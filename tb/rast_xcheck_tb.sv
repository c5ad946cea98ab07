`timescale 1ns/1ps

module rast_xcheck_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [1:0] prim_valid = 2'b00;
  wire prim_ready;
  reg [511:0] prim_data = 512'd0;
  wire [3:0] quad_valid;
  reg quad_ready = 1'b0;
  wire [255:0] quad_data;
  reg ring_clk = 1'b0;
  reg ring_rst_n = 1'b0;
  reg ring_in_valid = 1'b0;
  reg ring_in_write = 1'b0;
  reg ring_in_ack = 1'b0;
  reg [3:0] ring_in_hops = 4'd0;
  reg [2:0] ring_in_reg = 3'd0;
  reg [31:0] ring_in_data = 32'd0;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire [3:0] ring_out_hops;
  wire [2:0] ring_out_reg;
  wire [31:0] ring_out_data;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [20:0] scan_in = 21'd0;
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

  integer seed = 1;
  integer clocks = 400;
  integer inject_at = -1;
  integer checked = 0;
  integer ring_checked = 0;
  integer errors = 0;
  integer accepted = 0;
  integer quads = 0;
  integer ring_served = 0;
  integer core_edge = 0;
  reg checking = 1'b0;
  reg [15:0] next_id = 16'd0;

  function [23:0] coordinate(input integer pixel, input integer fraction);
    coordinate = pixel * 256 + fraction;
  endfunction

  // small triangle near a random pixel, now and then past the 4x4-quad contract
  function [255:0] make_record(input integer unused);
    integer px;
    integer py;
    integer reach;
    reg [255:0] record;
    begin
      px = {$random(seed)} % 2000;
      py = {$random(seed)} % 2000;
      reach = ({$random(seed)} % 8 == 0) ? 3000 : 2300;
      record = 256'd0;
      record[23:0] = coordinate(px, 0);
      record[47:24] = coordinate(py, 0);
      record[71:48] = coordinate(px, {$random(seed)} % reach);
      record[95:72] = coordinate(py, {$random(seed)} % 300);
      record[119:96] = coordinate(px, {$random(seed)} % 300);
      record[143:120] = coordinate(py, {$random(seed)} % reach);
      record[175:144] = $random(seed);
      record[207:176] = $random(seed);
      record[239:208] = $random(seed);
      record[255:240] = next_id;
      next_id = next_id + 16'd1;
      make_record = record;
    end
  endfunction

  task report(input [8*48-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("XCHECK FAIL %0s at %0d ns", what, $time);
    end
  endtask

  // port checks, every core clock
  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      if (^prim_ready === 1'bx)
        report("prim_ready unknown");
      if (^quad_valid === 1'bx)
        report("quad_valid unknown");
      if (^ring_out_valid === 1'bx)
        report("ring_out_valid unknown");
      if (^scan_out === 1'bx)
        report("scan_out unknown");
      if (quad_valid[0] === 1'b1 && ^quad_data[63:0] === 1'bx)
        report("quad_data slot 0 unknown while valid");
      if (quad_valid[1] === 1'b1 && ^quad_data[127:64] === 1'bx)
        report("quad_data slot 1 unknown while valid");
      if (quad_valid[2] === 1'b1 && ^quad_data[191:128] === 1'bx)
        report("quad_data slot 2 unknown while valid");
      if (quad_valid[3] === 1'b1 && ^quad_data[255:192] === 1'bx)
        report("quad_data slot 3 unknown while valid");
      if (ring_out_valid === 1'b1
          && ^{ring_out_write, ring_out_ack, ring_out_hops, ring_out_reg, ring_out_data} === 1'bx)
        report("ring_out packet unknown while valid");
    end
  end

  // core traffic
  always @(negedge clk) begin
    core_edge = core_edge + 1;
    if (inject_at >= 0 && checking && checked == inject_at) begin
      force ring_out_valid = 1'bz;
      force quad_valid = 4'bxxxx;
    end
    if (inject_at >= 0 && checking && checked == inject_at + 2) begin
      release ring_out_valid;
      release quad_valid;
    end
    if (checking && prim_ready === 1'b1 && prim_valid != 2'b00) begin
      accepted = accepted + (prim_valid == 2'b11 ? 2 : 1);
    end
    if (checking && quad_ready === 1'b1 && quad_valid !== 4'b0000)
      quads = quads + 1;
    quad_ready <= {$random(seed)} % 4 != 0;
    if (checking && {$random(seed)} % 3 != 0) begin
      prim_valid <= 2'b01 + {$random(seed)} % 3;
      prim_data <= {make_record(0), make_record(1)};
    end else begin
      prim_valid <= 2'b00;
      prim_data <= {$random(seed), $random(seed), 448'd0};
    end
  end

  // ring traffic
  task ring_send(input write, input [3:0] hops, input [2:0] index, input [31:0] data);
    begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_write <= write;
      ring_in_ack <= 1'b0;
      ring_in_hops <= hops;
      ring_in_reg <= index;
      ring_in_data <= data;
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data <= $random(seed);
      ring_served = ring_served + 1;
    end
  endtask

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checked = ring_checked + 1;
      if (^{ring_out_valid} === 1'bx)
        report("ring_out_valid unknown at a ring edge");
    end
  end

  initial begin
    integer index;

    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    if ($value$plusargs("clocks=%d", clocks))
      $display("clocks %0d", clocks);
    if ($value$plusargs("inject=%d", inject_at))
      $display("inject unknown outputs after %0d checked clocks", inject_at);

    // both resets together, then the ring side leaves reset first
    repeat (60) @(negedge clk);
    ring_rst_n = 1'b1;
    repeat (30) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("resets released at %0d ns", $time);

    for (index = 0; index < 8; index = index + 1)
      ring_send(1'b0, 4'd0, index[2:0], $random(seed));
    ring_send(1'b1, 4'd0, 3'd0, 32'h0100_0000);
    ring_send(1'b1, 4'd0, 3'd2, 32'h0000_00f0);
    ring_send(1'b1, 4'd3, 3'd1, 32'h1234_5678);
    ring_send(1'b1, 4'd0, 3'd3, 32'h0000_0003);
    for (index = 0; index < 8; index = index + 1)
      ring_send(1'b0, 4'd0, index[2:0], $random(seed));
    ring_send(1'b1, 4'd0, 3'd0, 32'h3fff_0000);
    ring_send(1'b1, 4'd0, 3'd2, 32'h0000_00ff);
    ring_send(1'b1, 4'd0, 3'd3, 32'h0000_0003);

    while (checked < clocks)
      @(negedge clk);

    // second core reset in traffic
    rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (clocks / 4) @(negedge clk);

    $display("checked %0d clocks and %0d ring clocks, %0d records and %0d beats moved, %0d ring packets sent",
             checked, ring_checked, accepted, quads, ring_served);
    if (errors == 0 && accepted > 0 && quads > 0)
      $display("XCHECK PASS");
    else if (errors == 0)
      $display("XCHECK FAIL no traffic moved");
    else
      $display("XCHECK FAIL %0d unknown outputs", errors);
    $finish;
  end

endmodule
