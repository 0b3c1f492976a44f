# ==========================================================================
# clock_root.tcl  Clock mux and root gates at the spine
# ==========================================================================

# Placed after the rows are cut around the macros, since the stock macro
# placer refuses fixed cells in the core.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [zsp_um [$core xMin]]
set core_y0 [zsp_um [$core yMin]]
set spine_y [expr {([zsp_um [$core yMax]] - $core_y0) / 2}]
set row $::zsp_row_height

# The clock mux and the root gates stand together where the channel between
# columns 2 and 3 meets the spine. clk_in enters at the foot of the same
# channel, so its trunk runs straight up to them.
set frame0_box  [[zsp_find_macro frame0] getBBox]
set fftbuf0_box [[zsp_find_macro fftbuf0] getBBox]
set channel_x [expr {([zsp_um [$frame0_box xMax]] + [zsp_um [$fftbuf0_box xMin]]) / 2}]
set root_y    [expr {$core_y0 + floor($spine_y / $row) * $row}]

proc zsp_root_cells {block patterns} {
    set cells {}
    foreach pattern $patterns {
        set found {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] == 0} {
            error "clock root: no cell matches $pattern"
        }
        lappend cells {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
    }
    return $cells
}

proc zsp_place_row {block cells center_x y} {
    set width 0.0
    foreach inst $cells {
        set width [expr {$width + [zsp_um [[$inst getMaster] getWidth]]}]
    }
    set core_x0 [zsp_um [[$block getCoreArea] xMin]]
    set x [expr {$core_x0 + floor(($center_x - $width / 2 - $core_x0) / $::zsp_site_width) * $::zsp_site_width}]
    set orient ""
    foreach row [$block getRows] {
        if {abs([zsp_um [lindex [$row getOrigin] 1]] - $y) < 0.001} {
            set orient [$row getOrient]
        }
    }
    if {$orient eq ""} {
        error "clock root: no row at y $y"
    }
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation [zsp_dbu $x] [zsp_dbu $y]
        $inst setPlacementStatus FIRM
        puts [format "floorplan: clock root %-40s x %8.2f y %8.2f" [$inst getName] $x $y]
        set x [expr {$x + [zsp_um [[$inst getMaster] getWidth]]}]
    }
}

# Mux and root gates
set gates [zsp_root_cells $block {*clock_mux.cell *cg_in.cell *cg_div2.cell *cg_div4.cell *cg_free_root.cell}]
zsp_place_row $block $gates $channel_x $root_y

# Divider and the flops that drive the root gates' enables, one row above
set divider [zsp_root_cells $block {*cg_free_unit.cell u_clkgen.phase* u_clkgen.datapath_active*}]
zsp_place_row $block $divider $channel_x [expr {$root_y + $row}]

# --------------------------------------------------------------------------
# Root buffers
# --------------------------------------------------------------------------

# The gate cell comes in one weak strength only, so each root gate drives
# its trunk through a strong buffer, one row below the gates. Leaf gates
# drive their flops directly. The mux drives the four root gates beside it
# on its own, since a buffer between them took 0.14 ns in run clk-1, which
# the lighter load does not give back. The buffers are marked do-not-touch
# so that the placer's buffer removal keeps them.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

set root_buffers {}
foreach driver [zsp_root_cells $block {*cg_in.cell *cg_div2.cell *cg_div4.cell}] {
    set output [$driver findITerm GCLK]
    set trunk [$output getNet]
    set local [odb::dbNet_create $block "[$driver getName]_local"]
    $output disconnect
    $output connect $local
    set buffer [odb::dbInst_create $block $buffer_master "[$driver getName]_drive"]
    [$buffer findITerm A] connect $local
    [$buffer findITerm X] connect $trunk
    $buffer setDoNotTouch 1
    lappend root_buffers $buffer
}
zsp_place_row $block $root_buffers $channel_x [expr {$root_y - $row}]

# --------------------------------------------------------------------------
# Leaf gates of ungated flops
# --------------------------------------------------------------------------

# Flops without a load enable of their own, and enable groups too small for
# synthesis to gate, hang on a root gate's trunk. Each trunk gets one
# always-enabled gate for them, so that every sink sits exactly one leaf
# gate below its root gate. The tree step clones these gates by cluster.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set tie_master  [[ord::get_db] findMaster sg13g2_tiehi]
set scan_en     [$block findNet scan_en]
set leaf_count  0
foreach root [zsp_root_cells $block {*cg_in.cell *cg_div2.cell *cg_div4.cell}] {
    set trunk [[[$block findInst "[$root getName]_drive"] findITerm X] getNet]
    set sinks {}
    foreach iterm [$trunk getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    set name [string map {.cell ""} [$root getName]]_leaf
    set gate [odb::dbInst_create $block $gate_master $name]
    set tie  [odb::dbInst_create $block $tie_master "${name}_tie"]
    set high [odb::dbNet_create $block "${name}_enable"]
    set leaf [odb::dbNet_create $block "${name}_clock"]
    [$tie findITerm L_HI] connect $high
    [$gate findITerm GATE] connect $high
    [$gate findITerm SCE] connect $scan_en
    [$gate findITerm CLK] connect $trunk
    [$gate findITerm GCLK] connect $leaf
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    puts [format "floorplan: %-28s %5d ungated sinks" $name [llength $sinks]]
    incr leaf_count
}
puts "floorplan: [llength $root_buffers] root buffers, $leaf_count leaf gates for ungated sinks"
