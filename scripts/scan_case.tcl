read_db $::env(SCAN_ODB)
source $::env(SCAN_CASE)
write_db $::env(SCAN_COPY)
