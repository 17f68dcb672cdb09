s/\.A\(rst_x_req\)/.A(1'b0)/
