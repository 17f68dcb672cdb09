/^ input scan_en;$/a\
 wire case_select_inverted;
/u_hit_in\.config_valid\[1\]\$_SDFF_PP0_ /,/\.SE\(/{
  s/\.SE\([^)]*\)/.SE(case_select_inverted)/
}
s/^endmodule$/ INVx1_ASAP7_75t_R case_select_inverter (.A(scan_en),\n    .Y(case_select_inverted));\nendmodule/
