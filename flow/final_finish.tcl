source [file join [file dirname [info script]] stage_report.tcl]
stage_summary 6_final
