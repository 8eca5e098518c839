====================================
route-2: routing of place-2, stopped
====================================

The placement of place-2 (RTL of commit ``487dfa8``) with the tree of
route-1 was routed by the committed ``flow/scripts/route.tcl`` in a separate
work tree, on 8 threads, to see whether the script now converges by itself
and to reach the sign-off checks early. The tree stage had left +0.594 ns of
setup slack at ss and +0.067 ns of hold at ff.

Global routing ended with no overflow after 15 extra iterations, and the
first repair kept timing::

    global_route: slow        0.018      0.000      0.214      0.000
    global_route: fast        4.109      0.000      0.024      0.000
    global_route: global route overflow 0, router violations not routed

Antenna repair inserted 2,246 diodes in its first round and 74 in its
fifth. Detailed routing started with ``Number of violations = 50072`` after
its first pass, close to route-1's 49,666.

The run was stopped at 09:56, in the router's second pass, because its
RTL had already been replaced (the registered window start and the 16
pending chips) and it took CPU from flow-3, the run of the frozen RTL.
Nothing of it reached the GDS, and no sign-off check ran on it. The
question of whether ``route.tcl`` converges unattended is answered by
flow-3.
