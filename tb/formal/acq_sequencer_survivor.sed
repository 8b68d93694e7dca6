# odd_s3 loses its reset and loads position_s2[0] at every edge
/^      odd_s3      <= 1'b0;$/d
/^      odd_s3        <= position_s2\[0\];$/d
/^endmodule/i\
  always_ff @(posedge clk) odd_s3 <= position_s2[0];\

