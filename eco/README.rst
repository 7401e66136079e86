====================================
Metal patch of release 1.3
====================================

The patch moves existing pins of the release 1.2 layout onto other nets.
No cell is added, removed, moved or resized, and no spare cell is used.
``flow/patch.tcl`` applies the lists below to release 1.2's final database,
and ``make patch-final patch-gds patch-views`` carries the result to the
hand-off views.

The following table lists the files of this folder.

===================== ===========================================================
File                  Content
===================== ===========================================================
base_pins.csv         each moved pin with its net in the base and in the patch
spares_used.csv       each pin of a used spare cell with its net (none in 1.3)
saturation.txt        the saturating counters mapped onto the spare cells, a
                      trial that was not applied
===================== ===========================================================

All three are written by ``scripts/metal_patch.py`` from release 1.2's final
netlist, DEF and spare list. ``make patch-lists`` writes the first two again
and compares them with the committed copies. The third came from::

    python3 scripts/metal_patch.py saturation --seed 4 \
        --netlist build/base/build/flow/final/cluster_timer.v \
        --def build/base/build/flow/final/cluster_timer.def \
        --spares build/base/build/flow/final/cluster_timer_spares.csv \
        --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        --used build/saturation/spares_used.csv --moves build/saturation/base_pins.csv \
        --report eco/saturation.txt

Revision bits 0 and 1 swap the nets of their two tie cells, so that the ID
register reads revision 0x02. The first stage of ``u_core_sync_reset`` takes
its data from the core reset tree behind the test bypass in place of the
buffered ``rst_core_n``.
