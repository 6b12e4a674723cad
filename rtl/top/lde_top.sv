module lde_top
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  // acknowledgments
  input  logic ack_valid,
  output logic ack_ready,
  input  logic [63:0] ack_data,

  // receive MAC bus
  input  logic [511:0] mac_in_data,
  input  logic [63:0] mac_in_side,
  output logic [511:0] mac_out_data,
  output logic [63:0] mac_out_side,

  // send events
  input  logic send_valid,
  output logic send_ready,
  input  logic [39:0] send_data,

  // retransmit requests
  output logic rtx_valid,
  input  logic rtx_ready,
  output logic [39:0] rtx_data,

  // window advances
  output logic adv_valid,
  input  logic adv_ready,
  output logic [35:0] adv_data,

  // register port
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

  // time base
  input  logic [14:0] time_gray,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [37:0] scan_in,
  output logic [37:0] scan_out
);

  // the top's own chains are stitched in layout, the slices' leave through their own bits
  assign scan_out[5:0] = '0;

  // resets
  logic core_rst_n;
  logic core_rst_n_sync;
  logic fabric_rst_n;

  lde_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n),
    .rst_n_sync(core_rst_n_sync)
  );

  // The handshake outputs fall with the synchronised reset itself rather than a cycle after it, so that no
  // transfer is taken at the edge at which the reset takes hold. They take the synchroniser's last stage, not the
  // bypassed reset, since in test mode the bypass would give the reset port a path to these outputs.
  logic send_ready_core;
  logic ack_ready_core;
  logic rtx_valid_core;
  logic adv_valid_core;

  assign send_ready = send_ready_core & core_rst_n_sync;
  assign ack_ready = ack_ready_core & core_rst_n_sync;
  assign rtx_valid = rtx_valid_core & core_rst_n_sync;
  assign adv_valid = adv_valid_core & core_rst_n_sync;

  lde_reset_sync u_fabric_reset (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n),
    .rst_n_sync()
  );

  // MAC bus pipeline
  lde_mac_pipe u_mac_pipe (
    .clk(clk),
    .mac_in_data(mac_in_data),
    .mac_in_side(mac_in_side),
    .mac_out_data(mac_out_data),
    .mac_out_side(mac_out_side)
  );

  // time base
  logic [TIME_W-1:0] now;

  lde_time_sync u_time_sync (
    .clk(clk),
    .time_gray(time_gray),
    .now(now)
  );

  // register port and bridge
  logic bridge_req;
  logic [5:0] bridge_index;
  logic bridge_write;
  logic [31:0] bridge_wdata;
  logic bridge_ack;
  logic bridge_busy;
  logic core_ready;
  logic [31:0] bridge_rdata;

  lde_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(fabric_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp),
    .bridge_req(bridge_req),
    .bridge_index(bridge_index),
    .bridge_write(bridge_write),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_busy(bridge_busy),
    .core_ready(core_ready),
    .bridge_rdata(bridge_rdata)
  );

  logic ready;
  logic [TIME_W-1:0] rto_min;
  logic [TIME_W-1:0] rto_max;
  logic [RETRY_W-1:0] retry_limit;
  logic scan_enable;
  logic ctx_read_req;
  logic [CONN_W-1:0] ctx_read_conn;
  logic ctx_read_grant;
  logic ctx_read_done;
  ctx_t ctx_read_word;
  logic [3:0] snd_done;
  logic [3:0] snd_drop;
  logic send_drop_top;
  logic ack_pending_new;
  logic [CONN_W-1:0] ack_pending_conn;
  logic [7:0] ack_pending_psn;
  logic ack_behind_open;
  logic ack_behind_send;
  logic ack_before_open;
  logic send_open;
  logic ack_newly;
  logic [1:0] ack_drop_count;
  logic rtx_taken;
  logic adv_taken;
  logic fail_taken;

  lde_reg_file u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .ready(ready),
    .bridge_req(bridge_req),
    .bridge_index(bridge_index),
    .bridge_write(bridge_write),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_busy(bridge_busy),
    .core_ready(core_ready),
    .bridge_rdata(bridge_rdata),
    .rto_min(rto_min),
    .rto_max(rto_max),
    .retry_limit(retry_limit),
    .scan_enable(scan_enable),
    .ctx_read_req(ctx_read_req),
    .ctx_read_conn(ctx_read_conn),
    .ctx_read_grant(ctx_read_grant),
    .ctx_read_done(ctx_read_done),
    .ctx_read_word(ctx_read_word),
    .send_done(snd_done),
    .send_drop(snd_drop),
    .send_drop_top(send_drop_top),
    .send_open(send_open),
    .ack_newly(ack_newly),
    .ack_drop_count(ack_drop_count),
    .rtx_taken(rtx_taken),
    .adv_taken(adv_taken),
    .fail_taken(fail_taken)
  );

  // send dispatch
  logic [3:0] snd_valid;
  logic snd_bank;
  logic [ADDR_W-1:0] snd_addr;
  logic [PSN_W-1:0] snd_psn;
  logic snd_retx;
  logic [7:0] snd_credit;
  logic open_valid;
  logic [CONN_W-1:0] open_conn;
  logic [CONN_W-1:0] open_second_conn;
  logic [CONN_W-1:0] open_incoming_conn;
  logic open_next_second;
  logic open_next_incoming;
  logic [1:0] skid_retx;
  logic [1:0][10:0] skid_conn;
  logic [1:0][PSN_W-1:0] skid_psn;
  logic [PSN_W-1:0] open_psn;
  logic open_written;
  logic open_grant;
  logic open_issue;

  lde_send_in u_send_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .ready(ready),
    .send_valid(send_valid),
    .send_ready(send_ready_core),
    .send_data(send_data),
    .snd_valid(snd_valid),
    .snd_bank(snd_bank),
    .snd_addr(snd_addr),
    .snd_psn(snd_psn),
    .snd_retx(snd_retx),
    .snd_credit(snd_credit),
    .skid_retx(skid_retx),
    .skid_conn(skid_conn),
    .skid_psn(skid_psn),
    .open_valid(open_valid),
    .open_conn(open_conn),
    .open_second_conn(open_second_conn),
    .open_incoming_conn(open_incoming_conn),
    .open_next_second(open_next_second),
    .open_next_incoming(open_next_incoming),
    .open_psn(open_psn),
    .open_written(open_written),
    .open_grant(open_grant),
    .open_issue(open_issue),
    .ack_new(ack_pending_new),
    .ack_conn(ack_pending_conn),
    .ack_psn(ack_pending_psn),
    .ack_behind_open(ack_behind_open),
    .ack_behind_send(ack_behind_send),
    .ack_before_open(ack_before_open),
    .drop(send_drop_top),
    .open_count(send_open)
  );

  // context port
  logic ram_ce;
  logic ram_we;
  logic [CONN_W-1:0] ram_addr;
  logic [77:0] ram_wdata;
  logic [77:0] ram_rdata;

  lde_ctx_ram u_ctx_ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  logic ack_event;
  logic [CONN_W-1:0] ack_event_conn;
  logic [PSN_W-1:0] ack_event_psn;
  logic ack_room;
  logic scan_room;
  logic reserve_ack;
  logic reserve_scan;
  logic [1:0] release_count;
  logic adv_push;
  logic [35:0] adv_push_data;
  logic [3:0] op_valid;
  logic [1:0] op_kind;
  logic op_bank;
  logic [ADDR_W-1:0] op_addr;
  logic [PSN_W-1:0] op_psn;
  logic [PSN_W-1:0] op_base;
  logic [TIME_W-1:0] op_echo;
  logic [TIME_W-1:0] op_deadline;
  logic [RETRY_W-1:0] op_retry;
  logic op_at_limit;
  logic op_close_ok;
  logic [3:0] res_valid;
  slice_res_t [3:0] res_data;

  lde_ctx_ctrl u_ctx_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .rto_min(rto_min),
    .rto_max(rto_max),
    .retry_limit(retry_limit),
    .scan_enable(scan_enable),
    .ready(ready),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready_core),
    .ack_data(ack_data),
    .ack_event(ack_event),
    .ack_event_conn(ack_event_conn),
    .ack_pending_new(ack_pending_new),
    .ack_pending_conn(ack_pending_conn),
    .ack_pending_psn(ack_pending_psn),
    .ack_event_psn(ack_event_psn),
    .open_valid(open_valid),
    .open_conn(open_conn),
    .open_second_conn(open_second_conn),
    .open_incoming_conn(open_incoming_conn),
    .open_next_second(open_next_second),
    .open_next_incoming(open_next_incoming),
    .open_psn(open_psn),
    .open_written(open_written),
    .ack_behind_open(ack_behind_open),
    .ack_behind_send(ack_behind_send),
    .ack_before_open(ack_before_open),
    .open_grant(open_grant),
    .open_issue(open_issue),
    .reg_read_req(ctx_read_req),
    .reg_read_conn(ctx_read_conn),
    .reg_read_grant(ctx_read_grant),
    .reg_read_done(ctx_read_done),
    .reg_read_word(ctx_read_word),
    .ack_room(ack_room),
    .scan_room(scan_room),
    .reserve_ack(reserve_ack),
    .reserve_scan(reserve_scan),
    .release_count(release_count),
    .adv_push(adv_push),
    .adv_push_data(adv_push_data),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_bank(op_bank),
    .op_addr(op_addr),
    .op_psn(op_psn),
    .op_base(op_base),
    .op_echo(op_echo),
    .op_deadline(op_deadline),
    .op_retry(op_retry),
    .op_at_limit(op_at_limit),
    .op_close_ok(op_close_ok),
    .res_valid(res_valid),
    .res_data(res_data),
    .ack_drop_count(ack_drop_count),
    .ack_newly(ack_newly)
  );

  // advance queue
  lde_adv_queue u_adv_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .reserve_ack(reserve_ack),
    .reserve_scan(reserve_scan),
    .release_count(release_count),
    .ack_room(ack_room),
    .scan_room(scan_room),
    .push(adv_push),
    .push_data(adv_push_data),
    .adv_valid(adv_valid_core),
    .adv_ready(adv_ready),
    .adv_data(adv_data),
    .taken(adv_taken),
    .fail_taken(fail_taken)
  );

  // retransmit merge
  logic [3:0] rq_valid;
  logic [3:0][RETRY_W-1:0] rq_retry;
  logic [3:0][PSN_W-1:0] rq_psn;
  logic [3:0] rq_bank;
  logic [3:0][ADDR_W-1:0] rq_addr;
  logic [3:0] rq_ready;

  lde_rtx_merge u_rtx_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .rq_valid(rq_valid),
    .rq_retry(rq_retry),
    .rq_psn(rq_psn),
    .rq_bank(rq_bank),
    .rq_addr(rq_addr),
    .rq_ready(rq_ready),
    .rtx_valid(rtx_valid_core),
    .rtx_ready(rtx_ready),
    .rtx_data(rtx_data),
    .taken(rtx_taken),
    .ack_event(ack_event),
    .ack_conn(ack_event_conn),
    .ack_psn(ack_event_psn),
    .snd_event((|snd_valid) & snd_retx),
    .snd_conn({snd_addr, snd_valid[3] | snd_valid[2], snd_valid[3] | snd_valid[1], snd_bank}),
    .snd_psn(snd_psn),
    .skid_retx(skid_retx),
    .skid_conn(skid_conn),
    .skid_psn(skid_psn),
    .adv_event(adv_push),
    .adv_conn(adv_push_data[10:0]),
    .adv_base(adv_push_data[34:11]),
    .adv_fail(adv_push_data[35]),
    .open_event((|op_valid) & (op_kind == OP_OPEN)),
    .open_conn({op_addr, op_valid[3] | op_valid[2], op_valid[3] | op_valid[1], op_bank})
  );

  // slices
  logic [3:0][1:0] slice_credit;
  logic [3:0] result_kind;
  logic [3:0] result_bank;
  logic [3:0][ADDR_W-1:0] result_addr;
  logic [3:0][PSN_W-1:0] result_base;
  logic [3:0] result_moved;
  logic [3:0] result_drop;
  logic [3:0] result_newly;
  logic [3:0][TIME_W-1:0] result_sample;
  logic [3:0] result_queued_base;
  logic [3:0] result_close;
  logic [3:0][7:0] slice_scan_out;

  assign scan_out[37:6] = slice_scan_out;

  assign snd_credit = slice_credit;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      res_data[s].kind = result_kind[s];
      res_data[s].bank = result_bank[s];
      res_data[s].addr = result_addr[s];
      res_data[s].base = result_base[s];
      res_data[s].moved = result_moved[s];
      res_data[s].drop = result_drop[s];
      res_data[s].newly = result_newly[s];
      res_data[s].sample = result_sample[s];
      res_data[s].queued_base = result_queued_base[s];
      res_data[s].close = result_close[s];
    end
  end

  lde_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:6]),
    .scan_out(slice_scan_out[0]),
    .now(now),
    .snd_valid(snd_valid[0]),
    .snd_bank(snd_bank),
    .snd_addr(snd_addr),
    .snd_psn(snd_psn),
    .snd_retx(snd_retx),
    .snd_credit(slice_credit[0]),
    .op_valid(op_valid[0]),
    .op_kind(op_kind),
    .op_bank(op_bank),
    .op_addr(op_addr),
    .op_psn(op_psn),
    .op_base(op_base),
    .op_echo(op_echo),
    .op_deadline(op_deadline),
    .op_retry(op_retry),
    .op_at_limit(op_at_limit),
    .op_close_ok(op_close_ok),
    .res_valid(res_valid[0]),
    .res_kind(result_kind[0]),
    .res_bank(result_bank[0]),
    .res_addr(result_addr[0]),
    .res_base(result_base[0]),
    .res_moved(result_moved[0]),
    .res_drop(result_drop[0]),
    .res_newly(result_newly[0]),
    .res_sample(result_sample[0]),
    .res_queued_base(result_queued_base[0]),
    .res_close(result_close[0]),
    .snd_drop(snd_drop[0]),
    .snd_done(snd_done[0]),
    .rq_valid(rq_valid[0]),
    .rq_retry(rq_retry[0]),
    .rq_psn(rq_psn[0]),
    .rq_bank(rq_bank[0]),
    .rq_addr(rq_addr[0]),
    .rq_ready(rq_ready[0])
  );

  lde_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[21:14]),
    .scan_out(slice_scan_out[1]),
    .now(now),
    .snd_valid(snd_valid[1]),
    .snd_bank(snd_bank),
    .snd_addr(snd_addr),
    .snd_psn(snd_psn),
    .snd_retx(snd_retx),
    .snd_credit(slice_credit[1]),
    .op_valid(op_valid[1]),
    .op_kind(op_kind),
    .op_bank(op_bank),
    .op_addr(op_addr),
    .op_psn(op_psn),
    .op_base(op_base),
    .op_echo(op_echo),
    .op_deadline(op_deadline),
    .op_retry(op_retry),
    .op_at_limit(op_at_limit),
    .op_close_ok(op_close_ok),
    .res_valid(res_valid[1]),
    .res_kind(result_kind[1]),
    .res_bank(result_bank[1]),
    .res_addr(result_addr[1]),
    .res_base(result_base[1]),
    .res_moved(result_moved[1]),
    .res_drop(result_drop[1]),
    .res_newly(result_newly[1]),
    .res_sample(result_sample[1]),
    .res_queued_base(result_queued_base[1]),
    .res_close(result_close[1]),
    .snd_drop(snd_drop[1]),
    .snd_done(snd_done[1]),
    .rq_valid(rq_valid[1]),
    .rq_retry(rq_retry[1]),
    .rq_psn(rq_psn[1]),
    .rq_bank(rq_bank[1]),
    .rq_addr(rq_addr[1]),
    .rq_ready(rq_ready[1])
  );

  lde_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[29:22]),
    .scan_out(slice_scan_out[2]),
    .now(now),
    .snd_valid(snd_valid[2]),
    .snd_bank(snd_bank),
    .snd_addr(snd_addr),
    .snd_psn(snd_psn),
    .snd_retx(snd_retx),
    .snd_credit(slice_credit[2]),
    .op_valid(op_valid[2]),
    .op_kind(op_kind),
    .op_bank(op_bank),
    .op_addr(op_addr),
    .op_psn(op_psn),
    .op_base(op_base),
    .op_echo(op_echo),
    .op_deadline(op_deadline),
    .op_retry(op_retry),
    .op_at_limit(op_at_limit),
    .op_close_ok(op_close_ok),
    .res_valid(res_valid[2]),
    .res_kind(result_kind[2]),
    .res_bank(result_bank[2]),
    .res_addr(result_addr[2]),
    .res_base(result_base[2]),
    .res_moved(result_moved[2]),
    .res_drop(result_drop[2]),
    .res_newly(result_newly[2]),
    .res_sample(result_sample[2]),
    .res_queued_base(result_queued_base[2]),
    .res_close(result_close[2]),
    .snd_drop(snd_drop[2]),
    .snd_done(snd_done[2]),
    .rq_valid(rq_valid[2]),
    .rq_retry(rq_retry[2]),
    .rq_psn(rq_psn[2]),
    .rq_bank(rq_bank[2]),
    .rq_addr(rq_addr[2]),
    .rq_ready(rq_ready[2])
  );

  lde_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[37:30]),
    .scan_out(slice_scan_out[3]),
    .now(now),
    .snd_valid(snd_valid[3]),
    .snd_bank(snd_bank),
    .snd_addr(snd_addr),
    .snd_psn(snd_psn),
    .snd_retx(snd_retx),
    .snd_credit(slice_credit[3]),
    .op_valid(op_valid[3]),
    .op_kind(op_kind),
    .op_bank(op_bank),
    .op_addr(op_addr),
    .op_psn(op_psn),
    .op_base(op_base),
    .op_echo(op_echo),
    .op_deadline(op_deadline),
    .op_retry(op_retry),
    .op_at_limit(op_at_limit),
    .op_close_ok(op_close_ok),
    .res_valid(res_valid[3]),
    .res_kind(result_kind[3]),
    .res_bank(result_bank[3]),
    .res_addr(result_addr[3]),
    .res_base(result_base[3]),
    .res_moved(result_moved[3]),
    .res_drop(result_drop[3]),
    .res_newly(result_newly[3]),
    .res_sample(result_sample[3]),
    .res_queued_base(result_queued_base[3]),
    .res_close(result_close[3]),
    .snd_drop(snd_drop[3]),
    .snd_done(snd_done[3]),
    .rq_valid(rq_valid[3]),
    .rq_retry(rq_retry[3]),
    .rq_psn(rq_psn[3]),
    .rq_bank(rq_bank[3]),
    .rq_addr(rq_addr[3]),
    .rq_ready(rq_ready[3])
  );
endmodule
