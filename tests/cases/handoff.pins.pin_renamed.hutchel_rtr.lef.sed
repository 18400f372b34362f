# The bus bit s_axi_wstrb[0] of the top's abstract written as a flat name, as a writer that escapes
# bus bits would give it.
s/^  PIN s_axi_wstrb\[0\]$/  PIN s_axi_wstrb_0_/
s/^  END s_axi_wstrb\[0\]$/  END s_axi_wstrb_0_/
