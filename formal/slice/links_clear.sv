// No op reaches the slice before its reset register has risen and its banks have cleared their RAMs. The reset
// register and the clear count follow the contract's settle count, which makes this inductive.
module lde_clear_links
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_q,
  input  logic reset_seen,
  input  logic contract_seen,
  input  logic [11:0] settle,
  input  logic init_busy,
  input  logic [ADDR_W-1:0] init_addr,
  input  logic op_valid,
  input  logic in_op_valid
);

  always_ff @(posedge clk) begin
    if (rst_n && contract_seen) begin
      assert (!(op_valid && (!rst_q || init_busy)));
    end
    if (rst_q && reset_seen) begin
      assert (!(init_busy && in_op_valid));
    end
  end

  // clear count against settle count
  always_ff @(posedge clk) begin
    if (rst_n && contract_seen) begin
      assert (rst_q == (settle != 12'd0));
      assert (!(rst_q && init_busy && init_addr != ADDR_W'(settle - 12'd1)));
      assert (!(init_busy && settle > 12'd256));
    end
    if (rst_n && rst_q && contract_seen) begin
      assert (!(in_op_valid && !settle[11]));
    end
  end

endmodule

bind lde_slice lde_clear_links u_clear_links (
  .clk(clk),
  .rst_n(rst_n),
  .rst_q(rst_q),
  .reset_seen(reset_seen),
  .contract_seen(u_contract.reset_seen),
  .settle(u_contract.settle),
  .init_busy(init_busy),
  .init_addr(init_addr),
  .op_valid(op_valid),
  .in_op_valid(in_op_valid)
);
