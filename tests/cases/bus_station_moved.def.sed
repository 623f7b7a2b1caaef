# The descriptor station moved 50 um east of its planned place
/^ *- u_desc_st1\./s/PLACED ( [0-9]* /PLACED ( 420000 /
