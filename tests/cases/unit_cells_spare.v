module gnateater(clk, rst_n);
  input clk;
  input rst_n;
  wire \u_sched.current[0] ;
  wire \$flatten\u_spare.$1 ;
  sg13g2_dfrbpq_1 \u_sched.current[0]_reg  (
    .CLK(clk),
    .D(\$flatten\u_spare.$1 ),
    .Q(\u_sched.current[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 \$flatten\u_spare.$abc$1$auto$blifparse.cc:397:parse_blif$2  (
    .A(\u_sched.current[0] ),
    .Y(\$flatten\u_spare.$1 )
  );
endmodule
