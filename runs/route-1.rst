====================================
route-1: clock tree, routing and GDS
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

The third pass left 26,326, and the run of ``route.tcl`` was stopped in its
fourth pass. Detailed routing was then resumed from the global-route
database with the detailed-route part of ``route.tcl`` in a scratch copy of
the script (not committed), and it converged in 4,329 s: 50,049, 28,221,
26,716, 6,206, 984 and on to 0 markers, with no antenna violation. The
finish stage (``finish.tcl``, 221 s) added fill and wrote the final
database, netlist and GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at ss (ns)
     - Hold at ff (ns)
     - Overflow
     - Markers
   * - Global route, repaired
     - +0.169 / 0
     - +0.077
     - 0
     - not routed
   * - Detailed route
     - +0.164 / 0
     - +0.077
     - 0
     - 0
   * - Finish, extracted parasitics
     - -0.062 / -0.062
     - +0.070
     - 0
     - 6 (drt::check_drc)

The -0.062 ns path is the reset recovery from
``u_core_reset_sync/stage_second`` to ``u_packer/head``: ``repair_design``
built the reset net as a chain of about 33 buffers. Of the six checker
markers, two are met3 spacing on the trunk nets ``clock_hub_pair_1`` and
``clock_hub_pair_2`` and four are li1 markers at y = 679.40 um on the edge of
the scheduler's reserved area; the latter may be tile artefacts of the
checker, which was not confirmed.

On the routed database with extracted parasitics, tests/clock measured
4.73 ns of insertion and 0.89 ns of skew at ss (limits 3.8 and 0.6 ns), and
1.69 and 0.25 ns at ff. The gates add 0.5 to 0.7 ns behind trunk stages of
0.5 to 0.7 ns each.

Not done: a clean rerun of ``route.tcl`` itself to the end, metal density
fill, and the sign-off run on the GDS.
