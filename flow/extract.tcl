# Extraction of the ECO database

source flow/open.tcl
open_database eco.odb
write_corner_parasitics $build/eco
