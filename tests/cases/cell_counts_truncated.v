module corr_part(clk, rst_n, smp_valid, dump_valid);
  input clk;
  input rst_n;
  input smp_valid;
  output dump_valid;
  wire _00001_;
  wire _00002_;
  sg13g2_inv_1 _10001_ (
    .A(smp_valid),
    .Y(_00001_)
  );
  sg13g2_nand2_1 _10002_ (
    .A(_00001_),
    .B(rst_n),
    .Y(_00002_)
  );
  sg13g2_dfrbpq_1 \u_flush_unit.dump_valid$_DFF_PP0_  (
    .Q(dump_valid),
    .CLK(clk),
