=================
Integration notes
=================

Six Leonids-FDEQ blocks equalize one polarization, 24 bins each, and the chip
carries two such rings. The blocks of a ring exchange edge bins with their
neighbours on each cycle, and because bin 143 and bin 0 are adjacent in
frequency the last block links back to the first. These notes cover what the
chip must provide around the blocks. Ports and registers are specified in the
interface specification.

The ring
========

Block i of a ring (i = 0 to 5) is programmed with ``BIN_BASE`` = 24i and takes
bins 24i to 24i+23 of the transform. Its links are:

- ``edge_e_out`` of block i to ``edge_w_in`` of block i+1
- ``edge_w_out`` of block i+1 to ``edge_e_in`` of block i
- for the closing link, ``edge_e_out`` of block 5 to ``edge_w_in`` of block 0,
  and ``edge_w_out`` of block 0 to ``edge_e_in`` of block 5

All blocks of a ring must receive ``fft_valid``, ``fft_swap`` and its bins of
one transform on the same ``clk`` edge. The FFT delivers all 144 bins of a
polarization on one cycle, so this holds when the six blocks are fed from one
register stage of the FFT output.

Link stages
===========

Each link between blocks carries exactly two register stages in each
direction, outside the blocks, clocked by ``clk`` and without a reset. The
blocks count these stages in their latency, so a link with one stage, or three,
pairs each bin with a neighbour from another transform. The stage registers are
clocked from the same spine and must be balanced to the mean clock arrival at
the blocks' registers, because the blocks' port budgets count from it.

Between adjacent blocks the links are short and the stages can sit near the
facing edges. The closing link crosses the whole row of six blocks, about
2,664 um, and its stages are placed at about the quarter points:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Segment
     - Length
     - Time available
   * - block 5 exchange register to first stage
     - about 666 um
     - 500 ps outside the block
   * - first stage to second stage
     - about 1,332 um
     - one period, 1 ns
   * - second stage to block 0 neighbour register
     - about 666 um
     - 500 ps outside the block

At about 50 ps per 100 um for repeated wire on M7 at the slow corner, the end
segments need about 333 ps and the middle one about 670 ps plus clock-to-output
and setup. These are estimates for chip-level wiring on the block's upper
layers and must be checked on the chip's layers.

Depth
=====

All blocks of a ring must hold the same D. D is changed only while
``fft_valid`` is held low for the whole ring:

1. Hold ``fft_valid`` low in all six blocks.
2. Write ``DEPTH`` in each block.
3. Wait until ``STATUS.FILLED`` reads 0 in all six blocks, which shows that the
   new depth has arrived. A write of the depth already in use changes nothing.
4. Resume ``fft_valid``. Output resumes after D blocks.

A fabric reset of one block returns its depth to 16, so the ring must then be
reprogrammed in the same way.

Coefficient swaps
=================

A new coefficient set is loaded into the inactive set of each block and then
activated on one transform in all six:

1. Read ``SWAP.ACTIVE`` and write the other set's ``COEF`` words in each block.
2. Write 1 to ``SWAP`` in each block.
3. Wait until ``STATUS.ARMED`` reads 1 in all six blocks.
4. Raise ``fft_swap`` with ``fft_valid`` for one transform in all six blocks.
   The new set starts on the output of the transform accepted D blocks
   earlier, so to start on transform t the system raises it with transform
   t+D.
5. Wait until ``SWAP.PENDING`` reads 0 in all six blocks before the next
   coefficient write.

Resets
======

Each block's ``rst_n`` and ``hresetn`` can be asserted alone, but the blocks of a
ring share edge bins, so a block in reset or refilling its buffer sends
meaningless edge bins to its neighbours. We therefore reset the blocks of a ring
together. The order at power-up is:

1. Assert ``rst_n`` and ``hresetn``.
2. Release ``hresetn`` on ``hclk``. The first transfer after the release is
   served.
3. Program the blocks. Writes complete while the DSP domain is still in reset.
4. Release ``rst_n`` in all six blocks together.
5. Start ``fft_valid`` at edge r6 or later after the release, counted as in
   the specification, section Resets. Blocks at r1 to r4 are ignored and r5
   is the first edge that accepts one, but an asynchronous release can cost an
   edge.
6. The first block leaves on ``ifft_data`` 11 edges after the edge that
   accepts the (D+1)-th block.

A fabric reset alone returns all registers and the coefficient sets to their
defaults and stops the output once the blocks already past the buffer have
left. A DSP reset alone keeps the configuration, the sets and an armed swap.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Frequency
     - Source and use
   * - ``clk``
     - 1.0 GHz
     - from the spine shared with the FFT, entering at the southwest corner.
       Data path, estimator, link stages.
   * - ``hclk``
     - 500 MHz
     - fabric clock, asynchronous to ``clk``. Register port only.

Both clocks run at 100 MHz in shift mode. The block's insertion on ``clk`` is at
most 595 ps (454 ps at the slow corner in flat timing) and is carried in its
Liberty view, so the spine is balanced to the blocks' clock pins with that
insertion included. ``rst_n`` is asynchronous and
``hresetn`` is synchronous to ``hclk`` with a 900 ps input budget.

Hand-off views
==============

The partition (``fdeq_part``) and the top (``fdeq_top``) are each handed over
with the views below. The Makefile builds all of them from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - layout, the top merged with its partitions
   * - LEF
     - abstract with pins and blockages, partition routing up to M5 and top
       routing up to M7
   * - Liberty
     - one timing view per corner, slow (SS, 0.63 V, 100 C), typical (TT) and
       fast (FF, 0.77 V, 0 C)
   * - netlist
     - Verilog after routing, with scan
   * - SPEF
     - extracted parasitics
   * - SDC
     - one per mode, ``func`` and ``shift``

Each corner's Liberty view of the partition is written in a timing session of
its own, with only that corner's libraries and parasitics loaded, so that one
corner's data cannot reach another corner's view.

The macro's Liberty view has one typical corner only, so timing figures and
views that rest on it are estimates. The kit has no layout for
``fakeregfile_64x64``, so the GDS refers to the macro by name and the memory
release's layout must be merged in its place.

Kit set-up
==========

The memory release withdraws the 128x64 two-port macro
(``fakeregfile_128x64``). The kit set-up script, run at build time, makes a
copy of the ASAP7 platform under build/ without that macro's LEF, Liberty and
simulation model, and all flow runs point at the copy. No netlist or GDS of
the block may contain the withdrawn macro, and sign-off checks this at both
levels.

Power
=====

The static IR drop inside the block is at most 3% per rail, shared as 1.0% in a
partition and 2.0% in the top. The block is fed over its M9 straps, which are
its supply pins (10.8 um pitch, 1.6 um wide). The chip's grid down to them is
outside this figure. Each of the 32 macros is counted at 2.5 mW, the
specification's figure, in place of the internal power of the macro's
Liberty view, which the kit set-up leaves out of the view that sign-off
reads.

Test
====

The block has 19 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to 17
are on ``clk`` and chain 18 on ``hclk``. In shift mode ``test_mode`` and
``scan_en`` are 1 and ``rst_n`` and ``hresetn`` are held high.
