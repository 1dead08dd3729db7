set "::so::activity(core_clk)" {2.21238e+09 0.5}
set "::so::activity(u_regs.flag\$_DFF_P_.CLK)" {2.21238e+09 0.5}
set "::so::activity(u_regs.flag\$_DFF_P_.D)" {0 0}
set "::so::activity(u_regs.flag\$_DFF_P_.QN)" {0 1}
set "::so::activity(_1_.A)" {0 1}
set "::so::activity(_1_.Y)" {0 0}
