module lde_stamp_pipe
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic bank_id,
  input  logic [TIME_W-1:0] now,

  input  logic send_valid,
  input  logic [ADDR_W-1:0] send_addr,
  input  logic [PSN_W-1:0] send_psn,
  input  logic send_retx,
  input  logic send_hold,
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

  input  logic open_go,
  input  logic [ADDR_W-1:0] open_addr,
  input  logic [PSN_W-1:0] open_psn,
  input  logic open_arrive,
  input  logic [ADDR_W-1:0] open_arrive_addr,

  input  logic op_waiting,
  output logic write_busy,

  input  logic [ADDR_W-1:0] look_next_addr,
  input  logic [ADDR_W-1:0] look_m_addr,
  output logic [SLOTS-1:0] look_m_pending,
  output logic look_m_hit,
  output logic [WORD_W-1:0] look_m_word,
  output logic touch_valid,
  output logic [ADDR_W-1:0] touch_addr,
  output logic [SLOTS-1:0] touch_slots,

  output logic ram_ce,
  output logic ram_we,
  output logic [ADDR_W-1:0] ram_addr,
  output logic [WORD_W-1:0] ram_wdata,
  input  logic [WORD_W-1:0] ram_rdata
);

  localparam int QUEUE_W = $clog2(SEND_DEPTH);
  localparam int FRONT = SLOTS * TIME_W;
  localparam int SEND_W = ADDR_W + PSN_W + 1;

  typedef struct packed {
    logic refresh;
    logic dead;
    logic [ADDR_W-1:0] addr;
    logic [PSN_W-1:0] psn;
    logic retx;
    logic [2:0] slot;
    logic [TIME_W-1:0] expected;
    logic [TIME_W-1:0] value;
  } update_t;

  // send queue
  logic [QUEUE_W-1:0] queue_wr;
  logic [QUEUE_W-1:0] queue_rd;
  logic [QUEUE_W:0] queue_count;
  logic [SEND_DEPTH-1:0][SEND_W-1:0] queue_data;
  logic [SEND_W-1:0] queue_head;

  for (genvar i = 0; i < SEND_DEPTH; i++) begin : g_queue
    lde_gate_reg #(
      .WIDTH(SEND_W)
    ) u_entry (
      .clk(clk),
      .enable(send_valid && queue_wr == QUEUE_W'(i)),
      .scan_en(scan_en),
      .d({send_addr, send_psn, send_retx}),
      .q(queue_data[i])
    );
  end

  assign queue_head = queue_data[queue_rd];

  // entries not yet popped
  logic [SEND_DEPTH-1:0] queue_live;
  logic [SEND_DEPTH-1:0] queue_dead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_live <= '0;
    end else begin
      for (int i = 0; i < SEND_DEPTH; i++) begin
        if (send_valid && queue_wr == QUEUE_W'(i)) begin
          queue_live[i] <= 1'b1;
        end else if (send_pop && queue_rd == QUEUE_W'(i)) begin
          queue_live[i] <= 1'b0;
        end
      end
    end
  end

  // An open that reaches the bank discards the queued sends of its connection. They were accepted before it, since
  // the top holds later sends of the connection behind the open's op, and the open's word replaces what they stamp.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SEND_DEPTH; i++) begin
      if (send_valid && queue_wr == QUEUE_W'(i)) begin
        queue_dead[i] <= 1'b0;
      end else if (open_arrive && queue_live[i] && queue_data[i][SEND_W-1 -: ADDR_W] == open_arrive_addr) begin
        queue_dead[i] <= 1'b1;
      end
    end
  end

  // Slots that queued sends of the merge stage's connection will update. The head stays live in the cycle of its
  // miss read, so a send on its way to the stamp port is counted until it lands.
  always_comb begin
    look_m_pending = '0;
    for (int i = 0; i < SEND_DEPTH; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (queue_live[i] && !queue_dead[i] && queue_data[i][SEND_W-1 -: ADDR_W] == look_m_addr
            && queue_data[i][7:5] == 3'(s)) begin
          look_m_pending[s] = 1'b1;
        end
      end
    end
  end

  // merge buffer
  logic [1:0] buf_valid;
  logic [1:0] buf_dirty;
  logic [1:0][ADDR_W-1:0] buf_addr;
  logic [1:0][WORD_W-1:0] buf_word;
  logic lru;

  logic [1:0] target;
  logic [ADDR_W-1:0] entry_addr_d;
  logic [WORD_W-1:0] entry_word_d;
  logic entry_dirty_d;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    lde_gate_reg #(
      .WIDTH(ADDR_W + WORD_W)
    ) u_entry (
      .clk(clk),
      .enable(target[e]),
      .scan_en(scan_en),
      .d({entry_addr_d, entry_word_d}),
      .q({buf_addr[e], buf_word[e]})
    );
  end

  // refresh before sends
  update_t req;
  logic req_valid;
  logic [1:0] req_hit;

  always_comb begin
    req = '0;
    req_valid = 1'b0;
    if (refresh_valid) begin
      req_valid = 1'b1;
      req.refresh = 1'b1;
      req.addr = refresh_addr;
      req.slot = refresh_slot;
      req.expected = refresh_expect;
      req.value = refresh_value;
    end else if (queue_count != '0 && !send_hold) begin
      req_valid = 1'b1;
      req.addr = queue_head[SEND_W-1 -: ADDR_W];
      req.psn = queue_head[PSN_W:1];
      req.retx = queue_head[0];
      req.slot = queue_head[7:5];
      req.value = now;
      req.dead = queue_dead[queue_rd];
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_hit
    assign req_hit[e] = buf_valid[e] && buf_addr[e] == req.addr;
  end

  logic [1:0] open_hit;
  logic [WORD_W-1:0] open_word;

  for (genvar e = 0; e < 2; e++) begin : g_open_hit
    assign open_hit[e] = buf_valid[e] && buf_addr[e] == open_addr;
  end

  // one action per cycle: open install, hit update, miss read, or miss install
  logic miss_q;
  update_t miss_req;
  logic do_open;
  logic do_hit;
  logic do_miss;
  logic do_install;

  assign do_open = open_go;
  // a discarded send pops like a hit and writes nothing
  assign do_hit = !miss_q && !open_go && req_valid && (req_hit != 2'b00 || req.dead);
  assign do_miss = !miss_q && !open_go && req_valid && (req_hit == 2'b00) && !req.dead && !op_waiting;
  assign do_install = miss_q;

  assign write_busy = (miss_q || (open_go && open_hit == 2'b00)) && buf_valid[lru] && buf_dirty[lru];

  // stamp word update
  update_t update;
  logic [WORD_W-1:0] update_word;
  logic [WORD_W-1:0] new_word;
  logic [7:0] front;
  logic [TIME_W-1:0] current;
  logic [7:0] distance;
  logic update_ok;

  always_comb begin
    update = miss_q ? miss_req : req;
    update_word = miss_q ? ram_rdata : (req_hit[1] ? buf_word[1] : buf_word[0]);
    front = update_word[FRONT +: 8];
    current = update_word[update.slot*TIME_W +: TIME_W];
    distance = front - update.psn[7:0];
    if (update.refresh) begin
      update_ok = current == update.expected;
    end else if (update.dead) begin
      update_ok = 1'b0;
    end else if (update.retx) begin
      update_ok = distance != 8'd0 && {1'b0, distance} <= 9'(WINDOW);
    end else begin
      update_ok = update.psn[7:0] == front;
    end
    // one decode per slot: synthesis reads a write at a variable offset as a negative shift of the value,
    // which the simulator gives as zero for every slot past 0 when it runs the synthesized netlist
    new_word = update_word;
    if (update_ok) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (update.slot == 3'(s)) begin
          new_word[s*TIME_W +: TIME_W] = update.value;
        end
      end
      if (!update.refresh && !update.retx) begin
        new_word[FRONT +: 8] = update.psn[7:0] + 8'd1;
      end
    end
  end

  // fresh word of an open

  always_comb begin
    open_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      open_word[s*TIME_W +: TIME_W] = now;
    end
    open_word[FRONT +: 8] = open_psn[7:0] + 8'd1;
  end

  // entry write and eviction
  logic evict;
  logic [1:0] lru_onehot;

  assign lru_onehot = lru ? 2'b10 : 2'b01;

  always_comb begin
    target = 2'b00;
    if (do_open) begin
      target = (open_hit != 2'b00) ? open_hit : lru_onehot;
    end else if (do_hit && !req.dead) begin
      target = req_hit;
    end else if (do_install) begin
      target = lru_onehot;
    end
    entry_addr_d = do_open ? open_addr : update.addr;
    entry_word_d = do_open ? open_word : new_word;
    if (do_open) begin
      entry_dirty_d = 1'b1;
    end else if (do_hit) begin
      entry_dirty_d = (req_hit[1] ? buf_dirty[1] : buf_dirty[0]) || update_ok;
    end else begin
      entry_dirty_d = update_ok;
    end
  end

  assign evict = ((do_open && open_hit == 2'b00) || do_install) && buf_valid[lru] && buf_dirty[lru];

  // Newest copy for the op in the merge stage. The hit is found a cycle ahead, against the buffer as this
  // cycle's write leaves it, so the merge stage selects the word from a register instead of an address compare.
  logic [1:0] look_hit_next;
  logic [1:0] look_hit;

  for (genvar e = 0; e < 2; e++) begin : g_look
    assign look_hit_next[e] = target[e] ? entry_addr_d == look_next_addr : buf_valid[e] && buf_addr[e] == look_next_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_hit <= 2'b00;
    end else begin
      look_hit <= look_hit_next;
    end
  end

  assign look_m_hit = look_hit != 2'b00;
  assign look_m_word = look_hit[1] ? buf_word[1] : buf_word[0];

  assign ram_ce = evict || do_miss;
  assign ram_we = evict;
  assign ram_addr = do_miss ? req.addr : buf_addr[lru];
  assign ram_wdata = buf_word[lru];

  // outcomes
  logic send_apply;

  assign send_apply = (do_hit || do_install) && !update.refresh;
  assign send_done = send_apply && update_ok;
  assign send_drop = send_apply && !update_ok;
  assign send_pop = (do_hit || do_miss) && !req.refresh;
  assign refresh_accept = (do_hit || do_miss) && req.refresh;

  // stamp slots changed in this cycle
  always_comb begin
    touch_valid = do_open || ((do_hit || do_install) && update_ok);
    touch_addr = do_open ? open_addr : update.addr;
    touch_slots = '0;
    touch_slots[update.slot] = 1'b1;
    if (do_open) begin
      touch_slots = '1;
    end
  end

  always_comb begin
    retx_event = '0;
    retx_event.valid = send_apply && update.retx && update_ok;
    retx_event.bank = bank_id;
    retx_event.addr = update.addr;
    retx_event.exact = 1'b1;
    retx_event.psn = update.psn;
  end

  // state
  always_ff @(posedge clk) begin
    if (do_miss) begin
      miss_req <= req;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_q <= 1'b0;
      buf_valid <= 2'b00;
      buf_dirty <= 2'b00;
      lru <= 1'b0;
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
    end else begin
      miss_q <= do_miss;
      for (int e = 0; e < 2; e++) begin
        if (target[e]) begin
          buf_valid[e] <= 1'b1;
          buf_dirty[e] <= entry_dirty_d;
        end
      end
      if (target != 2'b00) begin
        lru <= target[0];
      end
      if (send_valid) begin
        queue_wr <= queue_wr + 1'b1;
      end
      if (send_pop) begin
        queue_rd <= queue_rd + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_W+1)'(send_valid) - (QUEUE_W+1)'(send_pop);
    end
  end

  // checked only once a reset has reached this state, because the reset synchroniser can power up released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // an open is installed a cycle after its issue, when no miss can be pending
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(open_go && miss_q));
    end
  end

  // sends come with credits
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(send_valid && !send_pop && queue_count == (QUEUE_W+1)'(SEND_DEPTH)));
    end
  end

endmodule
