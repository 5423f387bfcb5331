# expect: constraint matches nothing
set_input_delay -clock clk -max 3.6 [get_ports smp_in_strobe]
