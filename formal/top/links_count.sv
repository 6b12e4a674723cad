// the contract's settle count runs with the clearing of the context memories, and every send of a bank is
// either a credit of the top, in its send register, or held by the slice
module lde_count_links (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] reset_seen,
  input  logic init_busy,
  input  logic [10:0] init_addr,
  input  logic [3:0][11:0] settle,
  input  logic [3:0] snd_valid,
  input  logic snd_bank,
  input  logic [3:0] credit [8],
  input  logic [3:0][1:0][3:0] outstanding,
  input  logic ready,
  input  logic [3:0] op_valid,
  input  logic open_written,
  input  logic d_valid,
  input  logic s_valid
);

  logic [3:0] in_flight [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      in_flight[j] = 4'(snd_valid[j / 2] && snd_bank == 1'(j % 2));
    end
  end

  always_ff @(posedge clk) begin
    assert (reset_seen == 4'b0000 || reset_seen == 4'b1111);
    if (rst_n && reset_seen[0]) begin
      assert (ready == !init_busy);
      assert (ready || !(open_written || d_valid || s_valid || op_valid != 4'd0));
      for (int s = 0; s < 4; s++) begin
        assert (settle[s][11] == !init_busy && (settle[s][11] || settle[s][10:0] == init_addr));
      end
      for (int j = 0; j < 8; j++) begin
        assert (outstanding[j / 2][j % 2] <= 4'd8 && credit[j] <= 4'd8);
        assert (outstanding[j / 2][j % 2] + in_flight[j] + credit[j] == 4'd8);
      end
    end
  end

endmodule

bind lde_top lde_count_links u_count_links (
  .clk(clk),
  .rst_n(core_rst_n),
  .reset_seen({u_slice3.u_contract.reset_seen, u_slice2.u_contract.reset_seen, u_slice1.u_contract.reset_seen,
                u_slice0.u_contract.reset_seen}),
  .init_busy(u_ctx_ctrl.init_busy),
  .init_addr(u_ctx_ctrl.init_addr),
  .settle({u_slice3.u_contract.settle, u_slice2.u_contract.settle, u_slice1.u_contract.settle,
           u_slice0.u_contract.settle}),
  .snd_valid(snd_valid),
  .snd_bank(snd_bank),
  .credit(u_send_in.credit),
  .outstanding({u_slice3.u_contract.outstanding, u_slice2.u_contract.outstanding,
                u_slice1.u_contract.outstanding, u_slice0.u_contract.outstanding}),
  .ready(u_ctx_ctrl.ready),
  .op_valid(op_valid),
  .open_written(u_ctx_ctrl.open_written),
  .d_valid(u_ctx_ctrl.d_valid),
  .s_valid(u_ctx_ctrl.s_valid)
);
