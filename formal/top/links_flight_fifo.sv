// The result FIFOs, the context controller and the four contract monitors leave reset together, the monitors count
// the frame cycle in step, and each FIFO's pointers agree with its valid slots, so the FIFO's proof can start its
// induction from any state that meets these.
module lde_fifo_links (
  input  logic clk,
  input  logic ctrl_reset_seen,
  input  logic [3:0] fifo_reset_seen,
  input  logic [3:0] monitor_reset_seen,
  input  logic [3:0][1:0] phase,
  input  logic [3:0][1:0] fifo_valid,
  input  logic [3:0] fifo_read,
  input  logic [3:0] fifo_write
);

  localparam int HELD = 4;

  logic [3:0] held;

  always_comb begin
    held = '0;
    for (int s = 0; s < 4; s++) begin
      held = held + 4'(fifo_valid[s][0]) + 4'(fifo_valid[s][1]);
    end
  end

  always_ff @(posedge clk) begin
    assert (fifo_reset_seen == monitor_reset_seen);
    assert (monitor_reset_seen == {4{ctrl_reset_seen}});
    assert (!ctrl_reset_seen || held <= 4'(HELD));
    for (int s = 0; s < 4; s++) begin
      assert (!monitor_reset_seen[0] || phase[s] == phase[0]);
      assert (!ctrl_reset_seen
              || (fifo_valid[s] == 2'b11 ? fifo_read[s] == fifo_write[s]
                  : fifo_valid[s] == 2'b00 ? fifo_read[s] == fifo_write[s]
                  : fifo_valid[s][fifo_read[s]] && fifo_read[s] != fifo_write[s]));
    end
  end

endmodule

bind lde_top lde_fifo_links u_fifo_links (
  .clk(clk),
  .ctrl_reset_seen(u_ctx_ctrl.reset_seen),
  .fifo_reset_seen({u_ctx_ctrl.g_result[3].u_fifo.reset_seen, u_ctx_ctrl.g_result[2].u_fifo.reset_seen,
                    u_ctx_ctrl.g_result[1].u_fifo.reset_seen, u_ctx_ctrl.g_result[0].u_fifo.reset_seen}),
  .monitor_reset_seen({u_slice3.u_contract.reset_seen, u_slice2.u_contract.reset_seen,
                       u_slice1.u_contract.reset_seen, u_slice0.u_contract.reset_seen}),
  .phase({u_slice3.u_contract.phase, u_slice2.u_contract.phase, u_slice1.u_contract.phase,
          u_slice0.u_contract.phase}),
  .fifo_valid({u_ctx_ctrl.g_result[3].u_fifo.valid, u_ctx_ctrl.g_result[2].u_fifo.valid,
               u_ctx_ctrl.g_result[1].u_fifo.valid, u_ctx_ctrl.g_result[0].u_fifo.valid}),
  .fifo_read({u_ctx_ctrl.g_result[3].u_fifo.read_ptr, u_ctx_ctrl.g_result[2].u_fifo.read_ptr,
              u_ctx_ctrl.g_result[1].u_fifo.read_ptr, u_ctx_ctrl.g_result[0].u_fifo.read_ptr}),
  .fifo_write({u_ctx_ctrl.g_result[3].u_fifo.write_ptr, u_ctx_ctrl.g_result[2].u_fifo.write_ptr,
               u_ctx_ctrl.g_result[1].u_fifo.write_ptr, u_ctx_ctrl.g_result[0].u_fifo.write_ptr})
);
