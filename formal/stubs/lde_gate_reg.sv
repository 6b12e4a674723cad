module lde_gate_reg #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The clock gate's latch passes the enable of the cycle before the rising edge, so a register with a load enable
  // takes the same values and keeps the model on one clock.
  always_ff @(posedge clk) begin
    if (enable || scan_en) begin
      q <= d;
    end
  end

endmodule
