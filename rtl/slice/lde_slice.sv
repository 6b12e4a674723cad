module lde_slice
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic [14:0] now,

  input  logic snd_valid,
  input  logic snd_bank,
  input  logic [7:0] snd_addr,
  input  logic [23:0] snd_psn,
  input  logic snd_retx,
  output logic [1:0] snd_credit,

  input  logic op_valid,
  input  logic [1:0] op_kind,
  input  logic op_bank,
  input  logic [7:0] op_addr,
  input  logic [23:0] op_psn,
  input  logic [23:0] op_base,
  input  logic [14:0] op_echo,
  input  logic [14:0] op_deadline,
  input  logic [4:0] op_retry,
  input  logic op_at_limit,
  input  logic op_close_ok,

  output logic res_valid,
  output logic res_kind,
  output logic res_bank,
  output logic [7:0] res_addr,
  output logic [23:0] res_base,
  output logic res_moved,
  output logic res_drop,
  output logic res_newly,
  output logic [14:0] res_sample,
  output logic res_queued_base,
  output logic res_close,

  output logic snd_drop,
  output logic snd_done,

  output logic rq_valid,
  output logic [4:0] rq_retry,
  output logic [23:0] rq_psn,
  output logic rq_bank,
  output logic [7:0] rq_addr,
  input  logic rq_ready
);

  // chains stitched in layout
  assign scan_out = 8'd0;

  // reset register
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // The output valids also clear on the top's reset, which arrives a cycle before rst_q, so that after a reset of
  // one cycle the top finds no result, request or credit from before it.
  logic out_rst_n;

  assign out_rst_n = rst_q && rst_n;

  // input registers
  logic [TIME_W-1:0] now_q;
  logic in_snd_valid;
  logic in_snd_bank;
  logic [ADDR_W-1:0] in_snd_addr;
  logic [PSN_W-1:0] in_snd_psn;
  logic in_snd_retx;
  logic in_op_valid;
  logic [1:0] in_op_kind;
  logic in_op_bank;
  logic [ADDR_W-1:0] in_op_addr;
  logic [PSN_W-1:0] in_op_psn;
  logic [PSN_W-1:0] in_op_base;
  logic [TIME_W-1:0] in_op_echo;
  logic [TIME_W-1:0] in_op_deadline;
  logic [RETRY_W-1:0] in_op_retry;
  logic in_op_at_limit;
  logic in_op_close_ok;

  always_ff @(posedge clk) begin
    now_q <= now;
    in_snd_bank <= snd_bank;
    in_snd_addr <= snd_addr;
    in_snd_psn <= snd_psn;
    in_snd_retx <= snd_retx;
    in_op_kind <= op_kind;
    in_op_bank <= op_bank;
    in_op_addr <= op_addr;
    in_op_psn <= op_psn;
    in_op_base <= op_base;
    in_op_echo <= op_echo;
    in_op_deadline <= op_deadline;
    in_op_retry <= op_retry;
    in_op_at_limit <= op_at_limit;
    in_op_close_ok <= op_close_ok;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_snd_valid <= 1'b0;
      in_op_valid <= 1'b0;
    end else begin
      in_snd_valid <= snd_valid;
      in_op_valid <= op_valid;
    end
  end

  // A copy of the send input register feeds the banks' pending-send compare, so that compare puts no load on the
  // register that starts the pick's withdrawal compare.
  logic look_snd_valid;
  logic look_snd_bank;
  logic [ADDR_W-1:0] look_snd_addr;
  logic [2:0] look_snd_slot;

  always_ff @(posedge clk) begin
    look_snd_bank <= snd_bank;
    look_snd_addr <= snd_addr;
    look_snd_slot <= snd_psn[6:4];
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      look_snd_valid <= 1'b0;
    end else begin
      look_snd_valid <= snd_valid;
    end
  end

  // bank clear after reset
  logic init_busy;
  logic [ADDR_W-1:0] init_addr;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      init_busy <= 1'b1;
      init_addr <= '0;
    end else if (init_busy) begin
      init_addr <= init_addr + 1'b1;
      if (init_addr == '1) begin
        init_busy <= 1'b0;
      end
    end
  end

  // banks
  withdraw_event_t [WITHDRAW_EVENTS-1:0] events;
  logic [1:0] send_pop;
  logic [1:0] send_done;
  logic [1:0] send_drop;
  withdraw_event_t [1:0] retx_event;
  withdraw_event_t [1:0] hole_event;
  logic [1:0] refresh_valid;
  logic [ADDR_W-1:0] refresh_addr;
  logic [2:0] refresh_slot;
  logic [TIME_W-1:0] refresh_expect;
  logic [TIME_W-1:0] refresh_value;
  logic [1:0] refresh_accept;
  logic pick_free;
  logic pick_busy;
  logic pick_owner_bank;
  logic [ADDR_W-1:0] pick_owner_addr;
  logic pick_wait_valid;
  logic pick_wait_bank;
  logic [ADDR_W-1:0] pick_wait_addr;
  logic [1:0] bank_pick_free;
  logic [1:0] scan_in_hole_stage;
  logic [1:0] pick_load;
  logic [1:0][WINDOW-1:0] pick_marks;
  logic [1:0][PSN_W-1:0] pick_start;
  logic [1:0][ADDR_W-1:0] pick_addr;
  logic [1:0][RETRY_W-1:0] pick_retry;
  logic [1:0][SLOTS*TIME_W-1:0] pick_stamps;
  logic [1:0][TIME_W-1:0] pick_now;
  logic [1:0][GROUPS-1:0] pick_groups;
  logic [1:0] bank_res_valid;
  slice_res_t [1:0] bank_res;
  logic [1:0] rescan_valid;
  logic rescan_live;
  logic [1:0] rescan_issue;
  logic [1:0][ADDR_W-1:0] merge_addr;
  logic [1:0] merge_deferred;
  logic defer_empty;
  logic [1:0] defer_room;
  logic [1:0] defer_push;
  logic [1:0] rescan_end;
  logic [1:0] rescan_again;
  logic [1:0] base_move;
  logic [1:0] conn_close;
  logic [1:0][ADDR_W-1:0] done_addr;
  logic [1:0][PSN_W-1:0] done_base;
  logic [1:0][TIME_W-1:0] done_deadline;
  logic [1:0][RETRY_W-1:0] done_retry;
  logic [ADDR_W-1:0] head_addr;
  logic [PSN_W-1:0] head_base;
  logic [TIME_W-1:0] head_deadline;
  logic [RETRY_W-1:0] head_retry;
  logic head_base_due;
  logic [1:0] done_base_due;

  // bank 0 first when both banks hold a scan
  assign bank_pick_free[0] = pick_free;
  assign bank_pick_free[1] = pick_free && !scan_in_hole_stage[0];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    lde_slice_bank u_bank (
      .clk(clk),
      .rst_n(rst_q),
      .scan_en(scan_en),
      .bank_id(1'(b)),
      .now(now_q),
      .init_busy(init_busy),
      .init_addr(init_addr),
      .op_valid(in_op_valid && in_op_bank == 1'(b)),
      .op_kind(in_op_kind),
      .op_addr(in_op_addr),
      .op_psn(in_op_psn),
      .op_base(in_op_base),
      .op_echo(in_op_echo),
      .op_deadline(in_op_deadline),
      .op_retry(in_op_retry),
      .op_at_limit(in_op_at_limit),
      .op_close_ok(in_op_close_ok),
      .send_valid(in_snd_valid && in_snd_bank == 1'(b)),
      .send_addr(in_snd_addr),
      .send_psn(in_snd_psn),
      .send_retx(in_snd_retx),
      .look_send_valid(look_snd_valid && look_snd_bank == 1'(b)),
      .look_send_addr(look_snd_addr),
      .look_send_slot(look_snd_slot),
      .send_pop(send_pop[b]),
      .send_done(send_done[b]),
      .send_drop(send_drop[b]),
      .retx_event(retx_event[b]),
      .refresh_valid(refresh_valid[b]),
      .refresh_addr(refresh_addr),
      .refresh_slot(refresh_slot),
      .refresh_expect(refresh_expect),
      .refresh_value(refresh_value),
      .refresh_accept(refresh_accept[b]),
      .pick_free(bank_pick_free[b]),
      .pick_busy_here(pick_busy && pick_owner_bank == 1'(b)),
      .pick_owner(pick_owner_addr),
      .pick_wait_here(pick_wait_valid && pick_wait_bank == 1'(b)),
      .pick_wait_owner(pick_wait_addr),
      .scan_in_hole_stage(scan_in_hole_stage[b]),
      .pick_load(pick_load[b]),
      .pick_marks(pick_marks[b]),
      .pick_start(pick_start[b]),
      .pick_addr(pick_addr[b]),
      .pick_retry(pick_retry[b]),
      .pick_stamps(pick_stamps[b]),
      .pick_now(pick_now[b]),
      .pick_groups(pick_groups[b]),
      .hole_event(hole_event[b]),
      .rescan_valid(rescan_valid[b]),
      .rescan_addr(head_addr),
      .rescan_base(head_base),
      .rescan_deadline(head_deadline),
      .rescan_retry(head_retry),
      .rescan_base_due(head_base_due),
      .rescan_live(rescan_live),
      .rescan_issue(rescan_issue[b]),
      .merge_addr(merge_addr[b]),
      .merge_deferred(merge_deferred[b]),
      .defer_empty(defer_empty),
      .defer_room(defer_room[b]),
      .defer_push(defer_push[b]),
      .rescan_end(rescan_end[b]),
      .rescan_again(rescan_again[b]),
      .base_move(base_move[b]),
      .conn_close(conn_close[b]),
      .done_addr(done_addr[b]),
      .done_base(done_base[b]),
      .done_deadline(done_deadline[b]),
      .done_retry(done_retry[b]),
      .done_base_due(done_base_due[b]),
      .res_valid(bank_res_valid[b]),
      .res(bank_res[b])
    );
  end

  // Deferred scans. A scan with marks that finds the pick and its waiting register busy is kept here by its
  // connection, base, deadline and retry count, and made again from its bank's words once the pick can take it.
  // The base follows the connection's acks, and an open or a close of the connection drops the entry.
  localparam int DEFER = 16;
  localparam int DEFER_W = $clog2(DEFER);

  logic [DEFER-1:0] defer_live;
  logic [DEFER-1:0] defer_bank;
  logic [DEFER-1:0][ADDR_W-1:0] defer_addr;
  logic [DEFER-1:0][PSN_W-1:0] defer_base;
  logic [DEFER-1:0][TIME_W-1:0] defer_deadline;
  logic [DEFER-1:0][RETRY_W-1:0] defer_retry;
  logic [DEFER-1:0] defer_base_due;
  logic [DEFER_W-1:0] defer_head;
  logic [DEFER_W-1:0] defer_tail;
  logic [DEFER_W:0] defer_count;
  logic defer_flight;
  logic head_occupied;
  logic head_live;
  logic defer_pop;
  logic [DEFER_W:0] defer_pending;
  logic open_in;

  assign head_occupied = defer_count != '0;
  assign head_live = defer_live[defer_head];
  assign head_addr = defer_addr[defer_head];
  assign head_base = defer_base[defer_head];
  assign head_deadline = defer_deadline[defer_head];
  assign head_retry = defer_retry[defer_head];
  assign head_base_due = defer_base_due[defer_head];
  assign rescan_live = head_live;
  assign defer_pop = (rescan_end != 2'b00) || (head_occupied && !head_live && !defer_flight);
  assign defer_pending = defer_count + (DEFER_W + 1)'(defer_push[0]) + (DEFER_W + 1)'(defer_push[1]);
  assign defer_empty = defer_pending == '0;
  // room for one scan, or for two when both banks hold a scan in stage H
  assign defer_room[0] = defer_pending <= (DEFER_W + 1)'(DEFER - 1);
  assign defer_room[1] = defer_pending <= (DEFER_W + 1)'(DEFER - 2)
                         || (defer_pending <= (DEFER_W + 1)'(DEFER - 1) && !scan_in_hole_stage[0]);
  assign open_in = in_op_valid && in_op_kind == OP_OPEN;

  for (genvar b = 0; b < 2; b++) begin : g_rescan
    assign rescan_valid[b] = head_occupied && head_live && !defer_flight && defer_bank[defer_head] == 1'(b) && pick_free;
  end

  always_comb begin
    merge_deferred = 2'b00;
    for (int i = 0; i < DEFER; i++) begin
      for (int b = 0; b < 2; b++) begin
        if (defer_live[i] && defer_bank[i] == 1'(b) && defer_addr[i] == merge_addr[b]) begin
          merge_deferred[b] = 1'b1;
        end
      end
    end
  end

  // A retransmission that arrives at the slice clears a deferred base's due flag. One that arrives in the
  // cycle before the push is kept, since the scan's marks were taken then, and one that arrived earlier was
  // pending or had landed when the scan read its stamps.
  logic retx_now;
  logic retx_last;
  logic retx_last_bank;
  logic [ADDR_W-1:0] retx_last_addr;
  logic [7:0] retx_last_psn;
  logic [1:0] push_retx;
  logic [DEFER-1:0] entry_retx;

  assign retx_now = events[1].valid;

  always_ff @(posedge clk) begin
    retx_last_bank <= events[1].bank;
    retx_last_addr <= events[1].addr;
    retx_last_psn <= events[1].psn[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      retx_last <= 1'b0;
    end else begin
      retx_last <= retx_now;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      push_retx[b] = (retx_now && events[1].bank == 1'(b) && events[1].addr == done_addr[b]
                      && events[1].psn[7:0] == done_base[b][7:0])
                     || (retx_last && retx_last_bank == 1'(b) && retx_last_addr == done_addr[b]
                         && retx_last_psn == done_base[b][7:0]);
    end
    for (int i = 0; i < DEFER; i++) begin
      entry_retx[i] = retx_now && events[1].bank == defer_bank[i] && events[1].addr == defer_addr[i]
                      && events[1].psn[7:0] == defer_base[i][7:0];
    end
  end

  // entries, bank 0 first when both banks defer a scan in one cycle
  logic [DEFER_W-1:0] second_tail;

  assign second_tail = defer_tail + DEFER_W'(defer_push[0]);

  logic [DEFER-1:0][1:0] push_here;

  always_comb begin
    for (int i = 0; i < DEFER; i++) begin
      push_here[i][0] = defer_push[0] && defer_tail == DEFER_W'(i);
      push_here[i][1] = defer_push[1] && second_tail == DEFER_W'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEFER; i++) begin
      if (push_here[i] != 2'b00) begin
        defer_bank[i] <= push_here[i][1];
        defer_addr[i] <= done_addr[push_here[i][1]];
        defer_base[i] <= done_base[push_here[i][1]];
        defer_deadline[i] <= done_deadline[push_here[i][1]];
        defer_retry[i] <= done_retry[push_here[i][1]];
        defer_base_due[i] <= done_base_due[push_here[i][1]] && !push_retx[push_here[i][1]];
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (base_move[b] && defer_bank[i] == 1'(b) && defer_addr[i] == done_addr[b]) begin
            defer_base[i] <= done_base[b];
            defer_retry[i] <= '0;
          end
        end
        if (entry_retx[i] || (base_move[defer_bank[i]] && defer_addr[i] == done_addr[defer_bank[i]])) begin
          defer_base_due[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      defer_live <= '0;
      defer_head <= '0;
      defer_tail <= '0;
      defer_count <= '0;
      defer_flight <= 1'b0;
    end else begin
      for (int i = 0; i < DEFER; i++) begin
        if (open_in && defer_bank[i] == in_op_bank && defer_addr[i] == in_op_addr) begin
          defer_live[i] <= 1'b0;
        end
        for (int b = 0; b < 2; b++) begin
          if (conn_close[b] && defer_bank[i] == 1'(b) && defer_addr[i] == done_addr[b]) begin
            defer_live[i] <= 1'b0;
          end
        end
        if (defer_pop && defer_head == DEFER_W'(i)) begin
          defer_live[i] <= 1'b0;
        end
        if (push_here[i] != 2'b00) begin
          defer_live[i] <= !(open_in && in_op_bank == push_here[i][1] && in_op_addr == done_addr[push_here[i][1]]);
        end
      end
      defer_tail <= defer_tail + DEFER_W'(defer_push[0]) + DEFER_W'(defer_push[1]);
      if (defer_pop) begin
        defer_head <= defer_head + 1'b1;
      end
      defer_count <= defer_pending - (DEFER_W + 1)'(defer_pop);
      if (rescan_issue != 2'b00) begin
        defer_flight <= 1'b1;
      end else if (rescan_end != 2'b00 || rescan_again != 2'b00) begin
        defer_flight <= 1'b0;
      end
    end
  end

  // withdrawal events
  withdraw_event_t [1:0] retx_event_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      retx_event_q[b].bank <= retx_event[b].bank;
      retx_event_q[b].addr <= retx_event[b].addr;
      retx_event_q[b].all <= retx_event[b].all;
      retx_event_q[b].exact <= retx_event[b].exact;
      retx_event_q[b].psn <= retx_event[b].psn;
      retx_event_q[b].below <= retx_event[b].below;
      retx_event_q[b].base <= retx_event[b].base;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_q) begin
        retx_event_q[b].valid <= 1'b0;
      end else begin
        retx_event_q[b].valid <= retx_event[b].valid;
      end
    end
  end

  always_comb begin
    events = '0;
    events[0].valid = in_op_valid && (in_op_kind == OP_ACK || in_op_kind == OP_OPEN);
    events[0].bank = in_op_bank;
    events[0].addr = in_op_addr;
    events[0].exact = in_op_kind == OP_ACK;
    events[0].all = in_op_kind == OP_OPEN;
    events[0].psn = in_op_psn;
    events[1].valid = in_snd_valid && in_snd_retx;
    events[1].bank = in_snd_bank;
    events[1].addr = in_snd_addr;
    events[1].exact = 1'b1;
    events[1].psn = in_snd_psn;
    events[2] = retx_event_q[0];
    events[3] = retx_event_q[1];
    events[4] = hole_event[0];
    events[5] = hole_event[1];
  end

  // retransmit pick and queue
  logic push_valid;
  rtx_req_t push_req;
  logic [1:0] queue_room;
  rtx_req_t out_req;

  lde_rtx_pick u_pick (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .scan_waiting(scan_in_hole_stage),
    .load(pick_load),
    .load_marks(pick_marks),
    .load_start(pick_start),
    .load_addr(pick_addr),
    .load_retry(pick_retry),
    .load_now(pick_now),
    .load_stamps(pick_stamps),
    .load_groups(pick_groups),
    .events(events),
    .queue_room(queue_room),
    .free(pick_free),
    .busy(pick_busy),
    .owner_bank(pick_owner_bank),
    .owner_addr(pick_owner_addr),
    .wait_valid(pick_wait_valid),
    .wait_bank(pick_wait_bank),
    .wait_addr(pick_wait_addr),
    .push_valid(push_valid),
    .push_req(push_req),
    .refresh_valid(refresh_valid),
    .refresh_addr(refresh_addr),
    .refresh_slot(refresh_slot),
    .refresh_expect(refresh_expect),
    .refresh_value(refresh_value),
    .refresh_accept(refresh_accept)
  );

  lde_rtx_queue u_queue (
    .clk(clk),
    .rst_n(rst_q),
    .out_rst_n(out_rst_n),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_req(push_req),
    .events(events),
    .out_ready(rq_ready),
    .room(queue_room),
    .out_valid(rq_valid),
    .out_req(out_req)
  );

  assign rq_bank = out_req.bank;
  assign rq_addr = out_req.addr;
  assign rq_psn = out_req.psn;
  assign rq_retry = out_req.retry;

  // result merge
  localparam int RES_DEPTH = 4;
  localparam int RES_W = $bits(slice_res_t);

  logic [1:0] res_wr;
  logic [1:0] res_rd;
  logic [2:0] res_count;
  logic [RES_DEPTH-1:0][RES_W-1:0] res_fifo;
  logic res_take_fifo;
  logic first_push;
  logic second_push;
  slice_res_t first_data;
  slice_res_t out_next;
  logic [RES_DEPTH-1:0] res_write;
  logic [RES_DEPTH-1:0][RES_W-1:0] res_write_data;

  always_comb begin
    res_take_fifo = res_count != 3'd0;
    if (res_take_fifo) begin
      out_next = res_fifo[res_rd];
      first_push = bank_res_valid[0] || bank_res_valid[1];
      first_data = bank_res_valid[0] ? bank_res[0] : bank_res[1];
      second_push = bank_res_valid[0] && bank_res_valid[1];
    end else begin
      out_next = bank_res_valid[0] ? bank_res[0] : bank_res[1];
      first_push = bank_res_valid[0] && bank_res_valid[1];
      first_data = bank_res[1];
      second_push = 1'b0;
    end
    for (int i = 0; i < RES_DEPTH; i++) begin
      res_write[i] = (first_push && res_wr == 2'(i)) || (second_push && res_wr + 2'd1 == 2'(i));
      res_write_data[i] = (first_push && res_wr == 2'(i)) ? first_data : bank_res[1];
    end
  end

  for (genvar i = 0; i < RES_DEPTH; i++) begin : g_res_fifo
    lde_gate_reg #(
      .WIDTH(RES_W)
    ) u_entry (
      .clk(clk),
      .enable(res_write[i]),
      .scan_en(scan_en),
      .d(res_write_data[i]),
      .q(res_fifo[i])
    );
  end

  always_ff @(posedge clk) begin
    res_kind <= out_next.kind;
    res_bank <= out_next.bank;
    res_addr <= out_next.addr;
    res_base <= out_next.base;
    res_moved <= out_next.moved;
    res_drop <= out_next.drop;
    res_newly <= out_next.newly;
    res_sample <= out_next.sample;
    res_queued_base <= out_next.queued_base;
    res_close <= out_next.close;
  end

  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= res_take_fifo || bank_res_valid != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      res_wr <= 2'd0;
      res_rd <= 2'd0;
      res_count <= 3'd0;
    end else begin
      res_wr <= res_wr + 2'(first_push) + 2'(second_push);
      if (res_take_fifo) begin
        res_rd <= res_rd + 2'd1;
      end
      res_count <= res_count + 3'(first_push) + 3'(second_push) - 3'(res_take_fifo);
    end
  end

  // checked only once a reset has reached this state, because the reset synchroniser can power up released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q && reset_seen) begin
      assert (32'(res_count) + 32'(first_push) + 32'(second_push) - 32'(res_take_fifo) <= RES_DEPTH);
    end
  end

  // Both banks can finish a send in one cycle, so the outcome pulses are counted and leave one per cycle.
  // The count plus this cycle's pulses, less the one that leaves, is chosen among values formed from the count
  // register alone, so the late pulses only select.
  logic [3:0] done_pending;
  logic [3:0] drop_pending;
  logic [1:0] done_new;
  logic [1:0] drop_new;
  logic done_any;
  logic drop_any;
  logic [3:0] done_next;
  logic [3:0] drop_next;

  assign done_new = 2'(send_done[0]) + 2'(send_done[1]);
  assign drop_new = 2'(send_drop[0]) + 2'(send_drop[1]);

  always_comb begin
    case (done_new)
      2'd0: begin
        done_any = done_pending != 4'd0;
        done_next = done_pending - 4'd1;
      end
      2'd1: begin
        done_any = done_pending != 4'd15;
        done_next = done_pending;
      end
      default: begin
        done_any = done_pending != 4'd14;
        done_next = done_pending + 4'd1;
      end
    endcase
    case (drop_new)
      2'd0: begin
        drop_any = drop_pending != 4'd0;
        drop_next = drop_pending - 4'd1;
      end
      2'd1: begin
        drop_any = drop_pending != 4'd15;
        drop_next = drop_pending;
      end
      default: begin
        drop_any = drop_pending != 4'd14;
        drop_next = drop_pending + 4'd1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      done_pending <= 4'd0;
      drop_pending <= 4'd0;
    end else begin
      done_pending <= done_any ? done_next : 4'd0;
      drop_pending <= drop_any ? drop_next : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      snd_done <= 1'b0;
      snd_drop <= 1'b0;
      snd_credit <= 2'b00;
    end else begin
      snd_done <= done_any;
      snd_drop <= drop_any;
      snd_credit <= send_pop;
    end
  end

  // the op and send sequences that the banks are built for
  lde_op_contract u_contract (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_bank(op_bank),
    .op_addr(op_addr),
    .snd_valid(snd_valid),
    .snd_bank(snd_bank),
    .snd_credit(snd_credit),
    .res_valid(res_valid),
    .res_bank(res_bank),
    .res_addr(res_addr)
  );

endmodule
