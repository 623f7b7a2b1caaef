# A spare input left open
s/ ( spare_20_nor2x1_1 B )//
