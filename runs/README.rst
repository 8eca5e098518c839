====
Runs
====

Each row is one run of the flow on the full design. Slack is at ss 1.60 V
100 C (setup) and ff 1.95 V -40 C (hold) with 5% derate and the
specification's uncertainty. Records of the runs that decided something
are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synthesis-1
     - 5d409ee
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 584,106
   * - place-1, first repair
     - 8c01ee2, flow not yet committed
     - detailed placement
     - -1.36
     - -196.5
     - not timed
     - 
     - 
     - 775,863
   * - place-1
     - 1b5dba7
     - detailed placement
     - -0.01
     - -0.01
     - not timed
     - 
     - 
     - 775,852
   * - route-1
     - 1b5dba7
     - GDS (detailed route resumed by a scratch script)
     - -0.062
     - -0.062
     - 0.070
     - 0
     - 0 from the router, 6 from the checker
     - 
