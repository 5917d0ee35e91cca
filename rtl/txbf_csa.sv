// Carry-save adder tree that reduces a set of rows to a sum and a carry row.
module txbf_csa #(
  parameter int WIDTH = 27,
  parameter int ROWS  = 3                                  // at least two
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  logic [WIDTH-1:0] work [ROWS];
  int               count;
  int               next;

  // Full adders on three rows at a time, level by level, until two rows are left
  always_comb begin
    for (int row = 0; row < ROWS; row++)
      work[row] = rows[row];
    count = ROWS;
    while (count > 2) begin
      next = 0;
      for (int row = 0; row + 2 < count; row += 3) begin
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        a = work[row];
        b = work[row + 1];
        c = work[row + 2];
        work[next] = a ^ b ^ c;
        work[next + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        next += 2;
      end
      for (int row = count - count % 3; row < count; row++) begin
        work[next] = work[row];
        next++;
      end
      count = next;
    end
    sum = work[0];
    carry = work[1];
  end

endmodule
