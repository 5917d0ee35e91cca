// Behavioural model of the 256x128 SRAM macro in which a write replaces the word.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // The kit's model ORs a write into the old word. This one replaces it, reads the old word on a
  // write, and leaves the output unknown after an edge without chip enable.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
