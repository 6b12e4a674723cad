module lde_send_in
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic ready,

  // port
  input  logic send_valid,
  output logic send_ready,
  input  logic [39:0] send_data,

  // sends to the slices, one shared data register
  output logic [3:0] snd_valid,
  output logic snd_bank,
  output logic [7:0] snd_addr,
  output logic [23:0] snd_psn,
  output logic snd_retx,
  input  logic [7:0] snd_credit,

  // retransmissions still in the skid buffer
  output logic [1:0] skid_retx,
  output logic [1:0][10:0] skid_conn,
  output logic [1:0][23:0] skid_psn,

  // open buffer head, written and issued by the context control
  output logic open_valid,
  output logic [10:0] open_conn,
  output logic [10:0] open_second_conn,
  output logic [10:0] open_incoming_conn,
  output logic open_next_second,
  output logic open_next_incoming,
  output logic [23:0] open_psn,
  output logic open_written,
  input  logic open_grant,
  input  logic open_issue,

  // acks wait behind earlier opens and sends of their PSN
  input  logic ack_new,
  input  logic [10:0] ack_conn,
  input  logic [7:0] ack_psn,
  output logic ack_behind_open,
  output logic ack_before_open,
  output logic ack_behind_send,

  output logic drop,
  output logic open_count
);

  logic [1:0] skid_count;
  logic [39:0] skid_slot0;
  logic [39:0] skid_slot1;
  logic skid_gated_clk;
  logic accept;
  logic pop;
  logic [1:0] skid_count_next;

  logic [10:0] head_conn;
  logic [23:0] head_psn;
  logic head_open;
  logic head_retx;
  logic head_bad;
  logic [2:0] head_bank_index;
  logic head_blocked;
  logic dispatch;
  logic to_open;

  localparam int CREDIT_W = $clog2(SEND_DEPTH + 1);

  logic [CREDIT_W-1:0] credit [8];
  logic [7:0] dispatch_bank;

  logic [1:0] ob_valid;
  logic [10:0] ob_conn [2];
  logic [23:0] ob_psn [2];
  logic ob_written;

  logic [10:0] recent_conn;
  logic [1:0] recent_count;

  // skid buffer
  assign accept = send_valid & send_ready;
  assign skid_count_next = skid_count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      send_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      send_ready <= ready & (skid_count_next <= 2'd1);
    end
  end

  lde_icg u_skid_icg (
    .clk(clk),
    .enable(accept | pop),
    .test_enable(test_enable),
    .gated_clk(skid_gated_clk)
  );

  always_ff @(posedge skid_gated_clk) begin
    if (pop) begin
      skid_slot0 <= (skid_count == 2'd2) ? skid_slot1 : send_data;
      skid_slot1 <= send_data;
    end else if (skid_count == 2'd0) begin
      skid_slot0 <= send_data;
    end else begin
      skid_slot1 <= send_data;
    end
  end

  assign skid_retx[0] = skid_count != 2'd0 && skid_slot0[36] && !skid_slot0[35];
  assign skid_retx[1] = skid_count == 2'd2 && skid_slot1[36] && !skid_slot1[35];
  assign skid_conn[0] = skid_slot0[10:0];
  assign skid_conn[1] = skid_slot1[10:0];
  assign skid_psn[0] = skid_slot0[34:11];
  assign skid_psn[1] = skid_slot1[34:11];

  // head decode
  assign head_conn = skid_slot0[10:0];
  assign head_psn = skid_slot0[34:11];
  assign head_open = skid_slot0[35];
  assign head_retx = skid_slot0[36];
  assign head_bad = (|skid_slot0[39:37]) | (head_open & head_retx);
  assign head_bank_index = head_conn[2:0];

  // a send waits behind an open of its own connection
  assign head_blocked = (ob_valid[0] && ob_conn[0] == head_conn)
                      | (ob_valid[1] && ob_conn[1] == head_conn)
                      | (recent_count != 2'd0 && recent_conn == head_conn);

  assign to_open = (skid_count != 2'd0) & !head_bad & head_open & !ob_valid[1];
  assign dispatch = (skid_count != 2'd0) & !head_bad & !head_open & !head_blocked
                  & (credit[head_bank_index] != '0);
  assign pop = (skid_count != 2'd0) & (head_bad | to_open | dispatch);
  assign drop = (skid_count != 2'd0) & head_bad;

  // dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snd_valid <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        snd_valid[s] <= dispatch && head_conn[2:1] == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      snd_bank <= head_conn[0];
      snd_addr <= head_conn[10:3];
      snd_psn <= head_psn;
      snd_retx <= head_retx;
    end
  end

  // credits per slice and bank
  for (genvar i = 0; i < 8; i++) begin : g_credit
    assign dispatch_bank[i] = dispatch && head_bank_index == 3'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[i] <= CREDIT_W'(SEND_DEPTH);
      end else begin
        credit[i] <= credit[i] - CREDIT_W'(dispatch_bank[i]) + CREDIT_W'(snd_credit[i]);
      end
    end
  end

  // open buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ob_valid <= 2'b00;
      ob_written <= 1'b0;
    end else begin
      if (open_issue) begin
        ob_valid[0] <= ob_valid[1] | to_open;
        ob_valid[1] <= ob_valid[1] & to_open;
        ob_written <= 1'b0;
      end else begin
        if (to_open) begin
          ob_valid[0] <= 1'b1;
          ob_valid[1] <= ob_valid[0];
        end
        ob_written <= ob_written | open_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_issue) begin
      ob_conn[0] <= ob_valid[1] ? ob_conn[1] : head_conn;
      ob_psn[0] <= ob_valid[1] ? ob_psn[1] : head_psn;
      ob_conn[1] <= head_conn;
      ob_psn[1] <= head_psn;
    end else if (to_open && !ob_valid[0]) begin
      ob_conn[0] <= head_conn;
      ob_psn[0] <= head_psn;
    end else if (to_open) begin
      ob_conn[1] <= head_conn;
      ob_psn[1] <= head_psn;
    end
  end

  assign open_valid = ob_valid[0] & !ob_written;
  assign open_conn = ob_conn[0];
  assign open_psn = ob_psn[0];
  assign open_written = ob_written;
  assign open_count = open_issue;

  // the connection at the head of the buffer after this edge
  assign open_second_conn = ob_conn[1];
  assign open_incoming_conn = head_conn;
  assign open_next_second = open_issue & ob_valid[1];
  assign open_next_incoming = (open_issue & !ob_valid[1]) | (!open_issue & to_open & !ob_valid[0]);

  // An ack waits for the opens of its connection that were pending when it was taken, counted in its first cycle
  // in the input register, and not for opens taken after it.
  logic [2:0] ack_opens_found;
  logic [2:0] ack_opens_now;
  logic [2:0] ack_opens_left;
  logic slot1_open;

  assign slot1_open = skid_slot1[35] && !skid_slot1[36] && skid_slot1[39:37] == 3'd0;

  always_comb begin
    ack_opens_found = 3'd0;
    ack_opens_found = ack_opens_found + 3'(ob_valid[0] && ob_conn[0] == ack_conn);
    ack_opens_found = ack_opens_found + 3'(ob_valid[1] && ob_conn[1] == ack_conn);
    ack_opens_found = ack_opens_found + 3'(skid_count != 2'd0 && head_open && !head_bad && head_conn == ack_conn);
    ack_opens_found = ack_opens_found + 3'(skid_count == 2'd2 && slot1_open && skid_slot1[10:0] == ack_conn);
  end

  assign ack_opens_now = ack_new ? ack_opens_found : ack_opens_left;
  assign ack_behind_open = ack_opens_now != 3'd0;

  // an open taken after the ack in the register waits for it, so that the ack keeps its incarnation
  assign ack_before_open = !ack_new && ack_opens_left == 3'd0 && ack_conn == ob_conn[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_opens_left <= 3'd0;
    end else if (open_issue && ob_conn[0] == ack_conn && ack_opens_now != 3'd0) begin
      ack_opens_left <= ack_opens_now - 3'd1;
    end else begin
      ack_opens_left <= ack_opens_now;
    end
  end

  // Sends between acceptance and their stamp bank, one list a bank in dispatch order, so that an ack waits until
  // the send of its PSN has moved the frontier. A bank returns its credits in the same order.
  localparam int SHADOW_W = 16;
  localparam int POINTER_W = $clog2(SEND_DEPTH);

  logic [7:0][SEND_DEPTH-1:0] shadow_live;
  logic [SHADOW_W-1:0] shadow_key [8][SEND_DEPTH];
  logic [POINTER_W-1:0] shadow_wr [8];
  logic [POINTER_W-1:0] shadow_rd [8];
  logic [SHADOW_W-1:0] head_key;
  logic [SHADOW_W-1:0] ack_key;

  assign head_key = {head_conn[10:3], head_psn[7:0]};
  assign ack_key = {ack_conn[10:3], ack_psn};

  for (genvar i = 0; i < 8; i++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow_live[i] <= '0;
        shadow_wr[i] <= '0;
        shadow_rd[i] <= '0;
      end else begin
        for (int e = 0; e < SEND_DEPTH; e++) begin
          if (dispatch_bank[i] && shadow_wr[i] == POINTER_W'(e)) begin
            shadow_live[i][e] <= 1'b1;
          end else if (snd_credit[i] && shadow_rd[i] == POINTER_W'(e)) begin
            shadow_live[i][e] <= 1'b0;
          end
        end
        shadow_wr[i] <= shadow_wr[i] + POINTER_W'(dispatch_bank[i]);
        shadow_rd[i] <= shadow_rd[i] + POINTER_W'(snd_credit[i]);
      end
    end

    for (genvar e = 0; e < SEND_DEPTH; e++) begin : g_entry
      logic key_clk;
      logic [SHADOW_W-1:0] key;

      lde_icg u_icg (
        .clk(clk),
        .enable(dispatch_bank[i] && shadow_wr[i] == POINTER_W'(e)),
        .test_enable(test_enable),
        .gated_clk(key_clk)
      );

      always_ff @(posedge key_clk) begin
        key <= head_key;
      end

      assign shadow_key[i][e] = key;
    end
  end

  logic [SEND_DEPTH-1:0] ack_bank_live;
  logic [SHADOW_W-1:0] ack_bank_key [SEND_DEPTH];
  logic ack_in_shadow;
  logic ack_in_skid;

  always_comb begin
    ack_bank_live = shadow_live[ack_conn[2:0]];
    for (int e = 0; e < SEND_DEPTH; e++) begin
      ack_bank_key[e] = shadow_key[ack_conn[2:0]][e];
    end
    ack_in_shadow = 1'b0;
    for (int e = 0; e < SEND_DEPTH; e++) begin
      if (ack_bank_live[e] && ack_bank_key[e] == ack_key) begin
        ack_in_shadow = 1'b1;
      end
    end
  end

  assign ack_in_skid = (skid_count != 2'd0 && !head_open && head_conn == ack_conn && head_psn[7:0] == ack_psn)
                     | (skid_count == 2'd2 && !skid_slot1[35] && skid_slot1[10:0] == ack_conn && skid_slot1[18:11] == ack_psn);

  // In its first cycle in the register, an ack that finds the send of its PSN in flight counts the sends of its bank
  // then in flight and waits for as many of the bank's credits. Sends taken after the ack are never waited for, since
  // one of them can be held behind an open that comes after the ack.
  logic [3:0] ack_bank_sends;
  logic [3:0] ack_sends_now;
  logic [3:0] ack_sends_left;

  always_comb begin
    ack_bank_sends = 4'd0;
    for (int e = 0; e < SEND_DEPTH; e++) begin
      ack_bank_sends = ack_bank_sends + 4'(ack_bank_live[e]);
    end
    ack_bank_sends = ack_bank_sends + 4'(skid_count != 2'd0 && !head_open && !head_bad && head_bank_index == ack_conn[2:0]);
    ack_bank_sends = ack_bank_sends + 4'(skid_count == 2'd2 && !skid_slot1[35] && skid_slot1[39:37] == 3'd0
                                         && skid_slot1[2:0] == ack_conn[2:0]);
  end

  assign ack_sends_now = ack_new ? ((ack_in_shadow | ack_in_skid) ? ack_bank_sends : 4'd0) : ack_sends_left;
  assign ack_behind_send = ack_sends_now != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_sends_left <= 4'd0;
    end else if (snd_credit[ack_conn[2:0]] && ack_sends_now != 4'd0) begin
      ack_sends_left <= ack_sends_now - 4'd1;
    end else begin
      ack_sends_left <= ack_sends_now;
    end
  end

  // sends of a just-opened connection stay behind its op for two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_count <= 2'd0;
    end else if (open_issue) begin
      recent_count <= 2'd2;
    end else if (recent_count != 2'd0) begin
      recent_count <= recent_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_issue) begin
      recent_conn <= ob_conn[0];
    end
  end

endmodule
