/^set_output_delay .* -max .*\[get_ports {stat_corrected\[0\]}\]$/d
