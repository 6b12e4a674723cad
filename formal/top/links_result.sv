// every result of a slice answers the oldest ack or scan of its bank that the slice's contract monitor holds
module lde_result_links
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] reset_seen,
  input  logic [3:0] res_valid,
  input  logic [3:0] res_bank,
  input  logic [3:0][ADDR_W-1:0] res_addr,
  input  logic [3:0][1:0][4:0] pending_count,
  input  logic [3:0][1:0][ADDR_W-1:0] oldest_addr
);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && reset_seen[s] && res_valid[s]) begin
        assert (pending_count[s][res_bank[s]] != 5'd0 && oldest_addr[s][res_bank[s]] == res_addr[s]);
      end
    end
  end

endmodule

bind lde_top lde_result_links u_result_links (
  .clk(clk),
  .rst_n(core_rst_n),
  .reset_seen({u_slice3.u_contract.reset_seen, u_slice2.u_contract.reset_seen, u_slice1.u_contract.reset_seen,
                u_slice0.u_contract.reset_seen}),
  .res_valid({u_slice3.res_valid, u_slice2.res_valid, u_slice1.res_valid, u_slice0.res_valid}),
  .res_bank({u_slice3.res_bank, u_slice2.res_bank, u_slice1.res_bank, u_slice0.res_bank}),
  .res_addr({u_slice3.res_addr, u_slice2.res_addr, u_slice1.res_addr, u_slice0.res_addr}),
  .pending_count({u_slice3.u_contract.pending_count, u_slice2.u_contract.pending_count,
                  u_slice1.u_contract.pending_count, u_slice0.u_contract.pending_count}),
  .oldest_addr({u_slice3.u_contract.pending_addr[1][0], u_slice3.u_contract.pending_addr[0][0],
                u_slice2.u_contract.pending_addr[1][0], u_slice2.u_contract.pending_addr[0][0],
                u_slice1.u_contract.pending_addr[1][0], u_slice1.u_contract.pending_addr[0][0],
                u_slice0.u_contract.pending_addr[1][0], u_slice0.u_contract.pending_addr[0][0]})
);
