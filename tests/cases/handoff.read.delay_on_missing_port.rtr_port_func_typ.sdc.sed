/^set_output_delay .* -min .*\[get_ports {stat_corrected\[0\]}\]$/{p;s/stat_corrected\[0\]/stat_corrected[16]/;}
