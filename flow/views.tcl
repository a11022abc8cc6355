# =============================================================================
# views.tcl
# Hand-off abstract, netlist, constraints and timing views
# =============================================================================

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)
set view $::env(VIEW)

read_db $::env(FINAL_DB)

# -----------------------------------------------------------------------------
# Abstract and netlist
# -----------------------------------------------------------------------------

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/kgrid.lef
  exit
}

# Taps and fillers have no function and are left out of the netlist.
if {$view eq "netlist"} {
  set physical {TAPCELL_ASAP7_75t_R}
  foreach vt {R L SL} {
    lappend physical FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $physical $views/kgrid.v
  exit
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1

# The port budgets are resolved against the extracted layout, so the written
# constraints carry the reference registers that sign-off used.
if {$view eq "sdc"} {
  set mode $::env(VIEW_MODE)
  read_spef $views/kgrid_SS.spef
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp -digits 3 $views/kgrid_$mode.sdc
  exit
}

# -----------------------------------------------------------------------------
# Timing model and parasitics of one corner
# -----------------------------------------------------------------------------

# The model is written from the functional constraints without their driving
# cells, since a driving cell on the clock port is counted into every arc and
# shows the block's hold about 25 ps better than it is.
set corner $::env(VIEW_CORNER)
set sdc_text ""
foreach file {constraints/func.sdc constraints/kgrid.sdc} {
  set handle [open $file]
  set text [string map {"\\\n" " "} [read $handle]]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line] || [regexp {^\s*source\s+\[file join} $line]} continue
    append sdc_text $line "\n"
  }
}
set view_sdc $views/kgrid_view_$corner.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $sdc_text
close $handle
read_sdc $view_sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/kgrid_$corner.spef
read_spef $views/kgrid_$corner.spef

write_timing_model -library_name kgrid_$corner -cell_name kgrid $views/kgrid_$corner.lib
