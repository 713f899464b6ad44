# Antenna check of a spliced ECO database

read_db $::env(ANTENNA_ODB)
check_antennas -verbose -report_file $::env(ANTENNA_REPORT)
