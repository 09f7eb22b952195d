/\\u_queue\.entry_q\[19\]\[30\]\$_DFFE_PP_  (/,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
