module lde_ctx_ctrl
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // settings
  input  logic [TIME_W-1:0] rto_min,
  input  logic [TIME_W-1:0] rto_max,
  input  logic [RETRY_W-1:0] retry_limit,
  input  logic scan_enable,
  output logic ready,

  // ack port
  input  logic ack_valid,
  output logic ack_ready,
  input  logic [63:0] ack_data,
  output logic ack_event,
  output logic [CONN_W-1:0] ack_event_conn,
  output logic ack_pending_new,
  output logic [CONN_W-1:0] ack_pending_conn,
  output logic [7:0] ack_pending_psn,
  output logic [PSN_W-1:0] ack_event_psn,

  // open buffer head
  input  logic open_valid,
  input  logic [CONN_W-1:0] open_conn,
  input  logic [CONN_W-1:0] open_second_conn,
  input  logic [CONN_W-1:0] open_incoming_conn,
  input  logic open_next_second,
  input  logic open_next_incoming,
  input  logic [PSN_W-1:0] open_psn,
  input  logic open_written,
  input  logic ack_behind_open,
  input  logic ack_behind_send,
  input  logic ack_before_open,
  output logic open_grant,
  output logic open_issue,

  // register access
  input  logic reg_read_req,
  input  logic [CONN_W-1:0] reg_read_conn,
  output logic reg_read_grant,
  output logic reg_read_done,
  output ctx_t reg_read_word,

  // advance queue
  input  logic ack_room,
  input  logic scan_room,
  output logic reserve_ack,
  output logic reserve_scan,
  output logic [1:0] release_count,
  output logic adv_push,
  output logic [35:0] adv_push_data,

  // context macros
  output logic ram_ce,
  output logic ram_we,
  output logic [CONN_W-1:0] ram_addr,
  output logic [77:0] ram_wdata,
  input  logic [77:0] ram_rdata,

  // operations to the slices
  output logic [3:0] op_valid,
  output logic [1:0] op_kind,
  output logic op_bank,
  output logic [ADDR_W-1:0] op_addr,
  output logic [PSN_W-1:0] op_psn,
  output logic [PSN_W-1:0] op_base,
  output logic [TIME_W-1:0] op_echo,
  output logic [TIME_W-1:0] op_deadline,
  output logic [RETRY_W-1:0] op_retry,
  output logic op_at_limit,
  output logic op_close_ok,

  // results from the slices
  input  logic [3:0] res_valid,
  input  slice_res_t [3:0] res_data,

  // counter events
  output logic [1:0] ack_drop_count,
  output logic ack_newly
);

  localparam int ENTRIES = 10;
  localparam int IDX_W = 4;

  localparam logic [1:0] KIND_ACK = 2'd0;
  localparam logic [1:0] KIND_SCAN = 2'd1;
  localparam logic [1:0] KIND_REG = 2'd2;

  // frame and initialisation
  logic [1:0] frame;
  logic init_busy;
  logic [CONN_W-1:0] init_addr;
  logic [CONN_W-1:0] scan_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= 2'd0;
      init_busy <= 1'b1;
      init_addr <= '0;
      ready <= 1'b0;
    end else begin
      frame <= frame + 2'd1;
      if (init_busy) begin
        init_addr <= init_addr + 1'b1;
        if (&init_addr) begin
          init_busy <= 1'b0;
          ready <= 1'b1;
        end
      end
    end
  end

  // ack input register, loaded while ack_ready is high and read in cycle 1 of a frame
  // an accepted ack reserves its advance entry and enters the withdrawal history from
  // the register, so the port drives the register alone
  logic ack_q_valid;
  logic ack_q_new;
  logic ack_q_bad;
  logic [CONN_W-1:0] ack_q_conn;
  logic [PSN_W-1:0] ack_q_psn;
  logic [TIME_W-1:0] ack_q_echo;
  logic ack_take;
  logic ack_drop_bad;
  logic yield_next;

  assign reserve_ack = ack_q_new;
  assign ack_event = ack_q_new & !ack_q_bad;
  assign ack_event_conn = ack_q_conn;
  assign ack_event_psn = ack_q_psn;
  assign ack_pending_new = ack_q_new;
  assign ack_pending_conn = ack_q_conn;
  assign ack_pending_psn = ack_q_psn[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q_valid <= 1'b0;
      ack_q_new <= 1'b0;
      ack_ready <= 1'b0;
    end else begin
      if (ack_ready) begin
        ack_q_valid <= ack_valid;
      end else if (ack_take) begin
        ack_q_valid <= 1'b0;
      end
      ack_q_new <= ack_ready & ack_valid;
      ack_ready <= ready & (frame == 2'd3) & !ack_q_valid & ack_room & !yield_next;
    end
  end

  // data flops behind a clock gate, so ack_ready drives the port and one gate
  logic ack_data_clk;

  lde_icg u_ack_icg (
    .clk(clk),
    .enable(ack_ready),
    .test_enable(test_enable),
    .gated_clk(ack_data_clk)
  );

  always_ff @(posedge ack_data_clk) begin
    ack_q_bad <= |ack_data[63:50];
    ack_q_conn <= ack_data[10:0];
    ack_q_psn <= ack_data[34:11];
    ack_q_echo <= ack_data[49:35];
  end

  // newest-copy table
  logic [ENTRIES-1:0] ent_valid;
  logic [CONN_W-1:0] ent_conn [ENTRIES];
  ctx_t ent_word [ENTRIES];
  logic [2:0] ent_inflight [ENTRIES];
  logic [ENTRIES-1:0] ent_dirty_ack;
  logic [ENTRIES-1:0] ent_dirty_scan;
  logic [ENTRIES-1:0] ent_scan_reserved;

  // lookups
  logic [ENTRIES-1:0] ack_match;
  logic [ENTRIES-1:0] scan_match;
  logic [ENTRIES-1:0] reg_match;
  logic [ENTRIES-1:0] open_match;
  logic [IDX_W-1:0] ack_match_idx;
  logic [IDX_W-1:0] scan_match_idx;
  logic [IDX_W-1:0] reg_match_idx;
  logic [IDX_W-1:0] free_idx;
  logic [IDX_W:0] free_count;
  logic free_one;
  logic free_two;

  always_comb begin
    ack_match_idx = '0;
    scan_match_idx = '0;
    reg_match_idx = '0;
    free_idx = '0;
    free_count = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      ack_match[k] = ent_valid[k] && ent_conn[k] == ack_q_conn;
      scan_match[k] = ent_valid[k] && ent_conn[k] == scan_ptr;
      reg_match[k] = ent_valid[k] && ent_conn[k] == reg_read_conn;
      open_match[k] = ent_valid[k] && ent_conn[k] == open_conn;
      if (ack_match[k]) ack_match_idx = IDX_W'(k);
      if (scan_match[k]) scan_match_idx = IDX_W'(k);
      if (reg_match[k]) reg_match_idx = IDX_W'(k);
      if (!ent_valid[k]) free_idx = IDX_W'(k);
      free_count = free_count + {{IDX_W{1'b0}}, !ent_valid[k]};
    end
  end

  assign free_one = (free_count != '0);
  assign free_two = (free_count > (IDX_W+1)'(1));

  // port arbitration
  logic scan_go;
  logic scan_step;
  logic ack_read;
  logic slot_free;
  logic ack_wb;
  logic service;
  logic scan_wb_want;
  logic scan_wb;
  logic reg_grant;
  logic open_ok;
  logic yield_owed;
  logic request_first;
  logic [IDX_W-1:0] ack_wb_idx;
  logic [IDX_W-1:0] scan_wb_idx;
  logic [IDX_W-1:0] wb_idx;
  logic any_wb;

  logic d_valid;
  logic d_reg_scan;
  logic [1:0] d_kind;
  logic [IDX_W-1:0] d_idx;
  logic d_fill;
  logic [CONN_W-1:0] d_conn;
  logic [PSN_W-1:0] d_psn;
  logic [TIME_W-1:0] d_echo;
  logic [TIME_W-1:0] d_rto_min;
  logic [TIME_W-1:0] d_rto_max;
  logic [RETRY_W-1:0] d_retry_limit;

  logic s_valid;
  logic [IDX_W-1:0] s_idx;

  always_comb begin
    ack_wb_idx = '0;
    scan_wb_idx = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (ent_dirty_ack[k]) ack_wb_idx = IDX_W'(k);
      if (ent_dirty_scan[k]) scan_wb_idx = IDX_W'(k);
    end
  end

  // an open waits while an ack or a scan of its connection is between read and result
  // the check is made a cycle ahead for each connection that can then head the open
  // buffer, from the op counts of the next cycle and the read of this one, so the
  // context port's arbitration starts from a register
  logic [ENTRIES-1:0] ent_busy_next;
  logic [ENTRIES-1:0] second_match;
  logic [ENTRIES-1:0] incoming_match;
  logic head_busy_next;
  logic second_busy_next;
  logic incoming_busy_next;
  logic open_busy_q;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      second_match[k] = ent_valid[k] && ent_conn[k] == open_second_conn;
      incoming_match[k] = ent_valid[k] && ent_conn[k] == open_incoming_conn;
    end
  end

  assign head_busy_next = |(open_match & ent_busy_next)
                        | (scan_go && scan_ptr == open_conn) | (ack_read && ack_q_conn == open_conn);
  assign second_busy_next = |(second_match & ent_busy_next)
                          | (scan_go && scan_ptr == open_second_conn) | (ack_read && ack_q_conn == open_second_conn);
  assign incoming_busy_next = |(incoming_match & ent_busy_next)
                            | (scan_go && scan_ptr == open_incoming_conn) | (ack_read && ack_q_conn == open_incoming_conn);

  // An open also waits while an open to its stamp bank left in this frame, so a bank receives at most one open in
  // two frames. With an ack in every frame, opens in consecutive frames to one bank leave it no free cycle, and an
  // op that the bank's scan holds back then stays in its op queue, which has no back-pressure.
  logic spaced_valid;
  logic [2:0] spaced_bank;
  logic spaced_valid_next;
  logic [2:0] spaced_bank_next;

  always_comb begin
    spaced_valid_next = spaced_valid & (frame != 2'd3);
    spaced_bank_next = spaced_bank;
    if (open_issue) begin
      spaced_valid_next = 1'b1;
      spaced_bank_next = open_conn[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spaced_valid <= 1'b0;
    end else begin
      spaced_valid <= spaced_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    spaced_bank <= spaced_bank_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_busy_q <= 1'b1;
    end else if (open_next_second) begin
      open_busy_q <= second_busy_next | (spaced_valid_next & spaced_bank_next == open_second_conn[2:0]);
    end else if (open_next_incoming) begin
      open_busy_q <= incoming_busy_next | (spaced_valid_next & spaced_bank_next == open_incoming_conn[2:0]);
    end else begin
      open_busy_q <= head_busy_next | (spaced_valid_next & spaced_bank_next == open_conn[2:0]);
    end
  end

  assign open_ok = open_valid & !open_busy_q & !(ack_q_valid & !ack_q_bad & ack_before_open);

  assign scan_step = ready & (frame == 2'd0) & scan_enable;
  // a read needs free entries even when its connection has one, which keeps the table
  // search off the context port's address
  assign scan_go = scan_step & free_two;
  // an ack waits in the input register behind an earlier open of its connection and the send of its PSN
  assign ack_read = ready & (frame == 2'd1) & ack_q_valid & !ack_q_bad & !ack_behind_open & !ack_behind_send & free_one;
  assign ack_drop_bad = ready & (frame == 2'd1) & ack_q_valid & ack_q_bad;
  assign ack_take = ack_read | ack_drop_bad;

  // Service cycles go to the ack write-back, the scan write-back, the register context read and the open, in that
  // order. Under an ack that changes its context in every frame and a write-back at every scan the port has no
  // spare cycle, so an open still waiting at the end of a frame takes the next frame's ack cycle and then goes ahead
  // of the scan write-backs. The write-back that the missing ack would have needed repays the scan. A register read
  // never takes an ack frame, because the scan read of its connection can complete it.
  assign slot_free = ready & (frame != 2'd0) & !ack_read;
  assign ack_wb = slot_free & (|ent_dirty_ack);
  assign service = slot_free & !ack_wb;
  assign scan_wb_want = |ent_dirty_scan;
  assign request_first = yield_owed & open_ok;
  assign scan_wb = service & scan_wb_want & !request_first;
  assign reg_grant = service & reg_read_req & !scan_wb_want & !request_first;
  assign open_grant = service & open_ok & (request_first | (!scan_wb_want & !reg_read_req));
  assign any_wb = ack_wb | scan_wb;
  assign wb_idx = ack_wb ? ack_wb_idx : scan_wb_idx;

  // register read with the scan read
  // A register read that waits in the cycle in which its connection is read for a scan is granted with that read,
  // and the scan's data stage returns the word. A read started in that cycle or later is not granted by it, and a
  // restart in that cycle keeps the request up, so the register file drops the result.
  logic reg_scan_grant;

  assign reg_scan_grant = scan_go & reg_read_req & (reg_read_conn == scan_ptr);
  assign reg_read_grant = reg_grant | reg_scan_grant;

  // An ack frame is given up only after a frame in which a scan write-back had a service cycle. The open keeps its
  // place ahead of the scan write-backs until it is served, because it can turn busy in the given frame, with the
  // scan read of its own connection in cycle 0.
  logic scan_wb_frame;

  assign yield_next = open_ok & !open_grant & (scan_wb_frame | scan_wb);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_wb_frame <= 1'b0;
    end else if (frame == 2'd3) begin
      scan_wb_frame <= 1'b0;
    end else if (scan_wb) begin
      scan_wb_frame <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      yield_owed <= 1'b0;
    end else if (ready & (frame == 2'd3) & yield_next) begin
      yield_owed <= 1'b1;
    end else if (open_grant) begin
      yield_owed <= 1'b0;
    end
  end

  // context macros
  ctx_t open_word;

  always_comb begin
    open_word = '0;
    open_word.base = open_psn;
    open_word.active = 1'b1;
  end

  // the choice of a service cycle rests on registers, and the read of the frame cycle
  // overrides it last, so the lookups behind that read pass one multiplexer to the macro
  logic service_wb;
  logic service_reg;
  logic [IDX_W-1:0] service_wb_idx;
  logic [CONN_W-1:0] service_addr;
  ctx_t service_wdata;

  assign service_wb = (|ent_dirty_ack) | (scan_wb_want & !request_first);
  assign service_reg = reg_read_req & !scan_wb_want & !request_first;
  assign service_wb_idx = (|ent_dirty_ack) ? ack_wb_idx : scan_wb_idx;

  always_comb begin
    if (service_wb) begin
      service_addr = ent_conn[service_wb_idx];
      service_wdata = ent_word[service_wb_idx];
    end else if (service_reg) begin
      service_addr = reg_read_conn;
      service_wdata = open_word;
    end else begin
      service_addr = open_conn;
      service_wdata = open_word;
    end
  end

  always_comb begin
    ram_ce = init_busy | scan_go | ack_read | any_wb | reg_grant | open_grant;
    ram_we = init_busy | any_wb | open_grant;
    if (init_busy) begin
      ram_addr = init_addr;
    end else if (frame == 2'd0) begin
      ram_addr = scan_ptr;
    end else if (ack_read) begin
      ram_addr = ack_q_conn;
    end else begin
      ram_addr = service_addr;
    end
    ram_wdata = init_busy ? '0 : service_wdata;
  end

  // scan pointer, one connection per frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_ptr <= '0;
    end else if (scan_step) begin
      scan_ptr <= scan_ptr + 1'b1;
    end
  end

  // data stage
  logic alloc;
  logic [IDX_W-1:0] alloc_idx;

  assign alloc = (ack_read & !(|ack_match)) | (scan_go & !(|scan_match));
  assign alloc_idx = free_idx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_reg_scan <= 1'b0;
    end else begin
      d_valid <= scan_go | ack_read | reg_grant;
      d_reg_scan <= reg_scan_grant;
    end
  end

  // loaded in every cycle and used only while d_valid is high
  always_ff @(posedge clk) begin
    d_rto_min <= rto_min;
    d_rto_max <= rto_max;
    d_retry_limit <= retry_limit;
    d_psn <= ack_q_psn;
    d_echo <= ack_q_echo;
    if (scan_go) begin
      d_kind <= KIND_SCAN;
      d_idx <= (|scan_match) ? scan_match_idx : alloc_idx;
      d_fill <= !(|scan_match);
      d_conn <= scan_ptr;
    end else if (ack_read) begin
      d_kind <= KIND_ACK;
      d_idx <= (|ack_match) ? ack_match_idx : alloc_idx;
      d_fill <= !(|ack_match);
      d_conn <= ack_q_conn;
    end else begin
      d_kind <= KIND_REG;
      d_idx <= reg_match_idx;
      d_fill <= !(|reg_match);
      d_conn <= reg_read_conn;
    end
  end

  ctx_t d_word;
  logic d_ack;
  logic d_scan;
  logic d_entry_fill;
  logic ack_issue;
  logic ack_drop_inactive;

  assign d_word = d_fill ? ctx_t'(ram_rdata) : ent_word[d_idx];
  assign d_ack = d_valid & (d_kind == KIND_ACK);
  assign d_scan = d_valid & (d_kind == KIND_SCAN);
  assign d_entry_fill = d_valid & d_fill & (d_kind != KIND_REG);
  assign ack_issue = d_ack & d_word.active;
  assign ack_drop_inactive = d_ack & !d_word.active;

  assign reg_read_done = (d_valid & (d_kind == KIND_REG)) | d_reg_scan;
  assign reg_read_word = d_word;

  // scan stage: RTT estimate in cycle 2, clamp and operation in cycle 3
  logic [TIME_W-1:0] deadline;
  logic [TIME_W-1:0] s_rto_min;
  logic [TIME_W-1:0] s_rto_max;
  logic [RETRY_W-1:0] s_retry_limit;
  logic [SRTT_W-1:0] s_estimate;
  logic scan_issue;
  ctx_t s_word;
  logic [CONN_W-1:0] s_conn;

  lde_deadline u_deadline (
    .estimate(s_estimate),
    .rtt_valid(s_word.rtt_valid),
    .rto_min(s_rto_min),
    .rto_max(s_rto_max),
    .deadline(deadline)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else if (d_scan) begin
      s_valid <= d_word.active;
    end else if (frame == 2'd3) begin
      s_valid <= 1'b0;
    end
  end

  // the scan works on the copy read in cycle 1
  always_ff @(posedge clk) begin
    if (d_scan) begin
      s_idx <= d_idx;
      s_word <= d_word;
      s_conn <= d_conn;
      s_rto_min <= d_rto_min;
      s_rto_max <= d_rto_max;
      s_retry_limit <= d_retry_limit;
    end
    s_estimate <= {3'd0, s_word.srtt8[SRTT_W-1:3]} + {1'b0, s_word.rttvar4};
  end

  assign scan_issue = s_valid & (frame == 2'd3);
  assign reserve_scan = scan_issue & scan_room;

  // open operation leaves in cycle 0 or 1, after its context write
  assign open_issue = (frame == 2'd0 || frame == 2'd1) & open_written;

  // checked only once a reset has reached this state, because the reset synchroniser can power up released
  logic reset_seen = 1'b0;
  logic frame_open_valid;
  logic [2:0] frame_open_bank;
  logic last_frame_open_valid;
  logic [2:0] last_frame_open_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the open that left in this frame and the one that left in the frame before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open_valid <= 1'b0;
      last_frame_open_valid <= 1'b0;
    end else begin
      if (open_issue) begin
        frame_open_valid <= 1'b1;
        frame_open_bank <= open_conn[2:0];
      end else if (frame == 2'd3) begin
        frame_open_valid <= 1'b0;
      end
      if (frame == 2'd3) begin
        last_frame_open_valid <= frame_open_valid;
        last_frame_open_bank <= frame_open_bank;
      end
    end
  end

  // a stamp bank never takes opens in two consecutive frames
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(open_issue && frame_open_valid && frame_open_bank == open_conn[2:0]));
      assert (!(open_issue && last_frame_open_valid && last_frame_open_bank == open_conn[2:0]));
    end
  end

  // operation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        op_valid[s] <= (open_issue && open_conn[2:1] == 2'(s))
                     | (ack_issue && d_conn[2:1] == 2'(s))
                     | (scan_issue && s_conn[2:1] == 2'(s));
      end
    end
  end

  // the fields follow the frame cycle, only the valid bits depend on the issue
  always_ff @(posedge clk) begin
    case (frame)
      2'd0, 2'd1: begin
        op_kind <= OP_OPEN;
        op_bank <= open_conn[0];
        op_addr <= open_conn[10:3];
        op_psn <= open_psn;
      end
      2'd2: begin
        op_kind <= OP_ACK;
        op_bank <= d_conn[0];
        op_addr <= d_conn[10:3];
        op_psn <= d_psn;
        op_base <= d_word.base;
        op_echo <= d_echo;
      end
      default: begin
        op_kind <= OP_SCAN;
        op_bank <= s_conn[0];
        op_addr <= s_conn[10:3];
        op_base <= s_word.base;
        op_deadline <= deadline;
        op_retry <= s_word.retry;
        op_at_limit <= s_word.retry >= s_retry_limit;
        op_close_ok <= scan_room;
      end
    endcase
  end

  // results, one taken per cycle, acks first
  logic [3:0] head_valid;
  slice_res_t head_data [4];
  logic [ENTRIES-1:0] head_entry [4];
  logic [ENTRIES-1:0] res_entry [4];
  logic [3:0] pick;
  logic [1:0] pick_slice;
  logic [1:0] res_pointer;
  logic [3:0] ack_heads;
  logic [3:0] ready_heads;
  logic [3:0] pick_pool;
  logic r_valid;
  logic [ENTRIES-1:0] r_entry;

  // the table entry of a result is found as it arrives and kept with it, one-hot,
  // since the entry can neither move nor be freed while the op is in flight
  for (genvar s = 0; s < 4; s++) begin : g_result
    always_comb begin
      for (int k = 0; k < ENTRIES; k++) begin
        res_entry[s][k] = ent_valid[k] && ent_conn[k] == {res_data[s].addr, 2'(s), res_data[s].bank};
      end
    end

    lde_result_fifo #(
      .ENTRIES(ENTRIES)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .push(res_valid[s]),
      .push_data(res_data[s]),
      .push_entry(res_entry[s]),
      .pop(pick[s]),
      .head_valid(head_valid[s]),
      .head_data(head_data[s]),
      .head_entry(head_entry[s])
    );

    // a result waits while the previous result updates its entry, so the pick reads
    // every entry as it stands and needs no forwarding
    assign ready_heads[s] = head_valid[s] && !(r_valid && (|(r_entry & head_entry[s])));
    assign ack_heads[s] = ready_heads[s] && head_data[s].kind == RES_ACK;
  end

  assign pick_pool = (|ack_heads) ? ack_heads : ready_heads;

  always_comb begin
    pick = 4'd0;
    pick_slice = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] s;
      s = res_pointer + 2'(k);
      if (pick_pool[s]) begin
        pick = 4'd0;
        pick[s] = 1'b1;
        pick_slice = s;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_pointer <= 2'd0;
    end else if (|pick) begin
      res_pointer <= pick_slice + 2'd1;
    end
  end

  slice_res_t p_res;
  logic p_valid;
  logic [ENTRIES-1:0] p_entry;
  ctx_t p_word;

  ctx_t r_word;
  slice_res_t r_res;
  ctx_t r_new_word;
  logic r_changed;

  assign p_valid = |pick;
  assign p_res = head_data[pick_slice];
  assign p_entry = head_entry[pick_slice];

  logic [ENTRIES-1:0] ent_active;
  logic [3:0] head_active;
  logic [3:0] head_push;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_fields
    assign ent_active[k] = ent_word[k].active;
  end

  always_comb begin
    p_word = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (p_entry[k]) begin
        p_word = p_word | ent_word[k];
      end
    end
  end

  // whether each head pushes an advance or releases its reservation is known before the pick
  logic [3:0] head_release;

  for (genvar s = 0; s < 4; s++) begin : g_head
    assign head_active[s] = |(ent_active & head_entry[s]);
    assign head_push[s] = head_active[s]
                        & ((head_data[s].kind == RES_ACK) ? head_data[s].moved : head_data[s].close);
    assign head_release[s] = !head_push[s]
                           & ((head_data[s].kind == RES_ACK) | (|(ent_scan_reserved & head_entry[s])));
  end

  logic p_push;
  logic p_release;

  assign p_push = |(pick & head_push);
  assign p_release = |(pick & head_release);
  assign release_count = {1'b0, p_release} + {1'b0, ack_drop_bad | ack_drop_inactive};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      adv_push <= 1'b0;
    end else begin
      r_valid <= p_valid;
      adv_push <= p_push;
    end
  end

  // the result stage works on the entry as the pick read it, from registers loaded in
  // every cycle and used only while r_valid is high
  logic [1:0] r_slice;

  always_ff @(posedge clk) begin
    r_entry <= p_entry;
    r_slice <= pick_slice;
    r_res <= p_res;
    r_word <= p_word;
  end

  // the advance leaves from the result stage, a fail advance with the base of the
  // entry and any other with the slice's new base
  assign adv_push_data = (r_res.kind == RES_SCAN) ? {1'b1, r_word.base, r_res.addr, r_slice, r_res.bank}
                                                  : {1'b0, r_res.base, r_res.addr, r_slice, r_res.bank};

  logic [SRTT_W-1:0] rtt_srtt8;
  logic [RTTVAR_W-1:0] rtt_rttvar4;

  lde_rtt_update u_rtt (
    .srtt8(r_word.srtt8),
    .rttvar4(r_word.rttvar4),
    .rtt_valid(r_word.rtt_valid),
    .sample(r_res.sample),
    .srtt8_next(rtt_srtt8),
    .rttvar4_next(rtt_rttvar4)
  );

  always_comb begin
    r_new_word = r_word;
    r_changed = 1'b0;
    if (r_word.active) begin
      if (r_res.kind == RES_ACK) begin
        if (r_res.moved) begin
          r_new_word.base = r_res.base;
          r_new_word.retry = '0;
          r_changed = 1'b1;
        end
        if (r_res.newly) begin
          r_new_word.srtt8 = rtt_srtt8;
          r_new_word.rttvar4 = rtt_rttvar4;
          r_new_word.rtt_valid = 1'b1;
          r_changed = 1'b1;
        end
      end else begin
        if (r_res.close) begin
          r_new_word.active = 1'b0;
          r_new_word.fail = 1'b1;
          r_changed = 1'b1;
        end else if (r_res.queued_base) begin
          r_new_word.retry = (&r_word.retry) ? r_word.retry : r_word.retry + 1'b1;
          r_changed = 1'b1;
        end
      end
    end
  end

  // an ack whose connection a close has cleared counts as dropped, whatever its slice found
  assign ack_newly = r_valid & (r_res.kind == RES_ACK) & r_res.newly & r_word.active;
  assign ack_drop_count = {1'b0, r_valid && r_res.kind == RES_ACK && (r_res.drop || !r_word.active)}
                        + {1'b0, ack_drop_bad | ack_drop_inactive};

  // table entries
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic fill;
    logic update;
    logic rewrite;
    logic written;
    logic inc;
    logic dec_result;
    logic referenced;
    logic release_entry;
    logic word_clk;
    ctx_t word;

    assign fill = d_entry_fill && d_idx == IDX_W'(k);
    assign update = r_valid && r_changed && r_entry[k];
    assign rewrite = open_grant && open_match[k];
    assign written = any_wb && wb_idx == IDX_W'(k);
    assign inc = (ack_issue || (d_scan && d_word.active)) && d_idx == IDX_W'(k);
    assign dec_result = r_valid && r_entry[k];
    assign referenced = (ack_read && ack_match[k]) || (scan_go && scan_match[k])
                      || (reg_grant && reg_match[k]) || (d_valid && d_idx == IDX_W'(k))
                      || (s_valid && s_idx == IDX_W'(k));
    assign release_entry = ent_valid[k] && ent_inflight[k] == 3'd0 && !ent_dirty_ack[k]
                         && !ent_dirty_scan[k] && !referenced;
    // ops in flight after this edge
    assign ent_busy_next[k] = (ent_inflight[k] > 3'd1) || (ent_inflight[k] == 3'd1 && !dec_result) || inc;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ent_valid[k] <= 1'b0;
        ent_inflight[k] <= 3'd0;
        ent_dirty_ack[k] <= 1'b0;
        ent_dirty_scan[k] <= 1'b0;
        ent_scan_reserved[k] <= 1'b0;
      end else begin
        if (alloc && alloc_idx == IDX_W'(k)) begin
          ent_valid[k] <= 1'b1;
        end else if (release_entry || rewrite) begin
          ent_valid[k] <= 1'b0;
        end
        ent_inflight[k] <= ent_inflight[k] + {2'd0, inc} - {2'd0, dec_result};
        if (update && r_res.kind == RES_ACK) begin
          ent_dirty_ack[k] <= 1'b1;
        end else if (written || rewrite) begin
          ent_dirty_ack[k] <= 1'b0;
        end
        if (update && r_res.kind == RES_SCAN) begin
          ent_dirty_scan[k] <= 1'b1;
        end else if (written || rewrite) begin
          ent_dirty_scan[k] <= 1'b0;
        end
        if (scan_issue && s_idx == IDX_W'(k)) begin
          ent_scan_reserved[k] <= scan_room;
        end else if (p_valid && p_res.kind == RES_SCAN && p_entry[k]) begin
          ent_scan_reserved[k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc && alloc_idx == IDX_W'(k)) begin
        ent_conn[k] <= ack_read ? ack_q_conn : scan_ptr;
      end
    end

    lde_icg u_icg (
      .clk(clk),
      .enable(fill | update),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (fill) begin
        word <= ctx_t'(ram_rdata);
      end else begin
        word <= r_new_word;
      end
    end

    assign ent_word[k] = word;
  end

endmodule
