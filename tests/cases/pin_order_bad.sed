# Lists rs_data[1] ahead of rs_data[0] and leaves out m_axi_rlast.
/^rs_data\[0\],/{h;d}
/^rs_data\[1\],/G
/^m_axi_rlast,/d
