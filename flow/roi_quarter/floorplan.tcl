# ==========================================================================
# floorplan.tcl : roi_quarter outline, bank row and south-edge pins
# ==========================================================================

# outline, derived in the floorplan document
set die_width    182.304
set die_height   143.100
set core_margin  1.296

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ==========================================================================
# bank row
# ==========================================================================

# Eight banks stand upright along the north edge of the core, in four pairs
# that face a pin channel. Every bank is flipped in y, so its clock pin is
# at its south end, next to the logic. The west bank of a pair is also
# flipped in x, so that its pins face east into the channel.
set channel      10.016
set pair_gap     1.952
lassign $bank_halo bank_halo_x bank_halo_y

# M4 pin centres sit 0.060 um from the macro's edge. With the bank flipped
# in y they land on the M4 tracks (offset 0.012, pitch 0.048) only when the
# origin is 0.024 um off the track pitch.
set bank_top   [expr {[$core yMax] / double($dbu)}]
set bank_y     [expr {floor(($bank_top - 84.0 - 0.024) / 0.048) * 0.048 + 0.024}]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
    error "expected eight banks, found [llength $banks]"
}

set x [expr {[$core xMin] / double($dbu)}]
foreach {west east} $banks {
    place_macro -macro_name $west -location [list $x $bank_y] -orientation R180 -exact
    set x [expr {$x + 16.72 + $channel}]
    place_macro -macro_name $east -location [list $x $bank_y] -orientation MX -exact
    set x [expr {$x + 16.72 + $pair_gap}]
}

foreach name $banks {
    set inst [$block findInst $name]
    odb::dbBox_create $inst \
        [expr {round($bank_halo_x * $dbu)}] [expr {round($bank_halo_y * $dbu)}] \
        [expr {round($bank_halo_x * $dbu)}] [expr {round($bank_halo_y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# ==========================================================================
# pins
# ==========================================================================

# Bits of a bus in order, found by query.
proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend bits [list 0 $port]
        } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
            lappend bits [list $index $port]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Pins of one interface, west to east from x, on M5 tracks.
proc place_group {names x pitch} {
    foreach name $names {
        set track [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
        place_pin -pin_name $name -layer M5 -location [list $track 0.096] -pin_size {0.024 0.192} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}

# Every port is on the south edge. The pixel slice lies under the writer at
# the west, then the window lists, the clock and test pins, and the read
# requests and read data under the extractors at the east.
set pitch 0.336

set pixel_pins [concat [bus_bits pix_data] [bus_bits pix_row_start] [bus_bits pix_bank] [bus_bits pix_frame_start]]
set window_pins [concat [bus_bits win_op] [bus_bits win_target] [bus_bits win_first] [bus_bits win_last]]
set test_pins [concat [bus_bits rst_n] [bus_bits scan_en] [bus_bits test_mode] [bus_bits scan_in] [bus_bits scan_out] \
    [bus_bits clk]]
set request_pins [concat [bus_bits req_read] [bus_bits req_bank] [bus_bits req_beat] [bus_bits req_emit] \
    [bus_bits req_phase] [bus_bits req_mask] [bus_bits req_tag]]
set read_pins [concat [bus_bits rd_valid] [bus_bits rd_data] [bus_bits rd_mask] [bus_bits rd_tag]]

set x 4.0
foreach group [list $pixel_pins $window_pins $test_pins $request_pins $read_pins] {
    set x [expr {[place_group $group $x $pitch] + 1.0}]
}
if {$x > $die_width - 2.0} {
    error "south-edge pins overrun the edge at x = $x"
}
