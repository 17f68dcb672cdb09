/^ input scan_en;$/a\
 wire case_select_inverted;
/u_reset_sync\.rst_sync\$_DFF_P_ /,/\.SE\(/{
  s/\.SE\([^)]*\)/.SE(1'b1)/
}
/rxb_port u_port3 /,/\.scan_en\(/{
  s/\.scan_en\([^)]*\)/.scan_en(case_select_inverted)/
}
s/^endmodule$/ INVx1_ASAP7_75t_R case_select_inverter (.A(scan_en),\n    .Y(case_select_inverted));\nendmodule/
