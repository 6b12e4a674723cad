module lde_rtx_pick
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] scan_waiting,
  input  logic [1:0] load,
  input  logic [1:0][WINDOW-1:0] load_marks,
  input  logic [1:0][PSN_W-1:0] load_start,
  input  logic [1:0][ADDR_W-1:0] load_addr,
  input  logic [1:0][RETRY_W-1:0] load_retry,
  input  logic [1:0][TIME_W-1:0] load_now,
  input  logic [1:0][SLOTS*TIME_W-1:0] load_stamps,
  input  logic [1:0][GROUPS-1:0] load_groups,

  input  withdraw_event_t [WITHDRAW_EVENTS-1:0] events,
  input  logic [1:0] queue_room,
  output logic free,
  output logic busy,
  output logic owner_bank,
  output logic [ADDR_W-1:0] owner_addr,
  output logic wait_valid,
  output logic wait_bank,
  output logic [ADDR_W-1:0] wait_addr,
  output logic push_valid,
  output rtx_req_t push_req,

  output logic [1:0] refresh_valid,
  output logic [ADDR_W-1:0] refresh_addr,
  output logic [2:0] refresh_slot,
  output logic [TIME_W-1:0] refresh_expect,
  output logic [TIME_W-1:0] refresh_value,
  input  logic [1:0] refresh_accept
);

  localparam int OWNER_W = 1 + ADDR_W + PSN_W - 4 + RETRY_W;
  localparam int STAMPS_W = TIME_W + SLOTS * TIME_W;

  // scan that owns the pick
  logic load_any;
  logic load_bank;
  logic bank;
  logic [ADDR_W-1:0] addr;
  logic [PSN_W-1:0] start;
  logic [PSN_W-5:0] start_group;
  logic [RETRY_W-1:0] retry;
  logic [TIME_W-1:0] scan_now;
  logic [SLOTS*TIME_W-1:0] stamps;

  // A scan that finds the pick busy waits in a second register, with its stamps, which pushes and refreshes its own
  // marks and groups. The held fields load whenever a scan could go there, so the gate enables come from registers.
  logic idle;
  logic idle_q;
  logic load_active;
  logic take_wait;
  logic owner_load;
  logic wait_load;
  logic held_bank;
  logic [OWNER_W-1:0] owner_in;
  logic [OWNER_W-1:0] wait_owner;
  logic [STAMPS_W-1:0] wait_stamps;
  logic [GROUPS-1:0] wait_groups;
  logic [WINDOW-1:0] wait_mask;
  logic [PSN_W-1:0] wait_start;
  logic [TIME_W-1:0] wait_now;

  assign load_any = load != 2'b00;
  assign load_bank = !load[0];
  assign load_active = load_any && idle_q;
  assign take_wait = load_any && !idle_q;
  assign held_bank = !scan_waiting[0];
  assign owner_in = {held_bank, load_addr[held_bank], load_start[held_bank][PSN_W-1:4], load_retry[held_bank]};
  assign owner_load = idle_q && scan_waiting != 2'b00;
  assign wait_load = !idle_q && !wait_valid && scan_waiting != 2'b00;

  lde_gate_reg #(
    .WIDTH(OWNER_W)
  ) u_owner (
    .clk(clk),
    .enable(owner_load),
    .scan_en(scan_en),
    .d(owner_in),
    .q({bank, addr, start_group, retry})
  );

  lde_gate_reg #(
    .WIDTH(STAMPS_W)
  ) u_stamps (
    .clk(clk),
    .enable(owner_load),
    .scan_en(scan_en),
    .d({load_now[held_bank], load_stamps[held_bank]}),
    .q({scan_now, stamps})
  );

  lde_gate_reg #(
    .WIDTH(OWNER_W)
  ) u_wait_owner (
    .clk(clk),
    .enable(wait_load),
    .scan_en(scan_en),
    .d(owner_in),
    .q(wait_owner)
  );

  lde_gate_reg #(
    .WIDTH(STAMPS_W)
  ) u_wait_stamps (
    .clk(clk),
    .enable(wait_load),
    .scan_en(scan_en),
    .d({load_now[held_bank], load_stamps[held_bank]}),
    .q(wait_stamps)
  );

  assign wait_bank = wait_owner[OWNER_W-1];
  assign wait_addr = wait_owner[OWNER_W-2 -: ADDR_W];
  assign wait_start = {wait_owner[OWNER_W-2-ADDR_W -: PSN_W-4], 4'b0000};
  assign wait_now = wait_stamps[STAMPS_W-1 -: TIME_W];

  // a scan's window starts on a group boundary, so the withdrawal compares see the low bits as constant zero
  assign start = {start_group, 4'b0000};

  logic [WINDOW-1:0] mask;
  logic [GROUPS-1:0] todo;

  // Withdrawal mask. While the pick is idle the compare serves the scan that arrives, so that an event of the load
  // cycle reaches the new marks.
  logic compare_bank;
  logic [ADDR_W-1:0] compare_addr;
  logic [PSN_W-1:0] compare_start;
  logic [WITHDRAW_EVENTS-1:0] kill_all_event;
  logic [WITHDRAW_EVENTS-1:0][WINDOW-1:0] kill_event;
  logic kill_all;
  logic [WINDOW-1:0] kill;

  for (genvar e = 0; e < WITHDRAW_EVENTS; e++) begin : g_event
    logic same_conn;
    logic [PSN_W-1:0] exact_off;
    logic [PSN_W-1:0] below_off;

    assign same_conn = events[e].valid && events[e].bank == compare_bank && events[e].addr == compare_addr;
    assign exact_off = events[e].psn - compare_start;
    assign below_off = events[e].base - compare_start;
    assign kill_all_event[e] = same_conn && events[e].all;

    always_comb begin
      kill_event[e] = '0;
      if (same_conn && events[e].exact && exact_off < PSN_W'(WINDOW)) begin
        kill_event[e] = WINDOW'(1) << exact_off[$clog2(WINDOW)-1:0];
      end
      if (same_conn && events[e].below && !below_off[PSN_W-1]) begin
        if (below_off >= PSN_W'(WINDOW)) begin
          kill_event[e] = '1;
        end else begin
          kill_event[e] = kill_event[e] | ~('1 << below_off[$clog2(WINDOW)-1:0]);
        end
      end
    end
  end

  assign compare_bank = idle_q ? held_bank : bank;
  assign compare_addr = idle_q ? load_addr[held_bank] : addr;
  assign compare_start = idle_q ? {load_start[held_bank][PSN_W-1:4], 4'b0000} : start;

  always_comb begin
    kill_all = kill_all_event != '0;
    kill = '0;
    for (int e = 0; e < WITHDRAW_EVENTS; e++) begin
      kill = kill | kill_event[e];
    end
  end

  // A second compare serves the waiting scan, or while none waits the scan that is taken into the register. Its
  // result applies at once.
  logic side_bank;
  logic [ADDR_W-1:0] side_addr;
  logic [PSN_W-1:0] side_start;
  logic [WITHDRAW_EVENTS-1:0] side_all_event;
  logic [WITHDRAW_EVENTS-1:0][WINDOW-1:0] side_event;
  logic side_kill_all;
  logic [WINDOW-1:0] side_kill;

  assign side_bank = wait_valid ? wait_bank : held_bank;
  assign side_addr = wait_valid ? wait_addr : load_addr[held_bank];
  assign side_start = wait_valid ? wait_start : {load_start[held_bank][PSN_W-1:4], 4'b0000};

  for (genvar e = 0; e < WITHDRAW_EVENTS; e++) begin : g_side_event
    logic same_conn;
    logic [PSN_W-1:0] exact_off;
    logic [PSN_W-1:0] below_off;

    assign same_conn = events[e].valid && events[e].bank == side_bank && events[e].addr == side_addr;
    assign exact_off = events[e].psn - side_start;
    assign below_off = events[e].base - side_start;
    assign side_all_event[e] = same_conn && events[e].all;

    always_comb begin
      side_event[e] = '0;
      if (same_conn && events[e].exact && exact_off < PSN_W'(WINDOW)) begin
        side_event[e] = WINDOW'(1) << exact_off[$clog2(WINDOW)-1:0];
      end
      if (same_conn && events[e].below && !below_off[PSN_W-1]) begin
        if (below_off >= PSN_W'(WINDOW)) begin
          side_event[e] = '1;
        end else begin
          side_event[e] = side_event[e] | ~('1 << below_off[$clog2(WINDOW)-1:0]);
        end
      end
    end
  end

  always_comb begin
    side_kill_all = side_all_event != '0;
    side_kill = '0;
    for (int e = 0; e < WITHDRAW_EVENTS; e++) begin
      side_kill = side_kill | side_event[e];
    end
  end

  // Withdrawals reach the marks a cycle late from registers, which keeps the compares off the search path.
  logic [WINDOW-1:0] kill_q;
  logic kill_all_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_q <= '0;
      kill_all_q <= 1'b0;
    end else begin
      kill_q <= kill;
      kill_all_q <= kill_all;
    end
  end

  // lowest mark goes to the push register
  localparam int LEVELS = $clog2(WINDOW);

  logic [WINDOW-1:0] lowest;
  logic [LEVELS-1:0] lowest_index;
  logic [LEVELS:0][WINDOW-1:0] prefix;
  logic [WINDOW-1:0] below_any;
  logic push_fire;
  logic lowest_killed;

  // The waiting scan pushes ahead of the pick, so that the short scans behind a long one leave the waiting register
  // free for the next. Both share one search. The flag of waiting marks can stay set for a cycle after the last
  // one has gone, which only costs the pick that cycle.
  logic wait_marks;
  logic wait_push;
  logic pick_push;
  logic [WINDOW-1:0] search;
  logic [OWNER_W-1:0] push_owner;

  assign search = wait_marks ? wait_mask : mask;
  assign push_owner = wait_marks ? wait_owner : {bank, addr, start_group, retry};

  // prefix or in log depth
  assign prefix[0] = search;

  for (genvar l = 0; l < LEVELS; l++) begin : g_prefix
    assign prefix[l+1] = prefix[l] | (prefix[l] << (1 << l));
  end

  assign below_any = prefix[LEVELS] << 1;

  always_comb begin
    lowest = search & ~below_any;
    lowest_index = '0;
    for (int i = 0; i < WINDOW; i++) begin
      if (lowest[i]) begin
        lowest_index = lowest_index | LEVELS'(i);
      end
    end
  end

  // push register
  logic push_q_valid;
  rtx_req_t push_q;
  logic [LEVELS-1:0] push_q_index;
  logic push_q_wait;
  logic push_q_kill;

  // The pick leaves the queue slot of the cycle in which a scan is taken into the waiting register to that scan.
  assign push_fire = search != '0 && (push_q_valid ? queue_room[1] : queue_room[0]) && !wait_load;
  assign wait_push = push_fire && wait_marks;
  assign pick_push = push_fire && !wait_marks;

  // A waiting mark is not pushed in a cycle whose event withdraws it, and the pick's marks take last cycle's events
  // from kill_q.
  logic wait_lowest_killed;

  assign wait_lowest_killed = side_kill_all || (lowest & side_kill) != '0;

  always_comb begin
    if (wait_marks) begin
      lowest_killed = wait_lowest_killed;
    end else begin
      lowest_killed = kill_all_q || (lowest & kill_q) != '0;
    end
  end

  always_ff @(posedge clk) begin
    push_q.bank <= push_owner[OWNER_W-1];
    push_q.addr <= push_owner[OWNER_W-2 -: ADDR_W];
    push_q.psn <= {push_owner[OWNER_W-2-ADDR_W -: PSN_W-4] + (PSN_W-4)'(lowest_index[LEVELS-1:4]), lowest_index[3:0]};
    push_q.retry <= push_owner[RETRY_W-1:0];
    push_q_index <= lowest_index;
    push_q_wait <= wait_marks;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q_valid <= 1'b0;
    end else begin
      push_q_valid <= push_fire && !lowest_killed;
    end
  end

  // The push cycle's events come from kill_q for the pick's own pushes, and this cycle's from a compare.
  logic push_q_match;

  lde_withdraw_match u_push_match (
    .events(events),
    .bank(push_q.bank),
    .addr(push_q.addr),
    .psn(push_q.psn),
    .kill(push_q_match)
  );

  // The index can name bits past the window. The select reads a copy padded with zeros to the index's full range,
  // so that it is defined there and simulation and the netlist agree.
  logic [2**LEVELS-1:0] kill_q_padded;

  assign kill_q_padded = (2**LEVELS)'(kill_q);
  assign push_q_kill = push_q_match || (!push_q_wait && (kill_all_q || kill_q_padded[push_q_index]));
  assign push_valid = push_q_valid && !push_q_kill;
  assign push_req = push_q;

  // Stamp refresh of finished groups, requested from registers. The pick's groups go first and the waiting scan's
  // take the cycles that the pick leaves, so the waiting register empties while the pick is still busy.
  logic [GROUPS-1:0] ready;
  logic [GROUPS-1:0] ready_left;
  logic [GROUPS-1:0] ready_first;
  logic [2:0] ready_group;
  logic [2:0] ready_slot;
  logic [GROUPS-1:0] wait_ready;
  logic [GROUPS-1:0] wait_ready_left;
  logic [GROUPS-1:0] wait_ready_first;
  logic [2:0] wait_ready_group;
  logic [2:0] wait_ready_slot;
  logic [GROUPS-1:0] wait_groups_left;
  logic [WINDOW-1:0] wait_mask_pushed;
  logic pick_refresh;
  logic wait_refresh;
  logic refresh_q_valid;
  logic refresh_q_wait;
  logic [GROUPS-1:0] refresh_q_group;
  logic [2:0] refresh_q_slot;
  logic [TIME_W-1:0] refresh_q_expect;
  logic refresh_bank;
  logic refresh_taken;
  logic pick_refresh_taken;
  logic wait_refresh_taken;

  // A waiting group is ready in the cycle in which its last mark is pushed. A mark held back by its own withdrawal
  // is gone in the next cycle as well, so the search result alone clears it here.
  assign wait_mask_pushed = wait_mask & ~(wait_push ? lowest : '0);
  assign refresh_bank = refresh_q_wait ? wait_bank : bank;
  assign refresh_taken = refresh_q_valid && refresh_accept[refresh_bank];
  assign pick_refresh_taken = refresh_taken && !refresh_q_wait;
  assign wait_refresh_taken = refresh_taken && refresh_q_wait;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      ready[g] = todo[g] && mask[16*g +: 16] == 16'd0;
      wait_ready[g] = wait_groups[g] && wait_mask_pushed[16*g +: 16] == 16'd0;
    end
    ready_left = ready & ~(pick_refresh_taken ? refresh_q_group : '0);
    ready_first = ready_left & (~ready_left + GROUPS'(1));
    wait_groups_left = wait_groups & ~(wait_refresh_taken ? refresh_q_group : '0);
    wait_ready_left = wait_ready & ~(wait_refresh_taken ? refresh_q_group : '0);
    wait_ready_first = wait_ready_left & (~wait_ready_left + GROUPS'(1));
    ready_group = 3'd0;
    wait_ready_group = 3'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (ready_left[g]) begin
        ready_group = 3'(g);
      end
      if (wait_ready_left[g]) begin
        wait_ready_group = 3'(g);
      end
    end
    ready_slot = start[6:4] + ready_group;
    wait_ready_slot = wait_start[6:4] + wait_ready_group;
  end

  assign pick_refresh = ready_left != '0 && !load_active && !kill_all_q;
  assign wait_refresh = wait_valid && wait_ready_left != '0 && !side_kill_all;

  always_ff @(posedge clk) begin
    refresh_q_wait <= !pick_refresh && wait_refresh;
    if (pick_refresh) begin
      refresh_q_group <= ready_first;
      refresh_q_slot <= ready_slot;
      refresh_q_expect <= stamps[ready_slot*TIME_W +: TIME_W];
    end else begin
      refresh_q_group <= wait_ready_first;
      refresh_q_slot <= wait_ready_slot;
      refresh_q_expect <= wait_stamps[wait_ready_slot*TIME_W +: TIME_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_q_valid <= 1'b0;
    end else begin
      refresh_q_valid <= pick_refresh || wait_refresh;
    end
  end

  always_comb begin
    refresh_valid = 2'b00;
    refresh_valid[refresh_bank] = refresh_q_valid && !(kill_all_q && !refresh_q_wait);
    refresh_addr = refresh_q_wait ? wait_addr : addr;
    refresh_slot = refresh_q_slot;
    refresh_expect = refresh_q_expect;
    refresh_value = refresh_q_wait ? wait_now : scan_now;
  end

  // a cycle late in leaving idle, which keeps the load decision and the compare select off the mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= idle && !load_active;
    end
  end

  assign idle = mask == '0 && todo == '0;
  assign free = idle_q || !wait_valid;
  assign busy = !idle;
  assign owner_bank = bank;
  assign owner_addr = addr;

  // The waiting scan holds its place until its marks are pushed or withdrawn and its groups refreshed. An open or
  // close of its connection drops it with its groups.
  logic [WINDOW-1:0] wait_mask_next;
  logic wait_marks_next;

  assign wait_mask_next = wait_mask_pushed & ~side_kill;
  assign wait_marks_next = (wait_mask & ~side_kill) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_marks <= 1'b0;
    end else if (take_wait) begin
      wait_valid <= !side_kill_all;
      wait_marks <= !side_kill_all;
    end else if (side_kill_all) begin
      wait_valid <= 1'b0;
      wait_marks <= 1'b0;
    end else begin
      wait_valid <= wait_valid && (wait_marks_next || wait_groups_left != '0);
      wait_marks <= wait_valid && wait_marks_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_wait) begin
      wait_mask <= side_kill_all ? '0 : load_marks[load_bank] & ~side_kill;
      wait_groups <= load_groups[load_bank];
    end else begin
      wait_mask <= wait_mask_next;
      wait_groups <= wait_groups_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
      todo <= '0;
    end else if (load_active) begin
      mask <= load_marks[load_bank];
      todo <= load_groups[load_bank];
    end else if (kill_all_q) begin
      mask <= '0;
      todo <= '0;
    end else begin
      mask <= mask & ~kill_q & ~(pick_push ? lowest : '0);
      if (pick_refresh_taken) begin
        todo <= todo & ~refresh_q_group;
      end
    end
  end

endmodule
