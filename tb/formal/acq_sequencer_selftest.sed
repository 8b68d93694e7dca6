# odd_s3 keeps its old value through a reset
/^      odd_s3      <= 1'b0;$/d
