# ==========================================================================
# synth.tcl : Yosys synthesis to the ASAP7 multi-Vt library
# ==========================================================================

yosys -import

set design     $::env(DESIGN)
set build      $::env(BUILD)
set lib_dir    $::env(LIB_DIR)
set period_ps  $::env(PERIOD_PS)

# libraries, slow corner
set logic_libs {}
foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend logic_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
    }
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_$::env(FLOP_VT)_SS_*.lib]

# The platform's own exclusions, and DFFHQx4, which has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# cells that the RTL instantiates, of any flavour
foreach lib [concat $logic_libs [glob $lib_dir/asap7sc7p5t_SEQ_*_SS_*.lib]] {
    read_liberty -lib -ignore_miss_dir $lib
}
foreach macro $::env(MACRO_LIBS) {
    read_liberty -lib -ignore_miss_dir $macro
}

# elaboration
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
if {$::env(KEEP_REGISTERS)} {
    lappend slang_args --no-implicit-memories
}
foreach module $::env(BLACKBOX) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $design

# Units keep their own module, so that their cells keep their names and
# ABC works on one unit at a time. Wrappers dissolve into their parent.
setattr -mod -set keep_hierarchy 1 *
foreach module $::env(FLATTEN) {
    setattr -mod -unset keep_hierarchy ${module}*
}
foreach module $::env(BLACKBOX) {
    setattr -mod -unset keep_hierarchy ${module}*
}

# generic synthesis
# A level may keep every register of its RTL: arrays of registers stay
# registers, equal flops are not merged and state machines keep their
# encoding, so that the final netlist can be proved against the RTL. At
# the top, merging had also left one flop of the four partitions' haul
# copies to drive all four long wires.
if {$::env(KEEP_REGISTERS)} {
    setattr -set keep 1 t:$*dff*
    synth -top $design -flatten -noabc -nofsm
} else {
    synth -top $design -flatten -noabc
}
opt -fast -purge

# Registers keep their RTL names through mapping.
splitnets
yosys rename -wire t:*DFF*

# mapping
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -undriven -purge

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$::env(FLOP_VT_TAG)"
puts $file "set_load 3.898"
close $file

set abc_args [list -D $period_ps -constr $constraints {*}$dont_use_args]
foreach lib $logic_libs {
    lappend abc_args -liberty $lib
}
abc {*}$abc_args

# clean-up
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$::env(FLOP_VT_TAG) H -locell TIELOx1_ASAP7_75t_$::env(FLOP_VT_TAG) L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$::env(FLOP_VT_TAG) A Y
check -assert -mapped

# reports and netlist
set stat_args {}
foreach lib [concat $logic_libs $flop_lib] {
    lappend stat_args -liberty $lib
}
tee -o $build/synth.stat stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
