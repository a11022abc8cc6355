# =============================================================================
# check_liberty.tcl
# Hand-off Liberty models read alone and timed against flat
# =============================================================================

# Run by sta, one mode and corner a session. Times are in ps.
set views   $::env(VIEWS)
set work    $::env(VIEW_WORK)
set log     $::env(VIEW_LOG)
set check   $::env(CHECK)
set mode    $::env(VIEW_MODE)
set corner  $::env(VIEW_CORNER)
set library kgrid_${mode}_$corner

# The model is written without the derates, and each edge of its
# clock-to-output holds the latest arrival only. Timed without the derates,
# each of its port figures must match flat timing within the bound, and its
# earliest clock-to-output the latest arrival of the faster edge. The bound
# covers the output load tables, which drop the wire from the driver to the
# pin. With the derates the difference is shown but not bounded, because
# the model leaves 5% of its insertion and port path delays out of the setup
# and hold checks.
set bound 5.0

# Port groups, each a pattern of the port names
set groups {s_axis_* m_axis_* s_axil_* scan_* *_rst_n}

source [file join [file dirname [info script]] .. flow view_procs.tcl]

# Ports of the hand-off netlist as {direction name range}
proc netlist_ports {file} {
  set ports {}
  set header [lindex [regexp -inline {module kgrid \(.*?\);(.*?)\n\s*(?:wire|[A-Za-z]\w*_ASAP7_|endmodule)} [read_text $file]] 1]
  foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $header] {
    lappend ports [list $direction $name [string trim $range]]
  }
  if {[llength $ports] == 0} {
    error "views: $file declares no ports for kgrid"
  }
  return $ports
}

# A top that holds the block as one instance, each port wired straight through
proc write_outline_top {ports file} {
  set names {}
  set declarations ""
  set connections {}
  foreach port $ports {
    lassign $port direction name range
    lappend names $name
    append declarations "  $direction $range $name;\n"
    lappend connections "    .$name\($name\)"
  }
  set handle [open $file w]
  puts $handle "module kgrid_outline ([join $names {, }]);"
  puts -nonewline $handle $declarations
  puts $handle "  kgrid block (\n[join $connections ",\n"]);"
  puts $handle "endmodule"
  close $handle
}

# Clock-to-output of every output at the smallest load, the larger of rise
# and fall
proc clock_to_output {file} {
  set delays {}
  set pin ""
  set clocked 0
  set table ""
  foreach line [split [read_text $file] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clocked 0
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set clocked 1
    } elseif {[regexp {timing_type : } $line]} {
      set clocked 0
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> kind]} {
      set table $kind
    } elseif {$clocked && $table in {cell_rise cell_fall}
              && [regexp {^\s*values\("([-0-9.e]+)[,"]} $line -> delay]} {
      if {![dict exists $delays $pin] || $delay > [dict get $delays $pin]} {
        dict set delays $pin $delay
      }
    }
  }
  return $delays
}

# Earliest and latest arrival at a port pin, in ps, the earlier of the
# latest rise and the latest fall, and the clock they count from
proc port_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  set late_edges {}
  set clock ""
  foreach side {min max} {
    foreach edge {rise fall} {
      set edge_late ""
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set arrival [expr {[$path arrival] * 1e12}]
        set path_clock [lindex [split [$path tag]] 3]
        if {$arrival > 1e9 || [llength [get_clocks -quiet $path_clock]] != 1} continue
        set clock $path_clock
        if {$side eq "min" && ($early eq "" || $arrival < $early)} {
          set early $arrival
        }
        if {$side eq "max" && ($edge_late eq "" || $arrival > $edge_late)} {
          set edge_late $arrival
        }
      }
      $paths finish
      if {$edge_late ne ""} {
        lappend late_edges $edge_late
        if {$late eq "" || $edge_late > $late} {
          set late $edge_late
        }
      }
    }
  }
  set late_edge [expr {[llength $late_edges] ? [tcl::mathfunc::min {*}$late_edges] : ""}]
  return [list $early $late $clock $late_edge]
}

# Slack and arrival in ps of the worst path from or to a port, or nothing
# where no check is reached. A later search frees the path ends, so only
# their figures are kept.
proc port_path {direction port side} {
  set worst ""
  foreach path_end [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [expr {[$path_end data_arrival_time] * 1e12}]]
    }
  }
  return $worst
}

