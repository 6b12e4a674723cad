`ifndef FILL_LIMIT
`define FILL_LIMIT 4
`endif

module lde_slice_formal
  import lde_pkg::*;
#(
  parameter int OP_W = 2 + ADDR_W + 2 * PSN_W + TIME_W
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic rst_q,
  input logic reset_seen,
  input logic [2:0] res_count,
  input logic [1:0] bank_res_valid,
  input logic init_busy,
  input logic in_op_valid,
  input logic contract_seen,
  input logic [1:0] bank_seen,
  input logic [1:0] pipe_seen,
  input logic in_snd_valid,
  input logic in_snd_bank,
  input logic [1:0] snd_credit,
  input logic [1:0][3:0] outstanding,
  input logic [1:0][3:0] queue_count,
  input logic settle_done,
  input logic [11:0] settle,
  input logic [ADDR_W-1:0] init_addr,
  input logic op_valid,
  input logic [1:0] op_kind,
  input logic op_bank,
  input logic [ADDR_W-1:0] op_addr,
  input logic in_op_bank,
  input logic [1:0] in_op_kind,
  input logic [ADDR_W-1:0] in_op_addr,
  input logic res_valid,
  input logic res_bank,
  input logic [ADDR_W-1:0] res_addr,
  input logic [1:0] res_rd,
  input logic [1:0] res_wr,
  input slice_res_t [3:0] res_fifo,
  input slice_res_t [1:0] bank_res,
  input logic [1:0][4:0] pending_count,
  input logic [1:0][15:0][ADDR_W-1:0] pending_addr,
  input logic [1:0][2:0] fifo_count,
  input logic [1:0][1:0] fifo_rd,
  input logic [1:0][3:0][OP_W-1:0] fifo_data,
  input logic [1:0] m_valid,
  input logic [1:0][ADDR_W-1:0] m_addr,
  input logic [1:0] h_valid,
  input logic [1:0][ADDR_W-1:0] h_addr
);

  // reset held low in the first cycle, released once and for good
  logic started = 1'b0;
  logic released = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (started && rst_n) begin
      released <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (released) begin
      assume (rst_n);
    end
    assume (!scan_en);
  end

  // Runs that look for traces start where reset and 2,048 idle cycles lead: the banks have cleared their RAMs and
  // the contract allows ops. The frame phase is the same as at reset, since 2,048 is a whole number of frames.
`ifdef SETTLED
  always_comb begin
    assume (!init_busy);
    assume (settle_done);
  end
`endif

`ifndef LEMMA
  // Every check starts with its own copy of the seen-reset flag. They are set together, and the contract's one a
  // cycle early while the reset register is still low, which induction must be told.
  always_comb begin
    assert (bank_seen == {2{reset_seen}});
    assert (pipe_seen == {2{reset_seen}});
    assert (!(reset_seen && !contract_seen));
    assert (!(contract_seen && !reset_seen && (rst_q || res_valid)));
    assert (!(released && !(rst_q && reset_seen)));
  end

  // A send that the contract counts is in the input register, in its bank's send queue or on its way back as a
  // credit. The contract also counts a send that a reset dropped, hence at most. The order job leaves the sends
  // out.
`ifndef ORDER
  always_comb begin
    if (rst_n && rst_q && reset_seen) begin
      for (int b = 0; b < 2; b++) begin
        assert (5'(queue_count[b]) + 5'(in_snd_valid && in_snd_bank == 1'(b)) + 5'(snd_credit[b]) <= 5'(outstanding[b]));
        assert (outstanding[b] <= 4'd8);
      end
    end
  end
`endif

