`ifndef SPACING_SHORTEST
`define SPACING_SHORTEST 5
`endif
`ifndef SPACING_RUN
`define SPACING_RUN 4
`endif
`ifndef SPACING_EIGHT
`define SPACING_EIGHT 5
`endif
`ifndef SPACING_ALONE
`define SPACING_ALONE 7
`endif

// Result spacing at the slice's port. Two results of one connection leave back to back only when the result merge
// held the first, since a read never issues right behind its own connection, and then none follow for two cycles.
module lde_spacing_links
  import lde_pkg::*;
#(
  parameter int SHORTEST = 5,
  parameter int RUN = 4,
  parameter int EIGHT = 5,
  parameter int ALONE = 7
) (
  input logic clk,
  input logic rst_n,
  input logic rst_q,
  input logic reset_seen,
  input logic contract_seen,
  input logic op_valid,
  input logic [1:0] op_kind,
  input logic op_bank,
  input logic res_valid,
  input logic res_kind,
  input logic res_bank,
  input logic [ADDR_W-1:0] res_addr,
  input logic [1:0][4:0] pending_count
);

  // kind, age and whether the bank held no other ack or scan at its arrival, for each op of the monitor's pending
  // lists, shifted with the lists
  logic [1:0][15:0] pending_scan;
  logic [1:0][15:0] pending_alone;
  logic [1:0][15:0][3:0] pending_age;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      logic pop;
      logic push;
      logic [4:0] kept;
      pop = res_valid && res_bank == 1'(b) && pending_count[b] != 5'd0;
      kept = pending_count[b] - 5'(pop);
      push = op_valid && op_bank == 1'(b) && op_kind != OP_OPEN && kept != 5'd16;
      for (int i = 0; i < 16; i++) begin
        logic [3:0] older;
        older = (pop && i < 15) ? pending_age[b][4'(i + 1)] : pending_age[b][i];
        if (push && 5'(i) == kept) begin
          pending_scan[b][i] <= op_kind == OP_SCAN;
          pending_alone[b][i] <= pending_count[b] == 5'd0;
          pending_age[b][i] <= 4'd1;
        end else begin
          if (pop && i < 15) begin
            pending_scan[b][i] <= pending_scan[b][i + 1];
            pending_alone[b][i] <= pending_alone[b][i + 1];
          end
          pending_age[b][i] <= older + 4'(older != 4'd15);
        end
      end
    end
  end

  // acks and scans of each bank at the port in the last SHORTEST - 1 cycles, and results in the last seven
  logic [1:0][SHORTEST-2:0] recent_ops;
  logic [6:0] recent_results;
  logic [2:0][ADDR_W:0] recent_conn;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      recent_ops <= '0;
      recent_results <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        recent_ops[b] <= {recent_ops[b][SHORTEST-3:0], op_valid && op_bank == 1'(b) && op_kind != OP_OPEN};
      end
      recent_results <= {recent_results[5:0], res_valid};
    end
    recent_conn <= {recent_conn[1:0], res_bank, res_addr};
  end

  logic [1:0][4:0] young;
  logic [3:0] eight;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      young[b] = '0;
      for (int i = 0; i < SHORTEST - 1; i++) begin
        young[b] += 5'(recent_ops[b][i]);
      end
    end
    eight = 4'(res_valid);
    for (int i = 0; i < 7; i++) begin
      eight += 4'(recent_results[i]);
    end
  end

  // The oldest op of the bank is older than every op of the last SHORTEST - 1 cycles when the list holds more.
  always_ff @(posedge clk) begin
    if (rst_n && rst_q && reset_seen && contract_seen) begin
      if (res_valid) begin
        assert (pending_count[res_bank] > young[res_bank]);
        assert (res_kind == (pending_scan[res_bank][0] ? RES_SCAN : RES_ACK));
      end
      assert (!(res_valid && recent_results[RUN-1:0] == '1));
      assert (eight <= 4'(EIGHT));
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 16; i++) begin
          if (5'(i) < pending_count[b] && pending_alone[b][i]) begin
            assert (pending_age[b][i] <= 4'(ALONE));
          end
        end
      end
`ifdef SPACING_PAIR_THREE
      assert (!(res_valid && recent_results[1:0] == 2'b11 && recent_conn[1] == recent_conn[0]));
`else
      assert (!(res_valid && recent_results[2:0] == 3'b111 && recent_conn[2] == recent_conn[1]));
`endif
    end
  end

endmodule

bind lde_slice lde_spacing_links #(
  .SHORTEST(`SPACING_SHORTEST),
  .RUN(`SPACING_RUN),
  .EIGHT(`SPACING_EIGHT),
  .ALONE(`SPACING_ALONE)
) u_spacing_links (
  .clk(clk),
  .rst_n(rst_n),
  .rst_q(rst_q),
  .reset_seen(reset_seen),
  .contract_seen(u_contract.reset_seen),
  .op_valid(op_valid),
  .op_kind(op_kind),
  .op_bank(op_bank),
  .res_valid(res_valid),
  .res_kind(res_kind),
  .res_bank(res_bank),
  .res_addr(res_addr),
  .pending_count(u_contract.pending_count)
);
