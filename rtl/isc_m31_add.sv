// Parallel M31 adders

module isc_m31_add #(
  parameter int COUNT = 4
) (
  input  logic [31*COUNT-1:0] a,
  input  logic [31*COUNT-1:0] b,
  input  logic [COUNT-1:0]    subtract,
  output logic [31*COUNT-1:0] sum
);

  for (genvar index = 0; index < COUNT; index++) begin : component
    logic [30:0] augend;
    logic [30:0] addend;
    logic [30:0] bit_propagate;
    logic [30:0] group_generate;
    logic [30:0] group_propagate;
    logic        wrap;

    // Negate b as p - b
    // The one's complement equals p - b for every canonical b, and b = 0 gives p, which the end-around carry maps back to a.
    assign augend = a[31*index +: 31];
    assign addend = subtract[index] ? ~b[31*index +: 31] : b[31*index +: 31];
    assign bit_propagate = augend ^ addend;

    // Form group carries in a Sklansky prefix tree
    always_comb begin
      group_generate = augend & addend;
      group_propagate = bit_propagate;
      for (int level = 0; level < 5; level++) begin
        for (int position = 0; position < 31; position++) begin
          if (position[level]) begin
            group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[((position >> level) << level) - 1]);
            group_propagate[position] = group_propagate[position] & group_propagate[((position >> level) << level) - 1];
          end
        end
      end
    end

    // Add the end-around carry
    // Taking the carry as generate or propagate adds one whenever a + b >= p, so a sum of exactly p gives 0.
    assign wrap = group_generate[30] | group_propagate[30];
    assign sum[31*index] = bit_propagate[0] ^ wrap;

    for (genvar position = 1; position < 31; position++) begin : sum_bit
      assign sum[31*index + position] = bit_propagate[position] ^ (group_generate[position-1] | (wrap & group_propagate[position-1]));
    end
  end

endmodule
