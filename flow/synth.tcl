# =============================================================================
# synth.tcl
# Yosys synthesis of kgrid for ASAP7 at SS
# =============================================================================

yosys -import

set synth_dir $::env(SYNTH_DIR)
set period    $::env(CORE_PERIOD_PS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Flops take one Vt flavour and logic one or more. SLVT flops, latches and
# clock gates are in the dont-use list already.
set flop_libs  {}
set logic_libs {}
foreach lib $::env(SS_LIBS) {
    if {[string match "*_SEQ_$::env(SYNTH_FLOP_VT)_*" [file tail $lib]]} { lappend flop_libs $lib }
    foreach vt $::env(SYNTH_LOGIC_VT) {
        if {[string match "*_${vt}_*" [file tail $lib]] && ![string match "*_SEQ_*" [file tail $lib]]} {
            lappend logic_libs $lib
        }
    }
}

if {[llength $flop_libs] != 1 || [llength $logic_libs] == 0} {
    error "no Liberty for flops in $::env(SYNTH_FLOP_VT) or logic in $::env(SYNTH_LOGIC_VT)"
}

set dont_use {}
set handle [open $::env(DONT_USE_FILE)]
foreach cell [split [read $handle] "\n"] {
    if {$cell ne ""} { lappend dont_use $cell }
}
close $handle
if {[llength $dont_use] == 0} {
    error "empty dont-use list $::env(DONT_USE_FILE)"
}

# DFFHQx4 has no scan twin, so the scan swap could not replace it.
lappend dont_use DFFHQx4_ASAP7_75t_*

set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -lib $lib
}

# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------

read_slang {*}$::env(RTL_FILES) --top kgrid --keep-hierarchy
hierarchy -check -top kgrid

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

set extra_map {}
if {$::env(SYNTH_ADDER) ne ""} {
    set extra_map [list -extra-map +/choices/$::env(SYNTH_ADDER).v]
}
synth -top kgrid -noabc {*}$::env(SYNTH_ARGS) {*}$extra_map

# Name every register bit after the signal it holds, before the flops are
# mapped, so that equivalence checking pairs registers by name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

opt_clean -purge

# -----------------------------------------------------------------------------
# Technology mapping
# -----------------------------------------------------------------------------

dfflibmap -liberty [lindex $flop_libs 0] {*}$dont_use_args
opt_clean

set constr $synth_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $::env(SYNTH_DRIVER)"
puts $handle "set_load $::env(SYNTH_LOAD_FF)"
close $handle

set liberty_args {}
foreach lib $logic_libs { lappend liberty_args -liberty $lib }
abc -D $period -constr $constr {*}$liberty_args {*}$dont_use_args
opt_clean

set stat_libs {}
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] { lappend stat_libs -liberty $lib }
tee -q -o $synth_dir/cells_by_module.rpt stat -top kgrid {*}$stat_libs

# -----------------------------------------------------------------------------
# Flat netlist
# -----------------------------------------------------------------------------

flatten
setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)
opt_clean -purge
check -assert -noinit

# Ten macros and one gate per lane and loader at the default LANES = 3
select -assert-count 8 t:fakeram_256x64
select -assert-count 2 t:fakeram7_64x28
select -assert-count 4 t:ICGx1_ASAP7_75t_R

tee -q -o $synth_dir/cells.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $synth_dir/kgrid.v
