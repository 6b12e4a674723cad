`ifndef LATENCY_LIMIT
`define LATENCY_LIMIT 10
`endif

// every ack or scan of a slice gives its result within LIMIT cycles of reaching the port
module lde_latency_links
  import lde_pkg::*;
#(
  parameter int LIMIT = 10,
  parameter int OP_W = 2 + ADDR_W + 2 * PSN_W + TIME_W
) (
  input logic clk,
  input logic rst_n,
  input logic rst_q,
  input logic reset_seen,
  input logic contract_seen,
  input logic op_valid,
  input logic [1:0] op_kind,
  input logic op_bank,
  input logic in_op_valid,
  input logic [1:0] in_op_kind,
  input logic in_op_bank,
  input logic [1:0] m_valid,
  input logic [1:0] h_valid,
  input logic [1:0] bank_res_valid,
  input slice_res_t [1:0] bank_res,
  input logic [2:0] res_count,
  input logic [1:0] res_rd,
  input logic [1:0] res_wr,
  input slice_res_t [3:0] res_fifo,
  input logic res_valid,
  input logic res_bank,
  input logic [1:0][2:0] fifo_count,
  input logic [1:0][1:0] fifo_rd,
  input logic [1:0][3:0][OP_W-1:0] fifo_data,
  input logic [1:0] phase,
  input logic [1:0][4:0] pending_count
);

  localparam int AGE_W = $clog2(LIMIT + 2);

  // Cycles since each op of the monitor's pending lists reached the port, shifted with the lists. An age stops one
  // past the limit, because a wrapped age would hide a late result.
  logic [1:0][15:0][AGE_W-1:0] age;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      logic pop;
      logic push;
      logic [4:0] kept;
      pop = res_valid && res_bank == 1'(b) && pending_count[b] != 5'd0;
      kept = pending_count[b] - 5'(pop);
      push = op_valid && op_bank == 1'(b) && op_kind != OP_OPEN && kept != 5'd16;
      for (int i = 0; i < 16; i++) begin
        logic [AGE_W-1:0] older;
        older = (pop && i < 15) ? age[b][4'(i + 1)] : age[b][i];
        if (push && 5'(i) == kept) begin
          age[b][i] <= AGE_W'(1);
        end else begin
          age[b][i] <= older + AGE_W'(older != AGE_W'(LIMIT + 1));
        end
      end
    end
  end

  // acks and scans of each bank from the input register to the output register
  logic [1:0][4:0] in_flight;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      in_flight[b] = 5'(res_valid && res_bank == 1'(b));
      for (int i = 0; i < 4; i++) begin
        in_flight[b] += 5'(3'(i) < res_count && res_fifo[2'(res_rd + 2'(i))].bank == 1'(b));
      end
      in_flight[b] += 5'(bank_res_valid[b]) + 5'(h_valid[b]) + 5'(m_valid[b]);
      for (int i = 0; i < 4; i++) begin
        logic [OP_W-1:0] entry;
        entry = fifo_data[b][2'(fifo_rd[b] + 2'(i))];
        in_flight[b] += 5'(3'(i) < fifo_count[b] && entry[OP_W-1 -: 2] != OP_OPEN);
      end
      in_flight[b] += 5'(in_op_valid && in_op_bank == 1'(b) && in_op_kind != OP_OPEN);
    end
  end

  // The lists hold exactly the ops in flight. Ops reach the port at most one a cycle and only in the ack and scan
  // cycles of the frame, which gives every op of a slice its own age and a phase less age of 2 or 3.
  always_ff @(posedge clk) begin
    if (contract_seen && !rst_q) begin
      assert (pending_count == '0);
    end
    if (rst_n && rst_q && reset_seen) begin
      assert (res_wr == res_rd + res_count[1:0]);
      for (int b = 0; b < 2; b++) begin
        assert (!(bank_res_valid[b] && bank_res[b].bank != 1'(b)));
        assert (pending_count[b] == in_flight[b]);
        for (int i = 0; i < 16; i++) begin
          if (5'(i) < pending_count[b]) begin
            assert (age[b][i] != '0);
            assert (phase - 2'(age[b][i]) == 2'd2 || phase - 2'(age[b][i]) == 2'd3);
          end
          if (5'(i + 1) < pending_count[b]) begin
            assert (age[b][i] > age[b][4'(i + 1)]);
          end
        end
      end
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          if (5'(i) < pending_count[0] && 5'(j) < pending_count[1]) begin
            assert (age[0][i] != age[1][j]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 16; i++) begin
          if (5'(i) < pending_count[b]) begin
            assert (age[b][i] <= AGE_W'(LIMIT));
          end
        end
      end
    end
  end

endmodule

bind lde_slice lde_latency_links #(.LIMIT(`LATENCY_LIMIT)) u_latency_links (
  .clk(clk),
  .rst_n(rst_n),
  .rst_q(rst_q),
  .reset_seen(reset_seen),
  .contract_seen(u_contract.reset_seen),
  .op_valid(op_valid),
  .op_kind(op_kind),
  .op_bank(op_bank),
  .in_op_valid(in_op_valid),
  .in_op_kind(in_op_kind),
  .in_op_bank(in_op_bank),
  .m_valid({g_bank[1].u_bank.m_valid && !g_bank[1].u_bank.m_rescan, g_bank[0].u_bank.m_valid && !g_bank[0].u_bank.m_rescan}),
  .h_valid({g_bank[1].u_bank.h_valid && !g_bank[1].u_bank.h_rescan, g_bank[0].u_bank.h_valid && !g_bank[0].u_bank.h_rescan}),
  .bank_res_valid(bank_res_valid),
  .bank_res(bank_res),
  .res_count(res_count),
  .res_rd(res_rd),
  .res_wr(res_wr),
  .res_fifo(res_fifo),
  .res_valid(res_valid),
  .res_bank(res_bank),
  .fifo_count({g_bank[1].u_bank.fifo_count, g_bank[0].u_bank.fifo_count}),
  .fifo_rd({g_bank[1].u_bank.fifo_rd, g_bank[0].u_bank.fifo_rd}),
  .fifo_data({g_bank[1].u_bank.fifo_data, g_bank[0].u_bank.fifo_data}),
  .phase(u_contract.phase),
  .pending_count(u_contract.pending_count)
);
