/^clock axi_clk /d
