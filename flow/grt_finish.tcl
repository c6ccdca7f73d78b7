source [file join [file dirname [info script]] stage_report.tcl]
stage_summary 5_1_grt
