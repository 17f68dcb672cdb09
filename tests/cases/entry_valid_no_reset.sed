/if \(x_rst\) begin/,/end else begin/{
  /^ *valid\[e\] <= 1'b0;$/d
}
