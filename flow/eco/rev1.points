# ECO 1: while a release goes first, the merge sees no slice head
g_slice[0].u_fifo.head_valid and_not u_merge.release_first
g_slice[1].u_fifo.head_valid and_not u_merge.release_first
g_slice[2].u_fifo.head_valid and_not u_merge.release_first
g_slice[3].u_fifo.head_valid and_not u_merge.release_first
