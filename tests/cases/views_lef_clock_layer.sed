/^  PIN clk$/,/^  END clk$/s/LAYER M5 ;/LAYER M4 ;/
