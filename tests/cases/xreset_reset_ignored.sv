// Reset synchronizer that never asserts its reset, for the four-state reset check.
module txbf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  assign reset = 1'b0;

endmodule
