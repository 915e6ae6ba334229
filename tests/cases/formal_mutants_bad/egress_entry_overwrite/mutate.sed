/: g_fifo$/,/gated_clk/s/^      \.clk(clk),$/      .clk((BANK == 0 \&\& entry == 0) ? !clk : clk),/
/: g_fifo$/,/gated_clk/s/^      \.enable(write_here),$/      .enable((BANK == 0 \&\& entry == 0) ? fifo_push : write_here),/
