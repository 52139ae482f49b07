source [file join [file dirname [info script]] clock_report.tcl]

# Clock tree with extracted parasitics
clock_report::write 6_final
