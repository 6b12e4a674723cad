// top in functional mode, both resets held for the first three cycles and released after
module lde_formal_top (
  input  logic clk,
  input  logic hclk,
  input  logic ack_valid,
  input  logic [63:0] ack_data,
  input  logic [511:0] mac_in_data,
  input  logic [63:0] mac_in_side,
  input  logic send_valid,
  input  logic [39:0] send_data,
  input  logic rtx_ready,
  input  logic adv_ready,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  input  logic [14:0] time_gray,
  input  logic [37:0] scan_in
);

  logic [1:0] start = 2'd0;
  logic released;

  always_ff @(posedge clk) begin
    if (!released) begin
      start <= start + 2'd1;
    end
  end

  assign released = (start == 2'd3);

  lde_top u_top (
    .clk(clk),
    .rst_n(released),
    .hclk(hclk),
    .hresetn(released),
    .ack_valid(ack_valid),
    .ack_ready(),
    .ack_data(ack_data),
    .mac_in_data(mac_in_data),
    .mac_in_side(mac_in_side),
    .mac_out_data(),
    .mac_out_side(),
    .send_valid(send_valid),
    .send_ready(),
    .send_data(send_data),
    .rtx_valid(),
    .rtx_ready(rtx_ready),
    .rtx_data(),
    .adv_valid(),
    .adv_ready(adv_ready),
    .adv_data(),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .time_gray(time_gray),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out()
  );

endmodule

// state of the top and of its four contract monitors that moves together. These tie registers of the top to
// registers of the monitors, so they sit here rather than in either module.
module lde_top_links (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_seen,

  // context memory clearing
  input  logic init_busy,
  input  logic [10:0] init_addr,
  input  logic [3:0][11:0] settle,

  // sends and credits
  input  logic [3:0] snd_valid,
  input  logic snd_bank,
  input  logic [3:0] credit [8],
  input  logic [3:0][1:0][3:0] outstanding,

  // scans
  input  logic [10:0] scan_ptr,
  input  logic d_scan,
  input  logic [10:0] d_conn,
  input  logic s_valid,
  input  logic [10:0] s_conn,
  input  logic [3:0] op_valid,
  input  logic [1:0] op_kind,
  input  logic op_bank,
  input  logic [3:0][1:0][3:0] scan_age
);

  logic [3:0] in_flight [8];
  logic [2:0] steps [8];
  logic [7:0] scan_due;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      in_flight[j] = 4'(snd_valid[j / 2] && snd_bank == 1'(j % 2));
      steps[j] = scan_ptr[2:0] - 3'(j) - 3'd1;
      scan_due[j] = (d_scan && d_conn[2:0] == 3'(j)) || (s_valid && s_conn[2:0] == 3'(j))
                 || (op_valid[j / 2] && op_kind == 2'd1 && op_bank == 1'(j % 2));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int s = 0; s < 4; s++) begin
        assert (settle[s][11] == !init_busy && (settle[s][11] || settle[s][10:0] == init_addr));
      end
      for (int j = 0; j < 8; j++) begin
        assert (outstanding[j / 2][j % 2] + in_flight[j] + credit[j] == 4'd8);
        assert (scan_age[j / 2][j % 2] >= {1'b0, steps[j]});
        assert (!scan_due[j] || (steps[j] == 3'd0 && scan_age[j / 2][j % 2] == 4'd8));
      end
    end
  end

endmodule

bind lde_top lde_top_links u_links (
  .clk(clk),
  .rst_n(core_rst_n),
  .reset_seen(u_slice0.u_contract.reset_seen),
  .init_busy(u_ctx_ctrl.init_busy),
  .init_addr(u_ctx_ctrl.init_addr),
  .settle({u_slice3.u_contract.settle, u_slice2.u_contract.settle, u_slice1.u_contract.settle,
           u_slice0.u_contract.settle}),
  .snd_valid(snd_valid),
  .snd_bank(snd_bank),
  .credit(u_send_in.credit),
  .outstanding({u_slice3.u_contract.outstanding, u_slice2.u_contract.outstanding,
                u_slice1.u_contract.outstanding, u_slice0.u_contract.outstanding}),
  .scan_ptr(u_ctx_ctrl.scan_ptr),
  .d_scan(u_ctx_ctrl.d_scan),
  .d_conn(u_ctx_ctrl.d_conn),
  .s_valid(u_ctx_ctrl.s_valid),
  .s_conn(u_ctx_ctrl.s_conn),
  .op_valid(op_valid),
  .op_kind(op_kind),
  .op_bank(op_bank),
  .scan_age({u_slice3.u_contract.scan_age, u_slice2.u_contract.scan_age, u_slice1.u_contract.scan_age,
             u_slice0.u_contract.scan_age})
);
