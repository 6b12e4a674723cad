// wraps a renamed copy of the design, +xfault=NAME picks an output that the four-state check must find unknown
module lde_top (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic ack_valid,
  output logic ack_ready,
  input  logic [63:0] ack_data,
  input  logic [511:0] mac_in_data,
  input  logic [63:0] mac_in_side,
  output logic [511:0] mac_out_data,
  output logic [63:0] mac_out_side,
  input  logic send_valid,
  output logic send_ready,
  input  logic [39:0] send_data,
  output logic rtx_valid,
  input  logic rtx_ready,
  output logic [39:0] rtx_data,
  output logic adv_valid,
  input  logic adv_ready,
  output logic [35:0] adv_data,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  input  logic [14:0] time_gray,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [37:0] scan_in,
  output logic [37:0] scan_out
);

  string fault;
  initial
    if (!$value$plusargs("xfault=%s", fault))
      fault = "none";

  logic inner_ack_ready;
  logic inner_hreadyout;
  logic inner_hresp;

  lde_top_inner u_inner (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ack_valid(ack_valid),
    .ack_ready(inner_ack_ready),
    .ack_data(ack_data),
    .mac_in_data(mac_in_data),
    .mac_in_side(mac_in_side),
    .mac_out_data(mac_out_data),
    .mac_out_side(mac_out_side),
    .send_valid(send_valid),
    .send_ready(send_ready),
    .send_data(send_data),
    .rtx_valid(rtx_valid),
    .rtx_ready(rtx_ready),
    .rtx_data(rtx_data),
    .adv_valid(adv_valid),
    .adv_ready(adv_ready),
    .adv_data(adv_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(inner_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(inner_hresp),
    .time_gray(time_gray),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // an ack_ready register whose reset was left out, loaded only while an ack waits
  logic ack_stage;
  always_ff @(posedge clk)
    if (ack_valid)
      ack_stage <= inner_ack_ready;
  assign ack_ready = fault == "no_reset" ? ack_stage : inner_ack_ready;

  // a transfer state left from power-up for four hclk edges, with hresetn low from the start
  int hclk_edges = 0;
  logic power_up_state;

  always @(posedge hclk)
    hclk_edges++;

  assign power_up_state = fault == "power_up" && hclk_edges <= 4;
  assign ahb_hreadyout = power_up_state ? 1'b0 : inner_hreadyout;

  // hresp left undriven
  assign ahb_hresp = fault == "undriven" ? 1'bz : power_up_state ? 1'b1 : inner_hresp;

endmodule
