module clk_mux (
  input  wire a,
  input  wire b,
  input  wire sel,
  output wire y
);

  wire sel_n;

  // kit cells with fixed names, so the constraints can find the mux output pin
  INVx1_ASAP7_75t_R u_select_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (a),
    .A2 (sel_n),
    .B1 (b),
    .B2 (sel),
    .Y  (y)
  );

endmodule
