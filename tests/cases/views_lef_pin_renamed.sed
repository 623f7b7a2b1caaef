s/^\(  \(PIN\|END\) \)desc_last$/\1desc_las/
