/u_hit_in\.x_request\$_DFF_P_ /,/\.D\(/{
  s/\.D\([^)]*\)/.D(rst_s_n)/
}
/u_fill_in\.u_f_sync\.stage1\$_DFF_P_ /,/\.SE\(/{
  s/\.SE\([^)]*\)/.SE(1'b0)/
}
s/\\u_fill_in\.u_f_close\.rst_sync\$_DFF_P_ /\\u_fill_in.u_f_close.copy$_DFF_P_ /
