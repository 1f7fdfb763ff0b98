// Two gated clock trees as the tree builder leaves them, for
// tests/cts_small_gates/run.tcl: the table gate's 13 registers spread over
// 80 um, the register bank gate's 6 within 8 um
module small_gates (core_clk, en, se, d, q);
  input core_clk;
  input en;
  input se;
  input d;
  output [18:0] q;
  wire \u_ingress.g_table[0].table_clk ;
  wire \u_regs.g_cell[0].cell_clk ;
  wire clknet_0_table;
  wire clknet_1_0_table;
  wire clknet_1_1_table;
  wire clknet_0_cell;
  wire clknet_1_0_cell;
  ICGx1_ASAP7_75t_L \u_ingress.g_table[0].u_table_gate.u_icg  (.CLK(core_clk), .ENA(en), .SE(se), .GCLK(\u_ingress.g_table[0].table_clk ));
  ICGx1_ASAP7_75t_L \u_regs.g_cell[0].u_cell_gate.u_icg  (.CLK(core_clk), .ENA(en), .SE(se), .GCLK(\u_regs.g_cell[0].cell_clk ));
  BUFx12f_ASAP7_75t_L clkbuf_0_table (.A(\u_ingress.g_table[0].table_clk ), .Y(clknet_0_table));
  BUFx4_ASAP7_75t_L clkbuf_1_0_table (.A(clknet_0_table), .Y(clknet_1_0_table));
  BUFx4_ASAP7_75t_L clkbuf_1_1_table (.A(clknet_0_table), .Y(clknet_1_1_table));
  BUFx12f_ASAP7_75t_L clkbuf_0_cell (.A(\u_regs.g_cell[0].cell_clk ), .Y(clknet_0_cell));
  BUFx4_ASAP7_75t_L clkbuf_1_0_cell (.A(clknet_0_cell), .Y(clknet_1_0_cell));
  DFFHQNx1_ASAP7_75t_L \u_ingress.g_table[0].entry_target[0]_reg  (.CLK(clknet_1_0_table), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \u_ingress.g_table[0].entry_target[1]_reg  (.CLK(clknet_1_0_table), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \u_ingress.g_table[0].entry_target[2]_reg  (.CLK(clknet_1_0_table), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L \u_ingress.g_table[0].entry_target[3]_reg  (.CLK(clknet_1_0_table), .D(d), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_L \u_ingress.g_table[0].entry_target[4]_reg  (.CLK(clknet_1_0_table), .D(d), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_L \u_ingress.g_table[0].entry_target[5]_reg  (.CLK(clknet_1_0_table), .D(d), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_L \u_ingress.g_table[0].entry_target[6]_reg  (.CLK(clknet_1_0_table), .D(d), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_L \u_ingress.g_table[0].entry_target[7]_reg  (.CLK(clknet_1_1_table), .D(d), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_L \u_ingress.g_table[0].entry_target[8]_reg  (.CLK(clknet_1_1_table), .D(d), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_L \u_ingress.g_table[0].entry_target[9]_reg  (.CLK(clknet_1_1_table), .D(d), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_L \u_ingress.g_table[0].entry_target[10]_reg  (.CLK(clknet_1_1_table), .D(d), .QN(q[10]));
  DFFHQNx1_ASAP7_75t_L \u_ingress.g_table[0].entry_target[11]_reg  (.CLK(clknet_1_1_table), .D(d), .QN(q[11]));
  DFFHQNx1_ASAP7_75t_L \u_ingress.g_table[0].entry_target[12]_reg  (.CLK(clknet_1_1_table), .D(d), .QN(q[12]));
  DFFHQNx1_ASAP7_75t_L \u_regs.g_cell[0].value[0]_reg  (.CLK(clknet_1_0_cell), .D(d), .QN(q[13]));
  DFFHQNx1_ASAP7_75t_L \u_regs.g_cell[0].value[1]_reg  (.CLK(clknet_1_0_cell), .D(d), .QN(q[14]));
  DFFHQNx1_ASAP7_75t_L \u_regs.g_cell[0].value[2]_reg  (.CLK(clknet_1_0_cell), .D(d), .QN(q[15]));
  DFFHQNx1_ASAP7_75t_L \u_regs.g_cell[0].value[3]_reg  (.CLK(clknet_1_0_cell), .D(d), .QN(q[16]));
  DFFHQNx1_ASAP7_75t_L \u_regs.g_cell[0].value[4]_reg  (.CLK(clknet_1_0_cell), .D(d), .QN(q[17]));
  DFFHQNx1_ASAP7_75t_L \u_regs.g_cell[0].value[5]_reg  (.CLK(clknet_1_0_cell), .D(d), .QN(q[18]));
endmodule
