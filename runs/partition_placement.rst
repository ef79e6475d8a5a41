Partition placement
===================

Run 2
-----

The first placement of ``fdeq_part`` (``make place-part``, 4 threads) read
-94.9 ps after global placement, from a 465 ps slew on an unrepaired net, and
-12.2 ps after the stock resize step. The stock placement stage repairs only
slew and capacitance, so a setup repair without threshold swaps was added
after the resize step (``fdeq_part_repair.tcl``). With swaps the SLVT share
reached 32%, past its limit. After the repair WNS and TNS were 0 with +45.1 ps
of worst slack, 27,482 cells and 17.2% SLVT.

The floorplan check found 8 supply pins off the grid: the scan port buffers
that the stitching script adds after the global connections were made.

::

  FAIL 8 supply pins are unconnected scan_in0_buffer/VDD scan_in0_buffer/VSS ...
  1 failed

The stitching script now applies the global connections again, and the check
passes (``0 supply pins are unconnected``).

Run 6
-----

The partition's slow view from run 2 gave ``in_valid`` a setup time of
416 ps, which left the top 120 ps to bring ``fft_valid`` from the south centre
to the far partitions. Synthesis had folded the valid into the carry of the
write pointer and through the read-address subtractor. The buffer's pointers
and fill count now run one edge late from the registered valid, and the read
address is a mux of two candidates formed from registers, so the port only
reaches single gates. The depth is registered at the port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 6
   * - ``in_valid`` setup in the slow view
     - 416 ps
     - 178 ps
   * - ``cfg_depth`` setup in the slow view
     - 295 ps
     - 174 ps
   * - worst slack after global placement
     - -94.9 ps
     - -51.1 ps
   * - worst slack after detailed placement
     - +45.1 ps
     - +41.9 ps
   * - utilization at the floorplan / placed
     - 52.2% / 55%
     - 50% / 56%

The read and write edges and the output latency did not change. The bench
passed on the new RTL in all its runs. Not run yet: the clock tree, hold,
routing and everything after it.
