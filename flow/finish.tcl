# =============================================================================
# finish.tcl
# Final database, DEF, extracted timing and static IR drop
# =============================================================================

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set stage_in  $::env(PNR)/$::env(FINISH_IN)
set stage_out $::env(PNR)/$::env(FINISH_OUT)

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

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_placement -verbose

global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced instances are not placed"
}

# -----------------------------------------------------------------------------
# Database and DEF
# -----------------------------------------------------------------------------

# extract_parasitics drops the router's patches from the block, so both
# files are written ahead of it.
write_db $stage_out.odb
write_def $stage_out.def

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_out.spef

# One extraction serves both corners, and each corner reads it, since a single
# read left the fast corner a few ps off.
read_spef -corner ss $stage_out.spef
read_spef -corner ff $stage_out.spef

report_design_area
report_clock_skew -digits 1
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ss -group_path_count 3 -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

proc slack_ps {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]
puts [format "finish: setup WNS at ss %.1f ps, TNS %.1f ps" [slack_ps ss max] $tns]
puts [format "finish: hold WNS at ss %.1f ps, at ff %.1f ps" [slack_ps ss min] [slack_ps ff min]]

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). They get the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The SRAM views carry no power, so each macro is given the power that the
# specification assigns to it.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 4.0e-3 }
    fakeram7_64x28 { set_pdnsim_inst_power -inst [$inst getName] -power 1.0e-3 }
  }
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -source_type STRAPS \
    -voltage_file $stage_out.$net.voltage.csv
}
