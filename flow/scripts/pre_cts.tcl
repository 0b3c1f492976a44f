# ==========================================================================
# pre_cts.tcl  Clock gates beside their drive buffers
# ==========================================================================

# The placer puts each gate's drive buffer at the centre of the gate's
# registers, but leaves the gate anywhere between it and the root. Each
# gate is moved beside its buffer, so that the parent tree reaches it with
# strong buffers and the weak gate output stays short.
set block [ord::get_db_block]
set moved 0
foreach buffer [$block getInsts] {
    if {![string match *_drive [$buffer getName]] || [$buffer getPlacementStatus] eq "FIRM"} {
        continue
    }
    set gate ""
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
        error "pre_cts: [$buffer getName] is not driven by a clock gate"
    }
    if {[$gate getPlacementStatus] eq "FIRM"} {
        continue
    }
    lassign [$buffer getLocation] x y
    $gate setLocation $x $y
    incr moved
}
detailed_placement
puts "pre_cts: $moved clock gates moved beside their drive buffers"
