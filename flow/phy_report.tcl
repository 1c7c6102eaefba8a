# ==========================================================================
# phy_report.tcl : PHY transmit and receive timing per corner
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 3

# --------------------------------------------------------------------------
# Corner and design
# --------------------------------------------------------------------------

# Only this corner's libraries are read, as in the clock report.
set corner [env_or LEU_CORNER ""]
if {$corner ni {slow fast}} {
  error "LEU_CORNER must be slow or fast, not '$corner'"
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

set report_dir [file normalize [env_or LEU_PHY_DIR $project_dir/build/phy]]
file mkdir $report_dir

# A run that cannot measure leaves no report behind, so that no older one is
# read.
set report_file [file join $report_dir phy_${corner}.txt]
set paths_file  [file join $report_dir phy_paths_${corner}.rpt]
file delete -force $report_file $paths_file

set database   $build_dir/6_final.odb
set parasitics $build_dir/6_final.spef
foreach file [list $database $parasitics] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
if {[file mtime $parasitics] < [file mtime $database]} {
  error "$parasitics is older than $database"
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $parasitics

# --------------------------------------------------------------------------
# PHY pins
# --------------------------------------------------------------------------

set phy_cell [get_cells -quiet $phy_instance]
if {[llength $phy_cell] != 1} {
  error "no instance $phy_instance in $database"
}
set phy_clock_pin [get_pins $phy_instance/clk]
set tx_pins [get_pins $phy_instance/tx_*]
set rx_pins [get_pins $phy_instance/rx_*]
if {[llength $tx_pins] != 65 || [llength $rx_pins] != 65} {
  error "$phy_instance has [llength $tx_pins] transmit and [llength $rx_pins] receive pins, not 65 and 65"
}

set period [get_property [get_clocks clk] period]
set phy_budget 440.0
set tile_share [expr {$period - $phy_budget}]

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Every PHY pin must carry a setup and a hold path.
foreach side {tx rx} {
  foreach check {max min} {
    set untimed {}
    foreach pin [set ${side}_pins] {
      if {![finite [get_property $pin slack_$check]]} {
        lappend untimed [get_full_name $pin]
      }
    }
    if {[llength $untimed] > 0} {
      error "[llength $untimed] $side pins have no $check path, first [lindex $untimed 0]"
    }
  }
}

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------

proc phy_paths {side kind} {
  if {$side eq "tx"} {
    return [find_timing_paths -to $::tx_pins -path_delay $kind -sort_by_slack]
  }
  return [find_timing_paths -through $::rx_pins -path_delay $kind -sort_by_slack]
}

proc launch_clock_pin {start} {
  set pins [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
  if {[llength $pins] != 1} {
    error "no single clock pin launches [get_full_name $start]"
  }
  return $pins
}

# Liberty value of the PHY arc that a path uses, before derates
proc liberty_arc {side kind pin} {
  set role [dict get {max setup min hold} $kind]
  foreach edge [get_timing_edges -from $::phy_clock_pin -to $pin] {
    if {$side eq "tx" && ![string match "* $role" [get_property $edge full_name]]} continue
    return [get_property $edge delay_${kind}_rise]
  }
  error "no $role arc from $::phy_instance/clk to [get_full_name $pin]"
}

set figures [dict create]
set path_text ""
set path_drivers {}

foreach side {tx rx} {
  foreach kind {max min} {
    set check [dict get {max setup min hold} $kind]
    set key $side.$check
    set path_end [lindex [phy_paths $side $kind] 0]
    if {$path_end eq ""} {
      error "no $check path for $side"
    }
    set slack [get_property $path_end slack]
    if {![finite $slack]} {
      error "$key slack is '$slack'"
    }
    set start  [get_property $path_end startpoint]
    set finish [get_property $path_end endpoint]
    set points [get_property $path_end points]
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend path_drivers [string map {\\ {}} [get_full_name $pin]]
      }
    }

    # Path end methods give seconds.
    set capture_arrival [expr {[$path_end target_clk_arrival] * 1e12}]
    set capture_edge    [expr {[$path_end target_clk_time] * 1e12}]
    set crpr            [expr {[$path_end crpr] * 1e12}]
    set margin          [expr {[$path_end margin] * 1e12}]
    set launch          [get_property [launch_clock_pin $start] arrival_${kind}_rise]
    set arrival         [get_property $path_end arrival]
    set required        [get_property $path_end required]

    # The transmit arc is the PHY's own check. The receive arc is the delay
    # from the PHY clock pin to its output, with the SDC's cell derate on it.
    if {$side eq "tx"} {
      set phy_pin $finish
      set phy_arc $margin
      set data    [expr {$arrival - $launch}]
    } else {
      set phy_pin $start
      set phy_arc [expr {[get_property [lindex $points 0] arrival] - $launch}]
      set data    [expr {$arrival - $launch - $phy_arc}]
    }
    set library_arc [liberty_arc $side $kind $phy_pin]
    if {$library_arc <= 0 || abs($phy_arc / $library_arc - 1.0) > 0.2} {
      error "$key PHY arc on the path is $phy_arc ps against $library_arc ps in its view"
    }
    if {$check eq "setup"} {
      set skew        [expr {$launch - ($capture_arrival - $capture_edge) - $crpr}]
      set uncertainty [expr {$capture_arrival + $crpr - $margin - $required}]
    } else {
      set skew        [expr {$capture_arrival - $capture_edge + $crpr - $launch}]
      set uncertainty [expr {$required - $capture_arrival - $crpr - $margin}]
    }

    dict set figures $key.slack       $slack
    dict set figures $key.startpoint  [get_full_name $start]
    dict set figures $key.endpoint    [get_full_name $finish]
    dict set figures $key.phy_arc     $phy_arc
    dict set figures $key.phy_liberty $library_arc
    dict set figures $key.data        $data
    dict set figures $key.skew        $skew
    dict set figures $key.uncertainty $uncertainty
    if {$side eq "rx"} {
      dict set figures $key.register_check $margin
    }

    # Against the hand-off arc, scaled by the derate that the path puts on
    # the PHY arc. The arcs are flat over slew and load, so every path of a
    # side moves by the same amount and the worst path stays the worst.
    if {$check eq "setup"} {
      set budget_arc [expr {$phy_budget * $phy_arc / $library_arc}]
      set budget_slack [expr {$slack - ($budget_arc - $phy_arc)}]
      dict set figures $key.phy_arc_at_440 $budget_arc
      dict set figures $key.slack_at_440   $budget_slack
      dict set figures $side.share_use     [expr {$tile_share - $budget_slack}]
    }

    with_output_to_variable text {
      if {$side eq "tx"} {
        report_checks -to $tx_pins -path_delay $kind -format full -digits 2
      } else {
        report_checks -through $rx_pins -path_delay $kind -format full -digits 2
      }
    }
    append path_text "$key\n\n$text\n"
  }
}

# --------------------------------------------------------------------------
# Parasitics of the PHY nets
# --------------------------------------------------------------------------

# Drivers of the nets on the PHY pins and on the worst paths
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated]} {
  error "report_parasitic_annotation gave no count"
}
set unannotated_names [dict create]
foreach line [lrange [split $text \n] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name ne ""} {
    dict set unannotated_names $name 1
  }
}
set phy_drivers $path_drivers
foreach pin [concat $tx_pins $rx_pins $phy_clock_pin] {
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend phy_drivers [string map {\\ {}} [get_full_name $driver]]
    }
  }
}
set phy_unannotated 0
foreach name [lsort -unique $phy_drivers] {
  if {[dict exists $unannotated_names $name]} {
    incr phy_unannotated
    puts "no parasitics on the PHY net driven by $name"
  }
}

