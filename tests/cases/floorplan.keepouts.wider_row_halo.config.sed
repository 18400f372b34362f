s/^export MACRO_ROWS_HALO_X = .*/export MACRO_ROWS_HALO_X = 2.0/
