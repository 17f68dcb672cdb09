# the tester changes the slices' inputs at the capture edge itself, which the
# capture cycle's hold must refuse
set_input_delay -clock scan_clk -min 0 [get_ports {hit_data[*] fill_data[*]}]
