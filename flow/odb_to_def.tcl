read_db $::env(LPM_ODB)
write_def $::env(LPM_DEF)
