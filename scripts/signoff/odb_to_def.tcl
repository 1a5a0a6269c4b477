# Router database written as DEF for the checks, which read DEF
read_db $::env(OWN_CHECK_ODB)
write_def $::env(OWN_CHECK_DEF)
