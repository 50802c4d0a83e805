# ==========================================================================
# floorplan.tcl : Dongola-ROI outline, quarters, stream buffers and pins
# ==========================================================================

# outline, derived in the floorplan document
set die_width     842.886
set die_height    209.250
set core_margin_x 1.296
set core_margin_y 1.350

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
    -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of a master, west to east by their number.
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc set_halo {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBox_create $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# ==========================================================================
# quarters
# ==========================================================================

# The quarters fill the core's north edge west to east in slice order. An
# 8 um channel separates quarters 0 and 1, and 2 and 3, and the centre
# column of 95 um lies between quarters 1 and 2. The two east quarters are
# mirrored in x (MY), so that the read ports of every quarter, at the east
# end of its south edge, face the centre column: unmirrored, the read data
# of quarters 2 and 3 crossed the whole of quarter 2's pin row on its way
# west, and the top's global routing overflowed there
# (runs/top_tree_and_route.rst). A quarter's pins lie 0.012 um past the
# M5 track pitch of 0.048 um from its west edge, and the quarter is a whole
# number of pitches wide, so an unmirrored origin lies on the pitch and a
# mirrored one half a pitch off it; either way the pins meet the top's
# tracks.
set quarter_width  182.304
set quarter_height 143.100
set channel        8.016
set centre_width   95.040
set quarter_orient {R0 R0 MY MY}

set quarters [instances_of roi_quarter]
if {[llength $quarters] != 4} {
    error "expected four quarters, found [llength $quarters]"
}

set quarter_y [expr {[microns [$core yMax]] - $quarter_height}]
set x [microns [$core xMin]]
set quarter_x {}
foreach name $quarters gap [list $channel $centre_width $channel 0] orient $quarter_orient {
    set origin [expr {$orient eq "MY" ? $x - 0.024 : $x}]
    place_macro -macro_name $name -location [list $origin $quarter_y] -orientation $orient -exact
    set_halo $name {*}$quarter_halo
    lappend quarter_x $origin
    set x [expr {$x + $quarter_width + $gap}]
}

# Rows that cross the span x0 to x1 (in database units) are cut there.
proc cut_rows_across {x0 x1 y0 y1} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set site    [$row getSite]
        set name    [$row getName]
        set orient  [$row getOrient]
        set spacing [$row getSpacing]
        set count   [$row getSiteCount]
        lassign [$row getOrigin] x y
        odb::dbRow_destroy $row
        set west [expr {($x0 - $x) / $spacing}]
        if {$west > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $spacing
        }
        set skip [expr {($x1 - $x + $spacing - 1) / $spacing}]
        if {$skip < $count} {
            odb::dbRow_create $block ${name}_east $site [expr {$x + $skip * $spacing}] $y $orient HORIZONTAL \
                [expr {$count - $skip}] $spacing
        }
    }
}

# The plain channels carry wires only, so they keep no rows, and a hard
# blockage keeps global placement out of them too.
foreach west {0 2} {
    set x0 [expr {round(([lindex $quarter_x $west] + $quarter_width) * $dbu)}]
    set x1 [expr {round([lindex $quarter_x [expr {$west + 1}]] * $dbu)}]
    set y0 [expr {round($quarter_y * $dbu)}]
    cut_rows_across $x0 $x1 $y0 [$core yMax]
    odb::dbBlockage_create $block $x0 $y0 $x1 [$core yMax]
}

# ==========================================================================
# stream buffers
# ==========================================================================

# Two facing pairs at the north end of the centre column, laid out like the
# quarter's banks: each flipped in y so that its clock pin is at its south
# end, the west one of a pair also flipped in x to face the pin channel.
set pin_channel 10.016
set centre_x0   [expr {[lindex $quarter_x 1] + $quarter_width}]
set centre_x1   [lindex $quarter_x 2]
set buffer_top  [microns [$core yMax]]
set buffer_y    [expr {floor(($buffer_top - 84.0 - 0.024) / 0.048) * 0.048 + 0.024}]
set pair_width  [expr {2 * 16.72 + $pin_channel}]
set pair_x      [list [expr {ceil(($centre_x0 + 2.0) / 0.048) * 0.048}] \
    [expr {floor(($centre_x1 - 2.0 - $pair_width) / 0.048) * 0.048}]]

