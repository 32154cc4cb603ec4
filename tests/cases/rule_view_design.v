module rule_view_design (a, b, c, d, e, left_out, dense_out, right_out);
  input a, b, c, d, e;
  output left_out, dense_out, right_out;
  AO22x1_ASAP7_75t_R u_left (.A1(a), .A2(b), .B1(c), .B2(d), .Y(left_out));
  AO221x1_ASAP7_75t_R u_dense (.A1(a), .A2(b), .B1(c), .B2(d), .C(e), .Y(dense_out));
  AO22x1_ASAP7_75t_R u_right (.A1(e), .A2(d), .B1(c), .B2(b), .Y(right_out));
endmodule
