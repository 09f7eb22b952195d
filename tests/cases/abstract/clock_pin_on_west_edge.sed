/^  PIN core_clk$/,/^  END core_clk$/s/RECT  *\([0-9.]*\) 0 \([0-9.]*\) 0\.72 ;/RECT  0 \1 0.72 \2 ;/
