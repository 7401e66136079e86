# ----------------------------------------------------------------------------
# spare_cells.tcl : spare cell groups on a lattice over the free rows
# ----------------------------------------------------------------------------

set spare_width  $::env(SPARE_GROUP_WIDTH)
set spare_rows   $::env(SPARE_GROUP_ROWS)
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master   [[ord::get_db] findMaster sg13g2_tielo]
set tie_width    [$tie_master getWidth]

# Group layout
# The cells fill rows of the group's width in the order of the setting, and
# the tie cells take the space left at the row ends.
set layout {}
set level  0
set cursor 0
set limit  [expr {round($spare_width * $dbu)}]
foreach name $::env(SPARE_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$cursor + [$master getWidth] > $limit} {
        incr level
        set cursor 0
    }
    lappend layout [list $master $level $cursor]
    incr cursor [$master getWidth]
}
set inputs 0
foreach entry $layout {
    foreach term [[lindex $entry 0] getMTerms] {
        if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} {
            incr inputs
        }
    }
}
set tie_count [expr {($inputs + $::env(TIE_FANOUT) - 1) / $::env(TIE_FANOUT)}]
set ends {}
for {set row 0} {$row < $spare_rows} {incr row} {
    set used 0
    foreach entry $layout {
        if {[lindex $entry 1] == $row} {
            set used [expr {max($used, [lindex $entry 2] + [[lindex $entry 0] getWidth])}]
        }
    }
    dict set ends $row $used
}
set tie_places {}
for {set row 0} {$row < $spare_rows && [llength $tie_places] < $tie_count} {incr row} {
    set cursor [dict get $ends $row]
    while {$cursor + $tie_width <= $limit && [llength $tie_places] < $tie_count} {
        lappend tie_places [list $row $cursor]
        incr cursor $tie_width
    }
}
if {$level >= $spare_rows || [llength $tie_places] < $tie_count} {
    error "spare group does not fit in $spare_rows rows of $spare_width um"
}

# The farthest cell centre from the group centre sets how far the lattice may
# leave a row point.
set reach 0
foreach entry $layout {
    lassign $entry master row x
    set dx [expr {abs($x + [$master getWidth] / 2.0 - $limit / 2.0)}]
    set dy [expr {abs(($row + 0.5) * $row_height - $spare_rows * $row_height / 2.0)}]
    set reach [expr {max($reach, ($dx + $dy) / $dbu)}]
}

# Sites
write_def $stage/spare_rows.def
set core [$block getCoreArea]
exec python3 scripts/spare_sites.py --def $stage/spare_rows.def \
    --core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
           [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] \
    --pitch $::env(SPARE_PITCH) --radius $::env(SPARE_RADIUS) --reach $reach \
    --width $spare_width --rows $spare_rows --height [expr {$row_height / double($dbu)}] \
    --out $stage/spare_sites.txt >@ stdout
file delete $stage/spare_rows.def

# Rows by their lower edge, for the orientation of each cell
set row_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc row_orient {row_at x y} {
    foreach span [dict get $row_at $y] {
        lassign $span x0 x1 orient
        if {$x >= $x0 && $x < $x1} {
            return [list $x0 $orient]
        }
    }
    error "no row under spare site $x $y"
}

# Groups
# Every input is held low: the gates rest with a fixed output, and the flop
# rests in reset with its clock low. Spare flops stay out of the scan chains.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_list [open $stage/spares.csv w]
puts $spare_list "instance,cell,x_um,y_um,orient"
set group 0
set sites [open $stage/spare_sites.txt]
foreach line [split [string trim [read $sites]] \n] {
    lassign $line site_x site_y
    set x0 [expr {round($site_x * $dbu)}]
    set y0 [expr {round($site_y * $dbu)}]
    lassign [row_orient $row_at $x0 $y0] row_x0 orient
    set x0 [expr {$row_x0 + (($x0 - $row_x0) / $site_width) * $site_width}]
    set prefix [format "spare_%02d" $group]
    set pins {}
    foreach entry $layout {
        lassign $entry master row x
        set name "${prefix}_[string range [$master getName] 7 end]"
        set inst [odb::dbInst_create $block $master $name]
        set y [expr {$y0 + $row * $row_height}]
        $inst setOrient [lindex [row_orient $row_at [expr {$x0 + $x}] $y] 1]
        $inst setLocation [expr {$x0 + $x}] $y
        $inst setPlacementStatus FIRM
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                lappend pins $term
            }
        }
        puts $spare_list [format "%s,%s,%.3f,%.3f,%s" $name [$master getName] \
            [expr {($x0 + $x) / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
    }
    set index 0
    foreach place $tie_places {
        lassign $place row x
        set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$index"]
        set net [odb::dbNet_create $block "${prefix}_low_$index"]
        set y [expr {$y0 + $row * $row_height}]
        $tie setOrient [lindex [row_orient $row_at [expr {$x0 + $x}] $y] 1]
        $tie setLocation [expr {$x0 + $x}] $y
        $tie setPlacementStatus FIRM
        [$tie findITerm L_LO] connect $net
        foreach term [lrange $pins [expr {$index * $::env(TIE_FANOUT)}] [expr {($index + 1) * $::env(TIE_FANOUT) - 1}]] {
            $term connect $net
        }
        incr index
    }
    incr group
}
close $sites
close $spare_list
global_connect

set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts "spare cells: $group groups of [llength $layout] cells and $tie_count tie cells"
