# A copy of a database (FILL_DB_IN to FILL_DB_OUT) without its filler and decap cells

read_db $::env(FILL_DB_IN)
remove_fillers
write_db $::env(FILL_DB_OUT)
