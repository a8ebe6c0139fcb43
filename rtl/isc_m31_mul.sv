// M31 multiplier lane

module isc_m31_mul (
  input  logic        clk,
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [30:0] product
);

  logic [30:0]        a_q;
  logic [30:0]        b_q;
  logic [32:0]        digit_bits;
  logic [15:0][30:0]  booth_row;
  logic [10:0][30:0]  level_one;
  logic [7:0][30:0]   level_two;
  logic [5:0][30:0]   level_three;
  logic [5:0][30:0]   partial_rows;
  logic [3:0][30:0]   level_four;
  logic [2:0][30:0]   level_five;
  logic [1:0][30:0]   level_six;
  logic [1:0][30:0]   final_rows;
  logic [30:0]        row_sum;

  // Add three rows modulo p
  // The carry row is doubled by a rotation because 2^31 = 1 mod p.
  function automatic logic [61:0] compress(
    input logic [30:0] x,
    input logic [30:0] y,
    input logic [30:0] z
  );
    logic [30:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    compress = {majority[29:0], majority[30], x ^ y ^ z};
  endfunction

  // Register operands
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // Form radix-4 Booth rows
  // Every row is rotated by its weight 4^i, and a negative row is the one's complement, which is -x mod p.
  assign digit_bits = {1'b0, b_q, 1'b0};

  for (genvar digit = 0; digit < 16; digit++) begin : booth
    logic        negative;
    logic        single;
    logic        double;
    logic [30:0] magnitude;
    logic [30:0] signed_row;

    assign negative = digit_bits[2*digit+2];
    assign single = digit_bits[2*digit+1] ^ digit_bits[2*digit];
    assign double = (digit_bits[2*digit+2] & ~digit_bits[2*digit+1] & ~digit_bits[2*digit]) | (~digit_bits[2*digit+2] & digit_bits[2*digit+1] & digit_bits[2*digit]);
    assign magnitude = ({31{single}} & a_q) | ({31{double}} & {a_q[29:0], a_q[30]});
    assign signed_row = magnitude ^ {31{negative}};

    if (digit == 0) begin : unrotated
      assign booth_row[digit] = signed_row;
    end else begin : rotated
      assign booth_row[digit] = {signed_row[30-2*digit:0], signed_row[30:31-2*digit]};
    end
  end

  // Reduce sixteen rows to six
  for (genvar group = 0; group < 5; group++) begin : first_level
    assign level_one[2*group+1:2*group] = compress(booth_row[3*group], booth_row[3*group+1], booth_row[3*group+2]);
  end

  assign level_one[10] = booth_row[15];

  for (genvar group = 0; group < 3; group++) begin : second_level
    assign level_two[2*group+1:2*group] = compress(level_one[3*group], level_one[3*group+1], level_one[3*group+2]);
  end

  assign level_two[7:6] = level_one[10:9];

  for (genvar group = 0; group < 2; group++) begin : third_level
    assign level_three[2*group+1:2*group] = compress(level_two[3*group], level_two[3*group+1], level_two[3*group+2]);
  end

  assign level_three[5:4] = level_two[7:6];

  always_ff @(posedge clk) begin
    partial_rows <= level_three;
  end

  // Reduce six rows to two
  for (genvar group = 0; group < 2; group++) begin : fourth_level
    assign level_four[2*group+1:2*group] = compress(partial_rows[3*group], partial_rows[3*group+1], partial_rows[3*group+2]);
  end

  assign level_five[1:0] = compress(level_four[0], level_four[1], level_four[2]);
  assign level_five[2] = level_four[3];
  assign level_six = compress(level_five[0], level_five[1], level_five[2]);

  always_ff @(posedge clk) begin
    final_rows <= level_six;
  end

  // Add the last two rows
  // The adder would return p only for two rows of ones. They would need a product of 0 mod p, and a zero
  // operand reduces to rows of zeros, or to ones and zeros that never end as two rows of ones.
  isc_m31_add #(.COUNT(1)) u_final (
    .a        (final_rows[0]),
    .b        (final_rows[1]),
    .subtract (1'b0),
    .sum      (row_sum)
  );

  always_ff @(posedge clk) begin
    product <= row_sum;
  end

endmodule
