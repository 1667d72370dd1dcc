set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(flop.CLK)" {2e+09 0.5}
set ::so::activity(flop.QN) {1e+08 0.5}
