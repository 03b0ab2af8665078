// -----------------------------------------------------------------------------
// sram_256x128.sv  Single-port 256x128 SRAM wrapper with clock gate
// -----------------------------------------------------------------------------

module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ram_clk;

  // The macro draws its clock energy on every edge whatever its enable, so
  // its clock runs only in cycles with an access. The gate alone decides each
  // access and the macro's own enable is held high, which keeps its 50 ps of
  // hold off the gate's enable net.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (1'b1),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
