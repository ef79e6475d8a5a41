First synthesis
===============

Both coupling spans were synthesized at full size from the same RTL, at the
slow corner with LVT first, then RVT and SLVT, a 1,000 ps clock and every
register kept (``make counts``).

.. list-table::
   :header-rows: 1

   * - Figure
     - SPAN = 1
     - SPAN = 2
   * - cells
     - 24,859
     - 47,770
   * - cells without buffers
     - 24,857
     - 47,619
   * - flops
     - 2,129
     - 2,995
   * - standard-cell area (um2)
     - 3,393.6
     - 6,462.5
   * - macro area (um2)
     - 917.3
     - 917.3
   * - SLVT share of cells
     - 28.2%
     - 25.3%

SPAN = 2 is far above the 30,000 cells that the requirements allow a
partition, and its second-order taps need one more stage on the tap path.
We keep SPAN = 1. Throughput is the same for both.

Synthesis meets the clock by its own estimate of the layout (4 ps to spare at
SPAN = 1). Its ideal-clock report without layout buffers reads -693 ps and is
not a guide. The longest path runs from the exchange register into the
neighbour products. The SLVT share at synthesis (28.2%) is at the limit, and
placement brings it down (10.2% after run 7), because repair there does no
threshold swaps.

The top's own logic came to 17,198 cells (2,736 flops on clk, 1,108 on hclk,
50 clock gates) against the planned 14,000 and the locked ceiling of 28,000.
The estimator alone is about 12,000 of them.

Outline
-------

The partition's cells after the scan swap cover 3,546.6 um2 and its four
macros 936.3 um2. At 52% this needs 8,621 um2 of core. With a 2:1 block of
eight slices, seven 10 um channels and a south strip of about 12 um, the slice
is 43.7 x 197.5 um. Rounded up to whole sites and rows, the core is 809 sites
by 732 rows (43.686 x 197.64 um) and the die 44.766 x 198.72 um. The
floorplan measured 52.2%. The top then follows from the partition's LEF as
439.776 x 219.78 um with channels of 10.1 to 10.5 um and a 15.12 um strip.
These figures are not frozen yet.
