# Fault: buffers that take the counted utilization to 55% of the core outside the notch
read_db $::env(FAULT_IN)
source [file join [file dirname [info script]] utilization_fill.tcl]
fill_core [ord::get_db_block] sg13g2_buf_16 utilization_test
write_db $::env(FAULT_OUT)