set buffers [instances_of fakeram_256x128]
if {[llength $buffers] != 4} {
    error "expected four stream buffers, found [llength $buffers]"
}
foreach {west east} $buffers x $pair_x {
    place_macro -macro_name $west -location [list $x $buffer_y] -orientation R180 -exact
    place_macro -macro_name $east -location [list [expr {$x + 16.72 + $pin_channel}] $buffer_y] -orientation MX -exact
    set_halo $west {*}$buffer_halo
    set_halo $east {*}$buffer_halo
}

# ==========================================================================
# pins
# ==========================================================================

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

# South-edge pins on M5 tracks, west to east from x.
proc place_south {names x pitch} {
    foreach name $names {
        set track [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
        place_pin -pin_name $name -layer M5 -location [list $track 0.096] -pin_size {0.024 0.192}
        set x [expr {$x + $pitch}]
    }
    return $x
}

# West-edge pins on M4 tracks, south to north from y.
proc place_west {names y pitch} {
    foreach name $names {
        set track [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
        place_pin -pin_name $name -layer M4 -location [list 0.096 $track] -pin_size {0.192 0.024}
        set y [expr {$y + $pitch}]
    }
    return $y
}

# Pixel slice s lies under quarter s, bit 0 at the west end. Under an
# unmirrored quarter each bit stands straight under the quarter's own pin;
# under a mirrored one the same places are taken in bit order, so the band
# turns the slice round.
set pixel_bits [bus_bits pix_data]
foreach name $quarters slice {0 1 2 3} {
    set inst [$block findInst $name]
    set places {}
    for {set bit 0} {$bit < 128} {incr bit} {
        set iterm [$inst findITerm "pix_data\[$bit\]"]
        if {$iterm eq "NULL"} {
            error "quarter $name has no pin pix_data\[$bit\]"
        }
        set box [$iterm getBBox]
        lappend places [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    foreach x [lsort -real $places] bit [lrange $pixel_bits [expr {128 * $slice}] [expr {128 * $slice + 127}]] {
        place_south [list $bit] $x 0
    }
}

# The output streams lie under the centre column, streams 0 and 1 west of
# the clock and the row framing, streams 2 and 3 east of them. Each stream
# is its data bits in order, then valid, last and ready.
set data_bits  [bus_bits out_data]
set valid_bits [bus_bits out_valid]
set last_bits  [bus_bits out_last]
set ready_bits [bus_bits out_ready]
set stream_pins {}
foreach stream {0 1 2 3} {
    lappend stream_pins [concat [lrange $data_bits [expr {128 * $stream}] [expr {128 * $stream + 127}]] \
        [lindex $valid_bits $stream] [lindex $last_bits $stream] [lindex $ready_bits $stream]]
}

set stream_pitch 0.144
set centre       [expr {$die_width / 2.0}]
set framing      [concat [bus_bits pix_frame_start] [bus_bits pix_row_start] [bus_bits pix_row_end]]
set west_width   [expr {(2 * 131 + 0.5) * $stream_pitch + 3 * 0.336 + 2.0}]
set x [expr {$centre - $west_width}]
set x [place_south [concat [lindex $stream_pins 0] [lindex $stream_pins 1]] $x $stream_pitch]
set x [place_south $framing [expr {$x + 1.0}] 0.336]
place_south [bus_bits clk] $centre 0.336
place_south [concat [lindex $stream_pins 2] [lindex $stream_pins 3]] [expr {$centre + 2.0}] $stream_pitch

# Reset, row hold, test and APB pins on the west edge within the band,
# south to north, bit 0 first.
set west_pins [concat [bus_bits rst_n] [bus_bits row_hold] \
    [bus_bits scan_en] [bus_bits test_mode] [bus_bits scan_in] [bus_bits scan_out] \
    [bus_bits pclk] [bus_bits presetn] [bus_bits apb_psel] [bus_bits apb_penable] [bus_bits apb_pwrite] \
    [bus_bits apb_paddr] [bus_bits apb_pwdata] [bus_bits apb_prdata] [bus_bits apb_pready] [bus_bits apb_pslverr]]
set y [place_west $west_pins 3.0 0.336]
if {$y > $quarter_y - 1.0} {
    error "west-edge pins reach the quarters at y = $y"
}
