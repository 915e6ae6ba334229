s/^      if (head_valid\[lane\] && !blocked\[lane\] && !head_target\[lane\]\[2\]) begin$/      if (head_valid[lane] \&\& !blocked[lane] \&\& !head_target[(lane + 1) % LANES][2]) begin/
