read_db $::env(CLOCK_DB)
write_def $::env(CLOCK_DB_DEF)
