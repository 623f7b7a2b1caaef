# A whole cluster moved to the west end of the core
/^    - spare_20_/s/( [0-9]* [0-9]* )/( 3000 3000 )/
