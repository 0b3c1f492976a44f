# ==========================================================================
# outline.tcl  Die and core from the measured cell area
# ==========================================================================

source [file join [file dirname [info script]] plan.tcl]

# --------------------------------------------------------------------------
# Core width from the macro columns
# --------------------------------------------------------------------------

set macro_area 0.0
set core_width [expr {2 * $::zsp_edge_halo + ([llength $::zsp_columns] - 1) * $::zsp_column_gap}]
foreach column $::zsp_columns {
    set widest 0.0
    foreach entry $column {
        set master [[zsp_find_macro [lindex $entry 0]] getMaster]
        set width  [zsp_um [$master getWidth]]
        set height [zsp_um [$master getHeight]]
        set widest [expr {max($widest, $width)}]
        set macro_area [expr {$macro_area + $width * $height}]
    }
    set core_width [expr {$core_width + $widest}]
}
set core_width [expr {ceil($core_width / $::zsp_site_width - 1e-6) * $::zsp_site_width}]

# --------------------------------------------------------------------------
# Core height from the cell area
# --------------------------------------------------------------------------

# ABC's buffers are removed later in this stage, so they are not counted.
set cell_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [zsp_um [$master getWidth]] * [zsp_um [$master getHeight]]}]
    incr cell_count
}

set utilization $::env(ZSP_UTILIZATION)
set core_height [expr {($macro_area + $cell_area) / ($utilization * $core_width)}]
set core_height [expr {ceil($core_height / $::zsp_row_height - 1e-6) * $::zsp_row_height}]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set die_width  [expr {$core_width  + 2 * $::zsp_margin_x}]
set die_height [expr {$core_height + 2 * $::zsp_margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $::zsp_margin_x $::zsp_margin_y \
    [expr {$::zsp_margin_x + $core_width}] [expr {$::zsp_margin_y + $core_height}]]

puts [format "outline: %d cells of %.0f um2 without buffers, macros %.0f um2" \
    $cell_count $cell_area $macro_area]
puts [format "outline: core %.2f x %.2f um at %.0f%%, aspect ratio %.3f" \
    $core_width $core_height [expr {100 * $utilization}] \
    [expr {max($die_width, $die_height) / min($die_width, $die_height)}]]
puts "outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
