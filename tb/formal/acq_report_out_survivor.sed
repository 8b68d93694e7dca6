# bit 2 of the rank inverted in the test for rank 0
s/next_rank_q == RankBits'(i)/(next_rank_q ^ RankBits'((i == 0) ? 4 : 0)) == RankBits'(i)/
