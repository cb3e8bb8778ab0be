# Test input: as much decap as the utilization fault adds in buffers, on which
# the check must pass because it leaves decap out
read_db $::env(FAULT_IN)
source [file join [file dirname [info script]] utilization_fill.tcl]
fill_core [ord::get_db_block] sg13g2_decap_8 decap_test
write_db $::env(FAULT_OUT)
