// Test multiplexer, two kit cells
// Synthesis keeps both cells, so that the test input stops at the AND-OR gate
// whenever the select is held low. A mux written as logic is merged with what
// follows, and the test input can then reach that logic by other inputs.
module cpr_test_mux (
  input  logic func_in,
  input  logic test_in,
  input  logic test_select,
  output logic mux_out
);

  logic select_n;

  (* keep *)
  INVx1_ASAP7_75t_R u_mux_inverter (
    .A (test_select),
    .Y (select_n)
  );

  (* keep *)
  AO22x1_ASAP7_75t_R u_mux_gate (
    .A1 (test_select),
    .A2 (test_in),
    .B1 (select_n),
    .B2 (func_in),
    .Y  (mux_out)
  );

endmodule
