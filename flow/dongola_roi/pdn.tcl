# ==========================================================================
# pdn.tcl : Dongola-ROI grid, M1 to M9 fed from a bump array
# ==========================================================================

# Standard-cell rails and straps in the band and the centre column, as in
# the quarter. M7 straps run over the band and the centre column, and the
# quarters get their own below. M8 and M9 carry power alone and take it
# from the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays above M6 break the cut spacing of V6 to V8,
# so each connection gives its cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# quarters: M7 straps laid from each quarter's own edge
# Sign-off draws a hardened block's current from each M6 pin at the centre
# of the pins' span, and an M6 pin has 1.3 ohm per um. The quarters' straps
# therefore start from each quarter's edge and put a VSS and a VDD strap
# either side of that centre, the same in all four, mirrored or not
# (runs/top_ir_drop.rst).
set quarter_pins   [[[[ord::get_db] findMaster roi_quarter] findMTerm VSS] getBBox]
set quarter_centre [expr {([$quarter_pins xMin] + [$quarter_pins xMax]) / 2000.0}]
set quarter_offset [format %.3f [expr {fmod($quarter_centre - 0.544, 10.8)}]]
define_pdn_grid -name quarters -voltage_domains CORE -macro -cells roi_quarter -halo [concat $quarter_halo $quarter_halo]
add_pdn_stripe  -grid quarters -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $quarter_offset -starts_with GROUND
add_pdn_connect -grid quarters -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid quarters -layers {M7 M8} -cut_pitch {0.08 0.08}

# stream buffers: their M4 supply bars under the M5 straps
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeram_256x128 -halo [concat $buffer_halo $buffer_halo]
add_pdn_connect -grid buffers -layers {M4 M5}
