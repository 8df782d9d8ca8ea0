# Stage reports: setup at SS and hold at FF in the functional mode, area and
# the worst paths, written under the level's reports folder.

proc stage_report {stage} {
  global build_dir
  set folder $build_dir/reports
  file mkdir $folder
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} { incr cells }
  }
  set setup_wns [worst_slack -max -corner slow]
  set setup_tns [total_negative_slack -max -corner slow]
  set hold_wns [worst_slack -min -corner fast]
  set figures [open $folder/$stage.figures w]
  puts $figures [format "stage %s\ncells %d\nsetup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" $stage $cells $setup_wns $setup_tns $hold_wns]
  close $figures
  report_design_area > $folder/$stage.area
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $folder/$stage.setup
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $folder/$stage.hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/$stage.limits
  puts [exec cat $folder/$stage.figures $folder/$stage.area]
}
