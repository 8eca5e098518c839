====================================
route-1: clock tree and global route
====================================

The placed design of place-1 was given the scripted trunk and the trees
below its taps (``flow/scripts/cts.tcl``), then routed globally on met1 to
met4 (``flow/scripts/route.tcl``). Timing uses placement or global-route
parasitics, propagated clocks, 5% derate and both corners.

The first global route of an earlier placement stopped the script on one
congested edge beside the AXI4-Lite pins at the south-west corner::

    violation type: Vertical congestion
        srcs: net:s_axil_aclk ... net:s_axil_awaddr[8] net:s_axil_araddr[9] ...
        comment: capacity:14 usage:15 overflow:1

The route script refuses detailed routing while any edge overflows. The next
placement spread those pins and their first registers, and its global route
ended with no overflow (met1 29%, met2 26%, met3 15%, met4 12% used).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - Setup TNS at ss (ns)
     - Hold WNS at ff (ns)
     - Overflow
   * - Tree built and repaired
     - 0.476
     - 0.000
     - 0.068
     - not routed
   * - Global route
     - -0.131
     - -0.232
     - 0.024
     - 0

The clock check (``tests/clock/check_clock_tree.sh`` on the tree's
database, placement parasitics) measured 4.52 ns of insertion delay at ss
against the 3.8 ns limit, with 0.45 ns of skew (limit 0.6 ns) over 10,740
core_clk sinks, 16 of them SRAM clock pins. At ff the figures are 1.83 and
0.24 ns. The earliest sink at ss is already at 4.07 ns, so the whole tree
is late, not one branch: the clkbuf_16 stages of the trunk take 0.5 to
0.6 ns each and reach the row taps at about 2.4 ns, and the trees below
them add about 1.7 ns. The trunk needs fewer, stronger stages on a wider
rule, which is the next clock work. The floorplan estimate (4.55 ns) was
within 0.03 ns of this measurement.

Antenna repair after global route inserted 2,166 diodes, and detailed
routing started on 8 threads. Its first iterations left many markers, most
of them met1 shorts and spacing::

    [INFO DRT-0199]   Number of violations = 49666.
    [INFO DRT-0199]   Number of violations = 27507.
    Viol/Layer        mcon   met1    via   met2   via2   met3   met4
    Metal Spacing        0   6834      0    948      0    296     13
    Short                0  18235      0    935      0    189      8

The third pass left 26,326, so the router was not converging, and the run
was stopped in its fourth pass. Each pass took about 7 minutes. This run
therefore has no routed database, GDS or sign-off figures. Global route used only 29% of
met1 and 26% of met2, so the markers come from local density rather than
from a lack of tracks: met1 carries 1.26 of the 3.39 m of wire. The next
run should give met1 and met2 larger global-route adjustments, so that
fewer nets stay on met1, and look at the marker map before it starts
detailed routing again.
