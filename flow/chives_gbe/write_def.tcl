read_db $::env(TOP_DB)
write_def $::env(TOP_DEF)
