set "::so::activity(clk)" {1.6e+09 0.5}
set "::so::activity(u_reg.CLK)" {1.6e+09 0.5}
set ::so::activity(u_reg.D) 0.25
