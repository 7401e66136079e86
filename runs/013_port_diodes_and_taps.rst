=============================================
013: Port diodes after the ECO, supply taps
=============================================

Port diodes
===========

In run R9 the route stage put an ``sg13g2_antennanp`` diode beside every
gate that an input pin drove (246 diodes), before the repair on global
routes and before the ECO. Both repairs later put delay cells or buffers
behind 73 input pins, so on those pins the diode no longer sat on the net
of the port, and four diodes on ``test_mode`` ended on an internal net.

From run R10 on the diodes go in as the last placement step of the ECO's
functional pass, after every repair. Each gate on an input port's own net
gets one diode, placed at the gate and legalized with only the cells within
6 um and one row of it free to move, and the nets of cells that moved are
routed again. In run R10b, with every other cell locked, the diode of
``clk_core`` landed 9 um from the port buffer and its branch of the trunk
net came out as a 9.24 um taper (run record "Clock trunk rule and the taper check"). With nearby cells free, 154
cells moved and every branch stayed within the taper limit. The ECO and the
finish stage then check that every input port net has at least one diode
for each gate that it drives and that every port diode sits on an input
port net, and stop with an error otherwise. ``ahb_htrans[0]`` drives no
gate and needs none.

The first build of R10a stopped at that check, which is how the unread
input was found::

    input port net ahb_htrans[0] drives 0 gates and has 0 diodes
    Error: eco.tcl, 251 eco: 1 port diode faults

============================================ ============ ============
Figure                                       R9           R10
============================================ ============ ============
Port diodes                                  246          247
Placed before repair and ECO                 yes          no
Input pins with a cell between diode and pin 73           0
Diodes on an internal net                    4            0
============================================ ============ ============

The router's abstract writer states antenna data for every pin without
being asked, and ``make check-views`` holds it to the layout: on R10 its
242 inputs carry ANTENNAGATEAREA and ANTENNADIFFAREA equal to the gate and
diffusion areas of the cells on each port net, diodes included.

Supply taps
===========

Reading R9's abstract into a chip die showed that the ground taps could not
be reached (run record "Hand-off views of runs R9 and R10, read back"). Each VSS tap lay on the inner TopMetal2 ring,
behind the VDD tap at the same x on the outer ring, so a chip strap from
the edge had to cross VDD. In R10 each tap is a TopMetal2 stub from the die
edge to its own ring, 20 um wide. The VDD and VSS taps stand 40 um apart at
each of the three places on the north and south edges, and the outer ring
is cut 2 um clear of the inner ring's stub, with the grid's vias under the
cut removed. The power-grid check on the floorplan reports both nets
connected, and ``make check-views`` on R10 routes a strap to each tap::

    PASS  supply straps VDD            6 straps, 0 violations
    PASS  supply straps VSS            6 straps, 0 violations

The new tap places are given in the integration notes.
