# PARASITICS BY CORNER
# The flow reads the extracted parasitics into one corner only, which leaves fast-corner hold a few ps off. ASAP7
# has one set of extraction rules, so each corner reads the same file.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# REPORTS
set report $::env(REPORTS_DIR)/6_final_corners.rpt
sta::redirect_file_begin $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -clocks core_clk -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
