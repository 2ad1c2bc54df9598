# The entry gate loses the next free entry, so an entry is not clocked on the edge that allocates it.
s/\.enable      (valid_q\[i\] || free_q\[i\])/.enable      (valid_q[i])/
