// ----------------------------------------------------------------------
// vt_share_slvt_heavy.v
// Netlist with two thirds SLVT cells, must fail
// ----------------------------------------------------------------------
module t; INVx1_ASAP7_75t_SL u1 (); INVx1_ASAP7_75t_SL u2 (); BUFx2_ASAP7_75t_R u3 (); endmodule
