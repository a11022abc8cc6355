# =============================================================================
# eco_netlist.tcl
# Functional ECO patch applied to a routed database
# =============================================================================

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set out $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)

# -----------------------------------------------------------------------------
# Start database
# -----------------------------------------------------------------------------

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_insts [llength [$block getInsts]]

# Names in the patch are netlist names, whose brackets the database escapes
proc find_object {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "$::eco_name: no [string tolower $kind] $name in the database"
}

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

set touched {}
set added {}
set handle [open $::env(ECO_PATCH)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    add {
      lassign $words command name master_name output_pin output_net
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "$::eco_name: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      set net [$block findNet $output_net]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $output_net]
      }
      [$inst findITerm $output_pin] connect $net
      dict set touched [$net getName] $net
      foreach {pin source} [lrange $words 5 end] {
        set source_net [find_object Net $source]
        [$inst findITerm $pin] connect $source_net
        dict set touched [$source_net getName] $source_net
      }
      lappend added $inst
      puts "$::eco_name: added $name ($master_name)"
    }
    connect {
      lassign $words command inst_name pin net_name
      set inst [find_object Inst $inst_name]
      set iterm [$inst findITerm $pin]
      set previous [$iterm getNet]
      if {$previous ne "NULL"} {
        dict set touched [$previous getName] $previous
        $iterm disconnect
      }
      set net [find_object Net $net_name]
      $iterm connect $net
      dict set touched [$net getName] $net
      puts "$::eco_name: [$inst getName]/$pin moved from [expr {$previous eq "NULL" ? "none" : [$previous getName]}] to $net_name"
    }
    replace {
      lassign $words command inst_name master_name net_word net_name
      set inst [find_object Inst $inst_name]
      set net [find_object Net $net_name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net && [$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
      dict set touched $net_name $net
      puts "$::eco_name: [$inst getName] no longer drives $net_name"
    }
    default {
      error "$::eco_name: unknown patch line: $line"
    }
  }
}
close $handle

# -----------------------------------------------------------------------------
# Dead gates
# -----------------------------------------------------------------------------

# A gate that drove a changed net and now reaches no load is removed, and
# so in turn are gates that fed only it. Gates that had no load in the start
# database (the buffers that synthesis gave the tied scan outputs) stay.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set candidates {}
foreach net [dict values $touched] {
  set inst [driver_of $net]
  if {$inst ne "NULL"} {
    lappend candidates $inst
  }
}
set removed {}
while {[llength $candidates] > 0} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[lsearch -exact $added $inst] >= 0} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads > 0} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
    if {[$iterm isInputSignal]} {
      set driver [driver_of $net]
      if {$driver ne "NULL" && $driver ne $inst} {
        lappend candidates $driver
      }
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
puts "$::eco_name: [llength $removed] dead gates removed[expr {[llength $removed] ? ": [join $removed {, }]" : ""}]"

# Nets left without any pin are dropped
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------

# Each new cell takes the nearest run of filler sites to the centre of the
# pins that it connects, and the fillers there are removed. Every start cell
# is locked, so that the legaliser moves only the new cells.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found pin_x pin_y
      if {!$found} {
        set box [[$other getInst] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
  }
  if {$count == 0} {
    error "$::eco_name: [$inst getName] connects to no placed pin"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Filler runs within 5 um of each target, by row
set reach [expr {5 * $dbu}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set cleared 0
foreach inst $added {
  lassign [pin_centre $inst] x y
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ni $fillers} continue
    lassign [$other getLocation] other_x other_y
    if {abs($other_x - $x) > $reach || abs($other_y - $y) > $reach} continue
    dict lappend rows $other_y [list $other_x [expr {$other_x + [[$other getMaster] getWidth]}] $other]
  }
  set best {}
  dict for {row_y members} $rows {
    set members [lsort -integer -index 0 $members]
    set run {}
    foreach member [concat $members [list {-1 -1 NULL}]] {
      lassign $member start end filler
      if {[llength $run] > 0 && $start == [lindex $run end 1]} {
        lappend run $member
        continue
      }
      if {[llength $run] > 0} {
        set run_start [lindex $run 0 0]
        set run_end [lindex $run end 1]
        if {$run_end - $run_start >= $width} {
          set place_x [expr {max($run_start, min($run_end - $width, int($x - $width / 2)))}]
          set place_x [expr {$run_start + (($place_x - $run_start) / $site) * $site}]
          set distance [expr {abs($place_x + $width / 2 - $x) + abs($row_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $place_x $row_y $run]
          }
        }
      }
      if {$filler eq "NULL"} {
        set run {}
      } else {
        set run [list $member]
      }
    }
  }
  if {$best eq ""} {
    error "$::eco_name: no free run of [expr {$width / double($dbu)}] um within 5 um of [$inst getName]"
  }
  lassign $best distance place_x row_y run
  set orient [[lindex $run 0 2] getOrient]
  foreach member $run {
    lassign $member start end filler
    if {$end > $place_x && $start < $place_x + $width} {
      odb::dbInst_destroy $filler
      incr cleared
    }
  }
  $inst setOrient $orient
  $inst setLocation $place_x $row_y
  $inst setPlacementStatus PLACED
  puts [format "$::eco_name: %s placed at (%.3f, %.3f) %s, %.3f um from the centre of its pins" [$inst getName] \
    [expr {$place_x / double($dbu)}] [expr {$row_y / double($dbu)}] $orient [expr {$distance / double($dbu)}]]
}
puts "$::eco_name: $cleared fillers removed under the new cells"

filler_placement -prefix [string toupper $eco_name]_FILLER_ $fillers
check_placement -verbose
global_connect

# A start database that was read back from a DEF has lost the global
# connection rules of the power grid, so they are given again when a new
# cell's supply pin is left open.
set open_supply 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply > 0} {
  puts "$eco_name: $open_supply supply pins of new cells open, global connection rules given again"
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------

# The wires of every changed net are removed, and the nets are routed in a
# session of their own that holds every other wire.
set handle [open $out/${eco_name}_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle $name
}
close $handle
puts "$::eco_name: [dict size $touched] nets to route"
puts "$::eco_name: [llength $added] cells added, [llength $removed] gates removed, [expr {[llength [$block getInsts]] - $start_insts}] instances more in all"

write_db $out/${eco_name}_placed.odb
write_def $out/${eco_name}_placed.def
