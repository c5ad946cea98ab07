module rast_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   accepted_count,
  input  logic [2:0]   quads_count,
  input  logic [2:0]   culled_count,
  input  logic         stall,
  input  logic         snapshot_take,
  output logic [127:0] snapshot_data
);

  logic [31:0] accepted;
  logic [31:0] quads;
  logic [31:0] culled;
  logic [31:0] stalls;

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
      quads <= '0;
      culled <= '0;
      stalls <= '0;
    end else begin
      accepted <= accepted + 32'(accepted_count);
      quads <= quads + 32'(quads_count);
      culled <= culled + 32'(culled_count);
      stalls <= stalls + 32'(stall);
    end
  end

  // the snapshot survives a core reset because the ring side may be capturing it
  always_ff @(posedge clk) begin
    if (snapshot_take)
      snapshot_data <= {stalls, culled, quads, accepted};
  end

endmodule
