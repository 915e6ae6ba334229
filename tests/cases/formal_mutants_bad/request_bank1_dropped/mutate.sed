s/^      if (candidate_valid\[first\] && !(candidate_time\[first\] > granted_time)) begin$/      if ((candidate_valid[first] \&\& (first != 1)) \&\& !(candidate_time[first] > granted_time)) begin/
