// Behavioural model of DFFHQNx1_ASAP7_75t_R

module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= !D;
  end

endmodule
