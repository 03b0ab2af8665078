// -----------------------------------------------------------------------------
// sync_2ff.sv  Two-flop level synchronizer with synchronous clear
// -----------------------------------------------------------------------------

module sync_2ff (
  input  logic clk,
  input  logic clear,
  input  logic din,
  output logic dout
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= din;
      stage2 <= stage1;
    end
  end

  assign dout = stage2;

endmodule
