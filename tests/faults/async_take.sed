# Ring node that takes a request only while an asynchronous copy of the core reset is high,
# read as data beside the level synchronizer
/^  \/\/ Handshake control$/i\
  logic core_in_reset_n;\
\
  basslet_reset_sync u_core_reset_copy (\
    .clk         (ring_clk),\
    .reset_n_in  (core_reset_n),\
    .test_mode   (1'b0),\
    .reset_n_out (core_in_reset_n)\
  );\

s/^\(  assign take    = for_node && idle && core_running\);$/\1 \&\& core_in_reset_n;/
