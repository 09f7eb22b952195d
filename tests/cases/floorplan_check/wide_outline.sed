# Widens the die to 3,800 um, past 1.25:1 against its height of about 3,009 um.
s/^die_um {\([0-9.]*\) \([0-9.]*\) [0-9.]* /die_um {\1 \2 3800.00 /
