read_db $::env(INPUT_DB)
set block [ord::get_db_block]
source flow/scan_chains.tcl
