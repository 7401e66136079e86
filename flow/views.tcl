# ----------------------------------------------------------------------------
# views.tcl : abstract, timing models and constraints for hand-off
# ----------------------------------------------------------------------------

source flow/cluster_timer.tcl

set design $::env(DESIGN_NAME)
set stage  $::env(STAGE_DIR)
set final  $::env(FINAL_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $stage

read_db $final/$design.odb

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# Each session loads the libraries of one corner alone, because with several
# loaded a model takes the slow clock-to-output into its fast arcs.
set corner_names {
    slow    {slow_1p08V_125C slow_1p08V_125C slow}
    typical {typ_1p20V_25C   typ_1p20V_25C   typical}
    fast    {fast_1p32V_m40C fast_1p32V_m55C fast}
    none    {slow_1p08V_125C slow_1p08V_125C slow}
}
lassign [dict get $corner_names $corner] cell_corner macro_corner spef_corner

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${cell_corner}.lib
foreach macro $::env(MACRO_MASTERS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_${macro_corner}.lib
}
read_spef $final/$spef_corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The views take the functional constraints without the boundary drivers, so
# the chip's own drivers are not counted twice into every input arc.
if {$corner eq "none"} {
    rename set_driving_cell boundary_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    write_sdc $stage/$design.sdc
} else {
    read_sdc $stage/$design.sdc
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$corner eq "none"} {
    write_abstract_lef -bloat_occupied_layers $stage/$design.lef
    file copy -force $final/$design.v $stage/$design.v
    foreach name {slow typical fast} {
        file copy -force $final/$name.spef $stage/$design.$name.spef
    }
} else {
    write_timing_model -library_name ${design}_$corner $stage/${design}_$corner.lib
}
