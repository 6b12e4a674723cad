// Each bank's acks and scans from the slice's output back to its input register, oldest first, are the
// contract's pending list of that bank, so an open at the port has none of their addresses. An open takes no
// place in the list, and no entry ahead of an open has its address. The result merge holds at most RES_BOUND
// results.
module lde_order_links
  import lde_pkg::*;
#(
  parameter int OP_W = 2 + ADDR_W + 2 * PSN_W + TIME_W,
  parameter int RES_BOUND = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_q,
  input  logic reset_seen,
  input  logic contract_seen,
  input  logic [1:0][4:0] pending_count,
  input  logic [1:0][15:0][ADDR_W-1:0] pending_addr,
  input  logic op_valid,
  input  logic [1:0] op_kind,
  input  logic op_bank,
  input  logic [ADDR_W-1:0] op_addr,
  input  logic in_op_valid,
  input  logic [1:0] in_op_kind,
  input  logic in_op_bank,
  input  logic [ADDR_W-1:0] in_op_addr,
  input  logic [1:0][2:0] fifo_count,
  input  logic [1:0][1:0] fifo_rd,
  input  logic [1:0][3:0][OP_W-1:0] fifo_data,
  input  logic [1:0] m_valid,
  input  logic [1:0][ADDR_W-1:0] m_addr,
  input  logic [1:0] h_valid,
  input  logic [1:0][ADDR_W-1:0] h_addr,
  input  logic [1:0] bank_res_valid,
  input  slice_res_t [1:0] bank_res,
  input  logic [1:0] res_wr,
  input  logic [1:0] res_rd,
  input  logic [2:0] res_count,
  input  slice_res_t [3:0] res_fifo,
  input  logic res_valid,
  input  logic res_bank,
  input  logic [ADDR_W-1:0] res_addr
);

  localparam int PLACES = 13;

  logic [1:0][PLACES-1:0] place_valid;
  logic [1:0][PLACES-1:0][ADDR_W-1:0] place_addr;
  logic [1:0][PLACES:0][4:0] place_index;
  logic [1:0] order_ok;
  logic [1:0] port_clear;
  logic [1:0] open_clear;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      // output register and result merge
      place_valid[b][0] = res_valid && res_bank == 1'(b);
      place_addr[b][0] = res_addr;
      for (int i = 0; i < 4; i++) begin
        place_valid[b][1 + i] = 3'(i) < res_count && res_fifo[2'(res_rd + 2'(i))].bank == 1'(b);
        place_addr[b][1 + i] = res_fifo[2'(res_rd + 2'(i))].addr;
      end

      // bank pipeline
      place_valid[b][5] = bank_res_valid[b];
      place_addr[b][5] = bank_res[b].addr;
      place_valid[b][6] = h_valid[b];
      place_addr[b][6] = h_addr[b];
      place_valid[b][7] = m_valid[b];
      place_addr[b][7] = m_addr[b];

      // op queue and input register
      for (int i = 0; i < 4; i++) begin
        logic [OP_W-1:0] entry;
        entry = fifo_data[b][2'(fifo_rd[b] + 2'(i))];
        place_valid[b][8 + i] = 3'(i) < fifo_count[b] && entry[OP_W-1 -: 2] != OP_OPEN;
        place_addr[b][8 + i] = entry[OP_W-3 -: ADDR_W];
      end
      place_valid[b][12] = in_op_valid && in_op_bank == 1'(b) && in_op_kind != OP_OPEN;
      place_addr[b][12] = in_op_addr;

      place_index[b][0] = '0;
      for (int e = 0; e < PLACES; e++) begin
        place_index[b][e + 1] = place_index[b][e] + 5'(place_valid[b][e]);
      end
    end

    for (int b = 0; b < 2; b++) begin
      order_ok[b] = place_index[b][PLACES] == pending_count[b];
      for (int e = 0; e < PLACES; e++) begin
        if (place_valid[b][e] && pending_addr[b][place_index[b][e][3:0]] != place_addr[b][e]) begin
          order_ok[b] = 1'b0;
        end
      end

      port_clear[b] = 1'b1;
      for (int e = 0; e < PLACES; e++) begin
        if (op_valid && op_bank == 1'(b) && op_kind == OP_OPEN && place_valid[b][e] && place_addr[b][e] == op_addr) begin
          port_clear[b] = 1'b0;
        end
      end

      open_clear[b] = 1'b1;
      for (int e = 0; e < 12; e++) begin
        if (in_op_valid && in_op_bank == 1'(b) && in_op_kind == OP_OPEN && place_valid[b][e]
            && place_addr[b][e] == in_op_addr) begin
          open_clear[b] = 1'b0;
        end
        for (int i = 0; i < 4; i++) begin
          logic [OP_W-1:0] entry;
          entry = fifo_data[b][2'(fifo_rd[b] + 2'(i))];
          if (3'(i) < fifo_count[b] && entry[OP_W-1 -: 2] == OP_OPEN && e < 8 + i && place_valid[b][e]
              && place_addr[b][e] == entry[OP_W-3 -: ADDR_W]) begin
            open_clear[b] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    if (contract_seen && !rst_q) begin
      assert (pending_count == '0);
    end
    if (rst_n && rst_q && reset_seen) begin
      assert (res_wr == res_rd + res_count[1:0]);
      for (int b = 0; b < 2; b++) begin
        assert (!(bank_res_valid[b] && bank_res[b].bank != 1'(b)));
        assert (order_ok[b]);
        assert (port_clear[b]);
        assert (open_clear[b]);
      end
    end
  end

  // merge bound
  always_ff @(posedge clk) begin
    if (rst_q && reset_seen) begin
      assert (res_count <= 3'(RES_BOUND));
    end
  end

endmodule

// a proof job can set another merge bound through RES_BOUND
bind lde_slice lde_order_links #(
`ifdef RES_BOUND
  .RES_BOUND(`RES_BOUND)
`endif
) u_order_links (
  .clk(clk),
  .rst_n(rst_n),
  .rst_q(rst_q),
  .reset_seen(reset_seen),
  .contract_seen(u_contract.reset_seen),
  .pending_count(u_contract.pending_count),
  .pending_addr(u_contract.pending_addr),
  .op_valid(op_valid),
  .op_kind(op_kind),
  .op_bank(op_bank),
  .op_addr(op_addr),
  .in_op_valid(in_op_valid),
  .in_op_kind(in_op_kind),
  .in_op_bank(in_op_bank),
  .in_op_addr(in_op_addr),
  .fifo_count({g_bank[1].u_bank.fifo_count, g_bank[0].u_bank.fifo_count}),
  .fifo_rd({g_bank[1].u_bank.fifo_rd, g_bank[0].u_bank.fifo_rd}),
  .fifo_data({g_bank[1].u_bank.fifo_data, g_bank[0].u_bank.fifo_data}),
  .m_valid({g_bank[1].u_bank.m_valid && !g_bank[1].u_bank.m_rescan, g_bank[0].u_bank.m_valid && !g_bank[0].u_bank.m_rescan}),
  .m_addr({g_bank[1].u_bank.m_op.addr, g_bank[0].u_bank.m_op.addr}),
  .h_valid({g_bank[1].u_bank.h_valid && !g_bank[1].u_bank.h_rescan, g_bank[0].u_bank.h_valid && !g_bank[0].u_bank.h_rescan}),
  .h_addr({g_bank[1].u_bank.h_op.addr, g_bank[0].u_bank.h_op.addr}),
  .bank_res_valid(bank_res_valid),
  .bank_res(bank_res),
  .res_wr(res_wr),
  .res_rd(res_rd),
  .res_count(res_count),
  .res_fifo(res_fifo),
  .res_valid(res_valid),
  .res_bank(res_bank),
  .res_addr(res_addr)
);
