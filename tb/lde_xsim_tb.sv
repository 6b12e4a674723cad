module lde_xsim_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CONNS = 2048;
  localparam int PASS = 8192;
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_RTO_MAX = 12'h00C;
  localparam logic [11:0] A_CTX_SEL = 12'h040;
  localparam logic [11:0] A_CTX_CMD = 12'h044;
  localparam logic [11:0] A_CTX_STATE = 12'h054;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #0.588 clk = ~clk;
  initial forever #1.25 hclk = ~hclk;

  // ports
  logic rst_n;
  logic hresetn;
  logic ack_valid;
  logic ack_ready;
  logic [63:0] ack_data;
  logic [511:0] mac_in_data;
  logic [63:0] mac_in_side;
  logic send_valid;
  logic send_ready;
  logic [39:0] send_data;
  logic rtx_valid;
  logic rtx_ready;
  logic [39:0] rtx_data;
  logic [511:0] mac_out_data;
  logic [63:0] mac_out_side;
  logic adv_valid;
  logic adv_ready;
  logic [35:0] adv_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [14:0] time_gray;
  logic scan_en;
  logic test_mode;
  logic [37:0] scan_in;
  logic [37:0] scan_out;

  lde_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data),
    .mac_in_data(mac_in_data),
    .mac_in_side(mac_in_side),
    .send_valid(send_valid),
    .send_ready(send_ready),
    .send_data(send_data),
    .rtx_valid(rtx_valid),
    .rtx_ready(rtx_ready),
    .rtx_data(rtx_data),
    .mac_out_data(mac_out_data),
    .mac_out_side(mac_out_side),
    .adv_valid(adv_valid),
    .adv_ready(adv_ready),
    .adv_data(adv_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .time_gray(time_gray),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int cyc = 0;
  int errors = 0;
  bit checking = 1'b0;
  int requests = 0;
  int advances = 0;

  // time base, one tick every four cycles
  int tick = 0;

  always @(posedge clk) begin
    cyc++;
    if (cyc % 4 == 0) begin
      tick++;
      time_gray <= 15'(tick) ^ (15'(tick) >> 1);
    end
  end

  // Every control output is sampled away from both edges. Data only counts while its valid is high.
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({send_ready, ack_ready, rtx_valid, adv_valid}) && errors < 20) begin
        errors++;
        $error("cycle %0d: unknown control output send_ready %b ack_ready %b rtx_valid %b adv_valid %b",
               cyc, send_ready, ack_ready, rtx_valid, adv_valid);
      end
      if ((rtx_valid === 1'b1 && $isunknown(rtx_data)) || (adv_valid === 1'b1 && $isunknown(adv_data))) begin
        if (errors < 20) begin
          errors++;
          $error("cycle %0d: unknown data with its valid high, rtx %h adv %h", cyc, rtx_data, adv_data);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp}) && errors < 20) begin
      errors++;
      $error("unknown fabric output at %0t: hreadyout %b hresp %b", $time, ahb_hreadyout, ahb_hresp);
    end
  end

  // fabric port at power-up
  int hclk_edges = 0;
  bit before_transfer = 1'b1;

  always @(posedge hclk) begin
    hclk_edges++;
    if (hresetn === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1)
      before_transfer = 1'b0;
  end

  // The reset synchroniser samples hresetn low at the first two edges, so the fabric reset takes hold at the third,
  // and from there the port must be idle until the first transfer after the release.
  always @(negedge hclk) begin
    if (hclk_edges >= 3 && before_transfer && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) && errors < 20) begin
      errors++;
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        $error("unknown fabric output at hclk edge %0d before the first transfer, hresetn %b: hreadyout %b hresp %b",
               hclk_edges, hresetn, ahb_hreadyout, ahb_hresp);
      else
        $error("fabric port not idle at hclk edge %0d before the first transfer, hresetn %b: hreadyout %b hresp %b",
               hclk_edges, hresetn, ahb_hreadyout, ahb_hresp);
    end
  end

  // consumers: random ready, retransmit every request that is taken
  logic [39:0] retx_q[$];

  always @(posedge clk) begin
    if (rtx_valid === 1'b1 && rtx_ready === 1'b1) begin
      requests++;
      retx_q.push_back({5'd0, 1'b1, 1'b0, rtx_data[34:0]});
    end
    if (adv_valid === 1'b1 && adv_ready === 1'b1)
      advances++;
    #0.1;
    rtx_ready = $urandom_range(99, 0) < 60;
    adv_ready = $urandom_range(99, 0) < 70;
  end

  // drivers; data inputs are unknown whenever their valid is low
  int send_tick [CONNS][256];

  task automatic send(input int c, input logic [23:0] psn, input bit open, input bit retx);
    #0.1;
    send_valid = 1'b1;
    send_data = {3'b000, retx, open, psn, 11'(c)};
    do
      @(posedge clk);
    while (send_ready !== 1'b1);
    send_tick[c][psn[7:0]] = tick;
    #0.1;
    send_valid = 1'b0;
    send_data = 'x;
  endtask

  task automatic ack(input int c, input logic [23:0] psn);
    #0.1;
    ack_valid = 1'b1;
    ack_data = {14'd0, 15'(send_tick[c][psn[7:0]]), psn, 11'(c)};
    do
      @(posedge clk);
    while (ack_ready !== 1'b1);
    #0.1;
    ack_valid = 1'b0;
    ack_data = 'x;
  endtask

  task automatic ahb(input bit write, input logic [11:0] addr, input logic [2:0] size,
                     input logic [31:0] wdata, output logic [31:0] rdata, output logic resp);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = write ? wdata : 'x;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    resp = ahb_hresp;
    #0.1;
    ahb_hwdata = 'x;
    if (!write && resp === 1'b0 && $isunknown(rdata) && errors < 20) begin
      errors++;
      $error("read of %03h answered OKAY with unknown data %h", addr, rdata);
    end
  endtask

  task automatic report();
    if (errors == 0)
      $display("XSIM PASS");
    else
      $display("XSIM FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ready();
    int n = 0;
    while (send_ready !== 1'b1 && n < CONNS + 100) begin
      @(posedge clk);
      n++;
    end
    if (send_ready !== 1'b1) begin
      errors++;
      $error("send_ready does not rise after the core reset");
    end
  endtask

  // a few connections in every slice and bank, each with one lost PSN
  int conns[$] = '{0, 3, 5, 6, 9, 14, 519, 1030, 1537, 2047};

  task automatic traffic(input logic [23:0] first);
    logic [31:0] data;
    logic resp;
    foreach (conns[i]) begin
      send(conns[i], first, 1'b1, 1'b0);
      for (int k = 1; k < 24; k++)
        send(conns[i], first + 24'(k), 1'b0, 1'b0);
    end
    ahb(1'b1, A_RTO_MAX, 3'd2, 32'd24, data, resp);
    ahb(1'b0, A_ID, 3'd1, 'x, data, resp);
    wait_cycles(40);
    foreach (conns[i])
      for (int k = 0; k < 24; k++)
        if (k != 5 + i)
          ack(conns[i], first + 24'(k));
    ahb(1'b1, A_CTX_SEL, 3'd2, 32'(conns[3]), data, resp);
    ahb(1'b1, A_CTX_CMD, 3'd2, 32'd1, data, resp);
    wait_cycles(40);
    ahb(1'b0, A_CTX_STATE, 3'd2, 'x, data, resp);
  endtask

  // retransmit what was requested, then acknowledge it
  task automatic repair(input int cycles);
    int stop_at;
    stop_at = cyc + cycles;
    while (cyc < stop_at) begin
      if (retx_q.size() > 0) begin
        logic [39:0] word;
        word = retx_q.pop_front();
        send(int'(word[10:0]), word[34:11], 1'b0, 1'b1);
        wait_cycles(30);
        ack(int'(word[10:0]), word[34:11]);
      end else begin
        @(posedge clk);
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    logic resp;
    rst_n = 1'b0;
    hresetn = 1'b0;
    send_valid = 1'b0;
    send_data = 'x;
    ack_valid = 1'b0;
    ack_data = 'x;
    rtx_ready = 1'b0;
    adv_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    time_gray = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    mac_in_data = 'x;
    mac_in_side = 'x;
    wait_cycles(16);
    #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;
    wait_ready();

    // power-up and one read alone
    if ($test$plusargs("power_up")) begin
      repeat (4) @(posedge hclk);
      ahb(1'b0, A_ID, 3'd2, 'x, data, resp);
      if (resp !== 1'b0 || data !== 32'h4C444501) begin
        errors++;
        $error("first read after power-up: hresp %b data %h", resp, data);
      end
      report();
    end

    traffic(24'h000100);
    repair(PASS + 1000);

    // fabric reset alone, then core reset alone, both in mid-traffic
    fork
      traffic(24'h000200);
      begin
        wait_cycles(300);
        @(posedge hclk);
        #0.1;
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
      end
    join
    #0.1;
    rst_n = 1'b0;
    send_valid = 1'b0;
    ack_valid = 1'b0;
    retx_q.delete();
    wait_cycles(8);
    #0.1;
    rst_n = 1'b1;
    wait_ready();
    ahb(1'b0, A_ID, 3'd2, 'x, data, resp);
    traffic(24'h000300);
    repair(PASS + 1000);

    $display("requests %0d, advances %0d", requests, advances);
    if (requests == 0 || advances == 0) begin
      errors++;
      $error("no request or no advance, so the outputs were not exercised");
    end
    report();
  end

  initial begin
    #100us;
    $error("watchdog");
    $finish;
  end

endmodule
