set "::so::activity(bc_sgn\[0\])" {1.9e+07 0.47}
set "::so::activity(clk)" {2.66e+08 0.5}
set "::so::activity(broadcast_sign\[0\]\$_DFF_PN0_.CLK)" {2.66e+08 0.5}
set "::so::activity(broadcast_sign\[0\]\$_DFF_PN0_.D)" {1.9e+07 0.47}
set "::so::activity(broadcast_sign\[0\]\$_DFF_PN0_.Q)" {1.9e+07 0.47}
set "::so::activity(u_buf.A)" {1.9e+07 0.47}
set "::so::activity(u_buf.X)" {1.9e+07 0.47}
