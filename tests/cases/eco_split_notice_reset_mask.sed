# SPLIT NOTICE EDGE NOT SET BY THE AHB-LITE RESET
s/^\(    split_notice_q <= split_notice\) | !ahb_hresetn;$/\1;/
