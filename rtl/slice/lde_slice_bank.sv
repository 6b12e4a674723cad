module lde_slice_bank
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic bank_id,
  input  logic [TIME_W-1:0] now,
  input  logic init_busy,
  input  logic [ADDR_W-1:0] init_addr,

  input  logic op_valid,
  input  logic [1:0] op_kind,
  input  logic [ADDR_W-1:0] op_addr,
  input  logic [PSN_W-1:0] op_psn,
  input  logic [PSN_W-1:0] op_base,
  input  logic [TIME_W-1:0] op_echo,
  input  logic [TIME_W-1:0] op_deadline,
  input  logic [RETRY_W-1:0] op_retry,
  input  logic op_at_limit,
  input  logic op_close_ok,

  input  logic send_valid,
  input  logic [ADDR_W-1:0] send_addr,
  input  logic [PSN_W-1:0] send_psn,
  input  logic send_retx,
  input  logic look_send_valid,
  input  logic [ADDR_W-1:0] look_send_addr,
  input  logic [2:0] look_send_slot,
  output logic send_pop,
  output logic send_done,
  output logic send_drop,
  output withdraw_event_t retx_event,

  input  logic refresh_valid,
  input  logic [ADDR_W-1:0] refresh_addr,
  input  logic [2:0] refresh_slot,
  input  logic [TIME_W-1:0] refresh_expect,
  input  logic [TIME_W-1:0] refresh_value,
  output logic refresh_accept,

  input  logic pick_free,
  input  logic pick_busy_here,
  input  logic [ADDR_W-1:0] pick_owner,
  input  logic pick_wait_here,
  input  logic [ADDR_W-1:0] pick_wait_owner,
  output logic scan_in_hole_stage,
  output logic pick_load,
  output logic [WINDOW-1:0] pick_marks,
  output logic [PSN_W-1:0] pick_start,
  output logic [ADDR_W-1:0] pick_addr,
  output logic [RETRY_W-1:0] pick_retry,
  output logic [SLOTS*TIME_W-1:0] pick_stamps,
  output logic [TIME_W-1:0] pick_now,
  output logic [GROUPS-1:0] pick_groups,

  output withdraw_event_t hole_event,

  input  logic rescan_valid,
  input  logic [ADDR_W-1:0] rescan_addr,
  input  logic [PSN_W-1:0] rescan_base,
  input  logic [TIME_W-1:0] rescan_deadline,
  input  logic [RETRY_W-1:0] rescan_retry,
  input  logic rescan_base_due,
  input  logic rescan_live,
  output logic rescan_issue,
  output logic [ADDR_W-1:0] merge_addr,
  input  logic merge_deferred,
  input  logic defer_empty,
  input  logic defer_room,
  output logic defer_push,
  output logic rescan_end,
  output logic rescan_again,
  output logic base_move,
  output logic conn_close,
  output logic [ADDR_W-1:0] done_addr,
  output logic [PSN_W-1:0] done_base,
  output logic [TIME_W-1:0] done_deadline,
  output logic [RETRY_W-1:0] done_retry,
  output logic done_base_due,

  output logic res_valid,
  output slice_res_t res
);

  localparam int FIFO_DEPTH = 4;
  localparam int FRONT = SLOTS * TIME_W;
  localparam int TABLE = 4;

  // a scan carries deadline, retry, at_limit and close_ok in the psn field
  typedef struct packed {
    logic [1:0] kind;
    logic [ADDR_W-1:0] addr;
    logic [PSN_W-1:0] psn;
    logic [PSN_W-1:0] base;
    logic [TIME_W-1:0] echo;
  } bank_op_t;

  localparam int OP_W = $bits(bank_op_t);

  bank_op_t in_op;

  always_comb begin
    in_op.kind = op_kind;
    in_op.addr = op_addr;
    in_op.base = op_base;
    in_op.echo = op_echo;
    if (op_kind == OP_SCAN) begin
      in_op.psn = {2'b00, op_deadline, op_retry, op_at_limit, op_close_ok};
    end else begin
      in_op.psn = op_psn;
    end
  end

  // op queue, bypassed when empty
  logic [1:0] fifo_wr;
  logic [1:0] fifo_rd;
  logic [2:0] fifo_count;
  logic [FIFO_DEPTH-1:0][OP_W-1:0] fifo_data;
  logic fifo_push;
  logic fifo_pop;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    lde_gate_reg #(
      .WIDTH(OP_W)
    ) u_entry (
      .clk(clk),
      .enable(fifo_push && fifo_wr == 2'(i)),
      .scan_en(scan_en),
      .d(in_op),
      .q(fifo_data[i])
    );
  end

  // a deferred scan made again from this bank's words, with no context and no close
  bank_op_t rescan_op;
  logic rescan_take;

  always_comb begin
    rescan_op.kind = OP_SCAN;
    rescan_op.addr = rescan_addr;
    rescan_op.psn = {rescan_base_due, 1'b0, rescan_deadline, rescan_retry, 1'b0, 1'b0};
    rescan_op.base = rescan_base;
    rescan_op.echo = '0;
  end

  assign rescan_take = rescan_valid && !op_valid;

  bank_op_t candidate;
  logic candidate_valid;
  logic candidate_open;

  always_comb begin
    if (fifo_count != 3'd0) begin
      candidate = fifo_data[fifo_rd];
    end else if (rescan_take) begin
      candidate = rescan_op;
    end else begin
      candidate = in_op;
    end
    candidate_valid = fifo_count != 3'd0 || op_valid;
    candidate_open = (fifo_count != 3'd0 ? fifo_data[fifo_rd][OP_W-1 -: 2] : in_op.kind) == OP_OPEN;
  end

  // Sends wait while an open waits in this bank, so the open's stamp word is installed first.
  logic [2:0] opens_queued;
  logic open_waiting;

  assign open_waiting = (op_valid && op_kind == OP_OPEN) || opens_queued != 3'd0;

  // pipeline registers
  logic m_valid;
  logic m_rescan;
  bank_op_t m_op;
  logic m_rebased;
  logic [PSN_W-5:0] m_group_off;
  logic [15:0] m_bit_sel;

  logic h_valid;
  logic h_rescan;
  logic h_deferred;
  bank_op_t h_op;
  logic h_rebased;
  logic [WINDOW-1:0] h_word;
  logic [OFF_W-1:0] h_pos;
  logic h_was_set;
  logic h_below;
  logic h_beyond;
  logic [OFF_W-1:0] h_front_off;
  logic [SLOTS*TIME_W-1:0] h_stamps;
  logic [SLOTS-1:0] h_expired;
  logic [SLOTS-1:0] h_pending;
  logic [TIME_W-1:0] h_now;

  logic w_valid;
  logic w_rescan;
  logic w_defer;
  logic w_rescan_end;
  logic w_rescan_again;
  logic w_base_due;
  logic [TIME_W-1:0] w_deadline;
  logic [RETRY_W-1:0] w_retry;
  logic [WINDOW-1:0] w_word;
  logic [PSN_W-1:0] w_psn;
  logic [3:0] w_shift;
  logic w_we;

  // issue
  logic stamp_write_busy;
  logic w_write;
  logic same_m;
  logic same_h;
  logic issue_read;
  logic issue_open;
  logic issue_rescan;

  // A scan made again writes nothing, so no op waits for it.
  assign w_write = w_valid && w_we;
  assign same_m = m_valid && !m_rescan && m_op.addr == candidate.addr;
  assign same_h = h_valid && !h_rescan && h_op.addr == candidate.addr;

  // A read waits for a write on either RAM and for an op of its own connection in the merge stage.
  assign issue_read = candidate_valid && !candidate_open && !init_busy && !w_write && !stamp_write_busy && !same_m;
  assign issue_open = candidate_valid && candidate_open && !init_busy && !w_write && !same_m && !same_h;

  assign fifo_pop = (issue_read || issue_open) && fifo_count != 3'd0;
  assign fifo_push = op_valid && !(fifo_count == 3'd0 && (issue_read || issue_open));

  // base forwarding table
  logic [TABLE-1:0] table_valid;
  logic [TABLE-1:0][ADDR_W-1:0] table_addr;
  logic [TABLE-1:0][PSN_W-1:0] table_base;
  logic [1:0] table_next;

  // bit position ahead of the read data
  logic [PSN_W-1:0] base_d;
  logic rebased_d;
  logic [PSN_W-1:0] offset_d;
  logic [15:0] bit_sel_d;

  always_comb begin
    base_d = candidate.base;
    for (int i = 0; i < TABLE; i++) begin
      if (table_valid[i] && table_addr[i] == candidate.addr) begin
        base_d = table_base[i];
      end
    end
    rebased_d = base_d != candidate.base;
    offset_d = candidate.psn - {base_d[PSN_W-1:4], 4'b0000};
    bit_sel_d = '0;
    bit_sel_d[candidate.psn[3:0]] = 1'b1;
  end

  // fresh bitmap word of an open
  logic [WORD_W-1:0] open_bitmap;

  always_comb begin
    open_bitmap = '0;
    for (int i = 0; i < 16; i++) begin
      if (4'(i) < candidate.psn[3:0]) begin
        open_bitmap[i] = 1'b1;
      end
    end
  end

  // rams
  logic bitmap_ce;
  logic bitmap_we;
  logic [ADDR_W-1:0] bitmap_addr;
  logic [WORD_W-1:0] bitmap_wdata;
  logic [WORD_W-1:0] bitmap_rdata;
  logic stamp_ce;
  logic stamp_we;
  logic [ADDR_W-1:0] stamp_addr;
  logic [WORD_W-1:0] stamp_wdata;
  logic [WORD_W-1:0] stamp_rdata;
  logic pipe_ce;
  logic pipe_we;
  logic [ADDR_W-1:0] pipe_addr;
  logic [WORD_W-1:0] pipe_wdata;

  // A deferred scan takes only a cycle that no op and no send of the stamp pipeline wants.
  assign issue_rescan = rescan_take && fifo_count == 3'd0 && !init_busy && !w_write && !stamp_write_busy && !same_m
                        && !pipe_ce;
  assign rescan_issue = issue_rescan;

  always_comb begin
    bitmap_ce = 1'b1;
    bitmap_we = 1'b1;
    bitmap_addr = init_addr;
    bitmap_wdata = '0;
    if (!init_busy) begin
      if (w_write) begin
        bitmap_addr = res.addr;
        bitmap_wdata = WORD_W'(w_word);
      end else if (issue_open) begin
        bitmap_addr = candidate.addr;
        bitmap_wdata = open_bitmap;
      end else begin
        bitmap_ce = issue_read || issue_rescan;
        bitmap_we = 1'b0;
        bitmap_addr = candidate.addr;
      end
    end
  end

  always_comb begin
    stamp_ce = 1'b1;
    stamp_we = 1'b1;
    stamp_addr = init_addr;
    stamp_wdata = '0;
    if (!init_busy) begin
      if (pipe_ce) begin
        stamp_we = pipe_we;
        stamp_addr = pipe_addr;
        stamp_wdata = pipe_wdata;
      end else begin
        stamp_ce = issue_read || issue_rescan;
        stamp_we = 1'b0;
        stamp_addr = candidate.addr;
      end
    end
  end

  lde_bank_ram u_bitmap_ram (
    .clk(clk),
    .ce(bitmap_ce),
    .we(bitmap_we),
    .addr(bitmap_addr),
    .wdata(bitmap_wdata),
    .rdata(bitmap_rdata)
  );

  lde_bank_ram u_stamp_ram (
    .clk(clk),
    .ce(stamp_ce),
    .we(stamp_we),
    .addr(stamp_addr),
    .wdata(stamp_wdata),
    .rdata(stamp_rdata)
  );

  // The open's stamp word is installed a cycle after its issue, which keeps the issue logic off the merge buffer.
  logic open_q_valid;
  logic [ADDR_W-1:0] open_q_addr;
  logic [PSN_W-1:0] open_q_psn;

  always_ff @(posedge clk) begin
    open_q_addr <= candidate.addr;
    open_q_psn <= candidate.psn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q_valid <= 1'b0;
    end else begin
      open_q_valid <= issue_open;
    end
  end

  // stamp pipeline, the only stamp writer
  logic look_m_hit;
  logic [WORD_W-1:0] look_m_word;
  logic touch_valid;
  logic [ADDR_W-1:0] touch_addr;
  logic [SLOTS-1:0] touch_slots;
  logic [ADDR_W-1:0] m_look_addr;
  logic [SLOTS-1:0] queue_pending;
  logic touch_q_valid;
  logic [ADDR_W-1:0] touch_q_addr;
  logic [SLOTS-1:0] touch_q_slots;

  lde_stamp_pipe u_stamp_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bank_id(bank_id),
    .now(now),
    .send_valid(send_valid),
    .send_addr(send_addr),
    .send_psn(send_psn),
    .send_retx(send_retx),
    .send_hold(open_waiting || init_busy),
    .send_pop(send_pop),
    .send_done(send_done),
    .send_drop(send_drop),
    .retx_event(retx_event),
    .refresh_valid(refresh_valid),
    .refresh_addr(refresh_addr),
    .refresh_slot(refresh_slot),
    .refresh_expect(refresh_expect),
    .refresh_value(refresh_value),
    .refresh_accept(refresh_accept),
    .open_go(open_q_valid),
    .open_addr(open_q_addr),
    .open_psn(open_q_psn),
    .open_arrive(op_valid && op_kind == OP_OPEN),
    .open_arrive_addr(op_addr),
    .op_waiting(candidate_valid),
    .write_busy(stamp_write_busy),
    .look_next_addr(candidate.addr),
    .look_m_addr(m_look_addr),
    .look_m_pending(queue_pending),
    .look_m_hit(look_m_hit),
    .look_m_word(look_m_word),
    .touch_valid(touch_valid),
    .touch_addr(touch_addr),
    .touch_slots(touch_slots),
    .ram_ce(pipe_ce),
    .ram_we(pipe_we),
    .ram_addr(pipe_addr),
    .ram_wdata(pipe_wdata),
    .ram_rdata(stamp_rdata)
  );

  // merge in the read data cycle
  logic forward_w;
  logic [WINDOW-1:0] word_m;
  logic [PSN_W-1:0] base_m;
  logic [15:0] group_sel;
  logic [15:0] group_shifted;
  logic [WINDOW-1:0] mask_m;
  logic [WINDOW-1:0] merged_m;
  logic was_set_m;
  logic [WORD_W-1:0] stamp_m;
  logic [PSN_W-1:0] offset_m;
  logic [PSN_W-1:0] from_base_m;
  logic [OFF_W-1:0] front_off_m;

  assign forward_w = w_valid && !w_rescan && res.addr == m_op.addr;

  // offsets from both candidate bases, selected after the forwarding compare
  logic [PSN_W-1:0] offset_own;
  logic [PSN_W-1:0] offset_w;
  logic [PSN_W-1:0] from_base_own;
  logic [PSN_W-1:0] from_base_w;

  assign offset_own = m_op.psn - {m_op.base[PSN_W-1:4], 4'b0000};
  assign offset_w = m_op.psn - {res.base[PSN_W-1:4], 4'b0000};
  assign from_base_own = m_op.psn - m_op.base;
  assign from_base_w = m_op.psn - res.base;

  always_comb begin
    word_m = forward_w ? w_word : bitmap_rdata[WINDOW-1:0];
    base_m = forward_w ? res.base : m_op.base;
    group_sel = '0;
    if (m_group_off[PSN_W-5:4] == '0) begin
      group_sel[m_group_off[3:0]] = 1'b1;
    end
    group_shifted = forward_w ? (group_sel >> w_shift) : group_sel;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 16; i++) begin
        mask_m[16*g+i] = m_op.kind == OP_ACK && group_shifted[g] && m_bit_sel[i];
      end
    end
    merged_m = word_m | mask_m;
    was_set_m = |(word_m & mask_m);
    stamp_m = look_m_hit ? look_m_word : stamp_rdata;
    offset_m = forward_w ? offset_w : offset_own;
    from_base_m = forward_w ? from_base_w : from_base_own;
    front_off_m = stamp_m[FRONT +: 8] - {base_m[7:4], 4'b0000};
  end

  // stamp checks in the read data cycle
  logic [SLOTS-1:0] expired_m;

  lde_stamp_check u_stamp_check (
    .stamps(stamp_m[SLOTS*TIME_W-1:0]),
    .now(now),
    .deadline(m_op.psn[21:7]),
    .expired(expired_m)
  );

  // A send of the same connection still in the input register or the send queue lands after the scan has read its
  // stamp word, so its slot counts as fresh. The compares use their own copy of the address, and their result is
  // registered here and only masks the expired slots in H.
  logic [SLOTS-1:0] pending_m;

  always_comb begin
    pending_m = queue_pending;
    for (int s = 0; s < SLOTS; s++) begin
      if (look_send_valid && look_send_addr == m_look_addr && look_send_slot == 3'(s)) begin
        pending_m[s] = 1'b1;
      end
    end
  end

  // hole scan and group shift
  logic h_ack;
  logic h_scan;
  logic [PSN_W-1:0] h_base;
  logic [PSN_W-1:0] h_start;
  logic [WINDOW-1:0] holes;
  logic [OFF_W-1:0] first_off;
  logic at_front;
  logic accept;
  logic newly;
  logic clear_bit;
  logic [WINDOW-1:0] clean_word;
  logic [PSN_W-1:0] new_base;
  logic moved;
  logic [3:0] shift;
  logic [WINDOW-1:0] shifted_word;

  assign h_ack = h_op.kind == OP_ACK;
  assign h_scan = h_op.kind == OP_SCAN;
  assign h_base = h_op.base;
  assign h_start = {h_base[PSN_W-1:4], 4'b0000};

  lde_hole_scan u_hole_scan (
    .word(h_word),
    .front_off(h_front_off),
    .holes(holes),
    .first_off(first_off)
  );

  // The scan's offset is at most the window, so bit 7 is zero and only three group bits add to the start. The upper
  // bits take an increment formed in parallel, which keeps the hole search off a 20-bit carry chain.
  logic [PSN_W-8:0] start_upper_next;
  logic [3:0] group_sum;

  assign start_upper_next = h_start[PSN_W-1:7] + 1'b1;
  assign group_sum = {1'b0, h_start[6:4]} + {1'b0, first_off[6:4]};

  always_comb begin
    at_front = h_pos >= h_front_off;
    accept = !h_below && !h_beyond && !at_front;
    newly = h_ack && accept && !h_was_set;
    clear_bit = h_ack && !h_below && !h_beyond && at_front && !h_was_set;
    clean_word = h_word;
    if (clear_bit) begin
      clean_word[h_pos[$clog2(WINDOW)-1:0]] = 1'b0;
    end
    new_base = {group_sum[3] ? start_upper_next : h_start[PSN_W-1:7], group_sum[2:0], first_off[3:0]};
    moved = newly && first_off != {4'd0, h_base[3:0]};
    shift = newly ? first_off[7:4] : 4'd0;
    shifted_word = clean_word >> {shift, 4'b0000};
  end

  // scan marks and close
  logic [SLOTS-1:0] touched;
  logic [SLOTS-1:0] expired;
  logic [GROUPS-1:0] expired_group;
  logic [WINDOW-1:0] marks;
  logic overrun;
  logic base_marked;
  logic [RETRY_W-1:0] h_retry;
  logic h_at_limit;
  logic h_close_ok;
  logic pick_holds_conn;
  logic scan_close;
  logic scan_wants_pick;

  // A scan rebased here ignores the retry state the top read, because the base move clears it.
  assign h_retry = h_rebased ? '0 : h_op.psn[6:2];
  assign h_at_limit = h_op.psn[1] && !h_rebased;
  assign h_close_ok = h_op.psn[0];

  // A slot that the stamp pipeline changed while the scan was in the merge stage is not expired.
  assign touched = touch_q_valid && touch_q_addr == h_op.addr ? touch_q_slots : '0;
  assign expired = h_expired & ~touched & ~h_pending;

  // The request that raised the retry count to the limit must leave the pick before the connection can close.
  logic pick_owned;

  assign pick_owned = (pick_busy_here && pick_owner == h_op.addr) || (pick_wait_here && pick_wait_owner == h_op.addr);
  assign pick_holds_conn = pick_owned || (!h_rescan && h_deferred);

  // A base PSN that was due when its scan was deferred stays due in the scan made again, also if a later send has
  // freshened its group, since the deferral already counted its request. A base move or a retransmission of the
  // base clears the flag.
  logic base_forced;
  logic [15:0] forced_bit;

  assign base_forced = h_rescan && h_op.psn[23] && !h_rebased;

  always_comb begin
    forced_bit = '0;
    forced_bit[h_base[3:0]] = base_forced;
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      expired_group[g] = expired[3'(h_start[6:4] + 3'(g))];
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 16; i++) begin
        marks[16*g+i] = holes[16*g+i] && (expired_group[g] || (g == 0 && forced_bit[i]));
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      pick_groups[g] = |marks[16*g +: 16];
    end
    overrun = {1'b0, h_front_off} > 9'(WINDOW);
    base_marked = marks[$clog2(WINDOW)'(h_base[3:0])];
    scan_close = h_close_ok && (overrun || (h_at_limit && base_marked && !pick_holds_conn));
    scan_wants_pick = !overrun && !(h_at_limit && base_marked) && marks != '0;
  end

  // A new scan goes behind the deferred ones while they have room, so they are made in order. A scan made again
  // ends once loaded, once nothing of it is due or once an open or close has dropped it.
  logic load_now;
  logic scan_defer;
  logic rescan_done;

  assign scan_in_hole_stage = h_valid && h_scan;
  assign load_now = h_rescan ? rescan_live : (defer_empty || !defer_room);
  assign pick_load = h_valid && h_scan && scan_wants_pick && pick_free && !pick_holds_conn && load_now;
  assign scan_defer = h_valid && h_scan && !h_rescan && scan_wants_pick && !pick_holds_conn && !pick_load && defer_room;
  assign rescan_done = h_valid && h_rescan && (pick_load || !rescan_live || !scan_wants_pick);
  assign pick_marks = marks;
  assign pick_start = h_start;
  assign pick_addr = h_op.addr;
  assign pick_retry = h_retry;
  assign pick_stamps = h_stamps;
  assign pick_now = h_now;

  // withdrawal by ack, base move or close
  always_comb begin
    hole_event = '0;
    hole_event.valid = w_valid && (res.kind == RES_ACK || res.close);
    hole_event.bank = bank_id;
    hole_event.addr = res.addr;
    hole_event.all = res.kind == RES_SCAN;
    hole_event.exact = res.kind == RES_ACK;
    hole_event.psn = w_psn;
    hole_event.below = res.moved;
    hole_event.base = res.base;
  end

  // outcomes for the deferred scans, from the write-back stage
  assign merge_addr = m_op.addr;
  assign defer_push = w_defer;
  assign rescan_end = w_rescan_end;
  assign rescan_again = w_rescan_again;
  assign base_move = w_valid && res.moved;
  assign conn_close = w_valid && res.close;
  assign done_addr = res.addr;
  assign done_base = res.base;
  assign done_deadline = w_deadline;
  assign done_retry = w_retry;
  assign done_base_due = w_base_due;

  // result
  slice_res_t res_h;

  always_comb begin
    res_h.kind = h_scan;
    res_h.bank = bank_id;
    res_h.addr = h_op.addr;
    res_h.base = moved ? new_base : h_base;
    res_h.moved = moved;
    res_h.drop = h_ack && !accept;
    res_h.newly = newly;
    res_h.sample = now - h_op.echo;
    res_h.queued_base = (pick_load || scan_defer) && base_marked;
    res_h.close = h_scan && scan_close;
  end

  bank_op_t m_next;
  bank_op_t h_next;

  always_comb begin
    m_next = candidate;
    m_next.base = base_d;
    h_next = m_op;
    h_next.base = base_m;
  end

  always_ff @(posedge clk) begin
    m_op <= m_next;
    m_look_addr <= candidate.addr;
    m_rebased <= rebased_d;
    m_group_off <= offset_d[PSN_W-1:4];
    m_bit_sel <= bit_sel_d;
    h_op <= h_next;
    h_rescan <= m_rescan;
    h_deferred <= merge_deferred;
    m_rescan <= issue_rescan;
    w_rescan <= h_rescan;
    w_deadline <= h_op.psn[21:7];
    w_retry <= h_retry;
    w_base_due <= base_marked;
    h_rebased <= m_rebased || (forward_w && res.base != m_op.base);
    h_word <= merged_m;
    h_pos <= offset_m[OFF_W-1:0];
    h_was_set <= was_set_m;
    h_below <= from_base_m[PSN_W-1];
    h_beyond <= offset_m >= PSN_W'(WINDOW);
    h_front_off <= front_off_m;
    h_stamps <= stamp_m[SLOTS*TIME_W-1:0];
    h_expired <= expired_m;
    h_pending <= pending_m;
    h_now <= now;
    touch_q_addr <= touch_addr;
    touch_q_slots <= touch_slots;
    w_word <= shifted_word;
    w_psn <= h_op.psn;
    w_shift <= shift;
    res <= res_h;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      h_valid <= 1'b0;
      touch_q_valid <= 1'b0;
      w_valid <= 1'b0;
      w_we <= 1'b0;
      w_defer <= 1'b0;
      w_rescan_end <= 1'b0;
      w_rescan_again <= 1'b0;
      res_valid <= 1'b0;
      fifo_wr <= 2'd0;
      fifo_rd <= 2'd0;
      fifo_count <= 3'd0;
      opens_queued <= 3'd0;
    end else begin
      m_valid <= issue_read || issue_rescan;
      h_valid <= m_valid;
      touch_q_valid <= touch_valid;
      w_valid <= h_valid;
      w_we <= h_valid && newly;
      w_defer <= scan_defer;
      w_rescan_end <= rescan_done;
      w_rescan_again <= h_valid && h_rescan && !rescan_done;
      res_valid <= h_valid && !h_rescan;
      if (fifo_push) begin
        fifo_wr <= fifo_wr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_rd <= fifo_rd + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      opens_queued <= opens_queued + 3'(fifo_push && op_kind == OP_OPEN) - 3'(fifo_pop && candidate_open);
    end
  end

  // checked only once a reset has reached this state, because the reset synchroniser can power up released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // ops have no back-pressure
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(fifo_push && !fifo_pop && fifo_count == 3'(FIFO_DEPTH)));
    end
  end

  // Every base move takes the entry written longest ago, and an older entry of the same connection is dropped.
  // An update in place would keep its old slot, which the next new connection can take within a few cycles,
  // before the top's context holds the base.
  logic table_move;
  logic [TABLE-1:0] table_match;
  logic [TABLE-1:0] table_write;

  assign table_move = h_valid && moved;

  always_comb begin
    for (int i = 0; i < TABLE; i++) begin
      table_match[i] = table_valid[i] && table_addr[i] == h_op.addr;
      table_write[i] = table_move && table_next == 2'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE; i++) begin
      if (table_write[i]) begin
        table_addr[i] <= h_op.addr;
        table_base[i] <= new_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_next <= 2'd0;
    end else begin
      for (int i = 0; i < TABLE; i++) begin
        if (table_write[i]) begin
          table_valid[i] <= 1'b1;
        end else if ((table_move && table_match[i]) || (issue_open && table_addr[i] == candidate.addr)) begin
          table_valid[i] <= 1'b0;
        end
      end
      if (table_move) begin
        table_next <= table_next + 2'd1;
      end
    end
  end

endmodule
