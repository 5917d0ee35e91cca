// Reset synchronizer with a scan bypass.
module txbf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic meta;
  logic sync;

  // Plain flops without reset pins, so the port is sampled like any data input
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    sync <= meta;
  end

  assign reset = scan_mode ? ~rst_n : sync;

endmodule
