/^set_input_delay /s/ -reference_pin \[get_pins {[^}]*}\]//
