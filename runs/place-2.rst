==================================
place-2: reset tree and placement
==================================

The RTL of commit ``487dfa8`` (before the registered window start) was taken
through placement with the new core reset tree (``flow/reset_tree.tcl``),
on 8 threads. The run answered two questions: whether the reset tree keeps
the recovery path of route-1 away, and whether the first-grant reserve of
banks 3 to 7 could be met without an RTL change.

The reset tree moves the core reset synchronizer to the centre of its 969
loads and drives them through 36 buffers in two levels (``reset tree: 36
buffers, 4 on the synchronizer's output``). In route-1, placed beside the
clock pin, it drove the far corner through about 33 buffers in a chain.

Repair with the 1.5 ns reserve on the scheduler's registers ran for 18
minutes and stopped short::

    final | ... | -1.676 | -297.2 | -18.4 | 27 | u_scheduler/bank_addr1\[58\]$_DFFE_PN0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -0.18

After detailed placement the placed timing without the reserve read:

.. list-table:: Setup slack at ss by register group (place_timing.tcl)
   :header-rows: 1

   * - Group
     - place-1 (ns)
     - place-2 (ns)
   * - Bank 3 address
     - 0.12
     - 0.120
   * - Bank 4 address
     - 0.49
     - 0.647
   * - Bank 5 address
     - 1.00
     - 1.033
   * - Bank 6 address
     - 1.06
     - 1.104
   * - Bank 7 address
     - -0.01
     - -0.003
   * - Whole design
     - -0.01
     - -0.003

The far banks' address registers still miss the 1.5 ns reserve by the same
amounts, so the cause is in the grant cycle and not in the placement: the
bank address is the window start, read_base less DELAY, computed after the
grant. The next RTL keeps the subtracted window start in flops and only
selects it after the grant (``rtl/bank_scheduler.sv``, with the next-state
delay from ``axil_regs``). The placement of this run served for the clock
tree work of cts-2.
