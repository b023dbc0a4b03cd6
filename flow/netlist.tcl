# ==============================================================================
# netlist.tcl
# Verilog netlist of a stage's database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db in 3_place.odb]

# Physical-only cells carry no function, so they stay out of the netlist.
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT_NETLIST)
