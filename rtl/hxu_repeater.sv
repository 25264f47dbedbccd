// ============================================================================
// hxu_repeater.sv: feedthrough repeater cell wrapper
// ============================================================================
module hxu_repeater (
  input  logic in,
  output logic out
);

  BUFx6f_ASAP7_75t_L u_buffer (
    .A(in),
    .Y(out)
  );

endmodule
