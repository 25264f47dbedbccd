// ============================================================================
// BUFx6f_ASAP7_75t_L.sv: buffer cell model for own simulation runs
// ============================================================================
module BUFx6f_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
