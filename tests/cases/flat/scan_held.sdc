# The scan test top's constraints with scan_en held at 1, under which the clock gate passes no edge
source [file join [file dirname [info script]] scan.sdc]
set_case_analysis 1 [get_ports scan_en]
