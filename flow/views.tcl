# ----------------------------------------------------------------------------
# views.tcl : abstract, timing models and constraints for hand-off
# ----------------------------------------------------------------------------

source flow/cluster_timer.tcl

set design $::env(DESIGN_NAME)
set stage  $::env(STAGE_DIR)
set final  $::env(FINAL_DIR)
set view   $::env(VIEW)
file mkdir $stage

read_db $final/$design.odb

# ----------------------------------------------------------------------------
# Abstract, layout and netlists
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    write_abstract_lef -bloat_occupied_layers $stage/$design.full.lef

    # The writer closes every layer in use over the whole die, the supply pins
    # too. TopMetal1 and TopMetal2 carry only the grid, so they are obstructed
    # shape by shape with the pins cut out, and the chip's straps can reach
    # the pins.
    set grid_layers {TopMetal1 TopMetal2}

    proc cut_box {box cut} {
        lassign $box x1 y1 x2 y2
        lassign $cut a1 b1 a2 b2
        if {$a1 >= $x2 || $a2 <= $x1 || $b1 >= $y2 || $b2 <= $y1} {
            return [list $box]
        }
        set low  [expr {max($y1, $b1)}]
        set high [expr {min($y2, $b2)}]
        set pieces {}
        if {$b1 > $y1} { lappend pieces [list $x1 $y1 $x2 $b1] }
        if {$b2 < $y2} { lappend pieces [list $x1 $b2 $x2 $y2] }
        if {$a1 > $x1} { lappend pieces [list $x1 $low $a1 $high] }
        if {$a2 < $x2} { lappend pieces [list $a2 $low $x2 $high] }
        return $pieces
    }

    set pins {}
    foreach name {VDD VSS} {
        foreach bpin [[$block findBTerm $name] getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend pins [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set obstructions {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    continue
                }
                set layer [[$wire getTechLayer] getName]
                if {$layer ni $grid_layers} {
                    continue
                }
                set pieces [list [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
                if {[dict exists $pins $layer]} {
                    foreach cut [dict get $pins $layer] {
                        set pieces [concat {*}[lmap piece $pieces {cut_box $piece $cut}]]
                    }
                }
                foreach piece $pieces {
                    dict lappend obstructions $layer $piece
                }
            }
        }
    }

    set file [open $stage/$design.full.lef]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set lef     [open $stage/$design.lef w]
    set section ""
    set layer   ""
    foreach line $lines {
        if {[regexp {^  OBS\s*$} $line]} {
            set section obs
        }
        if {$section eq "obs"} {
            regexp {^\s+LAYER\s+(\S+)} $line -> layer
            if {[regexp {^  END\s*$} $line]} {
                foreach name $grid_layers {
                    puts $lef "    LAYER $name ;"
                    foreach box [lsort -unique [dict get $obstructions $name]] {
                        puts $lef "     RECT  [join [lmap value $box {expr {double($value) / $dbu}}]] ;"
                    }
                }
                set section ""
                set layer   ""
            }
        }
        if {$layer ni $grid_layers} {
            puts $lef $line
        }
    }
    close $lef
    file delete $stage/$design.full.lef

    file copy -force $final/$design.gds $stage/$design.gds
    file copy -force $final/$design.v $stage/$design.v
    file copy -force $final/${design}_power.v $stage/${design}_power.v
    foreach corner {slow typical fast} {
        file copy -force $final/$corner.spef $stage/$design.$corner.spef
    }
    exit
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# Each session loads the libraries of one corner alone, because with several
# loaded a model can take slow figures into its fast arcs (a fast model
# written beside the slow corner kept the slow minimum period, 7.39 ns for
# 3.10 ns). The constraints are written at the slow corner, whose clock
# arrivals pick the reference registers of the port delays.
set corner_names {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C   typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
if {$view in {func shift mbist}} {
    set corner slow
} elseif {![regexp {^(func|shift|mbist)_(slow|typical|fast)$} $view -> mode corner]} {
    error "views.tcl: no view named $view"
}
lassign [dict get $corner_names $corner] cell_corner macro_corner

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${cell_corner}.lib
foreach macro $::env(MACRO_MASTERS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_${macro_corner}.lib
}
read_spef $final/$corner.spef

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The views take the constraints without the boundary drivers, so the chip's
# own drivers are not counted twice into every input arc, and no model reads
# a driver from the slow library.
if {$view in {func shift mbist}} {
    rename set_driving_cell boundary_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc constraints/${design}_$view.sdc
    write_sdc $stage/${design}_$view.sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one mode at one corner
# ----------------------------------------------------------------------------

read_sdc $stage/${design}_$mode.sdc
write_timing_model -library_name ${design}_${mode}_$corner $stage/${design}_${mode}_$corner.lib
