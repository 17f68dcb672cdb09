/^ input scan_en;$/a\
 wire case_select_low;\
 wire case_select_shared;
/u_hit_in\.x_request\$_DFF_P_ /,/\.SE\(/{
  s/\.SE\([^)]*\)/.SE(case_select_low)/
}
/u_hit_in\.config_valid\[1\]\$_SDFF_PP0_ /,/\.SE\(/{
  s/\.SE\([^)]*\)/.SE(case_select_shared)/
}
s/^endmodule$/ TIELOx1_ASAP7_75t_R case_select_tie (.L(case_select_low));\n BUFx2_ASAP7_75t_R case_select_first (.A(scan_en),\n    .Y(case_select_shared));\n BUFx2_ASAP7_75t_R case_select_second (.A(scan_en),\n    .Y(case_select_shared));\nendmodule/
