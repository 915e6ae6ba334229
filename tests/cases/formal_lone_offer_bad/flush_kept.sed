/^  \/\/ reset and flush leave every record free and none offered/,/^  end$/s/^    if (rst || flush) begin$/    if (rst) begin/
