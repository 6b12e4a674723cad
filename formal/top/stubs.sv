// context macro with free read data
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic we_in,
  input  logic [38:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  (* anyseq *) logic [38:0] data;

  assign rd_out = data;

endmodule

// Result timing of the stub slices, which must stay equal to the slice's own proven bounds: the latency bound and
// the result spacing (formal/slice/links_latency.sv and links_spacing.sv).
package lde_stub_pkg;
  localparam int LATENCY = 10;
  localparam int SHORTEST = 5;
  localparam int RUN = 4;
  localparam int EIGHT = 5;
  localparam int ALONE = 7;
  // A bank holds at most two acks or scans for every frame of the latency bound (asserted below), so lists one
  // longer never fill and never drop an op. The contract monitors in the stubs take this depth in place of the
  // slice's 16, which leaves the model's behaviour as it is and shrinks its state. The jobs pass the same depth to
  // the link assertions as LDE_MONITOR_PENDING, and the stub checks that the two agree.
  localparam int BANK_HELD = 2 * ((LATENCY + 3) / 4);
  localparam int PENDING = BANK_HELD + 1;
endpackage

`ifndef REAL_SLICES
// slice with free outputs, its input contract watching the ports
module lde_slice
  import lde_pkg::*;
  import lde_stub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic [14:0] now,

  input  logic snd_valid,
  input  logic snd_bank,
  input  logic [7:0] snd_addr,
  input  logic [23:0] snd_psn,
  input  logic snd_retx,
  output logic [1:0] snd_credit,

  input  logic op_valid,
  input  logic [1:0] op_kind,
  input  logic op_bank,
  input  logic [7:0] op_addr,
  input  logic [23:0] op_psn,
  input  logic [23:0] op_base,
  input  logic [14:0] op_echo,
  input  logic [14:0] op_deadline,
  input  logic [4:0] op_retry,
  input  logic op_at_limit,
  input  logic op_close_ok,

  output logic res_valid,
  output logic res_kind,
  output logic res_bank,
  output logic [7:0] res_addr,
  output logic [23:0] res_base,
  output logic res_moved,
  output logic res_drop,
  output logic res_newly,
  output logic [14:0] res_sample,
  output logic res_queued_base,
  output logic res_close,

  output logic snd_drop,
  output logic snd_done,

  output logic rq_valid,
  output logic [4:0] rq_retry,
  output logic [23:0] rq_psn,
  output logic rq_bank,
  output logic [7:0] rq_addr,
  input  logic rq_ready
);

  (* anyseq *) logic [7:0] free_scan_out;
  (* anyseq *) logic [1:0] free_credit;
  (* anyseq *) logic [7:0] free_result;
  (* anyseq *) logic [23:0] free_result_base;
  (* anyseq *) logic [14:0] free_result_sample;
  (* anyseq *) logic [1:0] free_send;
  (* anyseq *) logic [38:0] free_request;

  assign scan_out = free_scan_out;

  // a credit comes back only for a send that the slice holds
  assign snd_credit = free_credit & {u_contract.outstanding[1] != 4'd0, u_contract.outstanding[0] != 4'd0};

  // A result of a bank comes only while the monitor holds an ack or scan of that bank, and carries the address of
  // the oldest, since a bank returns its results in op order. It can come in any later cycle up to LATENCY cycles
  // after the op reached the port, where it is forced.
  logic [4:0] cycle;
  logic [1:0][PENDING-1:0][4:0] arrival;
  logic [1:0][PENDING-1:0] held_scan;
  logic [1:0][PENDING-1:0] held_alone;
  logic [1:0] due;
  logic result_bank;

  always_ff @(posedge clk) begin
    cycle <= cycle + 5'd1;
  end

  // arrival cycle, kind and whether the bank held no other op, for each op in the monitor's lists
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      logic pop;
      logic push;
      logic [4:0] kept;
      pop = res_valid && res_bank == 1'(b) && u_contract.pending_count[b] != 5'd0;
      kept = u_contract.pending_count[b] - 5'(pop);
      push = op_valid && op_bank == 1'(b) && op_kind != OP_OPEN && kept != 5'(PENDING);
      for (int i = 0; i < PENDING; i++) begin
        if (push && 5'(i) == kept) begin
          arrival[b][i] <= cycle;
          held_scan[b][i] <= op_kind == OP_SCAN;
          held_alone[b][i] <= u_contract.pending_count[b] == 5'd0;
        end else if (pop && i < PENDING - 1) begin
          arrival[b][i] <= arrival[b][i + 1];
          held_scan[b][i] <= held_scan[b][i + 1];
          held_alone[b][i] <= held_alone[b][i + 1];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      due[b] = u_contract.pending_count[b] != 5'd0 && cycle - arrival[b][0] >= 5'(LATENCY);
    end
  end

  // Each held op has waited 1 to LATENCY cycles, the oldest longest, and reached the port in the frame cycle of
  // its kind, so a bank holds at most two ops for every frame of the bound. A held scan is the bank's last scan in
  // the monitor's scan age, and no two held ops of the slice share an age, because one op reaches the slices in a
  // cycle.
  logic [1:0][PENDING-1:0][4:0] age;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < PENDING; i++) begin
        age[b][i] = cycle - arrival[b][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && u_contract.reset_seen) begin
      for (int b = 0; b < 2; b++) begin
        assert (u_contract.pending_count[b] <= 5'(BANK_HELD));
        for (int i = 0; i < PENDING; i++) begin
          if (5'(i) < u_contract.pending_count[b]) begin
            assert (age[b][i] != 5'd0 && age[b][i] <= 5'(LATENCY));
            assert (u_contract.phase - 2'(age[b][i]) == (held_scan[b][i] ? 2'd3 : 2'd2));
            assert (!held_scan[b][i] || u_contract.scan_age[b] == 4'((age[b][i] - 5'd1) / 5'd4 + 5'd1));
          end
        end
        for (int i = 1; i < PENDING; i++) begin
          assert (5'(i) >= u_contract.pending_count[b] || age[b][i] < age[b][i - 1]);
        end
      end
      for (int i = 0; i < PENDING; i++) begin
        for (int j = 0; j < PENDING; j++) begin
          assert (5'(i) >= u_contract.pending_count[0] || 5'(j) >= u_contract.pending_count[1]
                  || age[0][i] != age[1][j]);
        end
      end
    end
  end

  // a result carries its op's kind and leaves SHORTEST cycles after its op at the earliest
  assign result_bank = due[0] ? 1'b0 : due[1] ? 1'b1 : free_result[5];
  assign res_valid = (free_result[7] || due != 2'b00) && u_contract.pending_count[result_bank] != 5'd0
                   && age[result_bank][0] >= 5'(SHORTEST);
  assign res_bank = result_bank;
  assign res_addr = u_contract.pending_addr[result_bank][0];
  assign res_kind = held_scan[result_bank][0] ? RES_SCAN : RES_ACK;
  assign {res_moved, res_drop, res_newly, res_queued_base, res_close} = free_result[4:0];

  // At most RUN results in consecutive cycles and EIGHT in any eight cycles. Two results of one connection in
  // consecutive cycles are never followed by results in the next two, and an op that found no other ack or scan in
  // its bank leaves within ALONE cycles. These are taken as assumptions, which cut the traces in which the forced
  // result of the latency bound would break them.
  logic [7:0] recent_results;
  logic [2:0][8:0] recent_conn;
  logic [3:0] eight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_results <= '0;
    end else begin
      recent_results <= {recent_results[6:0], res_valid};
    end
    recent_conn <= {recent_conn[1:0], res_bank, res_addr};
  end

  always_comb begin
    eight = 4'(res_valid);
    for (int i = 0; i < 7; i++) begin
      eight += 4'(recent_results[i]);
    end
  end

  always_comb begin
    if (rst_n && u_contract.reset_seen) begin
      assume (!(res_valid && recent_results[RUN-1:0] == '1));
      assume (eight <= 4'(EIGHT));
      assume (!(res_valid && recent_results[2:0] == 3'b111 && recent_conn[2] == recent_conn[1]));
`ifndef STUB_NO_ALONE
      for (int b = 0; b < 2; b++) begin
        assume (!(u_contract.pending_count[b] != 5'd0 && held_alone[b][0] && age[b][0] > 5'(ALONE)));
      end
`endif
    end
  end

  assign res_base = free_result_base;
  assign res_sample = free_result_sample;
  assign {snd_drop, snd_done} = free_send;
  assign {rq_valid, rq_retry, rq_psn, rq_bank, rq_addr} = free_request;

  if (PENDING != `LDE_MONITOR_PENDING) begin : g_pending_check
    $error("the link assertions take another list depth than the contract monitors");
  end

  lde_op_contract #(
    .PENDING(PENDING)
  ) u_contract (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_bank(op_bank),
    .op_addr(op_addr),
    .snd_valid(snd_valid),
    .snd_bank(snd_bank),
    .snd_credit(snd_credit),
    .res_valid(res_valid),
    .res_bank(res_bank),
    .res_addr(res_addr)
  );

endmodule
`endif
