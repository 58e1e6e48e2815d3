# Top settings for the utilization cases

# The cases were drawn with the margins and keep-out of the earlier outline, which the check reads
source [file join [file dirname [info script]] .. .. .. flow settings_evr_top.tcl]
set die_margin {74.88 102.06}
set partition_halo 20.0
