# ==========================================================================
# connect.tcl  Supply pins of the cells that repair added
# ==========================================================================

# The gate drive buffers and the leaf buffers are do-not-touch only to
# survive the buffer removal at the start of global placement. The supply
# connection skips do-not-touch cells, so they are released first.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [regexp {_drive$|_leaf[0-9]+$} [$inst getName]]} {
        $inst setDoNotTouch 0
        incr released
    }
}
puts "connect: $released gate drive and leaf buffers released"

# Buffers and resized cells from placement come without supply connections,
# and the checks of the placed database need every supply pin on the grid.
global_connect

# Any supply pin still open stops the flow here.
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open] > 0} {
    error "connect: [llength $open] supply pins on no net, such as [lrange $open 0 4]"
}
