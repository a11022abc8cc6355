# =============================================================================
# check_abstract.tcl
# Abstract in a test outline, and the routed block
# =============================================================================

# Run by openroad. The outline step reads the hand-off files alone, and the
# block step reads the routed database; check_abstract.py compares the two.
set views $::env(VIEWS)
set log   $::env(VIEW_LOG)
set step  $::env(ABSTRACT_STEP)

# The block is placed this far in from the outline's corner, in um.
set margin 10.0

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

if {$step eq "block"} {
  read_db $::env(FINAL_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]

  set lines [list "units [$block getDefUnits]" \
    "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"]
  foreach bterm [$block getBTerms] {
    lappend lines "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend lines "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  set handle [open $log/abstract_block.txt w]
  puts $handle [join $lines "\n"]
  close $handle

  # The wires are compared from a DEF of this database, which KLayout reads
  # with the kit's cell and SRAM LEFs.
  write_def $log/abstract_block.def
  puts "views: block [$block getName], [llength [$block getBTerms]] ports, DEF written"
  exit
}

# -----------------------------------------------------------------------------
# Test outline
# -----------------------------------------------------------------------------

if {$step ne "outline"} {
  error "views: unknown step $step"
}

read_lef $::env(TECH_LEF)
read_lef $views/kgrid.lef
set master [[ord::get_db] findMaster kgrid]
if {$master eq "NULL"} {
  error "views: kgrid.lef has no macro kgrid"
}
if {[$master getType] ne "BLOCK"} {
  error "views: kgrid.lef gives kgrid the class [$master getType], not BLOCK"
}

# A top with the block as its only instance, written from the hand-off
# netlist's ports as an integrator would, so that the bus bits must bind to
# the abstract's pins by name.
set header [lindex [regexp -inline {module kgrid \(.*?\);(.*?)\n\s*(?:wire|[A-Za-z]\w*_ASAP7_|endmodule)} \
  [read_text $views/kgrid.v]] 1]
set names {}
set declarations ""
set connections {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $header] {
  lappend names $name
  append declarations "  $direction $range $name;\n"
  lappend connections "    .$name\($name\)"
}
if {[llength $names] == 0} {
  error "views: kgrid.v declares no ports"
}
set outline_file $log/abstract_outline.v
set handle [open $outline_file w]
puts $handle "module kgrid_outline ([join $names {, }]);"
puts -nonewline $handle $declarations
puts $handle "  kgrid block (\n[join $connections ",\n"]);"
puts $handle "endmodule"
close $handle
read_verilog $outline_file
link_design kgrid_outline

set top [ord::get_db_block]
set dbu [$top getDefUnits]
set offset [expr {round($margin * $dbu)}]
$top setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $offset}] [expr {[$master getHeight] + 2 * $offset}]]
set inst [$top findInst block]
$inst setOrient R0
$inst setOrigin $offset $offset
$inst setPlacementStatus FIRM

# Every pin of the instance must have joined a net of the outline.
set unbound 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
    puts "views: FAIL pin [[$iterm getMTerm] getName] of the outline's block is not connected"
    incr unbound
  }
}
if {$unbound > 0} {
  error "views: $unbound pins of kgrid.lef did not bind to the netlist's ports"
}

# Shapes of the placed instance in the outline's coordinates. The block
# stands in R0, so a shape moves by the instance's origin.
lassign [$inst getOrigin] origin_x origin_y
proc placed_line {kind name box} {
  global origin_x origin_y
  set layer [[$box getTechLayer] getName]
  return "$kind $name $layer [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]"
}
set lines [list "units $dbu" "offset $origin_x $origin_y" \
  "size [$master getWidth] [$master getHeight]" \
  "bbox [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]"]
foreach mterm [$master getMTerms] {
  lappend lines "port [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        error "views: kgrid.lef pin [$mterm getName] has a shape without a layer"
      }
      lappend lines [placed_line pin [$mterm getName] $box]
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  lappend lines [placed_line obs - $box]
}
set handle [open $log/abstract_outline.txt w]
puts $handle [join $lines "\n"]
close $handle
set outline [$top getDieArea]
puts [format "views: kgrid.lef placed at (%g, %g) um in a %g by %g um outline, %d pins" \
  [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] \
  [expr {[$outline dx] / double($dbu)}] [expr {[$outline dy] / double($dbu)}] [llength [$inst getITerms]]]
