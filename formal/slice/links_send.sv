// A send that the contract counts is in the input register, in its bank's send queue or on its way back as a
// credit. The contract also counts a send that a reset dropped, hence at most.
module lde_send_links (
  input  logic rst_n,
  input  logic rst_q,
  input  logic reset_seen,
  input  logic in_snd_valid,
  input  logic in_snd_bank,
  input  logic [1:0] snd_credit,
  input  logic [1:0][3:0] outstanding,
  input  logic [1:0][3:0] queue_count
);

  always_comb begin
    if (rst_n && rst_q && reset_seen) begin
      for (int b = 0; b < 2; b++) begin
        assert (5'(queue_count[b]) + 5'(in_snd_valid && in_snd_bank == 1'(b)) + 5'(snd_credit[b]) <= 5'(outstanding[b]));
        assert (outstanding[b] <= 4'd8);
      end
    end
  end

endmodule

bind lde_slice lde_send_links u_send_links (
  .rst_n(rst_n),
  .rst_q(rst_q),
  .reset_seen(reset_seen),
  .in_snd_valid(in_snd_valid),
  .in_snd_bank(in_snd_bank),
  .snd_credit(snd_credit),
  .outstanding(u_contract.outstanding),
  .queue_count({g_bank[1].u_bank.u_stamp_pipe.queue_count, g_bank[0].u_bank.u_stamp_pipe.queue_count})
);
