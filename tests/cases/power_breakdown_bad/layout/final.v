module mfm_tile (clk, d, q);
 input clk;
 input d;
 output q;

 SDFHx1_ASAP7_75t_L u_reg (.CLK(clk),
    .D(d),
    .QN(q));
endmodule
