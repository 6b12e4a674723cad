// For the open rule the result FIFOs are taken as never pushed when full in the cycles before the one checked, which
// the FIFO's own proof shows with the pick's links of those cycles taken as given.
module lde_fifo_past (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_seen,
  input  logic push,
  input  logic pop,
  input  logic [1:0] valid
);

  logic overflow_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && push && !pop && valid == 2'b11) begin
      overflow_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    assume (!overflow_seen);
  end

endmodule

`ifdef FIFO_PAST
bind lde_result_fifo lde_fifo_past u_fifo_past (
  .clk(clk),
  .rst_n(rst_n),
  .reset_seen(reset_seen),
  .push(push),
  .pop(pop),
  .valid(valid)
);
`endif
