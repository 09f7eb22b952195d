/\\u_regs\.alarm_rdata_q\[11\]\$_DFFE_PP0P_  (/,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
