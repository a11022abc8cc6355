# =============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# =============================================================================

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

proc scan_allowed_master {name} {
  global dont_use
  if {$name in $dont_use} {
    error "$name is not on the allowed list"
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc scan_port {block name index} {
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\\?\\\[${index}\\\\?\\\]\$" [$bterm getName]]} {
      return $bterm
    }
  }
  error "no port $name\[$index\]"
}

proc scan_port_scalar {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    error "port $name has no net"
  }
  return $bterm
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Follows a clock pin back through buffers and clock gates to its port.
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

# Every DFFHQNx<n> becomes SDFHx<n> of the same Vt. Both have QN only and the
# same clock edge, so the function is unchanged with scan_en low.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[scan_port_scalar $block scan_en] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
      if {[regexp {^(DFF|ASYNC|SDF|DHL|DLL)} $name]} {
        error "[$inst getName] is a $name, which has no scan twin"
      }
      continue
    }
    set master [scan_allowed_master SDFHx${drive}_ASAP7_75t_${vt}]

    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block $master $inst_name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  return $swapped
}

# -----------------------------------------------------------------------------
# Chain stitching
# -----------------------------------------------------------------------------

# Flops are ordered along bands of the die, alternating direction, one clock
# domain after the other. The sequence is cut into equal chains. Where a chain
# passes from one domain to the next, a lockup latch on the launching clock
# holds the data for half a cycle.
proc scan_stitch_chains {chain_count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(5.4 * $dbu)}]

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} continue
    set port [scan_clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "cannot trace the clock of [$inst getName] to a port"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $port [list $row $key $inst]
  }

  # Both sorts are stable, so the band comes first and the serpentine key
  # orders the flops inside it.
  set sequence {}
  set domain_of {}
  foreach port [lsort [dict keys $domains]] {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $port]]] {
      set inst [lindex $entry 2]
      lappend sequence $inst
      dict set domain_of $inst $port
    }
    puts "scan: [llength [dict get $domains $port]] flops on $port"
  }
  set total [llength $sequence]
  if {$total < $chain_count} {
    error "$total scan flops for $chain_count chains"
  }

  set latch_master [scan_allowed_master DLLx1_ASAP7_75t_R]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set members [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length

    set scan_in  [scan_port $block scan_in $chain]
    set scan_out [scan_port $block scan_out $chain]

    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $previous_net
    }
    set previous ""
    set latches 0
    foreach inst $members {
      if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_${latches}"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $previous_net
        $latch setLocation {*}[$inst getLocation]
        $latch setPlacementStatus PLACED
        incr latches
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [scan_output_net $block $inst]
      set previous $inst
    }

    # The RTL ties scan_out low. The tie is taken off and the port joins the
    # last flop of the chain.
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tie_net getBTerms]] == 0} {
        set loads 0
        set drivers {}
        foreach iterm [$tie_net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
          } else {
            incr loads
          }
        }
        if {$loads == 0} {
          odb::dbNet_destroy $tie_net
          foreach driver $drivers {
            if {[string match TIE* [[$driver getMaster] getName]]} {
              odb::dbInst_destroy $driver
            }
          }
        }
      }
    }
    $scan_out connect $previous_net

    puts [format "scan: chain %d  %5d flops  %d lockup latches" $chain $length $latches]
  }
  global_connect
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# Splits {x y iterm} items in two along their longer side until every group
# holds at most size items.
proc scan_bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [scan_bisect [lrange $sorted $half end] $size]]
}

# scan_en reaches every flop and clock gate, and the placer's buffering leaves
# it as a long chain of buffers. It is rebuilt as a tree by location, since
# the SDC times it at speed with 40% of the period outside the block.
proc scan_enable_tree {leaf_fanout upper_fanout} {
  set block [ord::get_db_block]
  set root [[scan_port_scalar $block scan_en] getNet]

  set loads {}
  set buffers {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }

  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set items {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend items [list $x $y $iterm]
  }

  set leaf_master  [scan_allowed_master BUFx4f_ASAP7_75t_R]
  set upper_master [scan_allowed_master BUFx12f_ASAP7_75t_R]
  set level 0
  set size $leaf_fanout
  set master $leaf_master
  while {[llength $items] > $upper_fanout || $level == 0} {
    set drivers {}
    set index 0
    foreach group [scan_bisect $items $size] {
      # Instance and net take different names, since a Verilog netlist
      # can't declare a net and an instance of one name.
      set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_${index}"]
      set net [odb::dbNet_create $block "scan_en_${level}_${index}"]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach item $group {
        [lindex $item 2] connect $net
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend drivers [list $x $y [$buffer findITerm A]]
      incr index
    }
    puts "scan: scan_en level $level has $index buffers"
    set items $drivers
    set size $upper_fanout
    set master $upper_master
    incr level
  }
  foreach item $items {
    [lindex $item 2] connect $root
  }
  puts "scan: scan_en tree of [llength $loads] loads replaces [llength $buffers] buffers"
  global_connect
}

# -----------------------------------------------------------------------------
# Stage: flop swap after the power grid
# -----------------------------------------------------------------------------

if {[info exists ::env(SCAN_STEP)] && $::env(SCAN_STEP) eq "swap"} {
  set_thread_count $::env(THREADS)
  read_db $::env(PNR)/2_pdn.odb
  set dont_use [split [string trim [read [open $::env(DONT_USE)]]] "\n"]

  set swapped [scan_swap_flops]
  puts "scan: $swapped flops swapped to scan flops"

  set plain 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  if {$plain > 0} {
    error "$plain flops are left without scan"
  }

  write_db $::env(PNR)/3_scan.odb
}
