// The four monitors together hold at most two acks or scans for every frame of the stub slices' result bound,
// since ops with a result reach the slices only in the frame cycles of acks and scans, one a cycle, so no two held
// ops of different slices share an age.
module lde_bound_check
  import lde_stub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset_seen,
  input  logic [3:0][1:0][4:0] pending_count,
  input  logic [3:0][1:0][PENDING-1:0][4:0] age
);

  localparam int HELD = 2 * ((LATENCY + 3) / 4);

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
      assert (held <= 7'(HELD));
      for (int s = 0; s < 4; s++) begin
        for (int t = s + 1; t < 4; t++) begin
          for (int b = 0; b < 2; b++) begin
            for (int c = 0; c < 2; c++) begin
              for (int i = 0; i < HELD; i++) begin
                for (int j = 0; j < HELD; j++) begin
                  assert (5'(i) >= pending_count[s][b] || 5'(j) >= pending_count[t][c]
                          || age[s][b][i] != age[t][c][j]);
                end
              end
            end
          end
        end
      end
    end
  end

endmodule

bind lde_top lde_bound_check u_bound_check (
  .clk(clk),
  .rst_n(core_rst_n),
  .reset_seen(u_slice0.u_contract.reset_seen),
  .pending_count({u_slice3.u_contract.pending_count, u_slice2.u_contract.pending_count,
                  u_slice1.u_contract.pending_count, u_slice0.u_contract.pending_count}),
  .age({u_slice3.age, u_slice2.age, u_slice1.age, u_slice0.age})
);
