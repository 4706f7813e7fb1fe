/^  PIN s_axi_rdata\[7\]$/,/^  END s_axi_rdata\[7\]$/d
