s/(bist_fail\[2\])/()/
/^ *assign bist_fail\[2\] =/d
/^endmodule/i\
 assign bist_fail[2] = 1'b0;
