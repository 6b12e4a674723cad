// A bank's op queue pointers, count and count of queued opens agree with its entries, and the bank holds nothing
// while it clears its RAMs. An open never waits on an ack or scan of its own connection in the merge or hole
// stage, and the queue never holds more than LIMIT ops.
module lde_queue_links #(
  parameter int LIMIT = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_seen,
  input  logic init_busy,
  input  logic [2:0] fifo_count,
  input  logic [1:0] fifo_wr,
  input  logic [1:0] fifo_rd,
  input  logic [3:0][1:0] fifo_kind,
  input  logic [2:0] opens_queued,
  input  logic m_valid,
  input  logic h_valid,
  input  logic w_valid,
  input  logic open_q_valid,
  input  logic same_m,
  input  logic same_h,
  input  logic candidate_valid,
  input  logic candidate_open
);

  // opens held in the queue
  logic [2:0] opens_held;

  always_comb begin
    opens_held = '0;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < fifo_count && fifo_kind[2'(fifo_rd + 2'(i))] == 2'd2) begin
        opens_held = opens_held + 3'd1;
      end
    end
  end

  always_comb begin
    if (rst_n && reset_seen) begin
      assert (fifo_count <= 3'd4);
      assert (fifo_wr == fifo_rd + fifo_count[1:0]);
      assert (opens_queued == opens_held);
    end
  end

  // empty while clearing
  always_comb begin
    if (rst_n && reset_seen && init_busy) begin
      assert (fifo_count == 3'd0 && opens_queued == 3'd0);
      assert (!m_valid && !h_valid && !w_valid && !open_q_valid);
      assert (!candidate_valid);
    end
  end

  // open candidate against the merge and hole stages
  always_comb begin
    if (rst_n && reset_seen) begin
      assert (!(candidate_valid && candidate_open && (same_m || same_h)));
    end
  end

  // fill bound
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (fifo_count <= 3'(LIMIT));
    end
  end

endmodule

// a proof job can set another fill bound through FILL_LIMIT
bind lde_slice_bank lde_queue_links #(
`ifdef FILL_LIMIT
  .LIMIT(`FILL_LIMIT)
`endif
) u_queue_links (
  .clk(clk),
  .rst_n(rst_n),
  .reset_seen(reset_seen),
  .init_busy(init_busy),
  .fifo_count(fifo_count),
  .fifo_wr(fifo_wr),
  .fifo_rd(fifo_rd),
  .fifo_kind({fifo_data[3][OP_W-1 -: 2], fifo_data[2][OP_W-1 -: 2], fifo_data[1][OP_W-1 -: 2], fifo_data[0][OP_W-1 -: 2]}),
  .opens_queued(opens_queued),
  .m_valid(m_valid),
  .h_valid(h_valid),
  .w_valid(w_valid),
  .open_q_valid(open_q_valid),
  .same_m(same_m),
  .same_h(same_h),
  .candidate_valid(candidate_valid),
  .candidate_open(candidate_open)
);
