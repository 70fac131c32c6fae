# Final report hook

# Annotate each corner
# One SPEF read for both corners leaves the fast corner's hold a few ps off sign-off's.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report slack by corner
foreach corner $::env(CORNERS) {
    puts "final_report: corner $corner"
    report_checks -corner $corner -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -corner $corner -path_delay min -group_path_count 5 -format end -digits 1
    report_clock_skew -corner $corner -setup -digits 1
    report_clock_skew -corner $corner -hold -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
