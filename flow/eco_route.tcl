# =============================================================================
# eco_route.tcl
# Changed nets of a functional ECO routed around held wiring
# =============================================================================

set_thread_count $::env(THREADS)
set stage_out $::env(ECO_OUT)
set start [clock seconds]

# The session reads the patched DEF rather than a database, because the
# router has crashed on nets made special in a session read from a .odb.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Nets to route
# -----------------------------------------------------------------------------

# Names are given as the DEF spells them, brackets escaped.
set handle [open $::env(ECO_NETS)]
set names [lsort -unique [regexp -all -inline {\S+} [read $handle]]]
close $handle
if {[llength $names] == 0} {
  error "$::env(ECO_NAME): $::env(ECO_NETS) lists no net"
}

set routed {}
set cleared 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$::env(ECO_NAME): net $name is not in the DEF"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "$::env(ECO_NAME): net $name is a supply net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
  dict set routed $name $net
}
puts "$::env(ECO_NAME): [dict size $routed] nets to route, $cleared of them had wiring that was removed"

# -----------------------------------------------------------------------------
# Wire shapes
# -----------------------------------------------------------------------------

# Each shape of a wire as {box LAYER XL YL XH YH} or {via VIA X Y}. The path
# iterator leaves out the router's patches (RECT), which appear as paths
# without shapes, so their offsets are read from the wire's own opcodes.
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc wire_shapes {wire} {
  set shapes {}
  set patches {}
  $::path_itr begin $wire
  while {[$::path_itr getNextPath $::path]} {
    set count 0
    while {[$::path_itr getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$::path_shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      incr count
    }
    if {$count == 0} {
      set point [$::path cget -point]
      lappend patches [list [$::path cget -layer] [$point getX] [$point getY]]
    }
  }
  if {[llength $patches] == 0} {
    return $shapes
  }

  # A patch is opcode 14 (low five bits) followed by three operands.
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                            [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {[llength $offsets] != [llength $patches]} {
    error "$::env(ECO_NAME): net [[$wire getNet] getName] has [llength $patches] empty paths and [llength $offsets] patches"
  }
  foreach patch $patches offset $offsets {
    lassign $patch layer x y
    lassign $offset dx1 dy1 dx2 dy2
    lappend shapes [list box $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
  return $shapes
}

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                               [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# -----------------------------------------------------------------------------
# Held nets
# -----------------------------------------------------------------------------

# The router reads an untyped special wire as a path and extends it by half
# its width at both ends, so every box is typed COREWIRE, which it takes as
# drawn. A box with both sides odd has no centre line, so it is given as two
# overlapping boxes with one even side each.
proc hold_box {swire layer xl yl xh yh} {
  if {($xh - $xl) % 2 == 1 && ($yh - $yl) % 2 == 1} {
    odb::dbSBox_create $swire $layer $xl $yl [expr {$xh - 1}] $yh COREWIRE
    odb::dbSBox_create $swire $layer [expr {$xl + 1}] $yl $xh $yh COREWIRE
    return 2
  }
  odb::dbSBox_create $swire $layer $xl $yl $xh $yh COREWIRE
  return 1
}

# The router enforces a non-default spacing only from wires that it routes,
# never from fixed shapes. Each held shape of a ruled net is therefore ringed
# by blockage strips as thick as the rule's spacing beyond the layer's own,
# so that a new wire keeps the rule's spacing (CLOCK_2S: 48 nm on M4 and M5,
# 64 nm on M6 and M7). Strips at most the default width keep the narrow-wire
# spacing of the kit's tables.
proc keep_out {net layer xl yl xh yh} {
  set rule [$net getNonDefaultRule]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return
  }
  set margin [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
  if {$margin <= 0} {
    return
  }
  set die [$::block getDieArea]
  foreach {x1 y1 x2 y2} [list \
      [expr {$xl - $margin}] $yl $xl $yh \
      $xh $yl [expr {$xh + $margin}] $yh \
      [expr {$xl - $margin}] [expr {$yl - $margin}] [expr {$xh + $margin}] $yl \
      [expr {$xl - $margin}] $yh [expr {$xh + $margin}] [expr {$yh + $margin}]] {
    set x1 [expr {max($x1, [$die xMin])}]
    set y1 [expr {max($y1, [$die yMin])}]
    set x2 [expr {min($x2, [$die xMax])}]
    set y2 [expr {min($y2, [$die yMax])}]
    if {$x1 >= $x2 || $y1 >= $y2} continue
    dict lappend ::strips [$net getName] [odb::dbObstruction_create $::block $layer $x1 $y1 $x2 $y2]
  }
}

# Every other net as special wiring
set strips {}
set held 0
set held_boxes 0
set held_vias 0
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] >= 2} {
      lappend unwired [$net getName]
    }
    $net setSpecial
    incr held
    continue
  }
  set ruled [expr {[$net getNonDefaultRule] ne "NULL"}]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y COREWIRE
      incr held_vias
      if {$ruled} {
        foreach box [via_boxes $via $x $y] {
          keep_out $net {*}$box
        }
      }
    } else {
      lassign $shape kind layer xl yl xh yh
      incr held_boxes [hold_box $swire $layer $xl $yl $xh $yh]
      if {$ruled} {
        keep_out $net $layer $xl $yl $xh $yh
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

# A net that has pins but no wiring would stay open, which means that it
# was changed and is missing from the list.
if {[llength $unwired] > 0} {
  error "$::env(ECO_NAME): [llength $unwired] held nets have pins but no wiring, such as [lindex $unwired 0]"
}
set strip_count 0
foreach objects [dict values $strips] {
  incr strip_count [llength $objects]
}
puts "$::env(ECO_NAME): $held nets held as special wiring ($held_boxes boxes, $held_vias vias)"
puts "$::env(ECO_NAME): $strip_count keep-out strips around [dict size $strips] nets with a non-default rule"
puts "$::env(ECO_NAME): held in [expr {[clock seconds] - $start}] s"

# -----------------------------------------------------------------------------
# Connectivity of the routed nets
# -----------------------------------------------------------------------------

# Pin and wire shapes are joined where they touch on a layer, and a via joins
# its layers. A net is open when a pin is not in the first pin's group.
proc find_root {parents index} {
  while {[lindex $parents $index] != $index} {
    set index [lindex $parents $index]
  }
  return $index
}

proc open_pins {net} {

  # Pin shapes
  set groups {}
  set pins {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach item [$iterm getGeometries] {
      lassign $item layer rect
      if {[$layer getType] ne "ROUTING"} continue
      lappend boxes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend groups $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins "PIN/[$bterm getName]"
    lappend groups $boxes
  }
  if {[llength $pins] < 2} {
    return {}
  }

  # Wire shapes
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [lrange $pins 1 end]
  }
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lappend groups [via_boxes {*}[lrange $shape 1 end]]
    } else {
      lappend groups [list [lrange $shape 1 end]]
    }
  }

  # Groups joined where their boxes touch
  set entries {}
  set index 0
  foreach boxes $groups {
    foreach box $boxes {
      lappend entries [concat $index $box]
    }
    incr index
  }
  set parents {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lappend parents $index
  }
  set count [llength $entries]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $entries $i] group_a layer_a xl_a yl_a xh_a yh_a
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $entries $j] group_b layer_b xl_b yl_b xh_b yh_b
      if {$layer_a ne $layer_b || $xl_a > $xh_b || $xl_b > $xh_a || $yl_a > $yh_b || $yl_b > $yh_a} continue
      set root_a [find_root $parents $group_a]
      set root_b [find_root $parents $group_b]
      if {$root_a != $root_b} {
        lset parents $root_b $root_a
      }
    }
  }
  # Pins apart from the first
  set open {}
  set root [find_root $parents 0]
  for {set index 1} {$index < [llength $pins]} {incr index} {
    if {[find_root $parents $index] != $root} {
      lappend open [lindex $pins $index]
    }
  }
  return $open
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock M4-$::env(SIGNAL_TOP_LAYER)

