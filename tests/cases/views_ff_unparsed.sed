/^  cell ("dde") {$/a\    area = 12 ;
