# Leiria-EC after detailed placement

# Place the spare modules in the free sites
source [file join [file dirname [file normalize [info script]]] .. common spares.tcl]

# Report the placement
source [file join [file dirname [file normalize [info script]]] place_report.tcl]
