# =============================================================================
# views.tcl
# Hand-off abstract, netlist, constraints and timing views
# =============================================================================

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)
set view $::env(VIEW)

source [file join [file dirname [info script]] view_procs.tcl]

# -----------------------------------------------------------------------------
# Model constraints
# -----------------------------------------------------------------------------

# The model is written from the mode's constraints without their driving
# cells, since a driving cell on the clock port is counted into every arc and
# shows the block's hold about 25 ps better than it is. The checks of the
# model read the same file.
if {$view eq "model-sdc"} {
  set mode $::env(VIEW_MODE)
  set files [dict get {func {constraints/func.sdc constraints/kgrid.sdc} shift {constraints/shift.sdc}} $mode]
  set sdc_text ""
  set dropped 0
  set moved 0
  foreach file $files {
    set text [string map {"\\\n" " "} [read_text $file]]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
      }

      # Hold scan_en at 1 on the scan flops' SE pins, not on the port. From
      # the port the constant also reaches the clock gates' SE pins, where
      # OpenSTA disables the rising CLK to GCLK arc, and the registers behind
      # the gates lose their rising edge.
      if {[regexp {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]\s*$} $line]} {
        append sdc_text {set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]} "\n"
        incr moved
        continue
      }
      if {[regexp {^\s*source\s+\[file join} $line]} continue
      append sdc_text $line "\n"
    }
  }
  if {$dropped == 0} {
    error "views: no set_driving_cell found in $files"
  }
  if {$mode eq "shift" && $moved != 1} {
    error "views: $files holds scan_en at 1 on the port $moved times, not once"
  }
  set handle [open $::env(VIEW_WORK)/kgrid_model_$mode.sdc w]
  puts -nonewline $handle $sdc_text
  close $handle
  exit
}

# -----------------------------------------------------------------------------
# Checks without the database
# -----------------------------------------------------------------------------

# The netlist is linked against the kit alone, so a physical-only cell left
# in it shows as an instance without function.
if {$view eq "check-netlist"} {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_verilog $views/kgrid.v
  link_design kgrid

  set physical 0
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    incr instances
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]
        || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      incr physical
    }
  }
  if {$physical > 0} {
    fail "kgrid.v has $physical physical-only instances"
  }

  set abstract [abstract_pins $views/kgrid.lef]
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend ports [$bterm getName]
  }
  dict for {name supply} $abstract {
    if {!$supply && $name ni $ports} {
      fail "kgrid.v has no port $name"
    }
  }
  set signal_pins [dict size [dict filter $abstract value 0]]
  if {[llength $ports] != $signal_pins} {
    fail "kgrid.v has [llength $ports] ports, the abstract $signal_pins signal pins"
  }
  puts "views: kgrid.v links with $instances instances and [llength $ports] ports"
  finish_check "kgrid.v"
  exit
}

read_db $::env(FINAL_DB)
set block [ord::get_db_block]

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
# Abstract and parasitics against the database
# -----------------------------------------------------------------------------

