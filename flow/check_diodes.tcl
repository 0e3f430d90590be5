# Diodes at the memories of a database: every memory input and every gate that a memory output drives must have a
# diode beside it (flow/diodes.tcl). Stops with an error otherwise.
read_db $::env(DIODE_DATABASE)
source $::env(PROJECT_DIR)/flow/diodes.tcl
check_memory_diodes
