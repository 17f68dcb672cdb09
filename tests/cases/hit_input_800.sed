s/^( *slice_input clk_s \$slice) 850 (\$hit_inputs)$/\1 800 \2/
