`ifndef FILL_LIMIT
`define FILL_LIMIT 4
`endif

module lde_slice_formal (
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
  input logic settle_done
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
  // cycle early, which induction must be told.
  always_comb begin
    assert (bank_seen == {2{reset_seen}});
    assert (pipe_seen == {2{reset_seen}});
    assert (!(reset_seen && !contract_seen));
  end

  // A send that the contract counts is in the input register, in its bank's send queue or on its way back as a
  // credit. The contract also counts a send that a reset dropped, hence at most.
  always_comb begin
    if (rst_n && rst_q && reset_seen) begin
      for (int b = 0; b < 2; b++) begin
        assert (5'(queue_count[b]) + 5'(in_snd_valid && in_snd_bank == 1'(b)) + 5'(snd_credit[b]) <= 5'(outstanding[b]));
        assert (outstanding[b] <= 4'd8);
      end
    end
  end

`endif

  // No op reaches the banks while they clear their RAMs. The lemma job proves this from reset, and the other
  // proofs take it as an assumption, so that they need not relate the contract's settle count to the clear count.
`ifdef LEMMA
  always_ff @(posedge clk) begin
    if (rst_q && reset_seen) begin
      assert (!(init_busy && in_op_valid));
    end
  end
`else
  always_comb begin
    if (rst_q && reset_seen) begin
      assume (!(init_busy && in_op_valid));
    end
  end
`endif

`ifdef RES_BOUND
  always_ff @(posedge clk) begin
    if (rst_q && reset_seen) begin
      assert (res_count <= 3'(`RES_BOUND));
    end
  end
`endif

`ifdef COVERS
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
  input logic [3:0][1:0] fifo_kind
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (fifo_count <= 3'd4);
      assert (fifo_wr == fifo_rd + fifo_count[1:0]);
      assert (opens_queued == opens_held);
    end
  end

  // the bank is empty while it clears its RAMs
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && init_busy) begin
      assert (fifo_count == 3'd0 && opens_queued == 3'd0);
      assert (!m_valid && !h_valid && !w_valid && !open_q_valid);
    end
  end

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
  for (genvar level = 1; level <= 4; level++) begin : g_fill
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        cover (fifo_count == 3'(level));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      cover (fifo_count == 3'd4 && fifo_push && fifo_pop);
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
  .settle_done(u_contract.settle[11])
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
  .fifo_kind({fifo_data[3][OP_W-1 -: 2], fifo_data[2][OP_W-1 -: 2], fifo_data[1][OP_W-1 -: 2], fifo_data[0][OP_W-1 -: 2]})
);

bind lde_stamp_pipe lde_stamp_pipe_formal u_formal (
  .buf_valid(buf_valid),
  .req_hit(req_hit),
  .open_hit(open_hit)
);
