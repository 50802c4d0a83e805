# ==========================================================================
# simulate.tcl : compile and run one Icarus testbench
# ==========================================================================

if {[llength $argv] < 5} {
    puts "usage: simulate.tcl NAME TOP OUTPUT TIMEOUT SOURCE..."
    exit 2
}
lassign $argv name top output timeout
set sources [lrange $argv 4 end]

proc give_up {name message} {
    puts "FAIL $name: $message"
    exit 1
}

# tools and inputs, options passed through
foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} {
        give_up $name "$tool not found"
    }
}
foreach source $sources {
    if {![string match -* $source] && ![file exists $source]} {
        give_up $name "missing $source"
    }
}
file mkdir $output
set image     $output/$name.vvp
set build_log $output/$name.build.log
set run_log   $output/$name.run.log
file delete -force $image

# compile
if {[catch {exec iverilog -g2012 -gsupported-assertions -s $top -o $image {*}$sources >& $build_log}]} {
    puts [exec tail -n 30 $build_log]
    give_up $name "compile failed, see $build_log"
}

# run
set status [catch {exec timeout $timeout vvp -n $image >& $run_log} result options]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
}
puts [exec tail -n 30 $run_log]
if {$code == 124} {
    give_up $name "timed out after $timeout s"
}
if {$status} {
    give_up $name "vvp stopped with status $code"
}

# The testbench's own verdict is its line "PASS TOP".
set file [open $run_log]
set text [read $file]
close $file
if {![regexp -line "^PASS $top\$" $text]} {
    give_up $name "no PASS line in $run_log"
}
puts "PASS $name"
