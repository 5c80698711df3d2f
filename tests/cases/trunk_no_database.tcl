# A database that is not there, which trunk_report.tcl must refuse.
# expect CHECK FAIL: tests/cases/trunk_no_database.odb is missing
set ::env(TRUNK_ODB) [file join [file dirname [info script]] trunk_no_database.odb]