# Setup and hold at every input, counted from the clock edge at the port,
# and the earliest and latest clock-to-output at every output
proc port_figures {} {
  sta::find_timing 1
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[sta::is_clock [sta::get_port_pin $port]]} continue
    if {[get_property $port direction] eq "input"} {
      lassign [port_arrivals [sta::get_port_pin $port]] early late clock
      set setup_path [port_path from $port max]
      set hold_path [port_path from $port min]
      if {($setup_path ne "" || $hold_path ne "") && ($late eq "" || $early eq "")} {
        error "views: $name reaches a check but has no clocked arrival"
      }
      if {$setup_path ne ""} {
        set period [get_property [get_clocks $clock] period]
        dict set figures $name setup [expr {$period - $late - [lindex $setup_path 0]}]
      }
      if {$hold_path ne ""} {
        dict set figures $name hold [expr {$early - [lindex $hold_path 0]}]
      }
    } else {
      set late_path [port_path to $port max]
      set early_path [port_path to $port min]
      if {$late_path ne ""} {
        dict set figures $name late [lindex $late_path 1]
        dict set figures $name late_edge [lindex [port_arrivals [sta::get_port_pin $port]] 3]
      }
      if {$early_path ne ""} {
        dict set figures $name early [lindex $early_path 1]
      }
    }
  }
  return $figures
}

