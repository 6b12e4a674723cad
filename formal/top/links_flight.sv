// A table entry's in-flight count is the number of its connection's acks and scans in the scan stage, in the op
// register, in the contract monitor's list of the bank, in a result FIFO and in the result stage. Every op in
// flight has a valid entry, an entry holds one connection, and an open between its grant and its issue has no op
// of its connection in flight past the scan stage.
module lde_flight_links
  import lde_pkg::*;
#(
  parameter int PENDING = 16
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset_seen,
  input  logic [9:0] ent_valid,
  input  logic [10:0] ent_conn [10],
  input  logic [2:0] ent_inflight [10],
  input  logic ack_issue,
  input  logic d_scan,
  input  logic d_valid,
  input  logic [1:0] d_kind,
  input  logic [10:0] d_conn,
  input  logic d_active,
  input  logic [3:0] d_idx,
  input  logic s_valid,
  input  logic [3:0] s_idx,
  input  logic [10:0] s_conn,
  input  logic r_valid,
  input  logic [9:0] r_entry,
  input  logic [1:0] r_slice,
  input  logic [7:0] r_addr,
  input  logic r_bank,
  input  logic [3:0] op_valid,
  input  logic [1:0] op_kind,
  input  logic op_bank,
  input  logic [7:0] op_addr,
  input  logic [3:0][1:0][4:0] pending_count,
  input  logic [3:0][1:0][PENDING-1:0][7:0] pending_addr,
  input  logic [3:0][1:0] fifo_valid,
  input  logic [3:0] fifo_read,
  input  logic [3:0] fifo_write,
  input  logic [9:0] fifo_entry [4][2],
  input  logic [7:0] fifo_addr [4][2],
  input  logic [3:0][1:0] fifo_bank,
  input  logic open_written,
  input  logic open_head_valid,
  input  logic open_busy,
  input  logic [10:0] open_conn,
  input  logic [3:0] fifo_reset_seen
);

  logic [3:0] count [10];
  logic [9:0] inc;
  logic [9:0] dec;
  logic [3:0][1:0][PENDING-1:0] held;
  logic [3:0] op_held;
  logic [3:0][1:0][9:0] fifo_match;
  logic [3:0][1:0][PENDING-1:0] held_known;
  logic [3:0] op_known;
  logic [9:0] r_match;

  // ops held by each monitor and the op register
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < PENDING; i++) begin
          held[s][b][i] = 5'(i) < pending_count[s][b];
        end
      end
      op_held[s] = op_valid[s] && op_kind != OP_OPEN;
    end
  end

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      inc[k] = (ack_issue || (d_scan && d_active)) && d_idx == 4'(k);
      dec[k] = r_valid && r_entry[k];
      count[k] = 4'(s_valid && s_idx == 4'(k)) + 4'(dec[k]);
      for (int s = 0; s < 4; s++) begin
        count[k] = count[k] + 4'(op_held[s] && {op_addr, 2'(s), op_bank} == ent_conn[k]);
        for (int b = 0; b < 2; b++) begin
          for (int i = 0; i < PENDING; i++) begin
            count[k] = count[k] + 4'(held[s][b][i] && {pending_addr[s][b][i], 2'(s), 1'(b)} == ent_conn[k]);
          end
          count[k] = count[k] + 4'(fifo_valid[s][b] && fifo_entry[s][b][k]);
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 10; k++) begin
          fifo_match[s][b][k] = ent_valid[k] && ent_conn[k] == {fifo_addr[s][b], 2'(s), fifo_bank[s][b]};
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      r_match[k] = ent_valid[k] && ent_conn[k] == {r_addr, r_slice, r_bank};
    end
  end

  // every op in flight has a valid entry of its connection
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      op_known[s] = 1'b0;
      for (int k = 0; k < 10; k++) begin
        op_known[s] |= ent_valid[k] && ent_conn[k] == {op_addr, 2'(s), op_bank};
      end
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < PENDING; i++) begin
          held_known[s][b][i] = 1'b0;
          for (int k = 0; k < 10; k++) begin
            held_known[s][b][i] |= ent_valid[k] && ent_conn[k] == {pending_addr[s][b][i], 2'(s), 1'(b)};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (fifo_reset_seen == {4{reset_seen}});
    if (rst_n && reset_seen) begin
      for (int k = 0; k < 10; k++) begin
        assert (!(ent_inflight[k] == 3'd7 && inc[k] && !dec[k]));
        assert (!ent_valid[k] || 4'(ent_inflight[k]) == count[k]);
        assert (ent_valid[k] || (ent_inflight[k] == 3'd0 && !dec[k] && !(s_valid && s_idx == 4'(k))));
        assert (!(open_written && ent_valid[k] && ent_conn[k] == open_conn));
        assert (!(open_head_valid && !open_written && !open_busy && ent_valid[k] && ent_conn[k] == open_conn
                  && ent_inflight[k] != 3'd0));
        for (int m = k + 1; m < 10; m++) begin
          assert (!(ent_valid[k] && ent_valid[m] && ent_conn[k] == ent_conn[m]));
        end
      end
      assert (!open_written || open_head_valid);
      assert (!(d_valid && d_kind != 2'd2) || (d_idx < 4'd10 && ent_valid[d_idx] && ent_conn[d_idx] == d_conn));
      assert (!(open_head_valid && !open_written && !open_busy && d_valid && d_kind != 2'd2 && d_conn == open_conn));
      assert (!s_valid || (s_idx < 4'd10 && ent_valid[s_idx] && ent_conn[s_idx] == s_conn));
      assert (!r_valid || (r_entry != 10'd0 && (r_entry & (r_entry - 10'd1)) == 10'd0));
      assert (!r_valid || r_entry == r_match);
      for (int s = 0; s < 4; s++) begin
        assert (fifo_valid[s] == 2'b11 ? fifo_read[s] == fifo_write[s]
                : fifo_valid[s] == 2'b00 ? fifo_read[s] == fifo_write[s]
                : fifo_valid[s][fifo_read[s]] && fifo_read[s] != fifo_write[s]);
        assert (!op_held[s] || op_known[s]);
        for (int b = 0; b < 2; b++) begin
          assert (pending_count[s][b] < 5'(PENDING));
          for (int i = 0; i < PENDING; i++) begin
            assert (!held[s][b][i] || held_known[s][b][i]);
          end
          assert (!fifo_valid[s][b] || fifo_entry[s][b] == fifo_match[s][b]);
          assert (!fifo_valid[s][b] || (fifo_entry[s][b] != 10'd0
                                      && (fifo_entry[s][b] & (fifo_entry[s][b] - 10'd1)) == 10'd0));
        end
      end
    end
  end

endmodule

// The contract monitors' lists are 16 deep in the slice and shorter in the stub slices of the top's proofs, whose
// jobs give their depth.
`ifndef LDE_MONITOR_PENDING
`define LDE_MONITOR_PENDING 16
`endif

bind lde_top lde_flight_links #(
  .PENDING(`LDE_MONITOR_PENDING)
) u_flight_links (
  .clk(clk),
  .rst_n(core_rst_n),
  .reset_seen(u_slice0.u_contract.reset_seen),
  .ent_valid(u_ctx_ctrl.ent_valid),
  .ent_conn(u_ctx_ctrl.ent_conn),
  .ent_inflight(u_ctx_ctrl.ent_inflight),
  .ack_issue(u_ctx_ctrl.ack_issue),
  .d_scan(u_ctx_ctrl.d_scan),
  .d_valid(u_ctx_ctrl.d_valid),
  .d_kind(u_ctx_ctrl.d_kind),
  .d_conn(u_ctx_ctrl.d_conn),
  .d_active(u_ctx_ctrl.d_word.active),
  .d_idx(u_ctx_ctrl.d_idx),
  .s_valid(u_ctx_ctrl.s_valid),
  .s_idx(u_ctx_ctrl.s_idx),
  .s_conn(u_ctx_ctrl.s_conn),
  .r_valid(u_ctx_ctrl.r_valid),
  .r_entry(u_ctx_ctrl.r_entry),
  .r_slice(u_ctx_ctrl.r_slice),
  .r_addr(u_ctx_ctrl.r_res.addr),
  .r_bank(u_ctx_ctrl.r_res.bank),
  .op_valid(op_valid),
  .op_kind(op_kind),
  .op_bank(op_bank),
  .op_addr(op_addr),
  .pending_count({u_slice3.u_contract.pending_count, u_slice2.u_contract.pending_count,
                  u_slice1.u_contract.pending_count, u_slice0.u_contract.pending_count}),
  .pending_addr({u_slice3.u_contract.pending_addr, u_slice2.u_contract.pending_addr,
                 u_slice1.u_contract.pending_addr, u_slice0.u_contract.pending_addr}),
  .fifo_valid({u_ctx_ctrl.g_result[3].u_fifo.valid, u_ctx_ctrl.g_result[2].u_fifo.valid,
               u_ctx_ctrl.g_result[1].u_fifo.valid, u_ctx_ctrl.g_result[0].u_fifo.valid}),
  .fifo_read({u_ctx_ctrl.g_result[3].u_fifo.read_ptr, u_ctx_ctrl.g_result[2].u_fifo.read_ptr,
              u_ctx_ctrl.g_result[1].u_fifo.read_ptr, u_ctx_ctrl.g_result[0].u_fifo.read_ptr}),
  .fifo_write({u_ctx_ctrl.g_result[3].u_fifo.write_ptr, u_ctx_ctrl.g_result[2].u_fifo.write_ptr,
               u_ctx_ctrl.g_result[1].u_fifo.write_ptr, u_ctx_ctrl.g_result[0].u_fifo.write_ptr}),
  .fifo_entry('{u_ctx_ctrl.g_result[0].u_fifo.slot_entry, u_ctx_ctrl.g_result[1].u_fifo.slot_entry,
                u_ctx_ctrl.g_result[2].u_fifo.slot_entry, u_ctx_ctrl.g_result[3].u_fifo.slot_entry}),
  .fifo_addr('{'{u_ctx_ctrl.g_result[0].u_fifo.slot[0].addr, u_ctx_ctrl.g_result[0].u_fifo.slot[1].addr},
               '{u_ctx_ctrl.g_result[1].u_fifo.slot[0].addr, u_ctx_ctrl.g_result[1].u_fifo.slot[1].addr},
               '{u_ctx_ctrl.g_result[2].u_fifo.slot[0].addr, u_ctx_ctrl.g_result[2].u_fifo.slot[1].addr},
               '{u_ctx_ctrl.g_result[3].u_fifo.slot[0].addr, u_ctx_ctrl.g_result[3].u_fifo.slot[1].addr}}),
  .fifo_bank({u_ctx_ctrl.g_result[3].u_fifo.slot[1].bank, u_ctx_ctrl.g_result[3].u_fifo.slot[0].bank,
              u_ctx_ctrl.g_result[2].u_fifo.slot[1].bank, u_ctx_ctrl.g_result[2].u_fifo.slot[0].bank,
              u_ctx_ctrl.g_result[1].u_fifo.slot[1].bank, u_ctx_ctrl.g_result[1].u_fifo.slot[0].bank,
              u_ctx_ctrl.g_result[0].u_fifo.slot[1].bank, u_ctx_ctrl.g_result[0].u_fifo.slot[0].bank}),
  .open_written(u_ctx_ctrl.open_written),
  .open_head_valid(u_send_in.ob_valid[0]),
  .open_busy(u_ctx_ctrl.open_busy_q),
  .open_conn(u_ctx_ctrl.open_conn),
  .fifo_reset_seen({u_ctx_ctrl.g_result[3].u_fifo.reset_seen, u_ctx_ctrl.g_result[2].u_fifo.reset_seen,
                    u_ctx_ctrl.g_result[1].u_fifo.reset_seen, u_ctx_ctrl.g_result[0].u_fifo.reset_seen})
);
