=====================================
place-1: placement on the floorplan
=====================================

The full design was placed on the designed floorplan (die 2599.00 x
1949.25 um, 44.69% utilization at the first placement, two macro rows) and
timed at ss 1.60 V 100 C with 5% derate, 0.4 ns uncertainty and scan flops.

The first repair left -1.36 ns. The worst path ran from ``u_regs/cfg_delay``
into the scheduler's age counters through a chain of 28 ``buf_1`` cells that
repair had strung along one net::

    u_scheduler/rebuffer7069/X (sky130_fd_sc_hd__buf_1)  0.267  4.737
    ...
    u_scheduler/rebuffer7042/X (sky130_fd_sc_hd__clkbuf_2)  0.239 10.085
    u_scheduler/ahead[12]$_DFF_PN0_/D                          13.303
                                                  -1.356   slack (VIOLATED)

The chain cost about 5.5 ns. Repair now leaves ``buf_1`` and ``clkbuf_1``
out, and it repairs the scheduler's registers against 1.5 ns of extra
uncertainty, so that the revision B change finds its reserve. The
reports show the slack without that reserve.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS at ss (ns)
     - -1.36
     - -0.01
   * - TNS at ss (ns)
     - -196.5
     - -0.01
   * - Cells
     - 94,763
     - 94,774

The first-grant reserve is still missed for five banks. Every path through
the first grant to the scheduler's own registers has at least 2.27 ns, and
banks 0 to 2 have 2.4 ns, but the address registers of banks 3 to 7 have
0.12, 0.49, 1.00, 1.06 and -0.01 ns. Those paths spend about 5.7 ns in the
window-start arithmetic from ``cfg_delay`` and then cross up to 4 mm of
buffered wire to registers at mid-height east of the far banks. Placement
settings did not recover it (a timing-driven global placement was stopped
after 26 minutes in its first repair). It needs an RTL change, such as
registering the window start, which is the next RTL work.

The trunk estimate of this placement is 4.55 ns against the 3.8 ns limit
(``flow/clock_estimate.tcl``): the trunk reaches the row taps at 2.37 ns,
and the stock-tree figure of 0.9 ns per mm is assumed below them. The
routed design's tree is measured in route-1.

Not checked here: hold (before the clock tree), routing.
