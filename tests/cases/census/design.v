module top (clk,
    a,
    en,
    scan_in,
    y,
    scan_out);
 input clk;
 input a;
 input en;
 input scan_in;
 output y;
 output scan_out;

 wire clknet_0;
 wire gclk;
 wire gclk_leaf;
 wire tie0;
 wire a_buf;
 wire a_n;
 wire en_buf;
 wire q1;
 wire q1_n;
 wire q1_scan;
 wire q2;
 wire q2_n;
 wire q3;
 wire q3_n;
 wire q4;
 wire q5;
 wire q5_n;
 wire lockup_q;
 wire nand_y;
 wire spare_y;
 wire remap_y;
 wire m0;
 wire m1;
 wire spare_c001_lo;

 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0));
 ICGx2_ASAP7_75t_R \u_core.u_gate.u_cell  (.CLK(clknet_0),
    .ENA(en_buf),
    .SE(tie0),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_R clkbuf_leaf_1_clk (.A(gclk),
    .Y(gclk_leaf));
 SDFHx1_ASAP7_75t_R \u_core.r1$_DFF_P_  (.CLK(clknet_0),
    .D(a_buf),
    .SE(tie0),
    .SI(scan_in),
    .QN(q1));
 INVx1_ASAP7_75t_R \u_core._01_  (.A(q1),
    .Y(q1_n));
 BUFx2_ASAP7_75t_R hold7 (.A(q1),
    .Y(q1_scan));
 SDFHx1_ASAP7_75t_R \u_core.r2$_DFF_P_  (.CLK(gclk_leaf),
    .D(q1_n),
    .SE(tie0),
    .SI(q1_scan),
    .QN(q2));
 INVx1_ASAP7_75t_R \u_core._02_  (.A(q2),
    .Y(q2_n));
 SDFHx1_ASAP7_75t_R \u_core.r3$_DFF_P_  (.CLK(clknet_0),
    .D(remap_y),
    .SE(tie0),
    .SI(q2),
    .QN(q3));
 INVx1_ASAP7_75t_R \u_core._03_  (.A(q3),
    .Y(q3_n));
 NAND2xp5_ASAP7_75t_R \u_core._04_  (.A(q3),
    .B(q5_n),
    .Y(nand_y));
 DLLx3_ASAP7_75t_L scan_lockup_1 (.CLK(clknet_0),
    .D(q3),
    .Q(lockup_q));
 SDFHx1_ASAP7_75t_R \u_core.r4$_DFF_P_  (.CLK(clknet_0),
    .D(spare_y),
    .SE(tie0),
    .SI(lockup_q),
    .QN(q4));
 INVx1_ASAP7_75t_R \u_core._05_  (.A(q4),
    .Y(y));
 BUFx2_ASAP7_75t_R output8 (.A(q4),
    .Y(scan_out));
 SDFHx1_ASAP7_75t_R \u_core.word[0]$_DFF_P_  (.CLK(clknet_0),
    .D(a_n),
    .SE(tie0),
    .SI(tie0),
    .QN(q5));
 INVx1_ASAP7_75t_R \u_core._06_  (.A(q5),
    .Y(q5_n));
 INVx1_ASAP7_75t_R \u_core._07_  (.A(a),
    .Y(a_n));
 BUFx2_ASAP7_75t_R input2 (.A(a),
    .Y(a_buf));
 BUFx2_ASAP7_75t_R rebuffer3 (.A(en),
    .Y(en_buf));
 NAND2xp5_ASAP7_75t_R remap9 (.A(a_buf),
    .B(q3_n),
    .Y(remap_y));
 TIELOx1_ASAP7_75t_R \u_core._10_  (.L(tie0));
 TIELOx1_ASAP7_75t_R spare_c001_tielo (.L(spare_c001_lo));
 INVx1_ASAP7_75t_R spare_c001_invx1_0 (.A(spare_c001_lo),
    .Y());
 BUFx2_ASAP7_75t_R spare_c001_bufx2_0 (.A(nand_y),
    .Y(spare_y));
 ram_4x2 \u_mem.u_macro  (.clk(clknet_0),
    .ce_in(en_buf),
    .rd_out({m1,
    m0}));
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
