// The pick passes over a head only while the result stage holds a result of the same connection, because each
// FIFO slot and the result stage name exactly the table entry of their connection. The result FIFO's own proof
// takes this as given in place of the table.
module lde_pick_links
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset_seen,
  input  logic [3:0] head_valid,
  input  logic [3:0] ready_heads,
  input  slice_res_t head_data [4],
  input  logic r_valid,
  input  logic [1:0] r_slice,
  input  slice_res_t r_res
);

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int s = 0; s < 4; s++) begin
        assert (!ready_heads[s] || head_valid[s]);
        assert (ready_heads[s] || !head_valid[s]
                || (r_valid && r_slice == 2'(s) && r_res.addr == head_data[s].addr && r_res.bank == head_data[s].bank));
      end
    end
  end

endmodule

bind lde_ctx_ctrl lde_pick_links u_pick_links (
  .clk(clk),
  .rst_n(rst_n),
  .reset_seen(reset_seen),
  .head_valid(head_valid),
  .ready_heads(ready_heads),
  .head_data(head_data),
  .r_valid(r_valid),
  .r_slice(r_slice),
  .r_res(r_res)
);
