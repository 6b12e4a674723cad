// wraps a renamed copy of the design, +fault=NAME picks the fault that the testbench must catch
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
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";

  logic inner_ack_valid;
  logic inner_ack_ready;
  logic inner_send_ready;
  logic inner_rtx_valid;
  logic inner_rtx_ready;
  logic [39:0] inner_rtx_data;
  logic inner_adv_valid;
  logic [35:0] inner_adv_data;
  logic [511:0] inner_mac_data;
  logic [63:0] inner_mac_side;
  logic [31:0] inner_hrdata;

  lde_top_inner u_inner (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ack_valid(inner_ack_valid),
    .ack_ready(inner_ack_ready),
    .ack_data(ack_data),
    .mac_in_data(mac_in_data),
    .mac_in_side(mac_in_side),
    .mac_out_data(inner_mac_data),
    .mac_out_side(inner_mac_side),
    .send_valid(send_valid),
    .send_ready(inner_send_ready),
    .send_data(send_data),
    .rtx_valid(inner_rtx_valid),
    .rtx_ready(inner_rtx_ready),
    .rtx_data(inner_rtx_data),
    .adv_valid(inner_adv_valid),
    .adv_ready(adv_ready),
    .adv_data(inner_adv_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(inner_hrdata),
    .ahb_hresp(ahb_hresp),
    .time_gray(time_gray),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one ack in 64 is taken at the port and never reaches the design
  int acks_seen = 0;
  always @(posedge clk)
    if (ack_valid && ack_ready)
      acks_seen++;
  wire swallow = fault == "lost_ack" && acks_seen % 64 == 63;
  assign inner_ack_valid = ack_valid && !swallow;
  assign ack_ready = inner_ack_ready;

  // send_ready stays high for six cycles after rst_n falls
  int reset_cycles = 0;
  always @(posedge clk)
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
  assign send_ready = inner_send_ready || (fault == "ready_in_reset" && !rst_n && reset_cycles < 6);

  // advances: a base one past the true one, or valid dropped for a cycle while held
  bit adv_held = 1'b0;
  bit adv_dropped = 1'b0;
  always @(posedge clk) begin
    adv_dropped <= fault == "adv_unhold" && adv_held && !adv_dropped;
    adv_held <= inner_adv_valid && !adv_ready;
  end
  assign adv_valid = inner_adv_valid && !adv_dropped;
  assign adv_data = fault == "adv_past_hole" && !inner_adv_data[35] ? inner_adv_data + 36'h800 : inner_adv_data;

  // a request for a PSN a few cycles after its send, put in while the output is free
  logic [39:0] early;
  bit early_pending = 1'b0;
  int early_count = 0;
  wire early_now = fault == "early_request" && early_pending && !inner_rtx_valid && rtx_ready;
  always @(posedge clk) begin
    if (early_now)
      early_pending <= 1'b0;
    if (send_valid && send_ready && !send_data[35] && !send_data[36] && !early_pending && early_count < 4) begin
      early <= {5'd0, send_data[34:0]};
      early_pending <= 1'b1;
      early_count++;
    end
  end
  assign rtx_valid = inner_rtx_valid || early_now;
  assign rtx_data = early_now ? early : inner_rtx_data;
  assign inner_rtx_ready = rtx_ready && !early_now;

  // the MAC bus one stage late
  logic [575:0] mac_late;
  always @(posedge clk)
    mac_late <= {inner_mac_data, inner_mac_side};
  assign {mac_out_data, mac_out_side} = fault == "mac_late" ? mac_late : {inner_mac_data, inner_mac_side};

  // every read shows CTX_BASE[31] clear for 4,000 fabric cycles after a CTX_CMD write, longer than a scan pass
  int ctx_hidden = 0;
  always @(posedge hclk)
    if (fault == "ctx_read_late" && ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hwrite && ahb_haddr == 12'h044)
      ctx_hidden <= 4000;
    else if (ctx_hidden > 0)
      ctx_hidden <= ctx_hidden - 1;
  assign ahb_hrdata = ctx_hidden > 0 ? inner_hrdata & 32'h7FFF_FFFF : inner_hrdata;

endmodule
