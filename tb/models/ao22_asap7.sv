// Behavioural model of AO22x2_ASAP7_75t_R

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 && A2) || (B1 && B2);

endmodule
