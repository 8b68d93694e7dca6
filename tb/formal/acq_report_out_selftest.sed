# bit 0 of the rank inverted in the test for rank 1
s/next_rank_q == RankBits'(i)/(next_rank_q ^ RankBits'((i == 1) ? 1 : 0)) == RankBits'(i)/
