# Write the reference of a grade from a database of release 1.0

source [file dirname [info script]]/reference.tcl
read_db $::env(REFERENCE_DB)
write_reference $::env(REFERENCE) $::env(REFERENCE_DB)