# Router workaround. DRT-1231 (a pin without access point) stopped the
# release's ECO on a net that the ECO never touched, and route.mk routes
# that net again. Here the named pin's net is added to the list and the
# script starts again in a new session, at most three attempts in all. The
# router keeps its own copy of the design within a session, so a net
# released in the same session is never seen (DRT-0218 on its guides).
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set route_start [clock seconds]
global_route -allow_congestion -verbose
utl::teeStringBegin
set failed [catch {detailed_route -output_drc ${stage_out}_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]

if {$failed} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
    error "$::env(ECO_NAME): detailed route failed: $message"
  }
  if {$attempt >= 3} {
    error "$::env(ECO_NAME): detailed route stopped with DRT-1231 at $pin_name in attempt $attempt"
  }

  # Net of the blocked pin
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "$::env(ECO_NAME): no instance for the pin $pin_name without access point"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  if {$net eq "NULL" || [dict exists $routed [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    error "$::env(ECO_NAME): $pin_name has no access point, and its net cannot be routed again"
  }

  # Next attempt
  set next [expr {$attempt + 1}]
  set retry_nets ${stage_out}_attempt${next}_nets.txt
  set handle [open $retry_nets w]
  foreach name [lsort [concat [dict keys $routed] [list [$net getName]]]] {
    puts $handle $name
  }
  close $handle
  puts "$::env(ECO_NAME): $pin_name has no access point, so net [$net getName] is routed too in attempt $next"
  set ::env(ECO_NETS) $retry_nets
  set ::env(ECO_ATTEMPT) $next
  exec openroad -no_init -no_splash -exit -log ${stage_out}_attempt${next}.log [info script] >@ stdout 2>@ stderr
  exit
}
puts "$::env(ECO_NAME): route took [expr {[clock seconds] - $route_start}] s in attempt $attempt"

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Router violations
set violations 0
set report [open ${stage_out}_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "$::env(ECO_NAME): $violations router violations"

# Opens
set open_nets 0
set single 0
foreach name [lsort [dict keys $routed]] {
  set net [dict get $routed $name]
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    incr single
  }
  set open [open_pins $net]
  if {[llength $open] > 0} {
    puts "$::env(ECO_NAME): net $name is open at [llength $open] pins, such as [lindex $open 0]"
    incr open_nets
  }
}
puts "$::env(ECO_NAME): $open_nets of [dict size $routed] routed nets open"

if {$violations > 0 || $open_nets > 0} {
  error "$::env(ECO_NAME): $violations router violations and $open_nets open nets"
}

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

# Routed nets and DEF
set handle [open ${stage_out}_nets.txt w]
foreach name [lsort [dict keys $routed]] {
  puts $handle $name
}
close $handle

# The DEF holds the held nets as special wiring and is only read for the
# routed nets' wiring, which def_splice.py puts into the patched DEF.
write_def ${stage_out}.def
puts "$::env(ECO_NAME): [dict size $routed] nets routed"
if {$single > 0} {
  puts "$::env(ECO_NAME): $single of them have a single pin and need no wire"
}
puts "$::env(ECO_NAME): wall time [expr {[clock seconds] - $start}] s"
