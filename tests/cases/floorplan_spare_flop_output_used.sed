# A spare flop output that drives a load off the chain
s/( spare_20_sdfhx1_0 QN )/& ( spare_20_nand2x1_1 A )/
