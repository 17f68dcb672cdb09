/u_clkgen\.u_sync_f\.stage1\$_DFF_P_ /,/\.D\(/{
  s/\.D\([^)]*\)/.D(scan_out[2])/
}
