// Expected revision
`timescale 1ns/1ps

// The testbench compares the ring's ID and the TAP's IDCODE with these values. The RTL keeps
// its own, so a revision field that is set wrong fails the testbench, and a new revision
// changes only this file on the testbench side.
package mcw_revision_pkg;

  localparam bit [31:0] ID_VALUE = 32'h4D430300;
  localparam bit [31:0] IDCODE_VALUE = 32'hC4D43001;

endpackage
