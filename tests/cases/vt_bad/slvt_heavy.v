// slvt_heavy.v : netlist with too many SLVT cells for check_vt.py
module slvt_heavy (input a, input b, output y, output z);
  wire n1;
  NAND2xp33_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
  BUFx2_ASAP7_75t_R u_buf (.A(n1), .Y(z));
endmodule
