module lde_spacing_covers
  import lde_pkg::*;
(
  input logic clk,
  input logic rst_q,
  input logic reset_seen,
  input logic op_valid,
  input logic [1:0] op_kind,
  input logic op_bank,
  input logic res_valid,
  input logic res_kind,
  input logic res_bank,
  input logic [ADDR_W-1:0] res_addr,
  input logic [1:0][4:0] pending_count
);

  // results and each bank's acks and scans at the port in the cycles before
  logic [6:0] recent = '0;
  logic [1:0][9:0] recent_ops = '0;
  logic [1:0][ADDR_W:0] recent_conn;

  always_ff @(posedge clk) begin
    recent <= {recent[5:0], res_valid && rst_q && reset_seen};
    for (int b = 0; b < 2; b++) begin
      recent_ops[b] <= {recent_ops[b][8:0], op_valid && op_bank == 1'(b) && op_kind != OP_OPEN};
    end
    recent_conn <= {recent_conn[0], res_bank, res_addr};
  end

  logic [2:0] last_four;
  logic [3:0] last_eight;

  always_comb begin
    last_four = 3'(res_valid);
    last_eight = 4'(res_valid);
    for (int i = 0; i < 7; i++) begin
      if (i < 3) begin
        last_four += 3'(recent[i]);
      end
      last_eight += 4'(recent[i]);
    end
  end

  // The result belongs to the oldest op of its bank, which reached the port L cycles ago when that op is in the
  // history and exactly the other pending ops of the bank came after it.
  logic [10:1] latency_of;

  always_comb begin
    for (int l = 1; l <= 10; l++) begin
      logic [4:0] younger;
      younger = '0;
      for (int i = 0; i < l - 1; i++) begin
        younger += 5'(recent_ops[res_bank][i]);
      end
      latency_of[l] = recent_ops[res_bank][l - 1] && younger + 5'd1 == pending_count[res_bank];
    end
  end

  // runs of results, and the most results in four and in eight cycles
  always_ff @(posedge clk) begin
    if (rst_q && reset_seen) begin
      cover (res_valid && recent[0]);
      cover (res_valid && recent[1:0] == 2'b11);
      cover (res_valid && recent[2:0] == 3'b111);
      cover (last_four == 3'd3);
      cover (last_eight == 4'd5);
    end
  end

  // shortest cycles from an ack or scan at the port to its result
  always_ff @(posedge clk) begin
    if (rst_q && reset_seen && res_valid) begin
      cover (res_kind == RES_ACK && latency_of[5]);
      cover (res_kind == RES_SCAN && latency_of[5]);
    end
  end

  // two results of one connection in consecutive cycles, then a third
  always_ff @(posedge clk) begin
    if (rst_q && reset_seen) begin
      cover (res_valid && recent[1:0] == 2'b11 && recent_conn[1] == recent_conn[0]);
    end
  end

endmodule

bind lde_slice lde_spacing_covers u_spacing_covers (
  .clk(clk),
  .rst_q(rst_q),
  .reset_seen(reset_seen),
  .op_valid(op_valid),
  .op_kind(op_kind),
  .op_bank(op_bank),
  .res_valid(res_valid),
  .res_kind(res_kind),
  .res_bank(res_bank),
  .res_addr(res_addr),
  .pending_count(u_contract.pending_count)
);