`endif

  // No op reaches the slice before its reset register has risen and its banks have cleared their RAMs. The lemma
  // job proves this from reset, and the other proofs take it as an assumption, so that they need not relate the
  // contract's settle count to the clear count.
`ifdef LEMMA
  always_ff @(posedge clk) begin
    if (rst_n && contract_seen) begin
      assert (!(op_valid && (!rst_q || init_busy)));
    end
    if (rst_q && reset_seen) begin
      assert (!(init_busy && in_op_valid));
    end
  end

  // the clear count follows the contract's settle count, which makes the lemma inductive
  always_ff @(posedge clk) begin
    if (rst_n && contract_seen) begin
      assert (rst_q == (settle != 12'd0));
      assert (!(rst_q && init_busy && init_addr != ADDR_W'(settle - 12'd1)));
      assert (!(init_busy && settle > 12'd256));
    end
    if (rst_n && rst_q && contract_seen) begin
      assert (!(in_op_valid && !settle[11]));
    end
  end
`else
  always_comb begin
    if (rst_n && contract_seen) begin
      assume (!(op_valid && (!rst_q || init_busy)));
    end
    if (rst_q && reset_seen) begin
      assume (!(init_busy && in_op_valid));
    end
  end
`endif

`ifdef ORDER
  // Each bank's acks and scans from the slice's output back to its input register, oldest first, are the
  // contract's pending list of that bank, so an open at the port has none of their addresses. An open takes no
  // place in the list, and no entry ahead of an open has its address.
  localparam int PLACES = 13;

  logic [1:0][PLACES-1:0] place_valid;
  logic [1:0][PLACES-1:0][ADDR_W-1:0] place_addr;
  logic [1:0][PLACES:0][4:0] place_index;
  logic [1:0] order_ok;
  logic [1:0] port_clear;
  logic [1:0] open_clear;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      // output register and result merge
      place_valid[b][0] = res_valid && res_bank == 1'(b);
      place_addr[b][0] = res_addr;
      for (int i = 0; i < 4; i++) begin
        place_valid[b][1 + i] = 3'(i) < res_count && res_fifo[2'(res_rd + 2'(i))].bank == 1'(b);
        place_addr[b][1 + i] = res_fifo[2'(res_rd + 2'(i))].addr;
      end

      // bank pipeline
      place_valid[b][5] = bank_res_valid[b];
      place_addr[b][5] = bank_res[b].addr;
      place_valid[b][6] = h_valid[b];
      place_addr[b][6] = h_addr[b];
      place_valid[b][7] = m_valid[b];
      place_addr[b][7] = m_addr[b];

      // op queue and input register
      for (int i = 0; i < 4; i++) begin
        logic [OP_W-1:0] entry;
        entry = fifo_data[b][2'(fifo_rd[b] + 2'(i))];
        place_valid[b][8 + i] = 3'(i) < fifo_count[b] && entry[OP_W-1 -: 2] != OP_OPEN;
        place_addr[b][8 + i] = entry[OP_W-3 -: ADDR_W];
      end
      place_valid[b][12] = in_op_valid && in_op_bank == 1'(b) && in_op_kind != OP_OPEN;
      place_addr[b][12] = in_op_addr;

      place_index[b][0] = '0;
      for (int e = 0; e < PLACES; e++) begin
        place_index[b][e + 1] = place_index[b][e] + 5'(place_valid[b][e]);
      end
    end

    for (int b = 0; b < 2; b++) begin
      order_ok[b] = place_index[b][PLACES] == pending_count[b];
      for (int e = 0; e < PLACES; e++) begin
        if (place_valid[b][e] && pending_addr[b][place_index[b][e][3:0]] != place_addr[b][e]) begin
          order_ok[b] = 1'b0;
        end
      end

      port_clear[b] = 1'b1;
      for (int e = 0; e < PLACES; e++) begin
        if (op_valid && op_bank == 1'(b) && op_kind == OP_OPEN && place_valid[b][e] && place_addr[b][e] == op_addr) begin
          port_clear[b] = 1'b0;
        end
      end

      open_clear[b] = 1'b1;
      for (int e = 0; e < 12; e++) begin
        if (in_op_valid && in_op_bank == 1'(b) && in_op_kind == OP_OPEN && place_valid[b][e]
            && place_addr[b][e] == in_op_addr) begin
          open_clear[b] = 1'b0;
        end
        for (int i = 0; i < 4; i++) begin
          logic [OP_W-1:0] entry;
          entry = fifo_data[b][2'(fifo_rd[b] + 2'(i))];
          if (3'(i) < fifo_count[b] && entry[OP_W-1 -: 2] == OP_OPEN && e < 8 + i && place_valid[b][e]
              && place_addr[b][e] == entry[OP_W-3 -: ADDR_W]) begin
            open_clear[b] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    if (started && !released) begin
      assert (contract_seen && !rst_q);
    end
    if (contract_seen && !rst_q) begin
      assert (pending_count == '0);
    end
    if (rst_n && rst_q && reset_seen) begin
      assert (res_wr == res_rd + res_count[1:0]);
      for (int b = 0; b < 2; b++) begin
        assert (!(bank_res_valid[b] && bank_res[b].bank != 1'(b)));
`ifdef OPENS
        assume (port_clear[b]);
        assert (open_clear[b]);
`else
        assert (order_ok[b]);
        assert (port_clear[b]);
`endif
      end
    end
  end

  // the merge's bound, proven by the queue job
  always_comb begin
    if (rst_q && reset_seen) begin
      assume (res_count <= 3'(`RES_BOUND));
    end
  end

  // Results of a bank leave in the order of its acks and scans, which the top's proof assumes.
`ifndef OPENS
  always_comb begin
    if (rst_n && contract_seen && res_valid) begin
      assert (pending_count[res_bank] != 5'd0 && pending_addr[res_bank][0] == res_addr);
    end
  end
`endif
`endif

`ifdef RES_BOUND
  always_ff @(posedge clk) begin
    if (rst_q && reset_seen) begin
      assert (res_count <= 3'(`RES_BOUND));
    end
  end
`endif

`ifdef MERGE_HOLD
  always_ff @(posedge clk) begin
    if (rst_q && reset_seen) begin
      assert (!(res_count != 3'd0 && bank_res_valid[0]));
    end
  end
`endif

`ifdef MERGE_COVERS
  // result merge
  always_ff @(posedge clk) begin
    if (rst_q && reset_seen) begin
      cover (res_count != 3'd0 && bank_res_valid[0]);
      cover (res_count != 3'd0 && bank_res_valid[0] && bank_res_valid[1]);
    end
  end
`endif

endmodule

module lde_bank_formal #(
  parameter int LIMIT = 4
) (
  input logic clk,
  input logic rst_n,
  input logic reset_seen,
  input logic [2:0] fifo_count,
  input logic fifo_push,
  input logic fifo_pop,
  input logic m_valid,
  input logic h_valid,
  input logic same_m,
  input logic same_h,
  input logic h_ack,
  input logic newly,
  input logic init_busy,
  input logic w_valid,
  input logic open_q_valid,
  input logic [2:0] opens_queued,
  input logic [1:0] fifo_wr,
  input logic [1:0] fifo_rd,
  input logic [3:0][1:0] fifo_kind,
  input logic candidate_valid,
  input logic candidate_open
);

`ifndef LEMMA
  // queue pointers and the count of queued opens
  logic [2:0] opens_held;

  always_comb begin
    opens_held = '0;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < fifo_count && fifo_kind[2'(fifo_rd + 2'(i))] == 2'd2) begin
        opens_held = opens_held + 3'd1;
      end
    end
  end

`ifdef ORDER
  // the queue job's bound
  always_comb begin
    if (rst_n && reset_seen) begin
      assume (fifo_count <= 3'(LIMIT));
    end
  end
`endif

  always_comb begin
    if (rst_n && reset_seen) begin
      assert (fifo_count <= 3'd4);
      assert (fifo_wr == fifo_rd + fifo_count[1:0]);
      assert (opens_queued == opens_held);
    end
  end

  // the bank is empty while it clears its RAMs
  always_comb begin
    if (rst_n && reset_seen && init_busy) begin
      assert (fifo_count == 3'd0 && opens_queued == 3'd0);
      assert (!m_valid && !h_valid && !w_valid && !open_q_valid);
      assert (!candidate_valid);
    end
  end

  // An open never waits on an ack or scan of its own connection in the merge or hole stage. The opens job proves
  // this with the addresses, and the jobs that cut the compares assume it.
`ifdef OPENS
  always_comb begin
    if (rst_n && reset_seen) begin
      assert (!(candidate_valid && candidate_open && (same_m || same_h)));
    end
  end
`else
  always_comb begin
    if (rst_n && reset_seen) begin
      assume (!(candidate_valid && candidate_open && (same_m || same_h)));
    end
  end
`endif

`endif

  // The proofs cut the address compares and the ack's outcome to free values. A compare against an empty stage is
  // never true, and only an ack can set a bit.
  always_comb begin
    assume (!(same_m && !m_valid));
    assume (!(same_h && !h_valid));
    assume (!(newly && !h_ack));
  end

`ifdef FILL
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (fifo_count <= 3'(LIMIT));
    end
  end
`endif

`ifdef COVERS
  for (genvar level = 1; level <= LIMIT; level++) begin : g_fill
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        cover (fifo_count == 3'(level));
      end
    end
  end
`endif

endmodule

module lde_stamp_pipe_formal (
  input logic [1:0] buf_valid,
  input logic [1:0] req_hit,
  input logic [1:0] open_hit
);

  // the buffer's address compares are cut as well
  always_comb begin
    assume ((req_hit & ~buf_valid) == 2'b00);
    assume ((open_hit & ~buf_valid) == 2'b00);
  end

endmodule

bind lde_slice lde_slice_formal u_formal (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .rst_q(rst_q),
  .reset_seen(reset_seen),
  .res_count(res_count),
  .bank_res_valid(bank_res_valid),
  .init_busy(init_busy),
  .in_op_valid(in_op_valid),
  .contract_seen(u_contract.reset_seen),
  .bank_seen({g_bank[1].u_bank.reset_seen, g_bank[0].u_bank.reset_seen}),
  .pipe_seen({g_bank[1].u_bank.u_stamp_pipe.reset_seen, g_bank[0].u_bank.u_stamp_pipe.reset_seen}),
  .in_snd_valid(in_snd_valid),
  .in_snd_bank(in_snd_bank),
  .snd_credit(snd_credit),
  .outstanding(u_contract.outstanding),
  .queue_count({g_bank[1].u_bank.u_stamp_pipe.queue_count, g_bank[0].u_bank.u_stamp_pipe.queue_count}),
  .settle_done(u_contract.settle[11]),
  .settle(u_contract.settle),
  .init_addr(init_addr),
  .op_valid(op_valid),
  .op_kind(op_kind),
  .op_bank(op_bank),
  .op_addr(op_addr),
  .in_op_bank(in_op_bank),
  .in_op_kind(in_op_kind),
  .in_op_addr(in_op_addr),
  .res_valid(res_valid),
  .res_bank(res_bank),
  .res_addr(res_addr),
  .res_rd(res_rd),
  .res_wr(res_wr),
  .res_fifo(res_fifo),
  .bank_res(bank_res),
  .pending_count(u_contract.pending_count),
  .pending_addr(u_contract.pending_addr),
  .fifo_count({g_bank[1].u_bank.fifo_count, g_bank[0].u_bank.fifo_count}),
  .fifo_rd({g_bank[1].u_bank.fifo_rd, g_bank[0].u_bank.fifo_rd}),
  .fifo_data({g_bank[1].u_bank.fifo_data, g_bank[0].u_bank.fifo_data}),
  .m_valid({g_bank[1].u_bank.m_valid, g_bank[0].u_bank.m_valid}),
  .m_addr({g_bank[1].u_bank.m_op.addr, g_bank[0].u_bank.m_op.addr}),
  .h_valid({g_bank[1].u_bank.h_valid, g_bank[0].u_bank.h_valid}),
  .h_addr({g_bank[1].u_bank.h_op.addr, g_bank[0].u_bank.h_op.addr})
);

bind lde_slice_bank lde_bank_formal #(.LIMIT(`FILL_LIMIT)) u_formal (
  .clk(clk),
  .rst_n(rst_n),
  .reset_seen(reset_seen),
  .fifo_count(fifo_count),
  .fifo_push(fifo_push),
  .fifo_pop(fifo_pop),
  .m_valid(m_valid),
  .h_valid(h_valid),
  .same_m(same_m),
  .same_h(same_h),
  .h_ack(h_ack),
  .newly(newly),
  .init_busy(init_busy),
  .w_valid(w_valid),
  .open_q_valid(open_q_valid),
  .opens_queued(opens_queued),
  .fifo_wr(fifo_wr),
  .fifo_rd(fifo_rd),
  .fifo_kind({fifo_data[3][OP_W-1 -: 2], fifo_data[2][OP_W-1 -: 2], fifo_data[1][OP_W-1 -: 2], fifo_data[0][OP_W-1 -: 2]}),
  .candidate_valid(candidate_valid),
  .candidate_open(candidate_open)
);

bind lde_stamp_pipe lde_stamp_pipe_formal u_formal (
  .buf_valid(buf_valid),
  .req_hit(req_hit),
  .open_hit(open_hit)
);
