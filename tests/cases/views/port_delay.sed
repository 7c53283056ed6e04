# Moves smp_valid's input delay from 444 to 454 ps in lcs_part.func.fast.sdc, so the read-back check must fail by 10 ps.
/-max .*\[get_ports {smp_valid}\]$/s/^set_input_delay 444\.0000 /set_input_delay 454.0000 /
