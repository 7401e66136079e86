=================================================
010: Hand-off views of runs R9 and R10, read back
=================================================

The hand-off views were written again from the final database of run R9
and then read the way the chip will read them. ``make views`` and
``make check-views`` ran on a copy of R9's build folder with 4 threads.
The view stage writes the abstract, the constraints of each mode and the
timing model of each corner, each in a router session of its own with one
corner loaded, and copies the GDS, both netlists and the parasitics of each
corner beside them. The views of R9 are listed in the following table.

================================= ============ =====================================
File                              Size (bytes) Content
================================= ============ =====================================
``cluster_timer.gds``             79,739,448   layout with the SRAM layouts merged
``cluster_timer.lef``             181,084      abstract
``cluster_timer.v``               8,635,987    final netlist, fill cells left out
``cluster_timer_power.v``         10,014,393   the same with supply pins
``cluster_timer_slow.lib``        1,241,982    timing model, 1.08 V, 125 C
``cluster_timer_typical.lib``     1,243,703    timing model, 1.20 V, 25 C
``cluster_timer_fast.lib``        1,231,777    timing model, 1.32 V, -40 C
``cluster_timer.slow.spef``       95,542,705   parasitics, capacitance +12%
``cluster_timer.typical.spef``    95,542,702   parasitics, nominal
``cluster_timer.fast.spef``       95,542,705   parasitics, capacitance -12%
``cluster_timer_func.sdc``        149,348      functional constraints
``cluster_timer_shift.sdc``       146,708      scan shift constraints
``cluster_timer_mbist.sdc``       149,348      memory BIST constraints
================================= ============ =====================================

The constraints of shift and mbist, the netlist with supply pins and the
GDS are new in the folder, and the functional constraints are now named
after their mode. The constraints are written after the clock tree without
the boundary drivers, and their port delays refer to register clock pins
(``-reference_pin``), as before.

The abstract writer closed every layer in use over the whole die, TopMetal1
and TopMetal2 included, so the supply pins lay under an obstruction. The
stage now keeps the writer's obstructions on Metal1 to Metal5 and lists
TopMetal1 and TopMetal2 shape by shape (85 and 69 shapes) from the grid,
with the supply pins cut out. Every signal pin carries antenna figures,
ANTENNAGATEAREA and ANTENNADIFFAREA on inputs and ANTENNADIFFAREA on
outputs. The router's writer states them without an option, and OpenROAD's
help for ``write_abstract_lef`` lists no option for them.

Check
=====

``make check-views`` reads every view. The abstract is read with the kit's
technology and cell LEFs into the router, placed in a chip die with 21 um
and 20.16 um margins, and every signal pin is routed from a chip port that
faces it. Each supply pin then gets a TopMetal2 strap of its width from the
nearer chip edge, one rail at a time, and the router's rule check runs over
them. The LEF is also read as text for size, pin sides and layers, the
obstructions and the antenna figures, which must equal the areas of the
cells on each port net. KLayout reads the GDS for its top cell, its outline
against the LEF's SIZE and a pin shape and label for every LEF pin shape.

For each corner the timer runs three sessions: the final netlist with the
corner's SPEF and the functional constraints, which gives the clock arrival
at each reference pin; the same netlist with those arrivals written into
the port delays as numbers; and a wrapper that holds the block as one cell
of the model, with the same numeric constraints. The worst slack of every
port arc to or from registers of the port's own clock is compared between
the last two. The shift and mbist constraints are read once on the flat
netlist at the slow corner, and any warning fails. The bound is 25 ps, half
of the 50 ps hold uncertainty.

Results
=======

The largest differences (model slack less netlist slack, over 332 ports
and 664 arcs at each corner) are given in the following table. Every arc of
the netlist has its arc in the model, and the model is slightly
pessimistic throughout.

========= ============ =========== ================= =================
Corner    Input setup  Input hold  Clock to output,  Clock to output,
                                   late              early
========= ============ =========== ================= =================
slow      -1.9 ps      -0.2 ps     -5.4 ps           -3.4 ps
typical   -2.4 ps      -0.2 ps     -1.5 ps           -2.1 ps
fast      -1.9 ps      -0.2 ps     -1.1 ps           -1.4 ps
========= ============ =========== ================= =================

The check fails on the ground taps::

    FAIL  lef supply VSS               USE GROUND, 3 north and 3 south on TopMetal2, 6 faults, such as x 345.84 south is shut off from the edge by VDD
    FAIL  supply straps VSS            6 straps, 18 violations

Each VSS pin lies on the inner TopMetal2 ring (y 13.18 to 18.18 um and
1365.30 to 1370.30 um), behind the VDD pin at the same x on the outer ring,
and TopMetal2 is the top layer. A chip strap from either edge therefore
crosses the VDD ring to reach a VSS pin. The VDD straps reached all six
pins with no violation. The cure lies in the placing of the supply pins,
not in the views, and was not made here.

``make check-views-bad`` lowers every clock-to-output value of ``clu_valid``
in a copy of the fast model by 50 ps, and the check fails with::

    FAIL  model fast                   clock to output, late    largest difference   +52.2 ps at clu_valid, bound 25 ps

Two further runs of the check, one on the views with the shift constraints
removed and one with the typical model cut short, both failed.

Not checked
===========

The models were read by the router's timer alone, and at one operating
point each, the ports having ideal transitions and 20 fF loads. Only the
functional mode was compared. The ports under exceptions (``scan_in``,
``scan_out``, ``rst_core_n``), those under case analysis (``scan_en``,
``test_mode``) and port paths into other clocks are left out, because the
model leaves out exceptions with ``-through`` or ``-to``. The model's
minimum period, clock tree paths and pulse widths were not compared. The
GDS was not run through DRC or LVS here, and no wire of the chip was
routed over the block on TopMetal1 or TopMetal2.

Run R10
=======

``make views`` and ``make check-views`` ran again on run R10 in the main
build folder, with the supply taps placed as the run record "Port diodes
after the ECO, supply taps" describes. Every check passed, the VSS taps
included::

    PASS  supply straps VDD            6 straps, 0 violations
    PASS  supply straps VSS            6 straps, 0 violations
    check_views: 0 checks failed

The largest differences on R10 are given in the following table.

========= ============ =========== ================= =================
Corner    Input setup  Input hold  Clock to output,  Clock to output,
                                   late              early
========= ============ =========== ================= =================
slow      -1.8 ps      -0.0 ps     -5.3 ps           -4.0 ps
typical   -1.7 ps      -0.0 ps     -1.7 ps           -2.2 ps
fast      -1.6 ps      -0.0 ps     -1.3 ps           -1.1 ps
========= ============ =========== ================= =================

``make check-views-bad`` on the R10 views failed as expected on
``clu_valid``.
