===================================
cts-2: clock tree within its limits
===================================

The tree of route-1 gave 4.73 ns of insertion delay and 0.89 ns of skew at
ss on the routed design, against 3.8 and 0.6 ns. This record follows the
rework of ``flow/scripts/gate_clones.tcl``, ``trunk.tcl``, ``tree.tcl`` and
``balance.tcl`` on one placement (place-2, RTL of commit ``487dfa8``). Each
step was judged on the same placed database with placement parasitics, ss,
and the 5% derate. Scratch sessions walked the clock path of the latest and
earliest sinks stage by stage.

The old tree, on this placement, spread its leaves from 3.10 to 4.53 ns
before balancing and padded 1,165 of 1,196 leaves with 3,616 buffers. Two
paths showed the cause::

    clock_trunk_1_buffer (clkbuf_16, fanout 9, 0.32 pF)  0.71 ns  at 1.21
    clock_hub_pair_8     (clkbuf_16, fanout 2, 0.24 pF)  0.71 ns  at 1.92
    clock_tap_15         (clkbuf_16, fanout 7, 0.50 pF)  0.91 ns  at 2.84
    clock_tree_786       (upper level)                   0.52 ns  at 3.36
    u_entry_gate/u_gate  (sdlclkp_4, 0.11 pF)            0.67 ns  at 4.03
    clock_tree_731       (leaf below the gate)           0.50 ns  at 4.53

A gated register saw a gate and a leaf buffer below it, about 0.6 ns more
than an ungated register's middle and leaf buffers, and every other
register was padded up to it. Sparse regions at the east end were so wide
that their taps drove 0.5 pF or needed an upper level, and taps in dense
regions drove a single upper buffer, a stage with no purpose.

Changes, in the order they were tried:

* Each clock gate is cloned beside each group of its registers (up to 24
  pins and 0.09 pF), so a gate drives its registers directly and stands in
  for a leaf buffer. 167 gates became 1,138.
* The two trunk stages are clkinv_16, a pair, in place of clkbuf_16.
* The upper level below a tap is added only where a tap would drive more
  than 12 middle buffers or 0.45 pF.
* The sinks are cut into 64 regions in place of 16.
* The balance step pads gates as well as leaf buffers.
* repair_design after the tree buffers the gate enables, since one
  enable fed up to 54 clones with an 18 ns slew before it.

.. list-table:: Core clock at ss with derate, placement parasitics
   :header-rows: 1

   * - Step
     - Earliest (ns)
     - Latest (ns)
     - Pad buffers
   * - Tree of route-1, before balancing
     - 3.10
     - 4.53
     -
   * - Tree of route-1, balanced
     - 4.04
     - 4.53
     - 3,616
   * - Clones, inverter trunk, 32 regions, before balancing
     - 2.60
     - 3.81
     -
   * - As above with 64 regions, before balancing
     - 2.61
     - 3.57
     -
   * - 64 regions, balanced
     - 3.11
     - 3.57
     - 2,310

The whole tree stage (``cts.tcl``, with timing repair) on the same
placement then measured, with ``tests/clock/check_clock_tree.sh``:

.. list-table:: tests/clock on the tree stage's database
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Earliest (ns)
     - Skew (ns)
   * - ss
     - 3.562
     - 3.112
     - 0.449
   * - ff
     - 1.476
     - 1.237
     - 0.239

Setup slack after the stage's repair was +0.808 ns at ss and hold +0.072 ns
at ff. The latest sink still comes through the hub buffer that feeds the
two easternmost taps, at about 1.83 ns at that hub buffer's output. These figures use
placement parasitics, and route-1 read about 0.2 ns more once extracted,
so the margin to 3.8 ns is small.
