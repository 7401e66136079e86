=================================
003: Scan chains in functional mode
=================================

Run P3 added scan: 6,195 flops took their scan twins at the floorplan, and
eight chains were stitched by location after global placement, 774 or 775
flops each, with one lockup latch where the last chain passes from the core
tree to the fabric tree. The wrapper registers stay off the chains.

In mode ``func`` the worst paths then ran from ``scan_in`` to the first flop
of each chain and from the last flop to ``scan_out``::

    Startpoint: scan_in[7] (input port clocked by wrck)
    Endpoint: g_lane[3].u_hit_lane.g_bitmap[0].seeds[51]$_DFFE_PP0P_
             -13.70   slack (VIOLATED)

``scan_en`` is held at 0 in that mode, but the library times the scan input
of the flop whatever its enable, and the crossing bound of one core period
applied to an input 20 ns after the ``wrck`` edge. A false path left the
first flops' scan inputs unconstrained, which the stage check rejects, so
the chain ends are bounded to one ``wrck`` period in ``func`` and ``mbist``
and timed in full in ``shift``.

=================== =========== ==========
Figure              P3          P4
=================== =========== ==========
WNS after repair    -13.702 ns  +0.405 ns
TNS after repair    -211.874 ns 0
Hold, ideal clocks  -0.258 ns   -0.271 ns
Chains              8           8
Chain lengths       774 to 775  774 to 775
=================== =========== ==========

The hold figures are before the clock tree and hold repair. Three of the
1,536 ``A_DOUT`` pins have their read register more than 50 um away after
legalization, which the floorplan check reports as a failure.
