`ifndef FILL_LIMIT
`define FILL_LIMIT 4
`endif

module lde_slice_formal
  import lde_pkg::*;
(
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
  input logic settle_done,
  input logic op_valid,
  input logic res_valid,
  input logic res_bank,
  input logic [ADDR_W-1:0] res_addr,
  input logic [1:0][4:0] pending_count,
  input logic [1:0][15:0][ADDR_W-1:0] pending_addr,
  input logic [1:0] port_clear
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
  // the reset assumption implies the reset register and flags
  always_comb begin
    assert (!(released && !(rst_q && reset_seen)));
  end

  // No op reaches the slice before its reset register has risen and its banks have cleared their RAMs. The lemma
  // job proves this from reset, and the other proofs take it as an assumption, so that they need not relate the
  // contract's settle count to the clear count.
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
  always_comb begin
    if (started && !released) begin
      assert (contract_seen && !rst_q);
    end
  end

  // an open at the port meets no op of its bank in flight, proven by the order job
`ifdef OPENS
  always_comb begin
    if (rst_n && rst_q && reset_seen) begin
      for (int b = 0; b < 2; b++) begin
        assume (port_clear[b]);
      end
    end
  end
`endif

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
  input logic m_rescan,
  input logic h_rescan,
  input logic same_m,
  input logic same_h,
  input logic h_ack,
  input logic newly,
  input logic candidate_valid,
  input logic candidate_open
);

`ifdef ORDER
  // the queue job's bound
  always_comb begin
    if (rst_n && reset_seen) begin
      assume (fifo_count <= 3'(LIMIT));
    end
  end
`endif

  // An open never waits on an ack or scan of its own connection in the merge or hole stage. The opens job proves
  // this with the addresses, and the jobs that cut the compares assume it.
`ifndef LEMMA
`ifndef OPENS
  // The queue job takes it in the cycle that it checks, although the opens job assumes the queue job's bounds. It
  // constrains only the cut compares there, and both at 0 meet it in every state, so it never hides a state of the
  // queue job's registers.
  always_comb begin
    if (rst_n && reset_seen) begin
      assume (!(candidate_valid && candidate_open && (same_m || same_h)));
    end
  end
`endif
`endif

  // The proofs cut the address compares and the ack's outcome to free values. A compare against an empty stage or
  // a deferred scan made again is never true, and only an ack can set a bit.
  always_comb begin
    assume (!(same_m && !(m_valid && !m_rescan)));
    assume (!(same_h && !(h_valid && !h_rescan)));
    assume (!(newly && !h_ack));
  end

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
  .settle_done(u_contract.settle[11]),
  .op_valid(op_valid),
  .res_valid(res_valid),
  .res_bank(res_bank),
  .res_addr(res_addr),
  .pending_count(u_contract.pending_count),
  .pending_addr(u_contract.pending_addr),
  .port_clear(u_order_links.port_clear)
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
  .m_rescan(m_rescan),
  .h_rescan(h_rescan),
  .same_m(same_m),
  .same_h(same_h),
  .h_ack(h_ack),
  .newly(newly),
  .candidate_valid(candidate_valid),
  .candidate_open(candidate_open)
);

bind lde_stamp_pipe lde_stamp_pipe_formal u_formal (
  .buf_valid(buf_valid),
  .req_hit(req_hit),
  .open_hit(open_hit)
);
