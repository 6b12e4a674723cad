module lde_merge_covers (
  input  logic clk,
  input  logic rst_q,
  input  logic reset_seen,
  input  logic [2:0] res_count,
  input  logic [1:0] bank_res_valid,
  input  logic [1:0] h_valid
);

  // reachable neighbours of a bank-0 result while the merge holds one
  always_ff @(posedge clk) begin
    if (rst_q && reset_seen) begin
      cover (res_count == 3'd0 && bank_res_valid == 2'b11);
      cover (res_count != 3'd0 && bank_res_valid == 2'b10);
      cover (bank_res_valid[0] && h_valid[0]);
      cover (bank_res_valid[0] && h_valid == 2'b11);
    end
  end

endmodule

bind lde_slice lde_merge_covers u_merge_covers (
  .clk(clk),
  .rst_q(rst_q),
  .reset_seen(reset_seen),
  .res_count(res_count),
  .bank_res_valid(bank_res_valid),
  .h_valid({g_bank[1].u_bank.h_valid, g_bank[0].u_bank.h_valid})
);
