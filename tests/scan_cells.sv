// -----------------------------------------------------------------------------
// scan_cells.sv  Zero-delay sequential cell models for netlist runs
// -----------------------------------------------------------------------------

// Flops load with nonblocking assignments, so a flop behind a clock gate or a
// clock buffer still samples the value from before the edge. The cells take
// the RVT names, to which the netlist copy of each run is mapped.

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

// Lockup latch, open while its clock is low
module DLLx1_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q <= D;
endmodule

module DLLx2_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q <= D;
endmodule

module DLLx3_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q <= D;
endmodule

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open_gate;
  always_latch if (!CLK) open_gate = ENA | SE;
  assign GCLK = CLK & open_gate;
endmodule

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open_gate;
  always_latch if (!CLK) open_gate = ENA | SE;
  assign GCLK = CLK & open_gate;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open_gate;
  always_latch if (!CLK) open_gate = ENA | SE;
  assign GCLK = CLK & open_gate;
endmodule

module ICGx3_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open_gate;
  always_latch if (!CLK) open_gate = ENA | SE;
  assign GCLK = CLK & open_gate;
endmodule

module ICGx4_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open_gate;
  always_latch if (!CLK) open_gate = ENA | SE;
  assign GCLK = CLK & open_gate;
endmodule

module ICGx4DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open_gate;
  always_latch if (!CLK) open_gate = ENA | SE;
  assign GCLK = CLK & open_gate;
endmodule

module ICGx5_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open_gate;
  always_latch if (!CLK) open_gate = ENA | SE;
  assign GCLK = CLK & open_gate;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open_gate;
  always_latch if (!CLK) open_gate = ENA | SE;
  assign GCLK = CLK & open_gate;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open_gate;
  always_latch if (!CLK) open_gate = ENA | SE;
  assign GCLK = CLK & open_gate;
endmodule

module ICGx8DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open_gate;
  always_latch if (!CLK) open_gate = ENA | SE;
  assign GCLK = CLK & open_gate;
endmodule
