// The four monitors together hold at most two acks or scans for every frame of the stub slices' result bound,
// since ops with a result reach the slices only in the frame cycles of acks and scans, one a cycle.
module lde_bound_check (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_seen,
  input  logic [3:0][1:0][4:0] pending_count
);

  logic [6:0] held;

  always_comb begin
    held = '0;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 2; b++) begin
        held = held + 7'(pending_count[s][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (held <= 7'(2 * ((u_slice0.LATENCY + 3) / 4)));
    end
  end

endmodule

bind lde_top lde_bound_check u_bound_check (
  .clk(clk),
  .rst_n(core_rst_n),
  .reset_seen(u_slice0.u_contract.reset_seen),
  .pending_count({u_slice3.u_contract.pending_count, u_slice2.u_contract.pending_count,
                  u_slice1.u_contract.pending_count, u_slice0.u_contract.pending_count})
);
