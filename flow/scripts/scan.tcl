# ==========================================================================
# scan.tcl  Scan flop swap ahead of the power grid
# ==========================================================================

# Every flop becomes its scan twin here, before the power grid is built,
# since scan_replace fails on IHP once the grid exists.
scan_replace

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------

set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan: net scan_en not found"
}

# The chains are stitched by placement later. Until then each scan input
# takes the flop's own output, so that the flop holds its value in shift
# mode and no input is left open.
set swapped 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] ne "NULL"} {
        continue
    }
    $enable connect $scan_en
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr swapped
}
puts "scan: $swapped scan flops on scan_en"

# --------------------------------------------------------------------------
# Inferred clock gates
# --------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low. Each is
# moved to scan_en, so that every gate is open while the chains shift.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq $scan_en} {
        continue
    }
    $enable disconnect
    $enable connect $scan_en
    incr gates
}
puts "scan: $gates inferred clock gates on scan_en"
