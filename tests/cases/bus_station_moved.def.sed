# The descriptor station moved 50 um east of its planned place
/^ *- u_desc_st1\./s/\(PLACED\|FIXED\) ( [0-9]* /\1 ( 420000 /
