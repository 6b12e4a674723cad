module lde_ahb_slave (
  input  logic hclk,
  input  logic hresetn,

  // port
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,

  // bridge to the core clock, levels and held data
  output logic bridge_req,
  output logic [5:0] bridge_index,
  output logic bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic bridge_ack,
  input  logic bridge_busy,
  input  logic core_ready,
  input  logic [31:0] bridge_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REQUEST,
    ERROR1,
    ERROR2
  } state_t;

  state_t state;
  state_t state_next;
  logic ack_sync;
  logic busy_sync;
  logic ready_sync;
  logic [2:0] settle;
  logic [1:0] data_age;
  logic transfer;
  logic mapped;
  logic accepted;

  // crossings from the core
  lde_sync u_ack_sync (
    .clk(hclk),
    .d(bridge_ack),
    .q(ack_sync)
  );

  lde_sync u_busy_sync (
    .clk(hclk),
    .d(bridge_busy),
    .q(busy_sync)
  );

  lde_sync u_ready_sync (
    .clk(hclk),
    .d(core_ready),
    .q(ready_sync)
  );

  // After a reset the synchronised acknowledge and busy levels lag the core by
  // up to five cycles, so no request is raised until they have settled.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= 3'd0;
    end else if (settle != 3'd7) begin
      settle <= settle + 3'd1;
    end
  end

  // address decode
  always_comb begin
    case (haddr[7:2])
      6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05: mapped = 1'b1;
      6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E: mapped = 1'b1;
      6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  assign transfer = hsel & htrans[1] & hready;
  assign accepted = transfer & mapped & (haddr[11:8] == 4'd0) & (haddr[1:0] == 2'd0)
                  & (hsize == 3'd2) & ready_sync;

  // A reset drops any access in flight. The synchroniser releases the reset two
  // or three edges after the port, and a master may start as soon as the port is
  // high, so a transfer taken while the synchronised reset is still low is kept
  // for the next two edges. Only a transfer on the bus sets the first flag, so
  // flags from power-up are gone by the second edge.
  state_t state_seen;
  logic taken;
  logic kept_first;
  logic kept_second;

  assign state_seen = (hresetn || kept_first || kept_second) ? state : IDLE;
  assign taken = transfer && (state_seen == IDLE || state_seen == ERROR2);

  always_ff @(posedge hclk) begin
    kept_first <= !hresetn && taken;
    kept_second <= !hresetn && kept_first && (state_next != IDLE);
  end

  always_comb begin
    state_next = state_seen;
    case (state_seen)
      IDLE, ERROR2: begin
        if (transfer) begin
          state_next = accepted ? WAIT : ERROR1;
        end else begin
          state_next = IDLE;
        end
      end
      WAIT: begin
        if (!ready_sync) begin
          state_next = ERROR1;
        end else if (!ack_sync && !busy_sync && settle == 3'd7 && (!bridge_write || data_age == 2'd3)) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (ack_sync) begin
          state_next = IDLE;
        end else if (!ready_sync) begin
          state_next = ERROR1;
        end
      end
      ERROR1: begin
        state_next = ERROR2;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    state <= state_next;
    hreadyout <= (state_next == IDLE) || (state_next == ERROR2);
    hresp <= (state_next == ERROR1) || (state_next == ERROR2);
    if (!hresetn) begin
      bridge_req <= 1'b0;
      hrdata <= '0;
    end else begin
      bridge_req <= (state_next == REQUEST);
      if (state == REQUEST && ack_sync) begin
        hrdata <= bridge_rdata;
      end
    end
  end

  // held for the core while the request is up, and kept through a fabric reset
  always_ff @(posedge hclk) begin
    if ((state_seen == IDLE || state_seen == ERROR2) && accepted) begin
      bridge_index <= haddr[7:2];
      bridge_write <= hwrite;
    end
    if (state == WAIT && data_age == 2'd0) begin
      bridge_wdata <= hwdata;
    end
  end

  // Write data is sampled at the first edge of the data phase, and the request
  // rises no earlier than the third edge after it. A fabric reset that fell
  // before the sample, so that the master never drove the data, has by then
  // passed the synchroniser and dropped the write.
  always_ff @(posedge hclk) begin
    if (state_seen != WAIT) begin
      data_age <= 2'd0;
    end else if (data_age != 2'd3) begin
      data_age <= data_age + 2'd1;
    end
  end

endmodule
