module rast_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         commit_hold,

  input  logic [1:0]   prim_valid,
  output logic         prim_ready,
  input  logic [511:0] prim_data,

  output logic [1:0]   record_valid,
  output logic [511:0] record_data,
  input  logic [1:0]   record_take,

  output logic [1:0]   accepted_count,
  output logic         empty
);

  logic         ready_q;
  logic [1:0]   accept;
  logic [1:0]   west_valid;
  logic [511:0] west_data;

  logic         write_bank;
  logic [1:0]   write_enable;
  logic [1:0]   write_from_slot0;
  logic [511:0] write_data;
  logic [7:0]   write_row [2];
  logic [7:0]   read_row [2];
  logic [7:0]   bank_count [2];
  logic [1:0]   bank_filled;
  logic [1:0]   bank_has_room;

  logic [1:0]   read_issue;
  logic [1:0]   sram_valid;
  logic [511:0] sram_data;
  logic [1:0]   register_load;
  logic [1:0]   register_valid;
  logic [511:0] register_data;

  // west port
  assign prim_ready = ready_q & rst_n;
  assign accept = prim_valid & {2{prim_ready}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 2'b00;
      accepted_count <= 2'd0;
    end else begin
      west_valid <= accept;
      accepted_count <= {1'b0, accept[0]} + {1'b0, accept[1]};
    end
  end

  always_ff @(posedge clk) begin
    west_data <= prim_data;
  end

  // each bank can take one more record per clock from the west register and from each of the two
  // beats that the port may still accept, so ready needs three free rows in both banks.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_count[bank] = write_row[bank] - read_row[bank];
      bank_has_room[bank] = bank_count[bank] <= 8'd125;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= !commit_hold && bank_has_room == 2'b11;
  end

  // bank steering, record index mod 2
  assign write_enable[0] = write_bank ? west_valid == 2'b11 : west_valid != 2'b00;
  assign write_enable[1] = write_bank ? west_valid != 2'b00 : west_valid == 2'b11;
  assign write_from_slot0[0] = !write_bank && west_valid[0];
  assign write_from_slot0[1] = write_bank && west_valid[0];
  assign write_data[255:0] = write_from_slot0[0] ? west_data[255:0] : west_data[511:256];
  assign write_data[511:256] = write_from_slot0[1] ? west_data[255:0] : west_data[511:256];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      write_row[0] <= 8'd0;
      write_row[1] <= 8'd0;
    end else begin
      write_bank <= write_bank ^ west_valid[0] ^ west_valid[1];
      write_row[0] <= write_row[0] + 8'(write_enable[0]);
      write_row[1] <= write_row[1] + 8'(write_enable[1]);
    end
  end

  // read pipeline per bank: macro output, then read register
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_filled[bank] = write_row[bank] != read_row[bank];
      register_load[bank] = sram_valid[bank] && (!register_valid[bank] || record_take[bank]);
      read_issue[bank] = bank_filled[bank] && (!sram_valid[bank] || register_load[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row[0] <= 8'd0;
      read_row[1] <= 8'd0;
      sram_valid <= 2'b00;
      register_valid <= 2'b00;
    end else begin
      read_row[0] <= read_row[0] + 8'(read_issue[0]);
      read_row[1] <= read_row[1] + 8'(read_issue[1]);
      sram_valid <= read_issue | (sram_valid & ~register_load);
      register_valid <= register_load | (register_valid & ~record_take);
    end
  end

  always_ff @(posedge clk) begin
    if (register_load[0])
      register_data[255:0] <= sram_data[255:0];
    if (register_load[1])
      register_data[511:256] <= sram_data[511:256];
  end

  assign record_valid = register_valid;
  assign record_data = register_data;

  // two banks of four macros
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    for (genvar word = 0; word < 4; word++) begin : gen_word
      rast_sram_2p u_sram (
        .clk           (clk),
        .write_enable  (write_enable[bank]),
        .write_address (write_row[bank][6:0]),
        .write_data    (write_data[256*bank+64*word +: 64]),
        .read_enable   (read_issue[bank]),
        .read_address  (read_row[bank][6:0]),
        .read_data     (sram_data[256*bank+64*word +: 64])
      );
    end
  end

  // nothing buffered and the port closed
  assign empty = !ready_q
              && west_valid == 2'b00
              && bank_filled == 2'b00
              && sram_valid == 2'b00
              && register_valid == 2'b00;

endmodule
