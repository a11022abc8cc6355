# =============================================================================
# skew_delay.tcl
# Copy of a clock tree with a delayed clock root
# =============================================================================

read_db $::env(SKEW_DB)

set block [ord::get_db_block]
set clock $::env(DELAY_CLOCK)
set count $::env(DELAY_BUFFERS)
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set port [$block findBTerm $clock]
set root [$port getNet]
set location [lindex [[lindex [$port getBPins] 0] getBBox] 0]
set x [$location xMin]
set y [$location yMin]

# Every load of the port net moves behind a chain of buffers at the pin.
set loads [$root getITerms]
set tail [odb::dbNet_create $block ${clock}_delayed_0]
if {$tail eq "NULL"} {
  error "$::env(SKEW_DB) already has a delayed $clock"
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $tail
}

set driver_net $root
for {set index 0} {$index < $count} {incr index} {
  set buffer [odb::dbInst_create $block $master ${clock}_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  if {$index == $count - 1} {
    [$buffer findITerm Y] connect $tail
  } else {
    set driver_net [odb::dbNet_create $block ${clock}_delayed_[expr {$index + 1}]]
    [$buffer findITerm Y] connect $driver_net
  }
}
$tail setSigType CLOCK

puts "skew_delay: $count buffers ahead of [llength $loads] loads of $clock"
write_db $::env(DELAY_DB)
