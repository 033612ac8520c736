module bad;
  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(b));
  INVx1_ASAP7_75t_SL u1 (.A(b), .Y(c));
  INVx1_ASAP7_75t_L u2 (.A(c), .Y(d));
endmodule
