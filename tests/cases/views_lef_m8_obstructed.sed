/^  OBS$/a\    LAYER M8 ;\n     RECT  0 0 10 10 ;
