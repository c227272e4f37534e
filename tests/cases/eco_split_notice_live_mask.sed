# SPLIT NOTICE TAKEN WHILE BUS_LIVE IS 0
s/^\(  assign rd_split_err_next = (split_notice & !split_notice_q\) & bus_live)/\1)/
