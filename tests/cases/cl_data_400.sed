s/^(set_output_delay .*) -max 520 \[get_ports \{cl_data\[\*\] cl_side\[\*\]\}\]$/\1 -max 400 [get_ports {cl_data[*]}]\n\1 -max 520 [get_ports {cl_side[*]}]/
