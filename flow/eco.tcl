# =============================================================================
# eco.tcl
# Slew, setup and hold ECO on the routed database
# =============================================================================

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)

# The design step repairs slew and setup with the slow and fast corners
# loaded. The hold step runs with the fast corner alone, because the port
# budgets count from a reference register that a session with several
# corners chooses from all of them, which read the hold of scan_in[1] 18 ps
# better than sign-off did.
set step $::env(ECO_STEP)
switch $step {
  design {
    set stage_in  $::env(PNR)/8_finish
    set stage_out $::env(PNR)/9_eco
    set corners   {ss ff}
  }
  hold {
    set stage_in  $::env(PNR)/9_eco
    set stage_out $::env(PNR)/9_hold
    set corners   {ff}
  }
  default {
    error "unknown ECO step $step"
  }
}

read_db $stage_in.odb

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set dont_use [split [string trim [read [open $::env(DONT_USE)]]] "\n"]
set_dont_use $dont_use

set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock M4-$::env(SIGNAL_TOP_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_slack {stage} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "eco: %s %s at %s setup WNS %.1f ps, hold WNS %.1f ps" $::step $stage $corner $setup $hold]
  }
}

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# The stage's SPEF is read rather than extracted here, because
# extract_parasitics drops the router's patches from the block, and the
# detailed route below would then see the whole design as violations.
foreach corner $corners {
  read_spef -corner $corner $stage_in.spef
}
report_slack "before"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Every placed cell is noted with its master and place, so that the nets of
# new, resized and moved cells can be found after the repair.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Slew violators under the extracted parasitics, by pin name
proc slew_violators {scene} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $scene
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "unparsed slew report line: $line"
    }
  }
  return $pins
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

if {$step eq "design"} {
  # repair_design estimates every net's wire and does not see the extracted
  # resistance of long M2 and M3 runs, which gave slews of up to 374 ps
  # against 320. Each net with a slew miss gets a buffer at the centre of its
  # failing loads, and a net longer than 50 um gets repeaters along the way.
  set failing {}
  foreach corner $corners {
    foreach name [slew_violators $corner] {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      dict lappend failing [get_full_name $net] $name
    }
  }
  set repeaters 0
  dict for {net_name names} $failing {
    set net [get_nets $net_name]
    set loads {}
    set driver ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } elseif {[get_full_name $pin] in $names} {
        lappend loads $pin
      }
    }
    if {[llength $loads] == 0} {
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
          lappend loads $pin
        }
      }
    }
    if {$driver eq ""} {
      lassign [[[sta::sta_to_db_net $net] get1stBTerm] getFirstPinLocation] found driver_x driver_y
    } else {
      lassign [pin_xy $driver] driver_x driver_y
    }
    set x 0
    set y 0
    foreach pin $loads {
      lassign [pin_xy $pin] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set count [expr {max(1, int($length / (50.0 * $dbu)))}]
    set cell [expr {[llength $loads] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    for {set index $count} {$index >= 1} {incr index -1} {
      set fraction [expr {double($index) / $count}]
      set location [list [expr {($driver_x + $fraction * ($x - $driver_x)) / double($dbu)}] \
                         [expr {($driver_y + $fraction * ($y - $driver_y)) / double($dbu)}]]
      set name eco_slew_$repeaters
      # The command appends a number to the given name, so the new buffer is
      # found by the instance that it returns.
      set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name $name -net_name ${name}_net]
      set loads [get_pins -of_objects $buffer -filter "direction==input"]
      if {[llength $loads] != 1} {
        error "no input pin found on the buffer inserted for $net_name"
      }
      set cell BUFx4_ASAP7_75t_L
      incr repeaters
    }
    puts [format "eco: %-40s %3d failing loads, %5.1f um, %d buffers" $net_name \
      [llength $names] [expr {double($length) / $dbu}] $count]
  }
  puts "eco: [dict size $failing] nets with slew misses, $repeaters buffers"
  repair_timing -setup -setup_margin 0 -repair_tns 100
} else {
  repair_timing -hold -hold_margin 8 -max_buffer_percent 5
}

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Reroute the changed nets
# -----------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
# Pins on which an earlier attempt stopped with DRT-1231, a router
# limitation that route.mk describes
set handle [open $::env(ECO_BLOCKED)]
set blocked [lsort -unique [regexp -all -inline {\S+} [read $handle]]]
close $handle
foreach pin_name $blocked {
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    puts "eco: no instance for the blocked pin $pin_name"
    continue
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  dict set changed [$net getName] $net
  puts "eco: $pin_name had no access point, net [$net getName] is routed again"
}

foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets to route again"

global_route -end_incremental -congestion_report_file ${stage_out}_congestion.rpt
detailed_route \
  -output_drc ${stage_out}_drc.rpt \
  -verbose 1

set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  error "$antenna_violations nets break an antenna rule"
}

# -----------------------------------------------------------------------------
# Fill and write
# -----------------------------------------------------------------------------

set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $dont_use} {
    puts "eco: [$inst getName] is a removed cell"
    incr removed
  }
}
if {$removed > 0} {
  error "$removed instances of removed cells"
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $stage_out.odb
write_def $stage_out.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_out.spef
foreach corner $corners {
  read_spef -corner $corner $stage_out.spef
}
report_slack "after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
