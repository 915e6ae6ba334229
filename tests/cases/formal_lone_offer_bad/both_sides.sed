s/^    offer_valid\[1\] = (&slot_valid) || ((|slot_valid) && !low_request_seen);$/    offer_valid[1] = |slot_valid;/
