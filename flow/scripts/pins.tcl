# ==========================================================================
# pins.tcl  Pins of the zoom spectrometer at their released places
# ==========================================================================

# The pins were first placed by edge regions for each port prefix (samples
# west beside the selector, spectra east at the spine, registers north
# above the combs and FIR, clocks, reset and scan south at the channel
# between columns 2 and 3; doc/floorplan.rst section 6). The chip is built
# around those places, so every later layout puts each signal pin exactly
# where release 1.4's LEF has it. The pin placer then has nothing left to
# place.
source [file join [file dirname [info script]] pin_positions.tcl]
