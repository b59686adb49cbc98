# up_clk keeps no reset value
/up_clk <= 1'b0;/d
