module lde_op_contract
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic op_valid,
  input  logic [1:0] op_kind,
  input  logic op_bank,

  input  logic snd_valid,
  input  logic snd_bank,
  input  logic [1:0] snd_credit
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

endmodule
