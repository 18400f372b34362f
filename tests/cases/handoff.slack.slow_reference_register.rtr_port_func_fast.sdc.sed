s/{u_logic\.g_vc\[1\]\.u_vc\.u_queue\.storage\[39\]\$_SDFFE_PP0P_\/CLK}/{u_logic.g_vc[1].u_vc.u_queue.state[12]$_SDFFE_PP0P_\/CLK}/
