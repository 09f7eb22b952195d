# Increments the upper half of ALARMS on the carry flag alone, without the registered event that completes the carry.
s/alarms_q\[31:16\] + 16'(alarm_q \& alarms_low_full_q)/alarms_q[31:16] + 16'(alarms_low_full_q)/
