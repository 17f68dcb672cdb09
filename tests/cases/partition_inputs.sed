/^ input scan_en;$/a\
 wire case_first_stage_data;
/u_hit_in\.config_value\[0\]\[1\]\$_DFFE_PP_ /,/\.SI\(/{
  s/\.SI\([^)]*\)/.SI(crd_in[0])/
}
/u_hit_in\.config_value\[0\]\[2\]\$_DFFE_PP_ /,/\.D\(/{
  s/\.D\([^)]*\)/.D(scan_in[1])/
}
/u_fill_in\.u_f_sync\.stage1\$_DFF_P_ /,/\.D\(/{
  s/\.D\([^)]*\)/.D(case_first_stage_data)/
}
s/^endmodule$/ AND2x2_ASAP7_75t_R case_first_stage_gate (.A(rst_f_n),\n    .B(xb_grant),\n    .Y(case_first_stage_data));\nendmodule/
