# A spare gate swapped for another size
s/^\(    - spare_20_nand2x1_0 \)NAND2x1_ASAP7_75t_L/\1NAND2x2_ASAP7_75t_L/
