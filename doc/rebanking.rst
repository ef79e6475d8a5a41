=================================
Rebanking of the alignment buffer
=================================

The alignment buffer of each partition holds 128 entries of 80 bits (three
bins of 24 bits and 8 parity bits). It was planned on two 128x64 two-port
macros (``fakeregfile_128x64``), which the memory release withdraws. We now
build it from four ``fakeregfile_64x64`` macros a partition, 32 in the block,
and keep the read latency of one cycle.

Choice of shape
===============

The release offers two two-port shapes. Both need two macros side by side for
the 80-bit width, and the depth then sets the count.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Per partition
     - 64x64
     - 32x46
   * - macros
     - 4 (2 banks)
     - 8 (4 banks)
   * - macro outline
     - 8.36 by 28.0 um
     - 6.08 by 16.8 um
   * - macro area
     - 936 um2
     - 817 um2
   * - macro power
     - 10 mW (2.5 mW each)
     - 12 mW (1.5 mW each)
   * - macro pins
     - 840
     - 1,232
   * - bank mux
     - 2:1
     - 4:1

We use the 64x64 shape. It needs half the macros, so a slice has fewer halos,
fewer pins to reach and a simpler placement low in the slice. It also draws less
power, and its 2:1 bank mux is one level shallower on the read path, which
starts 218 ps after the clock in both shapes. The 32x46 shape saves about
120 um2 of macro area but adds four macros' halos and 392 pins to route.

Bank split
==========

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Macro
     - Entries
     - Entry bits
   * - ``b0_lo``
     - 0 to 63
     - [39:0]
   * - ``b0_hi``
     - 0 to 63
     - [79:40]
   * - ``b1_lo``
     - 64 to 127
     - [39:0]
   * - ``b1_hi``
     - 64 to 127
     - [79:40]

Bit 6 of the entry address selects the bank and bits 5 to 0 address the row.
A write enables only the addressed bank. Macro bits 63 to 40 are written as zero
and never read. Both ports of each macro run on ``clk``.

Bank mux and read latency
=========================

The read address is registered ahead of the macros, as it was for the 128x64
macro, and the bank mux sits between the macro outputs and the read data
register. Its select is bit 6 of the registered read address, which is stable
from the same edge that starts the macro read. The read data therefore reaches
the read register one cycle after the address, as before, and the
pipeline and its latency are unchanged.

The macros of a bank pair face each other with their pin edges across the
column that holds the bank mux and read register, so the mux inputs are a few
microns long. We estimate the read path at about 360 ps, of which the macro's
clock-to-output is 240 ps with the derate for a typical-only view. The macro's
Liberty view has one typical corner only, so this figure is an estimate.

Read and write at D = 128
=========================

At D = 128 the leaving block and the arriving block share one entry. The read
address register loads the entry of the oldest block on each edge, so the
rule holds on both edges:

- The leaving block's entry is read on the edge that accepts the arriving
  block, one edge before the arriving block is written there. A read on the
  write edge would return undefined data, and a later read would return the
  arriving block.
- No edge reads and writes one row, at any D from 16 to 128.

The specification, section Buffer, gives the proof. The project's simulation
model of the macro stops the simulation if one edge reads and writes the same
row, so all bench runs check the rule.

Power
=====

Each macro is counted at 2.5 mW, which gives 10 mW per partition and 80 mW
for the block's 32 macros. These figures enter the static IR analysis of both
levels.
