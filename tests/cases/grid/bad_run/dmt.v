module dmt (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1;
 BUFx2_ASAP7_75t_R \u_setup.buf_a  (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(n1),
    .Y(y));
endmodule
