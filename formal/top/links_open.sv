// each monitor's open registers are the top's, one cycle later: an open at a slice's port is the one that the
// top recorded as it left, and the top's register of the frame before holds what the monitor's does
module lde_open_links (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_seen,
  input  logic [1:0] frame,
  input  logic open_written,
  input  logic frame_open_valid,
  input  logic [2:0] frame_open_bank,
  input  logic last_frame_open_valid,
  input  logic [2:0] last_frame_open_bank,
  input  logic [3:0] op_valid,
  input  logic [1:0] op_kind,
  input  logic op_bank,
  input  logic [3:0][1:0] phase,
  input  logic [3:0] slice_open_valid,
  input  logic [3:0] slice_open_bank,
  input  logic [3:0] slice_last_valid,
  input  logic [3:0] slice_last_bank
);

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(frame_open_valid && last_frame_open_valid && frame_open_bank == last_frame_open_bank));
      assert (!(frame_open_valid && frame == 2'd1 && open_written));
      for (int s = 0; s < 4; s++) begin
        assert (phase[s] + 2'd1 == frame);
        assert (!(frame == 2'd1 && slice_open_valid[s]));
        assert (!(slice_open_valid[s] && frame[1])
                || (frame_open_valid && frame_open_bank == {2'(s), slice_open_bank[s]}));
        assert (!(slice_open_valid[s] && frame == 2'd0)
                || (last_frame_open_valid && last_frame_open_bank == {2'(s), slice_open_bank[s]}));
        assert (!(slice_last_valid[s] && frame != 2'd0)
                || (last_frame_open_valid && last_frame_open_bank == {2'(s), slice_last_bank[s]}));
        assert (!(op_valid[s] && op_kind == 2'd2)
                || ((frame == 2'd1 || frame == 2'd2) && frame_open_valid && frame_open_bank == {2'(s), op_bank}));
      end
    end
  end

endmodule

bind lde_top lde_open_links u_open_links (
  .clk(clk),
  .rst_n(core_rst_n),
  .reset_seen(u_slice0.u_contract.reset_seen),
  .frame(u_ctx_ctrl.frame),
  .open_written(u_ctx_ctrl.open_written),
  .frame_open_valid(u_ctx_ctrl.frame_open_valid),
  .frame_open_bank(u_ctx_ctrl.frame_open_bank),
  .last_frame_open_valid(u_ctx_ctrl.last_frame_open_valid),
  .last_frame_open_bank(u_ctx_ctrl.last_frame_open_bank),
  .op_valid(op_valid),
  .op_kind(op_kind),
  .op_bank(op_bank),
  .phase({u_slice3.u_contract.phase, u_slice2.u_contract.phase, u_slice1.u_contract.phase,
          u_slice0.u_contract.phase}),
  .slice_open_valid({u_slice3.u_contract.frame_open_valid, u_slice2.u_contract.frame_open_valid,
                     u_slice1.u_contract.frame_open_valid, u_slice0.u_contract.frame_open_valid}),
  .slice_open_bank({u_slice3.u_contract.frame_open_bank, u_slice2.u_contract.frame_open_bank,
                    u_slice1.u_contract.frame_open_bank, u_slice0.u_contract.frame_open_bank}),
  .slice_last_valid({u_slice3.u_contract.last_open_valid, u_slice2.u_contract.last_open_valid,
                     u_slice1.u_contract.last_open_valid, u_slice0.u_contract.last_open_valid}),
  .slice_last_bank({u_slice3.u_contract.last_open_bank, u_slice2.u_contract.last_open_bank,
                    u_slice1.u_contract.last_open_bank, u_slice0.u_contract.last_open_bank})
);
