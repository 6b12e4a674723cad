// no bank-0 result while the result merge holds one, so the merge never takes two results in a cycle
module lde_merge_links (
  input  logic clk,
  input  logic rst_q,
  input  logic reset_seen,
  input  logic [2:0] res_count,
  input  logic [1:0] bank_res_valid
);

  always_ff @(posedge clk) begin
    if (rst_q && reset_seen) begin
      assert (!(res_count != 3'd0 && bank_res_valid[0]));
    end
  end

endmodule

bind lde_slice lde_merge_links u_merge_links (
  .clk(clk),
  .rst_q(rst_q),
  .reset_seen(reset_seen),
  .res_count(res_count),
  .bank_res_valid(bank_res_valid)
);
