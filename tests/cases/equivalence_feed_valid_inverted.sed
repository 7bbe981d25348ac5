s/\.Y(feed_valid)/.Y(feed_valid_inverted)/
/^ *output feed_valid;$/a\
  wire feed_valid_inverted;\
  INVx1_ASAP7_75t_L feed_valid_inverter (.A(feed_valid_inverted), .Y(feed_valid));
