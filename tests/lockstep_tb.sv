// -----------------------------------------------------------------------------
// lockstep_tb.sv  The current design against release 1.2, port by port, every cycle
// -----------------------------------------------------------------------------

// Release 1.2's RTL is commit 85f9f79's rtl/ with that commit's eco/rtl.patch
// applied, written with its modules renamed to NAME_r12 by
// scripts/lockstep_rtl.py. The design under test is the current RTL (make
// check-lockstep, two seeds) or the final netlist (make check-lockstep-netlist,
// with +gates). The stimulus and the comparison are in lockstep_shared.svh.

`timescale 1ns/1ps

module lockstep_tb;

  localparam string REFERENCE = "release 1.2";

  `define LOCKSTEP_REFERENCE sdm_r12
  `include "lockstep_shared.svh"

endmodule
