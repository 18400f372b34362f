# test_mode held at the port again, as the constraints hold it, so that the clock gates' SE pins are
# at 1 and OpenSTA leaves the registers behind the gates untimed.
/^set_case_analysis 1 \[get_ports {scan_en}\]$/a\
set_case_analysis 1 [get_ports {test_mode}]
