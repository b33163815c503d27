read_db $::env(XTC_ODB)
write_def $::env(XTC_DEF)
