/^  PIN VDD$/,/^  END VDD$/s/LAYER TopMetal1 ;/LAYER Metal5 ;/