if {$view eq "check-abstract"} {
  read_lef $views/kgrid.lef
  set abstract [[ord::get_db] findMaster kgrid]
  if {$abstract eq "NULL"} {
    error "views: kgrid.lef has no macro kgrid"
  }

  # Ports as pins
  set die [$block getDieArea]
  if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
    fail "kgrid.lef is [$abstract getWidth] by [$abstract getHeight], the die [$die dx] by [$die dy]"
  }
  foreach bterm [$block getBTerms] {
    set mterm [$abstract findMTerm [$bterm getName]]
    if {$mterm eq "NULL"} {
      fail "kgrid.lef has no pin [$bterm getName]"
    } elseif {[llength [$mterm getMPins]] == 0} {
      fail "kgrid.lef pin [$bterm getName] has no shape"
    } elseif {[$mterm getSigType] ne [$bterm getSigType]} {
      fail "kgrid.lef pin [$bterm getName] is [$mterm getSigType], the port [$bterm getSigType]"
    }
  }
  if {[llength [$abstract getMTerms]] != [llength [$block getBTerms]]} {
    fail "kgrid.lef has [llength [$abstract getMTerms]] pins, the block [llength [$block getBTerms]] ports"
  }

  # SRAM obstructions
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    set layers {}
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set layers [$layer getName] 1
      }
    }
    foreach layer [dict keys $layers] {
      set covered 0
      foreach obstruction [$abstract getObstructions] {
        set cover_layer [$obstruction getTechLayer]
        if {$cover_layer ne "NULL" && [$cover_layer getName] eq $layer
            && [$obstruction xMin] <= [$box xMin] && [$obstruction yMin] <= [$box yMin]
            && [$obstruction xMax] >= [$box xMax] && [$obstruction yMax] >= [$box yMax]} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "kgrid.lef leaves [$inst getName] open on $layer"
      }
    }
  }
  if {$macros == 0} {
    fail "the database has no SRAM"
  }
  puts "views: kgrid.lef has [llength [$abstract getMTerms]] pins and covers $macros SRAMs"

  # Every corner's SPEF must be the extraction that the final timing read,
  # line for line apart from its date.
  set final_spef [file rootname $::env(FINAL_DB)].spef
  foreach corner {SS TT FF} {
    set view_handle [open $views/kgrid_$corner.spef]
    set final_handle [open $final_spef]
    set line_number 0
    set differs 0
    while {[gets $final_handle final_line] >= 0} {
      incr line_number
      if {[gets $view_handle view_line] < 0} {
        set differs $line_number
        break
      }
      if {$final_line ne $view_line && ![string match {\*DATE *} $final_line]} {
        set differs $line_number
        break
      }
    }
    if {!$differs && [gets $view_handle view_line] >= 0} {
      set differs [incr line_number]
    }
    close $view_handle
    close $final_handle
    if {$differs} {
      fail "kgrid_$corner.spef differs from the final SPEF at line $differs"
    }
  }
  finish_check "kgrid.lef and SPEF"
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
# Timing model and parasitics of one corner and mode
# -----------------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
read_sdc $::env(VIEW_WORK)/kgrid_model_$mode.sdc
set_propagated_clock [all_clocks]

# The functional session extracts the corner's parasitics and the shift
# session of the same corner reads them back.
if {$mode eq "func"} {

  # The extraction takes each via's resistance from the database, where the
  # finish stage stored the platform's values. A database without them would
  # give every via zero resistance without a warning.
  set signal_layers 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] eq "M1"} {
      set signal_layers 1
    }
    if {[$layer getName] eq $::env(SIGNAL_TOP_LAYER)} {
      break
    }
    if {$signal_layers && [$layer getType] eq "CUT" && [$layer getResistance] <= 0} {
      error "views: via layer [$layer getName] has no resistance in $::env(FINAL_DB)"
    }
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/kgrid_$corner.spef
}
read_spef $views/kgrid_$corner.spef

set library kgrid_${mode}_$corner
set lib_file $views/$library.lib
write_timing_model -library_name $library -cell_name kgrid $lib_file

# The model lists the supplies as plain inputs, which a top would then see
# as unconnected. They are rewritten as power and ground pins.
set lib_text [read_text $lib_file]
regexp {nom_voltage\s*:\s*([0-9.]+);} $lib_text -> voltage
set voltage_maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_maps "  voltage_map ($name, $level);\n"
  set pg_pin "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"
  if {![regsub "pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}" $lib_text $pg_pin lib_text]} {
    error "views: $lib_file has no pin $name to make a supply"
  }
}
if {![regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $lib_text "\\1$voltage_maps" lib_text]} {
  error "views: $lib_file has no nominal voltage"
}
set handle [open $lib_file w]
puts -nonewline $handle $lib_text
close $handle

# A constant on a clock gate can disable its rising arc without a warning,
# and the model then leaves out every register behind the gate. The count
# follows the model, because a timing update ahead of write_timing_model
# moved the functional SS clock-to-output up to 23 ps above flat timing.
set registers [all_registers -clock_pins]
set unclocked 0
sta::find_timing 1
foreach pin $registers {
  set rising 0
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      if {[[$paths next] arrival] < 1.0} {
        set rising 1
      }
    }
    $paths finish
  }
  if {!$rising} {
    incr unclocked
  }
}
puts "views: $mode $corner, $unclocked of [llength $registers] register clock pins without a rising edge"
if {$unclocked > 0} {
  error "views: $mode $corner leaves $unclocked register clock pins without a rising edge"
}

if {$mode eq "shift"} {
  set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  set held 0
  foreach pin $scan_enables {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      incr held
    }
  }
  puts "views: shift $corner, $held of [llength $scan_enables] scan flop SE pins held at 1"
  if {$held == 0 || $held != [llength $scan_enables]} {
    error "views: shift $corner holds $held of [llength $scan_enables] scan flop SE pins at 1"
  }
}
