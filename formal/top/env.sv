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
