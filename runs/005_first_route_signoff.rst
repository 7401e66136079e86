=======================================
005: First sign-off of the routed block
=======================================

Run R3 was the first ``make gds views`` through the new stages (route, ECO,
final, GDS, views) on commit f6294e7 with the working tree's flow scripts.
The ECO stage then repaired the functional mode alone, on its own
extraction, and stopped at zero slack. Sign-off (``--only
slack,electrical,clocks,routing,antenna``, build/signoff_route) passed
routing, antennas and clocks, and failed the rest::

    fail port_buffers: 133 ports meet logic with no buffer or pad between
    fail setup/func/slow_1p08V_125C: -0.05747 ns, g_lane[0].u_hit_lane.l4_bank$_DFF_P_/Q
         to g_lane[0].u_hit_lane.bank_din[49]$_DFF_P_/D
    fail hold/shift/slow_1p08V_125C: -0.009352 ns, u_mbist_controller.bist_running$_DFF_PP0_/Q
         to u_test_wrapper.u_running_sync.first$_DFF_PN0_/D
    fail hold/shift/fast_1p32V_m40C: -0.022652 ns, scan_in[2]
         to g_lane[1].u_hit_lane.l3_from_boundary[2]$_DFF_P_/SCD

The flow had put no buffer on the ports. The ECO had read the lane merge at
+0.015 ns, so its extraction was optimistic by about 0.07 ns. Hold in scan
shift had never been repaired, because every stage times the functional
constraints only, where the scan inputs and the crossings have no hold
check.

For run R4 the clock stage buffers every input and output port before the
tree (233 input and 112 output buffers), the ECO repairs setup up to 0.1 ns
and hold up to 0.05 ns, and it then loads the shift constraints and repairs
hold there too. R4 passed electrical and setup, and failed three items::

    fail hold/shift/fast_1p32V_m40C: -0.02858 ns, u_ahb_bridge.request$_DFFE_PN0P_/Q
         to u_ahb_bridge.u_request_sync.first$_DFF_PP0_/D
    fail nets: net2579 on Metal4 at g_lane[1].u_hit_lane.ahb_delay_din[13]$_DFF_P_/D
         (ratio 202.22, at most 200.00)
    fail rules/Metal_Spacing/Metal1: VDD and net14610 at 227.877 171.320 um

The ECO's own timer read that hold path at +0.16 ns, so the shift repair did
not touch it. Record 006 follows the difference to the via resistance. The
antenna net was cut by the router's own cure, which keeps no margin, and the
spacing marker is a new hold cell (``hold14911``) whose pin the router could
not reach beside the rail in four calls.

=============================== ============ ============
Figure (sign-off)               R3           R4
=============================== ============ ============
Setup WNS, func, slow           -0.057 ns    +0.157 ns
Hold WNS, func, fast            +0.011 ns    +0.030 ns
Hold WNS, shift, fast           -0.023 ns    -0.029 ns
Hold WNS, shift, slow           -0.009 ns    +0.282 ns
Ports without a buffer          133          0
Router violations               0            1
Antenna nets                    0            1
Clock skew                      0.399 ns     0.493 ns
Port skew                       0.187 ns     0.285 ns
=============================== ============ ============

The DRC and LVS decks were not run on R3 or R4.
