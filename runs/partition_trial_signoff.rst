Partition trial through routing and sign-off
============================================

To see how far the placed partition is from sign-off, the flow's stock stages
after placement (clock tree, global and detailed routing, fill and GDS) were
run once on a copy of run 6's partition in a scratch build, with no hooks of
our own after placement. This is not the project's flow yet: ``make`` stops at
placement, and no file of this run is kept. The whole sign-off command then
ran on the result (16.5 minutes on 6 cores).

::

  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      2 of 2 items passed
  PASS  crossings    2 of 2 items passed
  PASS  ir           2 of 2 items passed
  FAIL  structure    5 of 6 items passed
        fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  FAIL  slack        34 of 36 items passed
        fail setup/func/SS: -0.26024 ns (at least 0), in_valid to u_buffer.inject_arm$_SDFFE_PP0P_/D; 319 of 4477 endpoints miss
  FAIL  coverage     2 of 3 items passed
        fail branches: 84.615 % (at least 90), 44 of 52 covered
  FAIL  mutants      0 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
        fail control: 60 % (at least 70), 12 of 20 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, SS
     - -260 ps (flow's own final report -31.1 ps)
   * - worst hold slack, FF
     - +3.5 ps
   * - clock latency and skew
     - 216 ps, 20 ps
   * - static IR drop
     - 0.90% (6.3 mV) with the supplies ideal at the M5 pins
   * - power on the workload
     - 44.3 mW, of which the four macros 32.1 mW
   * - router markers, DRC markers beyond stock blocks
     - 0, 0

What this tells the next pass:

- The setup miss is on port paths. The stock clock-tree stage does not source
  the SDC again after the tree is built, so the port budgets still count from
  an ideal clock, and no repair follows. The clock-tree stage needs the hooks
  that the sign-off notes give (SDC sourced again with the tree built, then
  setup and hold repair).
- ``test_mode`` is an input of the partition that nothing reads, because its
  clock gates take ``scan_en``. It must be listed with its reason or used.
- The partition's own coverage and mutants count only ``u_part0`` where it
  stands in the top's bench, and the bench exercised partition 0 less than the
  others. The bench is being extended for that.
- The drop inside the partition, 0.90%, is close to its 1.0% share.
