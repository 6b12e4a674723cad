// a bank's scan age is at least the scan pointer's steps since it passed the bank, and is full while a scan of
// the bank is between its read and the slice's port. A slice's scan gap is at least the pointer's steps since the
// slice's last scan, and a scan on its way to the slice was read at the pointer's last position.
module lde_scan_links (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] reset_seen,
  input  logic [1:0] frame,
  input  logic [3:0][1:0] phase,
  input  logic [10:0] scan_ptr,
  input  logic d_scan,
  input  logic d_ack,
  input  logic [10:0] d_conn,
  input  logic s_valid,
  input  logic [10:0] s_conn,
  input  logic [3:0] op_valid,
  input  logic [1:0] op_kind,
  input  logic op_bank,
  input  logic [7:0] op_addr,
  input  logic [3:0][1:0][3:0] scan_age,
  input  logic [3:0][3:0] scan_gap,
  input  logic [3:0] last_scan_bank,
  input  logic [3:0][7:0] last_scan_addr
);

  logic [2:0] steps [8];
  logic [7:0] scan_due;
  logic [3:0][10:0] since_last;
  logic [3:0] scan_moving;
  logic [3:0] scan_off_pointer;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      steps[j] = scan_ptr[2:0] - 3'(j) - 3'd1;
      scan_due[j] = (d_scan && d_conn[2:0] == 3'(j)) || (s_valid && s_conn[2:0] == 3'(j))
                 || (op_valid[j / 2] && op_kind == 2'd1 && op_bank == 1'(j % 2));
    end
    for (int s = 0; s < 4; s++) begin
      since_last[s] = scan_ptr - {last_scan_addr[s], 2'(s), last_scan_bank[s]} - 11'd1;
      scan_moving[s] = (d_scan && d_conn[2:1] == 2'(s)) || (s_valid && s_conn[2:1] == 2'(s))
                    || (op_valid[s] && op_kind == 2'd1);
      scan_off_pointer[s] = (d_scan && d_conn[2:1] == 2'(s) && d_conn != scan_ptr - 11'd1)
                         || (s_valid && s_conn[2:1] == 2'(s) && s_conn != scan_ptr - 11'd1)
                         || (op_valid[s] && op_kind == 2'd1 && {op_addr, 2'(s), op_bank} != scan_ptr - 11'd1);
    end
  end

  always_ff @(posedge clk) begin
    assert (reset_seen == 4'b0000 || reset_seen == 4'b1111);
    if (rst_n && reset_seen[0]) begin
      assert (!d_scan || frame == 2'd1);
      assert (!d_ack || frame == 2'd2);
      assert (!s_valid || frame[1]);
      assert (op_kind != 2'd1 || frame == 2'd0);
      for (int s = 0; s < 4; s++) begin
        assert (phase[s] + 2'd1 == frame);
        assert (scan_gap[s] != 4'd0 && scan_gap[s] <= 4'd8);
        assert (!scan_off_pointer[s]);
        assert (scan_gap[s] == 4'd8 || since_last[s] <= 11'(scan_gap[s]));
        assert (!scan_moving[s] || scan_gap[s] == 4'd8 || since_last[s] != 11'd0);
      end
      for (int j = 0; j < 8; j++) begin
        assert (scan_age[j / 2][j % 2] != 4'd0 && scan_age[j / 2][j % 2] <= 4'd8);
        assert (scan_age[j / 2][j % 2] >= {1'b0, steps[j]});
        assert (!scan_due[j] || (steps[j] == 3'd0 && scan_age[j / 2][j % 2] == 4'd8));
      end
    end
  end

endmodule

bind lde_top lde_scan_links u_scan_links (
  .clk(clk),
  .rst_n(core_rst_n),
  .reset_seen({u_slice3.u_contract.reset_seen, u_slice2.u_contract.reset_seen, u_slice1.u_contract.reset_seen,
                u_slice0.u_contract.reset_seen}),
  .frame(u_ctx_ctrl.frame),
  .phase({u_slice3.u_contract.phase, u_slice2.u_contract.phase, u_slice1.u_contract.phase,
          u_slice0.u_contract.phase}),
  .scan_ptr(u_ctx_ctrl.scan_ptr),
  .d_scan(u_ctx_ctrl.d_scan),
  .d_ack(u_ctx_ctrl.d_ack),
  .d_conn(u_ctx_ctrl.d_conn),
  .s_valid(u_ctx_ctrl.s_valid),
  .s_conn(u_ctx_ctrl.s_conn),
  .op_valid(op_valid),
  .op_kind(op_kind),
  .op_bank(op_bank),
  .op_addr(op_addr),
  .scan_age({u_slice3.u_contract.scan_age, u_slice2.u_contract.scan_age, u_slice1.u_contract.scan_age,
             u_slice0.u_contract.scan_age}),
  .scan_gap({u_slice3.u_contract.scan_gap, u_slice2.u_contract.scan_gap, u_slice1.u_contract.scan_gap,
             u_slice0.u_contract.scan_gap}),
  .last_scan_bank({u_slice3.u_contract.last_scan_bank, u_slice2.u_contract.last_scan_bank,
                   u_slice1.u_contract.last_scan_bank, u_slice0.u_contract.last_scan_bank}),
  .last_scan_addr({u_slice3.u_contract.last_scan_addr, u_slice2.u_contract.last_scan_addr,
                   u_slice1.u_contract.last_scan_addr, u_slice0.u_contract.last_scan_addr})
);
