# ==========================================================================
# pdn.tcl : roi_quarter grid, M1 to M6 with supply pins on M6
# ==========================================================================

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's
# supply pins, which the top reaches from its M7 straps. M5 straps every
# 2.7 um keep the rails' share of the static drop within the partition's
# 0.5%; at 5.4 um the drop was 0.59%.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The banks' supply pins are M4 bars across their width, under the M5 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -halo [concat $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers {M4 M5}
