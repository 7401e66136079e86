==========================================
011: Clock trunk rule and the taper check
==========================================

On run R9 the project's clock check failed::

    FAIL clk_core trunk: 301 of 742 routed segments narrower than twice the default width

The check counted every trunk segment under twice the layer's default
width. The global router had given up the rule on four of the 43 trunk nets
under congestion (GRT-0273), and the detailed router had written 168 um of
trunk wire without the rule where it enters a pin (DRT-9922).

A trunk net carries the ``clock_trunk`` rule, but the kit's cell pins are
drawn for the default width, so the router writes the last stretch into a
pin as a taper, a path without the rule. Such paths carry no rule in the
database's wire encoding, so the check now reads them from it and holds
each one to the pin's access reach. A taper must lie over the shape of a
pin of its net and at most three routing tracks beyond it (1.26 um on
Metal3 and Metal5, 1.44 um on Metal2 and Metal4), and its length is held
to the half perimeter of the pin's box grown by those tracks. On the widest
pin of the trunk's cells (the 7.40 x 2.55 um output of ``sg13g2_buf_16``)
the longest allowed taper on Metal2 is therefore 15.71 um, and a straight
one along the pin 10.28 um. Every other
segment of a trunk net must be at least twice the default width, and the
check now also measures the rule's spacing (0.42 um on Metal2 to Metal5)
from the wide trunk wire to every other net's wires and vias, the supply
wires and the macros' obstructions.

Read with the new check, R9 passes: the four nets that lost the rule in
global routing were still written with it by the detailed router, and its
301 tapers stay within 1.23 um of a pin. The check's bad case strips the
rule from every trunk net of the layout and routes them again, and the
check then fails with::

    FAIL clk_core trunk: 35 nets without clock_trunk (clk_core, clknet_0_clk_core, _3551_, clknet_0__3551_, clknet_2_0_0__3551_)
    FAIL clk_core trunk: 529 of 529 routed segments outside tapers narrower than twice the default width

Narrowing away from pins
========================

Runs R10a to R10e were built in the main build folder with 8 threads while
the floorplan changed (run record "Global-route overflow at the bank ends"), and the new check found tapers that no
pin explains.

======= ============================================== ======================================
Run     Change to the trunk routing                    Tapers away from pins
======= ============================================== ======================================
R10a    none                                           2, Metal4, 0.15 um each, 60 and 202 um
                                                       from a pin
R10b    trunk nets routed first; port diodes after the 10, among them 9.24 um on Metal3 to
        ECO                                            the clk_core port diode
R10c    diodes with nearby cells free to move; Metal4  1, Metal4, 0.02 um
        band of 0.8 um round the macros
R10d    Metal4 band of 1.0 um                          1, Metal4, 0.22 um, same place
R10e    ECO routes again a trunk net that narrows      0
        away from a pin
======= ============================================== ======================================

Each stray taper in R10a to R10c sat where a trunk wire came down from
Metal5 over a bank to Metal4 just beyond the bank's edge. The macro blocks
Metal4 up to its edge, and with the rule's 0.40 um width and 0.42 um
spacing the landing did not fit, so the router wrote the landing at the
default width. The Metal4 band keeps other landings clear but cannot rule
them out, because the router picks the track and then narrows the wire. In
R10d the one left was on ``clknet_10_2__f__3551_`` at (1422.96, 519.36) um,
1.4 um above lane 1's bank B. The diode branch of R10b went away once the
cells beside the port buffer could move to make room for its diode.

The ECO stage therefore looks for such tapers after the port diodes are in,
closes the spot to that layer with an obstruction 0.6 um wider than the
taper, routes the net again and removes the obstruction, at most three
times. In R10e one round sufficed::

    eco: round 1 routes 1 trunk nets again (clknet_10_2__f__3551_)
    eco: route call 1 leaves 0 violations

Result
======

``make check-clocks`` on R10e, the layout kept as R10::

    PASS clk_core trunk: 35 nets from the port to the nearest clock gates
    PASS clk_core trunk: 0 nets without clock_trunk
    PASS clk_core trunk: 0 of 645 routed segments outside tapers narrower than twice the default width
    PASS clk_core trunk: 0 of 272 tapers beyond 3 tracks of a pin, longest 4.41 um, farthest 1.26 um beyond a pin, 203.1 um in all
    PASS clk_core trunk: 0 shapes of other nets or obstructions closer than the rule's spacing to the wide trunk wire
    check_clocks: PASS

=========================================== ============ ============
Figure                                      R9           R10
=========================================== ============ ============
Trunk nets                                  43           35
Nets whose rule the global router dropped   4            0
Segments narrower than the rule, off tapers 0            0
Tapers                                      301          272
Longest taper                               5.67 um      4.41 um
Farthest reach beyond a pin                 1.23 um      1.26 um
Taper wire in all                           169.0 um     203.1 um
Spacing faults to the wide trunk wire       not checked  0
=========================================== ============ ============

The spacing part of the check reads the wires and obstructions of the
database. It leaves out the vias of the supply grid, which the router keeps
apart by its own rules.
