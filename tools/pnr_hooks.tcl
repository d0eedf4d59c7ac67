# ROUTABILITY

# laypnr routes a copy of the placed design without timing and returns 1
# when that copy routes clean. Its report lists the crowded places.
proc routes_clean {report} {
  return [check_routability -report_file $report]
}
