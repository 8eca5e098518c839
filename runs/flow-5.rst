===============================================================
flow-5: a clean clone, the lite reset synchronizer and the ECO in rounds
===============================================================

This run takes the RTL of commit ``4956631`` through the whole flow from a
fresh clone, with its build folder linked to an empty cache folder. It
answers three findings of the full sign-off run on flow-4 (runs/flow-4.rst,
section Finish stage and the first full sign-off run):

- crossings: ``s_axil_aresetn`` released the AXI4-Lite response registers
  directly. A ``reset_sync`` of the lite reset (``u_regs/u_lite_reset_sync``)
  now releases them, as the plan's section Resets gives (``4956631``; the
  sign-off bench, 16 of 16, and the reset test pass on it).
- clocks: 1,075 clock pins over 150 ps of slew at tt, all but three behind
  clock gate clones that drove 6 to 13 registers. On flow-4's routed
  database, read with the typical cells and the slow corner's extraction,
  gated nets whose estimated load (the clone script's star estimate) was at
  most 0.04 pF reached 124 ps at most, those of 0.08 to 0.09 pF up to
  224 ps. The clone script's group limit drops from 0.09 to 0.04 pF.
- routing, lvs, parasitics, drc, antenna, electrical and slack: the ECO
  stage, rewritten in rounds (runs/flow-4.rst, section The ECO stage in
  rounds).

The clone was made at ``4956631`` and built with ``make route``; it was then
brought to ``8897435`` (``git pull``), which changes only the ECO stage, the
Makefile, the plan and the floorplan check, none of them an input of the
stages up to routing (their checksums in ``build/flow/sums`` did not
change), and ``make -j 3 signoff`` went on from there. Thread counts are
the committed ones (8 for the flow, 12 for detailed routing and the ECO).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 115 s
     - 95,781 cells, 2,144,922 µm² (flow-4: 95,774)
   * - floorplan to detailed placement
     - 14 min
     - die 2621.68 x 1966.26 µm (0.04 and 0.03 µm over flow-4's, from the
       two new flip-flops), 44.69% at the first placement
   * - clock tree
     - 545 s
     - 1,712 gate clones (flow-4: 1,003), 3,637 pad buffers (2,277),
       leaves from 3.181 to 3.526 ns at ss on placement parasitics; after
       repair setup +0.584 ns, hold -0.198 ns at ss and -0.270 ns at ff on
       one endpoint; first grant 1.721 ns
   * - global route
     - 2,086 s
     - 0 overflow; before repair setup -0.819 ns, after it +0.083 ns and
       hold +0.074 ns at ff (flow-4: +0.286 and +0.087); first grant
       0.593 ns
