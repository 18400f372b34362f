/^ SDF[A-Za-z0-9_]* \\u_logic\.drop\[1\]\$_SDFF_PP0_ /,/;$/s/\.SI([^)]*)/.SI()/
