# SPEF for each corner, read back per corner, and the final timing of both corners

# ASAP7's extraction rules hold one process corner, so both corners take the
# one extraction. Read without -corner, a SPEF leaves the fast corner's hold
# a few picoseconds off what sign-off reads.
set results $::env(RESULTS_DIR)
foreach corner $::env(CORNERS) {
  file copy -force $results/6_final.spef $results/6_final_$corner.spef
  read_spef -corner $corner $results/6_final_$corner.spef
}

set report $::env(REPORTS_DIR)/6_final_corners.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
