module lde_op_contract
  import lde_pkg::*;
#(parameter int PENDING = 16) (
  input  logic clk,
  input  logic rst_n,

  input  logic op_valid,
  input  logic [1:0] op_kind,
  input  logic op_bank,
  input  logic [ADDR_W-1:0] op_addr,

  input  logic snd_valid,
  input  logic snd_bank,
  input  logic [1:0] snd_credit,

  input  logic res_valid,
  input  logic res_bank,
  input  logic [ADDR_W-1:0] res_addr
);

  // Only assertions read these registers, so synthesis removes them. The phase is the top's frame cycle in which
  // the op left, one cycle behind the port because of the top's op register.
  logic [1:0] phase;
  logic [11:0] settle;
  logic frame_open_valid;
  logic frame_open_bank;
  logic last_open_valid;
  logic last_open_bank;
  logic [1:0][3:0] scan_age;
  logic [1:0][3:0] outstanding;
  logic [1:0] op_to;
  logic [1:0] snd_to;
  logic [1:0] kind_due;

  assign op_to = op_valid ? (op_bank ? 2'b10 : 2'b01) : 2'b00;
  assign snd_to = snd_valid ? (snd_bank ? 2'b10 : 2'b01) : 2'b00;

  always_comb begin
    case (phase)
      2'd0, 2'd1: kind_due = OP_OPEN;
      2'd2: kind_due = OP_ACK;
      default: kind_due = OP_SCAN;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd3;
      settle <= '0;
      frame_open_valid <= 1'b0;
      last_open_valid <= 1'b0;
      scan_age <= {4'd8, 4'd8};
      outstanding <= '0;
    end else begin
      phase <= phase + 2'd1;
      settle <= settle + 12'(!settle[11]);
      if (op_valid && op_kind == OP_OPEN) begin
        frame_open_valid <= 1'b1;
        frame_open_bank <= op_bank;
      end else if (phase == 2'd3) begin
        frame_open_valid <= 1'b0;
      end
      if (phase == 2'd3) begin
        last_open_valid <= frame_open_valid;
        last_open_bank <= frame_open_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if (phase == 2'd3) begin
          scan_age[b] <= (op_to[b] && op_kind == OP_SCAN) ? 4'd1 : scan_age[b] + 4'(scan_age[b] != 4'd8);
        end
        outstanding[b] <= outstanding[b] + 4'(snd_to[b]) - 4'(snd_credit[b]);
      end
    end
  end

  // checked only once a reset has reached this state, because the reset synchroniser can power up released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Ops start once the top has cleared its context memories and come in the frame cycle of their kind. A slice
  // takes at most one open in a frame, a stamp bank at most one open in two frames and one scan in eight, and a
  // bank holds at most SEND_DEPTH sends for which no credit has come back.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(op_valid && !settle[11]));
      assert (!(op_valid && op_kind != kind_due));
      assert (!(op_valid && op_kind == OP_OPEN && frame_open_valid));
      assert (!(op_valid && op_kind == OP_OPEN && last_open_valid && last_open_bank == op_bank));
      assert (!((op_to & {scan_age[1] != 4'd8, scan_age[0] != 4'd8}) != 2'b00 && op_kind == OP_SCAN));
      assert (!((snd_to & {outstanding[1] == 4'(SEND_DEPTH), outstanding[0] == 4'(SEND_DEPTH)}) != 2'b00));
    end
  end

  // Acks and scans of each bank whose result has not left the slice, oldest first. The top opens a connection only
  // once the results of its acks and scans are back, so an open never meets an op of its own connection in a bank.
  // The lists are PENDING deep: 16 in the slice, less where a harness bounds the ops that a bank holds.

  logic [1:0][4:0] pending_count;
  logic [1:0][PENDING-1:0][ADDR_W-1:0] pending_addr;
  logic [1:0] result_to;
  logic [1:0] open_meets;

  assign result_to = res_valid ? (res_bank ? 2'b10 : 2'b01) : 2'b00;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      open_meets[b] = 1'b0;
      for (int i = 0; i < PENDING; i++) begin
        if (5'(i) < pending_count[b] && pending_addr[b][i] == op_addr) begin
          open_meets[b] = 1'b1;
        end
      end
    end
  end

  // a full list drops the new op, which only weakens the check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        logic pop;
        logic push;
        logic [4:0] kept;
        pop = result_to[b] && pending_count[b] != 5'd0;
        kept = pending_count[b] - 5'(pop);
        push = op_to[b] && op_kind != OP_OPEN && kept != 5'(PENDING);
        for (int i = 0; i < PENDING; i++) begin
          if (push && 5'(i) == kept) begin
            pending_addr[b][i] <= op_addr;
          end else if (pop && i < PENDING - 1) begin
            pending_addr[b][i] <= pending_addr[b][i + 1];
          end
        end
        pending_count[b] <= kept + 5'(push);
      end
    end
  end

  // The top's scan pointer steps one connection a frame in connection order while scanning is enabled, so two scans
  // into a slice less than seven frames apart are a bank-0 and then a bank-1 scan of one address.
  logic [3:0] scan_gap;
  logic last_scan_bank;
  logic [ADDR_W-1:0] last_scan_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_gap <= 4'd8;
    end else if (phase == 2'd3) begin
      if (op_valid && op_kind == OP_SCAN) begin
        scan_gap <= 4'd1;
        last_scan_bank <= op_bank;
        last_scan_addr <= op_addr;
      end else if (scan_gap != 4'd8) begin
        scan_gap <= scan_gap + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(op_valid && op_kind == OP_OPEN && open_meets[op_bank]));
      assert (!(op_valid && op_kind == OP_SCAN && scan_gap < 4'd7
                && !(!last_scan_bank && op_bank && last_scan_addr == op_addr)));
    end
  end

endmodule
