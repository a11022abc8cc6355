# =============================================================================
# eco.tcl
# Timing ECO on the routed database
# =============================================================================

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set stage_in  $::env(PNR)/8_finish
set stage_out $::env(PNR)/9_eco

read_db $stage_in.odb

define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set dont_use [split [string trim [read [open $::env(DONT_USE)]]] "\n"]
set_dont_use $dont_use

set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock M4-$::env(SIGNAL_TOP_LAYER)

set block [ord::get_db_block]

proc slack_ps {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc report_slack {stage} {
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]
  puts [format "eco: %s setup WNS at ss %.1f ps, TNS %.1f ps" $stage [slack_ps ss max] $tns]
  puts [format "eco: %s hold WNS at ss %.1f ps, at ff %.1f ps" $stage [slack_ps ss min] [slack_ps ff min]]
}

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# The finish stage's SPEF is read rather than extracted here, because
# extract_parasitics drops the router's patches from the block, and the
# detailed route below would then see the whole design as violations.
read_spef -corner ss $stage_in.spef
read_spef -corner ff $stage_in.spef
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

repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 8 -max_buffer_percent 5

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
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets to route again"

global_route -end_incremental -congestion_report_file $::env(PNR)/9_eco_congestion.rpt
detailed_route \
  -output_drc $::env(PNR)/9_eco_drc.rpt \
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
read_spef -corner ss $stage_out.spef
read_spef -corner ff $stage_out.spef
report_slack "after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
