// -----------------------------------------------------------------------------
// fakeram_256x64.sv  Overwrite simulation model of the 256x64 SRAM macro
// -----------------------------------------------------------------------------

// The kit's own model ORs a write into the old word. This model overwrites,
// returns the old word on a read during a write, and gives unknown read data
// in a cycle without access, as the macro does not hold its output.
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
