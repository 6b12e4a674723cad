// a full result FIFO, and one whose head the pick passes over, each reached by the cut model of the FIFO's proof
module lde_pick_covers (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_seen,
  input  logic [3:0] head_valid,
  input  logic [3:0] ready_heads,
  input  logic [3:0] fifo_full
);

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int s = 0; s < 4; s++) begin
        cover (fifo_full[s]);
        cover (fifo_full[s] && head_valid[s] && !ready_heads[s]);
      end
    end
  end

endmodule

bind lde_ctx_ctrl lde_pick_covers u_pick_covers (
  .clk(clk),
  .rst_n(rst_n),
  .reset_seen(reset_seen),
  .head_valid(head_valid),
  .ready_heads(ready_heads),
  .fifo_full({g_result[3].u_fifo.valid == 2'b11, g_result[2].u_fifo.valid == 2'b11,
              g_result[1].u_fifo.valid == 2'b11, g_result[0].u_fifo.valid == 2'b11})
);
