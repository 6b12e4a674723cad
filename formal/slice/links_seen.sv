// Every block of the slice keeps its own copy of the seen-reset flag. They are set together, except that the
// contract's is set a cycle early, while the reset register is still low and no result is out.
module lde_seen_links (
  input  logic rst_q,
  input  logic reset_seen,
  input  logic res_valid,
  input  logic contract_seen,
  input  logic [1:0] bank_seen,
  input  logic [1:0] pipe_seen
);

  always_comb begin
    assert (bank_seen == {2{reset_seen}});
    assert (pipe_seen == {2{reset_seen}});
    assert (!(reset_seen && !contract_seen));
    assert (!(contract_seen && !reset_seen && (rst_q || res_valid)));
  end

endmodule

bind lde_slice lde_seen_links u_seen_links (
  .rst_q(rst_q),
  .reset_seen(reset_seen),
  .res_valid(res_valid),
  .contract_seen(u_contract.reset_seen),
  .bank_seen({g_bank[1].u_bank.reset_seen, g_bank[0].u_bank.reset_seen}),
  .pipe_seen({g_bank[1].u_bank.u_stamp_pipe.reset_seen, g_bank[0].u_bank.u_stamp_pipe.reset_seen})
);
