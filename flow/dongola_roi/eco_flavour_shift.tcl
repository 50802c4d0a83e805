# ==========================================================================
# eco_flavour_shift.tcl : Dongola-ROI flavour swaps for shift-mode hold
# ==========================================================================

# The flavour swaps of eco_flavour.tcl on the shift constraints, ahead of
# the functional run, whose setup swaps then see every cell that this one
# slowed.
set ::env(SDC) [regsub {_func\.sdc$} $::env(SDC) _shift.sdc]
set flavour_mode shift
source flow/dongola_roi/eco_flavour.tcl
