module rast_quad_queue #(
  parameter int QUADS = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   block_valid,
  input  logic                   block_last,
  input  logic [QUADS:0]         block_count,
  input  logic [8:0]             block_id,
  input  logic [12:0]            block_x,
  input  logic [12:0]            block_y,
  input  logic [QUADS-1:0][3:0]  block_mask,
  input  logic [QUADS-1:0][23:0] block_depth,
  output logic                   block_ready,
  output logic [3:0]             head_valid,
  output logic [3:0]             head_end,
  output logic [3:0]             head_null,
  output logic [255:0]           head_data,
  input  logic [4:0]             head_pop
);

  // holding register
  // a block that cannot enter waits here, so the block test stalls on a register and not on the pop

  logic                   hold_valid;
  logic                   hold_last;
  logic [QUADS:0]         hold_count;
  logic [8:0]             hold_id;
  logic [12:0]            hold_x;
  logic [12:0]            hold_y;
  logic [QUADS-1:0][3:0]  hold_mask;
  logic [QUADS-1:0][23:0] hold_depth;

  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      hold_last <= block_last;
      hold_count <= block_count;
      hold_id <= block_id;
      hold_x <= block_x;
      hold_y <= block_y;
      hold_mask <= block_mask;
      hold_depth <= block_depth;
    end
  end

  assign block_ready = !hold_valid;

  logic                   source_valid;
  logic                   source_last;
  logic [QUADS:0]         source_count;
  logic [8:0]             source_id;
  logic [12:0]            source_x;
  logic [12:0]            source_y;
  logic [QUADS-1:0][3:0]  source_mask;
  logic [QUADS-1:0][23:0] source_depth;

  assign source_valid = hold_valid | block_valid;
  assign source_last = hold_valid ? hold_last : block_last;
  assign source_count = hold_valid ? hold_count : block_count;
  assign source_id = hold_valid ? hold_id : block_id;
  assign source_x = hold_valid ? hold_x : block_x;
  assign source_y = hold_valid ? hold_y : block_y;
  assign source_mask = hold_valid ? hold_mask : block_mask;
  assign source_depth = hold_valid ? hold_depth : block_depth;

  // compaction of non-empty quads into ranks

  logic [QUADS-1:0] filled;
  logic [1:0]       slot [QUADS];
  logic [62:0]      quad_record [QUADS];
  logic [62:0]      ranked [QUADS];

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      filled[q] = |source_mask[q];
      slot[q] = '0;
      for (int lower = 0; lower < q; lower++)
        slot[q] = slot[q] + {1'b0, filled[lower]};
      quad_record[q] = {source_id, source_depth[q], source_mask[q], source_y + 13'(q / 2), source_x + 13'(q % 2)};
    end
    for (int r = 0; r < QUADS; r++) begin
      ranked[r] = '0;
      for (int q = 0; q < QUADS; q++) begin
        if (filled[q] & (slot[q] == 2'(r)))
          ranked[r] = ranked[r] | quad_record[q];
      end
    end
  end

  // queue state
  // flags are kept by distance from the oldest entry, so the heads leave straight from registers,
  // while the data stays in place in a circular buffer and only the pointers move

  localparam int SLOTS = 12;

  logic [7:0]       visible;
  logic [7:0]       ended;
  logic [7:0]       nulled;
  logic [8:0]       occupancy;
  logic [SLOTS-1:0] write_select;
  logic [3:0]       read_pointer;
  logic             held;

  // what the block asks for

  logic           null_token;
  logic [QUADS:0] need;
  logic [QUADS:0] below_need;
  logic           release_held;
  logic [4:0]     room;

  assign null_token = source_last & source_count[0] & !held;
  assign need = null_token ? (QUADS+1)'(2) : source_count;
  assign release_held = held & (!source_count[0] | source_last);

  always_comb begin
    for (int r = 0; r <= QUADS; r++) begin
      below_need[r] = 1'b0;
      for (int n = r + 1; n <= QUADS; n++)
        below_need[r] = below_need[r] | need[n];
    end
    // room[t]: at least t entries free before this clock's pops
    for (int t = 0; t < 5; t++) begin
      room[t] = 1'b0;
      for (int o = 0; o <= 8 - t; o++)
        room[t] = room[t] | occupancy[o];
    end
  end

  // new flags by distance, for the ranks that land there and for the held entry

  // a block may land past distance 7 when this clock's pops make room, so the distances run to 11
  logic [11:0] land;
  logic [11:0] land_visible;
  logic [11:0] land_end;
  logic [7:0]  behind;

  always_comb begin
    for (int d = 0; d < 12; d++) begin
      land[d] = 1'b0;
      land_visible[d] = 1'b0;
      land_end[d] = 1'b0;
      for (int r = 0; r < QUADS; r++) begin
        if ((d >= r) && (d - r <= 8)) begin
          land[d] = land[d] | (occupancy[d-r] & below_need[r]);
          land_visible[d] = land_visible[d] | (occupancy[d-r] & (null_token | source_last | !source_count[r+1]));
          land_end[d] = land_end[d] | (occupancy[d-r] & (null_token | (source_last & source_count[r+1])));
        end
      end
    end
    for (int d = 0; d < 8; d++)
      behind[d] = occupancy[d+1] & release_held;
  end

  // next state for each pop count, chosen by the one-hot pop so that the pop passes two gates

  (* keep *) logic [4:0] push_if;
  logic [11:0] visible_after [5];
  logic [11:0] ended_after [5];
  logic [11:0] nulled_after [5];
  (* keep *) logic [7:0] visible_if [5];
  (* keep *) logic [7:0] ended_if [5];
  (* keep *) logic [7:0] nulled_if [5];
  logic [12:0] occupancy_pushed;
  (* keep *) logic [8:0] occupancy_if [5];
  (* keep *) logic [3:0] read_if [5];

  always_comb begin
    occupancy_pushed = '0;
    for (int n = 0; n <= QUADS; n++)
      occupancy_pushed = occupancy_pushed | ({13{need[n]}} & (13'(occupancy) << n));
    for (int p = 0; p < 5; p++) begin
      push_if[p] = 1'b0;
      for (int n = 0; n <= QUADS; n++)
        push_if[p] = push_if[p] | (need[n] & ((n <= p) || room[(n > p) ? n - p : 0]));
      push_if[p] = push_if[p] & source_valid;
      for (int d = 0; d < 12; d++) begin
        if (push_if[p] & land[d]) begin
          visible_after[p][d] = land_visible[d];
          ended_after[p][d] = land_end[d];
          nulled_after[p][d] = null_token;
        end else if (d < 8) begin
          visible_after[p][d] = visible[d] | (push_if[p] & behind[d]);
          ended_after[p][d] = ended[d] | (push_if[p] & behind[d] & source_count[0]);
          nulled_after[p][d] = nulled[d];
        end else begin
          visible_after[p][d] = 1'b0;
          ended_after[p][d] = 1'b0;
          nulled_after[p][d] = 1'b0;
        end
      end
      visible_if[p] = 8'(visible_after[p] >> p);
      ended_if[p] = 8'(ended_after[p] >> p);
      nulled_if[p] = 8'(nulled_after[p] >> p);
      occupancy_if[p] = 9'((push_if[p] ? occupancy_pushed : 13'(occupancy)) >> p);
      read_if[p] = (read_pointer + 4'(p) >= 4'(SLOTS)) ? read_pointer + 4'(p) - 4'(SLOTS) : read_pointer + 4'(p);
    end
  end

  // write pointer

  logic [SLOTS-1:0] write_advanced;
  (* keep *) logic [SLOTS-1:0] write_if [5];

  always_comb begin
    write_advanced = '0;
    for (int n = 0; n <= QUADS; n++)
      write_advanced = write_advanced | ({SLOTS{need[n]}} & SLOTS'((24'(write_select) << n) | (24'(write_select) >> (SLOTS - n))));
    for (int p = 0; p < 5; p++)
      write_if[p] = push_if[p] ? write_advanced : write_select;
  end

  // pop select

  logic             push;
  logic [7:0]       visible_next;
  logic [7:0]       ended_next;
  logic [7:0]       nulled_next;
  logic [8:0]       occupancy_next;
  logic [3:0]       read_next;
  logic [SLOTS-1:0] write_next;

  always_comb begin
    push = 1'b0;
    visible_next = '0;
    ended_next = '0;
    nulled_next = '0;
    occupancy_next = '0;
    read_next = '0;
    write_next = '0;
    for (int p = 0; p < 5; p++) begin
      if (head_pop[p]) begin
        push = push | push_if[p];
        visible_next = visible_next | visible_if[p];
        ended_next = ended_next | ended_if[p];
        nulled_next = nulled_next | nulled_if[p];
        occupancy_next = occupancy_next | occupancy_if[p];
        read_next = read_next | read_if[p];
        write_next = write_next | write_if[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      held <= 1'b0;
      occupancy <= 9'd1;
      write_select <= SLOTS'(1);
      read_pointer <= 4'd0;
      visible <= 8'd0;
      ended <= 8'd0;
      nulled <= 8'd0;
    end else begin
      hold_valid <= source_valid & !push;
      if (push)
        held <= !source_last & (!source_count[0] | held);
      occupancy <= occupancy_next;
      read_pointer <= read_next;
      write_select <= write_next;
      visible <= visible_next;
      ended <= ended_next;
      nulled <= nulled_next;
    end
  end

  // entry data
  // The data has twelve slots for eight entries. The four slots at the write pointer are then free
  // whatever this clock pops, so a waiting block is written there every clock and the pop reaches
  // only the pointers and flags, never a data enable.

  logic [SLOTS-1:0] fill;
  logic [62:0]      entry_data [SLOTS];

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      fill[e] = 1'b0;
      for (int r = 0; r < QUADS; r++)
        fill[e] = fill[e] | (write_select[(e-r+SLOTS)%SLOTS] & below_need[r]);
    end
  end

  for (genvar e = 0; e < SLOTS; e++) begin : entry
    logic        entry_clk;
    logic [62:0] written;
    logic [62:0] data;

    always_comb begin
      written = '0;
      for (int r = 0; r < QUADS; r++) begin
        if (write_select[(e-r+SLOTS)%SLOTS])
          written = written | ranked[r];
      end
    end

    rast_clock_gate clock_gate (
      .clk       (clk),
      .enable    (source_valid & fill[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data <= written;

    assign entry_data[e] = data;
  end

  // heads: flags live from registers, data registered for the next clock

  // the flags leave from copies of their own that are stored inverted, because the flops have only an
  // inverting output and the port leaves no room for more than its buffer
  logic [3:0] head_valid_inverted;
  logic [3:0] head_end_inverted;
  logic [3:0] head_null_inverted;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_inverted <= '1;
      head_end_inverted <= '1;
      head_null_inverted <= '1;
    end else begin
      head_valid_inverted <= ~visible_next[3:0];
      head_end_inverted <= ~ended_next[3:0];
      head_null_inverted <= ~nulled_next[3:0];
    end
  end

  assign head_valid = ~head_valid_inverted;
  assign head_end = ~head_end_inverted;
  assign head_null = ~head_null_inverted;

  logic [3:0] head_slot [4];

  always_comb begin
    for (int i = 0; i < 4; i++)
      head_slot[i] = (read_pointer + 4'(i) >= 4'(SLOTS)) ? read_pointer + 4'(i) - 4'(SLOTS) : read_pointer + 4'(i);
  end

  // the copy is stored inverted, because the flops have only an inverting output and the port leaves
  // soon after the clock with no room for an inverter
  logic [255:0] head_data_inverted;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      head_data_inverted[64*i +: 64] <= ~{ended[i], entry_data[head_slot[i]]};
  end

  assign head_data = ~head_data_inverted;

endmodule
