# ==========================================================================
# timing_report.tcl : slack and failing endpoints of a database
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

# --------------------------------------------------------------------------
# Corner and design
# --------------------------------------------------------------------------

set corner [env_or LEU_CORNER ""]
if {$corner ni {slow fast}} {
  error "LEU_CORNER must be slow or fast, not '$corner'"
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

set stage      [env_or LEU_STAGE 6_final]
set database   $build_dir/$stage.odb
set parasitics $build_dir/$stage.spef
set report_dir [file normalize [env_or LEU_TIMING_DIR $build_dir/timing]]
file mkdir $report_dir
set summary_file   [file join $report_dir ${stage}_${corner}.txt]
set endpoints_file [file join $report_dir ${stage}_${corner}_endpoints.tsv]
set paths_file     [file join $report_dir ${stage}_${corner}_paths.rpt]
file delete -force $summary_file $endpoints_file $paths_file

if {![file readable $database]} {
  error "$database is missing"
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
if {[file readable $parasitics]} {
  read_spef $parasitics
  set wires "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# --------------------------------------------------------------------------
# Failing endpoints
# --------------------------------------------------------------------------

set check [dict get {slow max fast min} $corner]
set limit [env_or LEU_SLACK_LIMIT 0]
set ends [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 200000 \
            -endpoint_path_count 1 -slack_max $limit]

set worst ""
set total 0.0
set count 0
set out [open $endpoints_file w]
puts $out "slack\tstartpoint\tendpoint"
foreach path_end $ends {
  set slack [get_property $path_end slack]
  if {$worst eq ""} {
    set worst $slack
  }
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr count
  }
  set start  [get_full_name [get_property $path_end startpoint]]
  set finish [get_full_name [get_property $path_end endpoint]]
  puts $out [format "%.1f\t%s\t%s" $slack $start $finish]
}
close $out

with_output_to_variable text {
  report_checks -path_delay $check -group_path_count 10 -format full_clock_expanded -digits 1
}
set out [open $paths_file w]
puts $out $text
close $out

set out [open $summary_file w]
puts $out [format "%-22s %s" database $database]
puts $out [format "%-22s %s" constraints $sdc_file]
puts $out [format "%-22s %s" wires $wires]
puts $out [format "%-22s %s" check [dict get {max setup min hold} $check]]
puts $out [format "%-22s %s" worst_slack_ps [expr {$worst eq "" ? "none below $limit" : [format %.1f $worst]}]]
puts $out [format "%-22s %.1f" total_negative_ps $total]
puts $out [format "%-22s %d" failing_endpoints $count]
puts $out [format "%-22s %d" endpoints_below_limit [llength $ends]]
close $out
puts [read [open $summary_file]]
