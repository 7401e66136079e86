==========================================
002: Fabric reset into the core reset catch
==========================================

Run P2 placed the one-engine block after the fabric and wrapper resets
were taken straight from their ports. A transfer in the first ``hclk``
cycle after ``hresetn`` rose was lost while a synchronizer held the slave
in reset, so the slave now takes ``hresetn`` directly, as the AHB-Lite
protocol releases it at a clock edge. The constraints give ``hresetn`` an
input delay of 9 ns on ``hclk`` and ``wrstn`` one of 20 ns on ``wrck``.

The worst path after repair was then the fabric reset into the core side's
reset catch, a recovery check against ``clk_core``::

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_ahb_bridge.u_fabric_reset_catch.q$_DFF_PN0_
              (recovery check against rising-edge clock clk_core)
       9.00    9.05 ^ input external delay
       7.52    7.52   max_delay
              -1.76   slack (VIOLATED)

The crossing bound of one core period applied to a path that starts 9 ns
after the ``hclk`` edge. The catch is a two-flop synchronizer whose
asynchronous assertion has no relation to ``clk_core``, so the assertion is
now bounded by one ``hclk`` period from the port, with no hold check. The
reason is written beside the exception.

=================== ========== ==========
Figure              P2         P2 fixed
=================== ========== ==========
WNS after repair    -1.761 ns  +1.164 ns
TNS after repair    -3.521 ns  0
=================== ========== ==========
