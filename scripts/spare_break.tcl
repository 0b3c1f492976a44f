# ==========================================================================
# spare_break.tcl  Database copy with one fault for each spare rule
# ==========================================================================

read_db $::env(ZSP_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set expect {}

# Pins and nets of do-not-touch cells can only be changed with the flag
# cleared, so it is cleared around each change and put back.
proc zsp_change {inst net command} {
    set inst_flag [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$net ne "NULL"} {
        set net_flag [$net isDoNotTouch]
        $net setDoNotTouch 0
    }
    uplevel 1 $command
    $inst setDoNotTouch $inst_flag
    if {$net ne "NULL"} {
        $net setDoNotTouch $net_flag
    }
}

proc zsp_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc zsp_spare {tag kind} {
    set inst [[ord::get_db_block] findInst ${tag}_$kind]
    if {$inst eq "NULL"} {
        error "spare break: ${tag}_$kind not found"
    }
    return $inst
}

# --------------------------------------------------------------------------
# Clusters
# --------------------------------------------------------------------------

set clusters [dict create]
set logic {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_r[0-9]{2}_c[0-9]{2})_} $name -> tag]} {
        dict lappend clusters $tag $inst
    } elseif {[[$inst getMaster] getType] eq "CORE"
              && ![regexp {^sg13g2_(fill|decap|tie|antenna)} [[$inst getMaster] getName]]} {
        lappend logic [zsp_centre $inst]
    }
}
set tags [lsort [dict keys $clusters]]
if {[llength $tags] < 10} {
    error "spare break: [llength $tags] clusters, at least 10 are needed"
}

# The cluster with the most logic cells within 50 um of its centre is
# removed, since those cells are then about a lattice pitch from any other.
set removed ""
set most -1
foreach tag $tags {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [dict get $clusters $tag] {
        lassign [zsp_centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength [dict get $clusters $tag]]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set near 0
    foreach place $logic {
        lassign $place x y
        if {abs($x - $centre_x) + abs($y - $centre_y) < 50.0} {
            incr near
        }
    }
    if {$near > $most} {
        set removed $tag
        set most $near
    }
}
set tags [lsearch -all -inline -exact -not $tags $removed]
lassign $tags input_tag output_tag scan_tag mix_tag clock_tag tie_tag touch_tag place_tag name_tag

# --------------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------------

# Each fault goes into a cluster of its own, so that none hides another.

# Input left open
set iterm [[zsp_spare $input_tag nand2_0] findITerm A]
zsp_change [$iterm getInst] [$iterm getNet] {$iterm disconnect}
lappend expect "    ${input_tag}_nand2_0/A open"

# Output on a logic net, the output of the first plain nand2
set logic_net ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_nand2_1" && [[$inst findITerm Y] getNet] ne "NULL"} {
        set logic_net [[$inst findITerm Y] getNet]
        break
    }
}
if {$logic_net eq ""} {
    error "spare break: no sg13g2_nand2_1 with a connected output"
}
set iterm [[zsp_spare $output_tag inv_0] findITerm Y]
zsp_change [$iterm getInst] $logic_net {$iterm connect $logic_net}
lappend expect "    ${output_tag}_inv_0/Y on [$logic_net getName] with"

# Output on the scan data net of the first flop that is not a spare
set scan_net ""
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCD]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
        set scan_net [$pin getNet]
        break
    }
}
if {$scan_net eq ""} {
    error "spare break: no flop with a connected scan input"
}
set iterm [[zsp_spare $scan_tag buf_0] findITerm X]
zsp_change [$iterm getInst] $scan_net {$iterm connect $scan_net}
lappend expect "    ${scan_tag}_buf_0/X on scan net [$scan_net getName]"

# Cell taken out of a cluster
set inst [zsp_spare $mix_tag xor2_0]
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        zsp_change $inst [$iterm getNet] {$iterm disconnect}
    }
}
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
lappend expect "    $mix_tag lacks xor2_0"

# Register clock on the clock net of the first flop that is not a spare
set clock_net ""
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
        set clock_net [$pin getNet]
        break
    }
}
if {$clock_net eq ""} {
    error "spare break: no flop with a connected clock"
}
set iterm [[zsp_spare $clock_tag sdfrbp_0] findITerm CLK]
if {[$iterm getNet] ne "NULL"} {
    zsp_change [$iterm getInst] [$iterm getNet] {$iterm disconnect}
}
zsp_change [$iterm getInst] $clock_net {$iterm connect $clock_net}
lappend expect "    ${clock_tag}_sdfrbp_0/CLK on clock net [$clock_net getName]"

# One more input on the fullest tie of a cluster
set fullest ""
set loads -1
foreach inst [dict get $clusters $tie_tag] {
    if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
        continue
    }
    set net [[$inst findITerm L_LO] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] - 1 > $loads} {
        set fullest $inst
        set full_net $net
        set loads [expr {[llength [$net getITerms]] - 1}]
    }
}
if {$fullest eq ""} {
    error "spare break: no connected tielo in $tie_tag"
}
set moved ""
foreach inst [dict get $clusters $tie_tag] {
    foreach iterm [$inst getITerms] {
        if {$moved eq "" && [$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}
                && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $full_net} {
            set moved $iterm
        }
    }
}
if {$moved eq ""} {
    error "spare break: no input of $tie_tag on another tie"
}
zsp_change [$moved getInst] [$moved getNet] {$moved disconnect}
zsp_change [$moved getInst] $full_net {$moved connect $full_net}
if {$loads + 1 <= 8} {
    error "spare break: [$fullest getName] drives $loads inputs, too few to pass 8 with one more"
}
lappend expect "    [$fullest getName]/L_LO drives [expr {$loads + 1}] inputs, above 8"

# Do-not-touch cleared
[zsp_spare $touch_tag mux2_0] setDoNotTouch 0
lappend expect "    ${touch_tag}_mux2_0 is not do-not-touch"

# Spare unplaced
[zsp_spare $place_tag nand3_0] setPlacementStatus NONE
lappend expect "    ${place_tag}_nand3_0"

# Name outside the pattern
set inst [zsp_spare $name_tag o21ai_0]
zsp_change $inst NULL {$inst rename ${name_tag}_o21ai2_0}
lappend expect "    ${name_tag}_o21ai2_0"

# Whole cluster removed
foreach inst [dict get $clusters $removed] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            zsp_change $inst $net {$iterm disconnect}
            if {[llength [$net getITerms]] == 0} {
                $net setDoNotTouch 0
                odb::dbNet_destroy $net
            }
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
lappend expect "FAIL spare distance: "

# Register cap one below the count left
set registers 0
foreach inst [$block getInsts] {
    incr registers [string match spare_*_sdfrbp_* [$inst getName]]
}
set limit [expr {$registers - 1}]
lappend expect "FAIL spare registers: $registers spare registers, above $limit"

# Copy, expected lines of the check and the lowered cap
write_db $::env(ZSP_OUTPUT)
set handle [open $::env(ZSP_EXPECT) w]
puts $handle [join $expect \n]
close $handle
set handle [open $::env(ZSP_LIMIT) w]
puts $handle $limit
close $handle
puts "spare break: [llength $expect] faults in $::env(ZSP_OUTPUT), cluster $removed removed ($most logic cells within 50 um)"
