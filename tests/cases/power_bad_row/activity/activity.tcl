set "::so::activity(clk)" {2.40462e+08 0.499921}
set "::so::activity(data)" {1.2e+07 0.5}
set "::so::activity(load)" {2.4e+06 0.01}
set "::so::activity(unit_a.value\[0\]\$_DFF_P_.CLK)" {2.4e+06 0.005}
set "::so::activity(unit_a.value\[0\]\$_DFF_P_.Q)" {1.2e+06 0.5}
set "::so::activity(unit_b.count\[0\]\$_DFF_P_.CLK)" {2.40462e+08 0.499921}
set "::so::activity(unit_b.count\[0\]\$_DFF_P_.Q)" {1.2e+06 0.5}