# --------------------------------------------------------------------------
# Report file
# --------------------------------------------------------------------------

set report [open $report_file.new w]

proc figure {key value} {
  if {[string is integer -strict $value]} {
    set value [format %d $value]
  } elseif {[string is double -strict $value]} {
    set value [format %.1f $value]
  }
  puts $::report [format "%-56s %s" $key $value]
}

figure corner     $corner
figure database   $database
figure parasitics $parasitics
figure parasitics.unannotated_drivers $unannotated
figure parasitics.phy_unannotated     $phy_unannotated
figure period     $period
figure phy.budget $phy_budget
figure tile.share $tile_share
figure tx.pins    [llength $tx_pins]
figure rx.pins    [llength $rx_pins]
dict for {key value} $figures {
  figure $key $value
}

set missed {}
foreach key {tx.setup.slack_at_440 rx.setup.slack_at_440 tx.hold.slack rx.hold.slack} {
  if {[dict get $figures $key] < 0} {
    lappend missed $key
  }
}
if {$phy_unannotated > 0} {
  lappend missed parasitics.phy_unannotated
}
figure verdict [expr {[llength $missed] ? "missed" : "met"}]
close $report
file rename -force $report_file.new $report_file

set paths [open $paths_file w]
puts -nonewline $paths $path_text
close $paths

puts "phy report: $report_file"
if {[llength $missed] > 0} {
  error "PHY interface missed at $corner: [join $missed {, }]"
}
