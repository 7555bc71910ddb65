module chartres_jde (clk,
    reg_req,
    reg_ack);
 input clk;
 input reg_req;
 output reg_ack;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;

 BUFx2_ASAP7_75t_R input1 (.A(reg_req),
    .Y(_00_));
 DFFHQNx1_ASAP7_75t_R \u_regs.request_seen$_DFF_P_  (.CLK(clk),
    .D(_00_),
    .QN(_01_));
 INVx1_ASAP7_75t_SL _08_ (.A(_01_),
    .Y(_02_));
 NAND2xp5_ASAP7_75t_SL _09_ (.A(_00_),
    .B(_02_),
    .Y(_03_));
 NOR2xp33_ASAP7_75t_SL _10_ (.A(_03_),
    .B(_01_),
    .Y(_04_));
 AND2x2_ASAP7_75t_L _11_ (.A(_04_),
    .B(_00_),
    .Y(_05_));
 DFFHQNx1_ASAP7_75t_R \u_regs.acknowledge$_DFF_P_  (.CLK(clk),
    .D(_05_),
    .QN(_06_));
 INVx2_ASAP7_75t_SL _12_ (.A(_06_),
    .Y(_07_));
 BUFx2_ASAP7_75t_R output1 (.A(_07_),
    .Y(reg_ack));
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_0 ();
endmodule
