# CTRL IS NOT FORWARDED TO A READ AS ITS WRITE COMMITS
# A one-line fault in the AHB-Lite slave: the CTRL entry of the commit decode no longer marks the
# register writable, so a read of CTRL at the edge that commits a CTRL write returns the old
# EDGE_EN instead of the written one.
/if (commit_index_q == CTRL_INDEX) begin/,/end/s/^\( *\)commit_writable = 1'b1;$/\1;/
