================================================
flow-8: make signoff from an empty build folder
================================================

This run is ``make -j 3 signoff`` in a fresh clone made at ``6eab3b8``,
with its build folder linked to an empty cache folder on a replaced
machine, so every stage from synthesis on ran by make with the committed
thread counts (8 for the flow, 12 for detailed routing and the ECO
rounds). The clone was brought to ``e0c179c`` by ``git pull`` during its
global-route stage. The pull changed only the bench, the README, the run
records and the pending list, none of them an input of a flow stage.

It is the first run in which the closing ECO rounds run by make from the
routed database. flow-5 to flow-7 shared one placement, made on the
earlier machine. Here synthesis gave the same netlist (2,144,922 µm²),
but placement and the tree came out otherwise (1,761 gate clones against
flow-5's 1,712), so every figure after synthesis is this run's own.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 96 s
     - 2,144,922 µm², as flow-5
   * - floorplan to detailed placement
     - 10 min
     - 45.00% at the floorplan, 44.69% at the first placement; 5,579 of
       12,117 scheduler cells in its thinned area at 17% density
   * - clock tree
     - 350 s
     - 1,761 gate clones, 607 tree buffers, 3,575 pad buffers, leaves
       from 3.140 to 3.631 ns at ss on placement parasitics; after repair
       setup +0.946 ns, hold +0.082 ns at ff; first grant 1.603 ns
   * - global route
     - 1,323 s
     - 0 overflow; before repair setup -0.042 ns, after it +0.248 ns and
       hold +0.079 ns at ff; first grant 0.713 ns
   * - detailed route
     - 3,105 s (12 threads, alone on the machine)
     - 12 passes (53,633, 28,664, 27,516, 5,634, 1,077, 304, 154, 52, 3,
       3, 3, 0 markers), none left; 58 nets over the antenna ratio