proc read_model_sdc {} {
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Each Liberty read back alone
# -----------------------------------------------------------------------------

if {$check eq "load"} {
  read_liberty $views/$library.lib
  set cell [lindex [get_lib_cells -quiet $library/kgrid] 0]
  if {$cell eq ""} {
    error "views: $library.lib has no cell kgrid"
  }

  # Supply pins are found only by the port iterator.
  set abstract [abstract_pins $views/kgrid.lef]
  set signals {}
  foreach pin [get_lib_pins -quiet $library/kgrid/*] {
    if {![$pin is_bus]} {
      lappend signals [get_name $pin]
    }
  }
  set supplies {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      lappend supplies [$port bus_name]
    }
  }
  $ports finish
  dict for {name supply} $abstract {
    if {$supply && $name ni $supplies} {
      fail "$library.lib has no supply pin $name"
    }
    if {!$supply && $name ni $signals} {
      fail "$library.lib has no pin $name"
    }
  }
  foreach name [concat $signals $supplies] {
    if {![dict exists $abstract $name]} {
      fail "$library.lib pin $name is not in the abstract"
    }
  }
  puts "views: $library.lib has [llength $signals] signal and [llength $supplies] supply pins"
  finish_check "$library.lib"
  exit
}

# -----------------------------------------------------------------------------
# Corner order of one mode
# -----------------------------------------------------------------------------

# The fast view must be faster than the typical and the typical faster than
# the slow at every clocked output.
if {$check eq "corners"} {
  foreach corner {SS TT FF} {
    set delay($corner) [clock_to_output $views/kgrid_${mode}_$corner.lib]
  }
  if {[dict size $delay(SS)] == 0} {
    fail "kgrid_${mode}_SS.lib has no clocked output"
  }
  dict for {pin slow} $delay(SS) {
    if {![dict exists $delay(TT) $pin] || ![dict exists $delay(FF) $pin]} {
      fail "$mode $pin has no clock-to-output at every corner"
      continue
    }
    set typical [dict get $delay(TT) $pin]
    set fast [dict get $delay(FF) $pin]
    if {!($fast < $typical && $typical < $slow)} {
      fail "$mode $pin clock-to-output SS $slow, TT $typical, FF $fast ps is out of order"
    }
  }
  foreach pin {m_axis_tvalid s_axis_tready s_axil_rvalid scan_out[0]} {
    if {[dict exists $delay(FF) $pin]} {
      puts [format "views: %-5s %-14s clock-to-output SS %6.1f  TT %6.1f  FF %6.1f ps" $mode $pin \
        [dict get $delay(SS) $pin] [dict get $delay(TT) $pin] [dict get $delay(FF) $pin]]
    }
  }
  puts "views: $mode, [dict size $delay(SS)] clocked outputs compared"
  finish_check "$mode corner order"
  exit
}

# -----------------------------------------------------------------------------
# Flat timing of the routed netlist
# -----------------------------------------------------------------------------

set figures_file $work/flat_${mode}_$corner.txt

# Figures with the constraints' derates and then without any
proc both_figures {} {
  set derated [port_figures]
  unset_timing_derate
  return [list derated $derated nominal [port_figures]]
}

# The same constraints as the model, read before the parasitics so that the
# port loads are annotated, and with the budgets counted from the clock edge
# at the port rather than from a register inside.
if {$check eq "flat"} {
  file delete $figures_file
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_verilog $views/kgrid.v
  link_design kgrid
  read_model_sdc
  read_spef $views/kgrid_$corner.spef
  report_checks -path_delay min_max -group_path_count 1 > $work/flat_${mode}_$corner.rpt

  set figures [both_figures]
  set handle [open $figures_file w]
  puts $handle $figures
  close $handle
  puts "views: flat $mode $corner timing of [dict size [dict get $figures derated]] ports written"
  exit
}

# -----------------------------------------------------------------------------
# The model in a top against the flat timing
# -----------------------------------------------------------------------------

if {$check ne "model"} {
  error "views: unknown check $check"
}
if {![file exists $figures_file]} {
  error "views: $figures_file is missing, so the flat timing did not run"
}
set flat [read_text $figures_file]

read_liberty $views/$library.lib
write_outline_top [netlist_ports $views/kgrid.v] $log/outline_${mode}_$corner.v
read_verilog $log/outline_${mode}_$corner.v
link_design kgrid_outline
if {[get_property [get_cells block] ref_name] ne "kgrid"} {
  error "views: the outline's block is not the cell of $library.lib"
}
read_model_sdc
report_checks -path_delay min_max -group_path_count 1 > $log/model_${mode}_$corner.rpt
set model [both_figures]

# Each port's figure in the model against flat, then per group and kind the
# worst flat port, the largest difference with the derates and the largest
# without. Differences are model minus flat.
set kinds {setup hold late early}
set kind_names {setup "input setup" hold "input hold" late "clock-to-output, latest" early "clock-to-output, earliest"}
set compared 0
foreach group $groups {
  foreach kind $kinds {
    set worst ""
    set largest ""
    set largest_nominal ""
    dict for {port values} [dict get $flat derated] {
      if {![string match $group $port]} continue
      if {![dict exists $values $kind]} {
        if {[dict exists $model derated $port $kind]} {
          fail "$library.lib $port has $kind timing that flat timing has not"
        }
        continue
      }
      # The model's earliest clock-to-output is its faster edge's latest.
      set reference [expr {$kind eq "early" ? "late_edge" : $kind}]
      if {![dict exists $model derated $port $kind] || ![dict exists $model nominal $port $kind]
          || ![dict exists $flat nominal $port $reference]} {
        fail "$library.lib $port has no [dict get $kind_names $kind] timing, flat [format %.1f [dict get $values $kind]] ps"
        continue
      }
      set flat_value [dict get $values $kind]
      set model_value [dict get $model derated $port $kind]
      set difference [expr {$model_value - $flat_value}]
      set nominal_model [dict get $model nominal $port $kind]
      set nominal_flat [dict get $flat nominal $port $reference]
      set nominal [expr {$nominal_model - $nominal_flat}]
      incr compared
      if {abs($nominal) > $bound} {
        fail [format "%s %s %s is %.1f ps without derates, flat %.1f ps, %+.1f ps beyond %.0f ps" \
          $library.lib $port [dict get $kind_names $kind] $nominal_model $nominal_flat $nominal $bound]
      }

      set key [expr {$kind eq "early" ? -$flat_value : $flat_value}]
      if {$worst eq "" || $key > [lindex $worst 0]} {
        set worst [list $key $port $flat_value $model_value]
      }
      if {$largest eq "" || abs($difference) > abs($largest)} {
        set largest $difference
      }
      if {$largest_nominal eq "" || abs($nominal) > abs($largest_nominal)} {
        set largest_nominal $nominal
      }
    }
    if {$worst ne ""} {
      lassign $worst key port flat_value model_value
      puts [format "views: %-5s %-2s %-7s %-25s flat %7.1f  model %7.1f  (%s)  largest difference %+6.1f  without derates %+5.1f ps" \
        $mode $corner [string trim $group *] [dict get $kind_names $kind] $flat_value $model_value $port $largest $largest_nominal]
    }
  }
}
dict for {port values} [dict get $flat derated] {
  set grouped 0
  foreach group $groups {
    incr grouped [string match $group $port]
  }
  if {$grouped != 1} {
    fail "port $port is in $grouped port groups"
  }
}
foreach set {derated nominal} {
  dict for {port values} [dict get $model $set] {
    if {![dict exists $flat $set $port]} {
      fail "$library.lib port $port has timing that flat timing has not"
    }
  }
}
if {$compared == 0} {
  fail "$library.lib gave no figure to compare"
}
puts "views: $library.lib, $compared port figures compared with flat timing, bound $bound ps without derates"
finish_check "$library.lib against flat timing"
