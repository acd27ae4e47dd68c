# ANTENNAS
# Diodes go in with 30% in hand below each ratio, because the detailed
# routes climb the layers in other places than the global ones.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# OVERFLOW
# Detailed routing starts only from a global route that fits the adjusted
# capacity everywhere, so that the router's room is kept for later metal
# changes. The report of the last incremental route lists every gcell edge
# over capacity with its excess in tracks.
set path $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set overflow 0
set edges 0
if { [file exists $path] } {
  set report [open $path]
  foreach {- tracks} [regexp -all -inline -line {^\s*comment: capacity:\d+ usage:\d+ congestion:(\d+)} [read $report]] {
    incr overflow $tracks
    incr edges
  }
  close $report
}
utl::info FLW 961 "Global route leaves $overflow tracks of overflow on $edges gcell edges."
if { $overflow > $::env(GLOBAL_ROUTE_OVERFLOW_LISTED) } {
  utl::error FLW 962 "Global route overflow of $overflow tracks is over the limit of $::env(GLOBAL_ROUTE_OVERFLOW_LIMIT) and the listed miss of $::env(GLOBAL_ROUTE_OVERFLOW_LISTED)."
} elseif { $overflow > $::env(GLOBAL_ROUTE_OVERFLOW_LIMIT) } {
  utl::warn FLW 963 "Global route overflow of $overflow tracks misses the limit of $::env(GLOBAL_ROUTE_OVERFLOW_LIMIT); listed as pending up to $::env(GLOBAL_ROUTE_OVERFLOW_LISTED)."
}
