# =============================================================================
# resize.tcl
# Design repair, setup and hold repair, detailed placement
# =============================================================================

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)

read_db $::env(PNR)/4_place.odb

define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set dont_use [split [string trim [read [open $::env(DONT_USE)]]] "\n"]
set_dont_use $dont_use

set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock M4-$::env(SIGNAL_TOP_LAYER)

set block [ord::get_db_block]
set start [clock seconds]

# -----------------------------------------------------------------------------
# Design repair
# -----------------------------------------------------------------------------

foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  set cell [lindex [split $tie /] 0]
  if {$cell in $dont_use} {
    error "$cell is not on the allowed list"
  }
  repair_tie_fanout -separation 1.0 $tie
}

# Every port that switches meets a buffer first, so the outside load and
# driver see one cell and the paths inside start from a known slew.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Setup at SS, then hold at SS and FF
# -----------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
estimate_parasitics -placement

# SRAM inputs need about 50 ps of hold at every corner, so hold repair runs
# with a margin and may add several buffers on each macro input.
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose

puts "resize: repair took [expr {[clock seconds] - $start}] s"

# -----------------------------------------------------------------------------
# Audit
# -----------------------------------------------------------------------------

set removed 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $dont_use} {
    puts "resize: [$inst getName] is a removed cell ($name)"
    incr removed
  }
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* $name]} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
if {$removed > 0} {
  error "$removed instances of removed cells"
}
puts [format "resize: %d cells, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]

set unconnected 0
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area

report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ss -group_path_count 3 -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1

proc slack_ps {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]
puts [format "resize: setup WNS at ss %.1f ps, TNS %.1f ps" [slack_ps ss max] $tns]
puts [format "resize: hold WNS at ss %.1f ps, at ff %.1f ps" [slack_ps ss min] [slack_ps ff min]]

report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(PNR)/5_resize.odb
