s/^\(\s*m_axi_arvalid <= \)1'b0;/\1m_axi_arvalid;/
