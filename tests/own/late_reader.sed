# Final netlist with the reader's E5 valid flag passed through one more flop, so items reach the
# packer input one edge late. The added flop takes the clk port, which in a zero-delay run is the
# edge of the leaf clock too.
s/^\( sg13g2_sdfrbpq_1 \\u_reader\.e5_valid_reg  (\.Q(\)\\u_reader\.e5_valid )/\1e5_valid_early)/
/^ wire \\u_reader\.e5_valid ;$/a\
 wire e5_valid_early;
/^endmodule$/i\
 sg13g2_dfrbpq_1 e5_valid_late (.Q(\\u_reader.e5_valid ), .CLK(clk), .RESET_B(1'b1), .D(e5_valid_early));
