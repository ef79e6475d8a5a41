==========================
Leonids-FDEQ specification
==========================

Leonids-FDEQ equalizes 24 contiguous frequency bins of one polarization on each
cycle of a 1.0 GHz clock (``clk``) on ASAP7. Each bin is multiplied by its
dispersion coefficient after the two neighbouring bins have been added to it,
each scaled by a coupling tap. A tap is the neighbour's bin frequency times the
jitter spectrum, which a shared estimator measures on the pilot tone. The
receiver carries twelve such blocks, six per polarization, behind a 144-point
transform that delivers all bins of a polarization on one cycle.

The block contains eight identical hardened partitions (``fdeq_part``, instances
``u_part0`` to ``u_part7`` from west to east) of three bins each, and a top
(``fdeq_top``) that holds the estimator, the register port on the fabric clock
(``hclk``), the clock-domain crossings and the wiring between partitions. The
ports and registers seen by the rest of the chip are specified in the interface
specification. Word lengths follow Bae, Larsson-Edefors and Gustafsson, "Benefit
of Prime Factor FFTs in Fully Parallel 60 GBaud CDC Filters" (2020), section 3.

Data flow
=========

On each cycle the FFT may present one block, that is 24 bins of one transform, on
``fft_data`` with ``fft_valid``. The block is accepted whenever ``fft_valid`` is
high and there are no stalls. Partition p takes bins 3p to 3p+2 straight from the
port and stores them in its alignment buffer. A block leaves the buffer when the
block D places younger is accepted, D being the programmed depth (16 to 128).

After the buffer, each partition exchanges its edge bins with its neighbours, so
that each bin and its two neighbours come from the same transform. It then forms

``y = H * (x + c_lo * x_lo + c_hi * x_hi)``

where x is the bin, x_lo and x_hi are the bins below and above it, c_lo and c_hi
are the coupling taps, and H is the dispersion coefficient from the active
coefficient set. The neighbour correction comes before H because the jitter acts
at the receiver, after the fiber's dispersion. The result is rounded and
saturated to 12+12 bits and leaves on ``ifft_data``, with no top register
between a partition and the port.

The estimator in the top takes the pilot tone and its two sidebands from the
tone tap, forms the normalized coupling estimates J_up and J_lo, smooths them
from block to block, and broadcasts them to all partitions. Each partition turns
them into local taps with static factors that depend only on its bin
frequencies.

Number formats
==============

All quantities are two's complement. We write ``rnd(v, k)`` for
``(v + 2^(k-1)) >>> k`` with an arithmetic shift, and ``satN`` for a clamp to
the N-bit signed range. Complex values are packed with the real part in the
upper half.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Quantity
     - Bits
     - Format
   * - data bin x
     - 12 + 12
     - integer, packed ``{re[23:12], im[11:0]}``
   * - dispersion coefficient H
     - 8 + 8
     - Q1.6 (code / 64), packed ``{re[15:8], im[7:0]}``, reset 0x4000 (1.0)
   * - coupling estimate J
     - 16 + 16
     - Q0.16 (code / 65536), packed ``{re[31:16], im[15:0]}``
   * - reciprocal pilot frequency ``inv_ft``
     - 16
     - Q1.14 (code / 16384)
   * - static factor g(m)
     - 16
     - Q7.8 (code / 256)
   * - coupling tap c
     - 16 + 16
     - Q1.14 (code / 16384)
   * - sum v
     - 16 + 16
     - 2 fraction bits (code / 4)
   * - smoother state s
     - 24 per real part
     - J with 7 extra fraction bits

Bins and frequencies
====================

A polarization has global bins m = 0 to 143. The signed frequency of bin m is
f(m) = m for m < 72 and f(m) = m - 144 otherwise. A block with base b
(register ``BIN_BASE``) owns bins b to b+23, and partition p owns bins
(b + 3p + i) mod 144 for i = 0 to 2. Neighbours wrap modulo 144, because bin 143
and bin 0 are adjacent in frequency. The six blocks of a polarization therefore
form a ring.

Jitter at the sampling clock leaks bin m into bins m-1 and m+1 in proportion to
f(m). The pilot's sidebands carry the pilot's frequency f_t, so the
estimator normalizes by the tone and each partition rescales by f(m)/f_t:

- ``g(m) = sat16(rnd(f(m) * inv_ft, 6))``, computed from ``cfg_bin_base`` and
  ``cfg_inv_ft`` and registered, off the tap path
- ``c_lo(n) = sat16(rnd(g(n-1) * J_up, 10))`` and
  ``c_hi(n) = sat16(rnd(g(n+1) * J_lo, 10))``, per real part

Estimator
=========

The tone tap carries the tone bin T in ``tone_data[23:0]``, the lower sideband
S_lo in ``[47:24]`` and the upper sideband S_up in ``[71:48]``. We count
estimator stages from the edge that samples ``tone_valid`` and ``tone_data``,
which is stage 1. Stage k is the register loaded k-1 edges later.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Operation
   * - 1
     - tone input register (valid, T, S_lo, S_up)
   * - 2, 3
     - ``P_up = S_up * conj(T)`` and ``P_lo = S_lo * conj(T)`` (26-bit signed
       parts), and ``E = Tr^2 + Ti^2`` (24-bit unsigned)
   * - 4
     - lz, the leading zeros of E in 24 bits (24 for E = 0), and
       ``M = E << lz``
   * - 5, 6
     - reciprocal R (17-bit unsigned) by table and linear interpolation
   * - 7, 8
     - ``Q = P * R`` (43-bit signed, four real parts)
   * - 9
     - J = sat16(floor(-Q * 2^(lz-23) + 1/2)), the update condition travelling
       along
   * - 10
     - smoother, ``s <= s + (((J <<< 7) - s) >>> mu)`` when updating
   * - 11
     - broadcast register at the centre of the top, ``J_b = rnd(s, 7)``, or
       zero while ``CTRL.TAP_EN`` is 0
   * - 12
     - tap input register in each partition
   * - 13
     - taps in use, ``c = g * J``
   * - 14
     - margin

The reciprocal uses idx = M[22:17] and fr = M[16:9] with a 65-entry table
``base[i] = (2 * 2^22 / (64 + i) + 1) div 2`` for i = 0 to 64 (so base[0] is
65536 and base[64] is 32768), and
``R = base[idx] - (((base[idx] - base[idx+1]) * fr + 128) >> 8)``. At stage 9,
``J = sat16(rnd(-Q, 23 - lz))`` for lz up to 22, ``sat16(-Q)`` for lz = 23 and
``sat16(-Q << 1)`` for lz = 24. The split of the two-stage products is free.

The smoother updates when the tone was valid at stage 1, ``E >= THRESH`` and
``CTRL.EST_EN`` is 1. Otherwise it holds. The shift mu is ``SMOOTH[2:0]``, 0 to
7, and s carries 7 extra fraction bits, as many as the largest mu. This lets a
constant J be reached within one LSB from either side. The state update closes
in one cycle. A DSP reset clears s, and a fabric reset alone does not.

A tone change therefore reaches the taps in use 13 registers after the tone
port, one cycle inside the specification's bound of 14. From the taps in use to
``out_data`` there are 6 more edges (two product stages, the sum, two
coefficient stages and the rounding register). If the new tone is driven onto
the port after edge t0, it is sampled at t0+1, is in use at t0+13, and first
changes an output launched by edge t0+19. The testbench reports
``FIGURE tap_latency_cycles`` as that output edge minus t0 minus 6, which is 13.

Partition pipeline
==================

We count edges from edge a, at which the partition's input register accepts
block k+D (``in_valid`` high). Block k is the one that leaves the buffer on that
acceptance.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Edge
     - Register
     - Contents
   * - a
     - input register
     - block k+D, while the macros read the entry of block k
   * - a+1
     - buffer write, read register
     - block k+D written with parity, block k captured through the bank mux,
       its valid set when block k+D was accepted and the buffer is filled
   * - a+2
     - exchange register
     - ``west_out`` gets the lowest SPAN bins, ``east_out`` the highest, and
       the parity result is registered
   * - a+3, a+4
     - local delay stages
     - the top's link registers move the edge bins between partitions in the
       same two edges
   * - a+5
     - neighbour register
     - x from the delay stages, x_lo and x_hi from ``west_in`` and ``east_in``
   * - a+6, a+7
     - neighbour products
     - ``u_lo = c_lo * x_lo`` and ``u_hi = c_hi * x_hi`` at full precision
   * - a+8
     - sum
     - ``v = sat16(rnd((x << 14) + u_lo + u_hi, 12))`` per real part
   * - a+9, a+10
     - coefficient product
     - ``y = H * v`` at full precision
   * - a+11
     - rounding register
     - ``out_data = sat12(rnd(y, 8))`` per real part, and ``out_valid``

Block k is launched on ``out_data`` by edge a+11, so the latency is 11 edges
after the acceptance of block k+D, including the two link stages. It is the same
at any D and with gaps in ``in_valid``, because a gap only delays the
acceptance that releases block k. With the taps at zero and H = 1.0 the output
equals the input.

Datapath registers carry no reset. Valids, counters, pointers and state use
synchronous resets. The H and g registers sit behind clock gates.

Buffer
======

The buffer is a ring of 128 entries over four ``fakeregfile_64x64`` two-port
macros. Each entry holds the three bins (72 bits) and 8 parity bits. The note
"Rebanking of the alignment buffer" gives the reasons for this arrangement.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Macro
     - Entries
     - Entry bits stored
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

An entry is ``{parity[7:0], data[71:0]}``. Macro bits 63 to 40 are written as
zero and never read. Both ports run on ``clk``. The macros sit behind the
wrapper ``fdeq_rf64x64``, which is the only module that names them.

Write and read addressing
-------------------------

The write pointer counts accepted blocks modulo 128, and block j lives in entry
j mod 128. On each edge the bank that holds the oldest block samples its
address, (next block index - D) mod 128, as a synchronous read, and the
register ``read_bank`` samples its bank bit beside it. Each macro's read
enable is that bank bit (``b0_lo`` and ``b0_hi`` read while it is 0, ``b1_lo``
and ``b1_hi`` while it is 1), so a macro is read only on the edges at which its
bank holds the entry addressed. ``read_bank`` drives the bank mux, so the read
latency stays one cycle, as with the withdrawn macro. The output latency stays
11 edges after the acceptance of block k+D, which is D + 11 edges with a steady
stream.

At D = 128 the leaving block k and the arriving block k+128 share one entry. The
rule has two edges, and both hold for all D from 16 to 128:

- The entry of block k is read at edge a, one edge before it is overwritten. A
  read at the write edge a+1 would return undefined data, and a read after it
  would return block k+128 with a delay of zero.
- On any edge the entry read is (n - D) mod 128 and the entry written is
  (n - 1) mod 128, n being the number of blocks accepted before that edge.
  Only the bank of the entry read is enabled, so a macro reads and writes one
  row on one edge only where the two entries are equal, for D = 1 or D = 129.
  At no D from 16 to 128 is a macro read and written at one row on one edge.

Both banks share the row address. Were both read on every edge, the row read
in the other bank, (n - D) mod 64, would meet the row written, (n - 1) mod 64,
at D = 65 (design review, row U1).

The project's simulation model of the macro stops the simulation when one edge
reads and writes the same row.

Parity and fill
---------------

Parity bit g is the XOR of data bits 9g+8 to 9g, so each group of ten bits has
even parity. Parity is checked in the read register only when its valid is
high, because entries that were never written may hold anything. A failing
block, whatever the number of failing groups, gives one registered pulse on
``stat_par_err`` at edge a+2. A ``cfg_par_inject`` pulse arms a one-shot that
inverts parity bit 0 of the next accepted block and then clears. Both resets
clear the arm.

The fill counter counts accepted blocks from 0 up to D. A block accepted while
the counter equals D releases the block D places older with ``out_valid`` high.
Any other accepted block increments the counter. ``rst_n``, ``cfg_rst_n`` and
any change of ``cfg_depth`` clear the counter. ``stat_filled`` is high while the
counter equals D.

Coefficient sets and swaps
==========================

Each partition holds two sets of three coefficients, written over the
configuration bus and reset to 1.0. A swap changes the active set for all bins
of all blocks of a ring on the same transform, without a hit. It is armed by a
register write and executed by the ``clk``-synchronous input ``fft_swap``,
which is common to the ring and sampled only with ``fft_valid``.

The arm travels down the register write channel behind all earlier writes and
sets the DSP side's arm register. The first block accepted with ``fft_swap``
high at or after the edge that sets it executes the swap. The active set then
flips for the output block that leaves on that acceptance (block k) and for all
later ones, in all partitions at once.

The set select follows a fixed register count to each partition:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Register
   * - a
     - the top samples ``fft_valid`` and ``fft_swap``, with the partitions'
       acceptance of block k+D
   * - a+1
     - active set register
   * - a+2
     - set select broadcast register
   * - a+3
     - ``cfg_set_sel`` input register, beside block k in the first local delay
       stage, travelling with it to the coefficient product

Coefficient writes to the active set, and all coefficient writes while a swap
is pending, are refused at the register port. A write therefore cannot reach
a set in use.

Neighbour exchange and link stages
==================================

Each partition drives its lowest SPAN bins west and its highest SPAN bins east
from the exchange register (edge a+2) and captures its neighbours' bins in the
neighbour register (edge a+5). Between two partitions the top places two link
registers in each direction, in the channel. Partition 0's west bins and
partition 7's east bins leave and enter the block directly on ``edge_w_out``,
``edge_w_in``, ``edge_e_out`` and ``edge_e_in``.

Each link between adjacent blocks carries exactly two register stages outside
the blocks (``LINK_STAGES`` = 2). The reason is the link that closes the ring.
The six blocks of a polarization stand in one row of about 2,664 um, so the
link from block 5's east edge back to block 0's west edge spans the whole row.
That cannot be crossed in one period. With two stages at about the quarter
points, each end segment fits in the 500 ps that the block's port budget leaves
outside, and the middle segment has a full period. The other links carry the
same two stages, so that all bins reach their neighbour register on edge a+5.
Inside the block the link registers and the local delay stages give the same
count, so the local bins and their neighbours belong to one transform.

The alignment holds only if all blocks of a ring accept the same transforms on
the same edges and hold the same D. The integration notes give the rules.

Coupling span
=============

The design is built with ``SPAN`` = 1, one neighbour on each side. Both the top
and the partition take ``SPAN`` as a parameter, and SPAN = 2 must elaborate and
synthesize. SPAN = 2 would add:

- bins n-2 and n+2, with second-order taps from ``J_up * J_up`` and
  ``J_lo * J_lo`` scaled by ``g(n-2) * g(n-1) / 2`` and its mirror
- one more tap stage, putting the taps in use at stage 14 with no margin
- edge ports and link registers of 48 bits instead of 24
- about 75% more multipliers, a partition of roughly 38,500 cells

The second neighbour is accepted only if the partition stays under 30,000
cells. Both spans are counted at the first
synthesis and the choice is recorded in runs/. Throughput is the same either
way. The testbench and the reference model cover SPAN = 1 only.

Resets
======

Each clock domain can be reset alone. ``rst_n`` resets the DSP domain and
``hresetn`` the fabric domain, both active low. ``rst_n`` may fall at any time
and stay low for any length, and every pulse is a whole DSP reset, as for
``hresetn``.

``rst_n`` is asynchronous. The top synchronizes it in ``clk`` (asynchronous
assertion, release through two flops), registers it once, and drives the
partitions' synchronous ``rst_n``, which each partition registers once more. If
``rst_n`` rises with setup before edge r1, the first block accepted is the one
sampled by edge r5 (release count r5), and blocks at r1 to r4 are ignored. The
top's registers that count or sample blocks use a copy of the reset released on
the same edge. A release close to an edge can cost one more edge, so a stream
that must lose no block starts at r6 or later.

``hresetn`` is asynchronous from release 1.1 on. The top synchronizes it in
``hclk`` for the register port and in ``clk`` for the DSP side, both with
asynchronous assertion and release through two flops, so any pulse resets the
whole fabric domain. The port is in reset from the fall of ``hresetn`` up to
and including the second ``hclk`` edge after it rises. ``rst_n`` is
synchronized into ``hclk`` to tell the register port that the DSP domain is in
reset, and that flag passes two more ``hclk`` registers before the port judges
a read with it.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - State
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - data path valids, fill counter
     - cleared
     - fill counter held clear (``cfg_rst_n``)
   * - estimator state s
     - cleared
     - kept
   * - parity counters, injection arm
     - cleared
     - cleared
   * - registers, their DSP copies, coefficient sets
     - kept
     - defaults
   * - active set, swap arm
     - kept
     - defaults (set 0, not armed)
   * - write channel, configuration pipeline
     - running
     - reset at both ends
   * - status channel
     - reset at both ends
     - reset at both ends

The write channel and everything it feeds belong to the fabric reset only. This
keeps both sides of the crossing in agreement after a DSP reset alone, and a
write accepted during a DSP reset is not lost. Held data registers in both
channels have no reset, so a reset during a transfer does not change the data
that the other side captures.

Depth changes
=============

D may be changed only while ``fft_valid`` is held low for the whole ring. The
new depth reaches all partitions on the same edge and clears their fill
counters. Blocks stored before the change do not leave, and the output resumes
once D new blocks have been accepted. Blocks already past the buffer finish
normally. A change with ``fft_valid`` high in one block and not in its
neighbours misaligns the edge bins, and nothing flags it.

Register port and crossings
===========================

The AHB-Lite slave runs on ``hclk`` (500 MHz, asynchronous to ``clk``). It holds
an ``hclk`` copy of each register, from which reads are answered. It decides
each transfer in the first cycle of its data phase and drives ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata`` straight from registers. Every transfer
therefore has one wait state, and no path runs from an AHB input to an AHB
output. Writes go to the ``hclk`` copy and then travel in order through one
toggle-handshake channel with held data ``{command, address, data}`` to the DSP
copies. Coefficient writes, parity commands and swap arms share this channel, so
a swap takes effect after all earlier writes and no write overtakes it. A
free-running second channel returns a snapshot of fill status, parity counts,
the broadcast taps, the arm and active set, and a 2-bit write sequence number.
The register map, the responses and the outcome of colliding requests are given
in the interface specification.

Single-bit crossings use the two-flop synchronizer ``fdeq_sync2`` and resets use
``fdeq_reset_sync``. Each crossing path is bounded to one ``clk`` period with a
maximum delay that ignores clock latency, and its hold check is removed, because
the held data is stable for at least two synchronizer cycles before its toggle
is seen.

The two ends of the status channel are reset at different times, so after a
reset of either domain the channel restarts with no toggle in flight. The
``hclk`` end clears its request synchronizer while the fabric reset or the DSP
reset flag (one register after its synchronizer) is low, and signals the clear
to the ``clk`` end through another ``fdeq_sync2``. After its own reset, the
``clk`` end keeps its acknowledge synchronizer clear and sends no snapshot until
it has seen that signal. The write channel needs no such step, because
``hresetn`` alone resets both of its ends, at the same moment, and its DSP end
ignores requests for eight cycles after the release.

Clocking
========

``clk`` enters at the southwest corner from the spine shared with the FFT. A
script builds the top's trunk: BUFx12f repeaters at most 80 um apart run from
the port along the highest full row of the strip to its middle, where a
balanced tree of three levels splits it to the eight partition clock pins at
the middle of their south edges. Every pin sees the same wire length and the
same number of buffers. The trunk is routed on M6 and M7, because M7 runs north
to south in this kit and the runs along the strip need M6. Each partition
builds its own tree from its pin. LVT is the first threshold for the clock
buffers and flops.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Budget
     - Note
   * - top trunk, port to partition pin
     - 275 ps
     - matched branches
   * - partition tree, pin to sinks
     - 275 ps
     - includes the clock gates
   * - insertion, total
     - 550 ps
     - specification's limit 595 ps
   * - skew between partition pins
     - 40 ps
     -
   * - skew inside a partition
     - 50 ps
     -
   * - skew across all partitions
     - 90 ps
     - specification's limit 100 ps

The top's own registers take the clock from a tap at the trunk's root, beside
the branches to the partitions, so that they share the whole trunk with every
partition pin. The tree builder grows their tree from the tap with SLVT
buffers, and a short chain of buffers at the tap delays it until the mean
arrival at the top's registers meets the mean over the partitions' registers at
the slow and at the fast corner. Each corner's target is the arrival at the
partitions' clock pins plus the mean register latency that the partition's
timing view of that corner reports, plus 12 ps that flat timing finds beyond
the views (run 33). The chain is chosen by trial, one insertion, removal or
change of threshold at a time, measuring both corners after each: after the
tree on placement wires, and again on the extracted wires of the routed top,
in its ECO stage. The estimates put the top's registers 4 to 28 ps later than
their extracted arrival (runs 32 to 35), so only the second choice counts.
A third round on the global routes moved the chain by those errors ahead of
hold repair, and the ``fft`` inputs then took 1,009 hold buffers (run 34). The top's registers launch into and capture
from the partitions, and the port budgets count from a top register at the
top's mean arrival, so this keeps the broadcast, link, configuration and port
registers in step with the partitions at both corners. Port registers are kept
within 30 ps of the mean clock arrival. Port budgets count from the mean clock
arrival at the registers, so the insertion does not consume them. Flat timing
holds the two means within 10 ps of each other at both corners.

``hclk`` serves only the register port and its side of the crossings. Its tree
stays in the southwest corner of the strip.

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
fast (FF, 0.77 V, 0 C) corners, with 5% OCV derates, 30 ps of setup uncertainty
and 8 ps of hold uncertainty.

Floorplan
=========

The data flow sets the floorplan. The eight partitions stand as slices in one
row, partition 0 at the west edge and partition 7 at the east edge, with
channels of at most 12 um between them. A strip along the south edge holds the
top's own logic. Bins enter each slice from the south, directly above their
FFT pins, and leave it at the north, directly below their IFFT pins, so no
576-bit bus crosses another partition.

Inside a slice, the input register and the buffer write logic sit at the south.
The four macros sit just above them, low in the slice. Each bank pair
(``b0_lo`` with ``b1_lo``, ``b0_hi`` with ``b1_hi``) stands in one row, its two
macros facing each other with their pin edges across the column that holds the
bank mux and read register. The equalizer fills the upper three quarters of the
slice up to the output register at the north edge. Macros at mid-height would
leave the equalizer about half the slice and pack it past 90%.

The strip holds the register port, the crossings and the reset synchronizers at
the southwest corner, near their pins, and the estimator and broadcast registers
near the centre, next to the tone pins. The link registers sit in the channels.
The register port and the link registers are held by placement guides. The
estimator has one guide in the middle of the strip, around the tone pins, and
timing-driven global placement orders its pipeline inside it. The guide is
released before legalization, so that the buffers that repair puts on the
estimator's nets can stand among its cells.

Every net that reaches all eight partitions from inside the top (the 64 bits of
coupling taps, the configuration bits and the partitions' resets) is driven
from the middle of the strip. Its driver, and the register behind it where
the driver inverts a register's output, stand in a block of rows below the
clock trunk. Two BUFx12f buffers beside the driver drive the four west and the
four east partitions on M6 and M7, each with a repeater half way out, because a
single 200 um wire gave 430 ps of slew against the 320 ps limit (run 32). The
register port's snapshot of the taps hangs on the west branch. The nets that
bring these registers their data, from the register port's DSP copies and from
the smoothers, are routed on M6 and M7 as well.

``fft_valid`` enters at the centre of the south edge and must reach the
``in_valid`` pin of every partition, up to half the block away. A balanced tree
of buffers from the middle of the strip, routed on M6 and M7, gives every
partition the same delay (run 13).

Top of release 1.3
------------------

Release 1.3 lays out the top anew around the partition of release 1.2, whose
layout, views and sign-off stay as they are. The routed top of release 1.2
(run 20's layout, counted in runs/top_added_cells.rst) held 29,796 of the top's
own cells against 17,331 from synthesis. We change four things, each where its
cause arises:

- Clock. The top's tree hung behind the trunk's first repeater and was delayed
  by LVT buffers to the partitions' mean at the slow corner alone. Cell delays
  scale more from fast to slow than the partitions' wire-heavy branches do, so
  at the fast corner the top's registers, and with them the port budgets'
  reference, came about 30 ps early, and the ``fft`` inputs took 1,817 hold
  buffers, about three a bit. Flat timing of release 1.2 puts the top's mean
  38.1 ps (SS) and 45.7 ps (FF) before the partitions'. Past the trunk's root
  the partitions' clock takes 311 ps (SS) and 190 ps (FF), a ratio of 1.64,
  while LVT and RVT buffers scale by 1.7 to 2.1 and SLVT buffers by 1.5 to 1.8
  (the kit's Liberty). The new tree starts at the trunk's root, is built of
  SLVT buffers, and a chain of LVT, RVT and SLVT buffers at its tap, chosen by
  trial at both corners after the tree and again on the extracted wires,
  makes up the rest. The tone registers are on this tree like all others; in release
  1.2 they sat on a leaf 45 ps later than the reference and took 289 hold
  buffers.
- Estimator. It spread from the strip up into channels 2 to 4 (5,341
  synthesized cells), so its pipeline ran across the die and was rebuffered.
  It now has one guide around the tone pins and the tap broadcast's root.
- Broadcasts. Repair put 1,041 buffers on the configuration broadcast and 664
  on the taps, sized against the average wire of all layers. Both are now
  distributed by script from the middle of the strip on M6 and M7, as the
  ``fft_valid`` tree is.
- Scan order. The chains were stitched by location before the clock tree
  existed, so consecutive flops sat on different leaves, and shift took 713
  hold buffers. The top's own chains are now ordered again after the tree, leaf
  by leaf.

The first layout of these (run 36) held hold at the fast corner to -7.3 ps on
22 tone inputs, and 25,054 own cells. Two more changes followed, each from
that run's record:

- Closure round. The ECO stage reads the constraints before the extracted
  wires and times both corners in one session, so the port budgets' reference
  (the register nearest the mean clock arrival) is chosen before any wire is
  annotated and for both corners at once, whereas sign-off chooses it at each
  corner on its own extraction. On run 36's layout the ECO stage's reference
  stood 4 to 6 ps later than sign-off's at the fast corner, and the ECO left
  the tone inputs at -0.03 ps by its own reading. A last ECO round now runs at
  the fast corner alone, on wires extracted as sign-off extracts them, with
  the constraints read again once the wires are annotated, and repairs hold
  where it misses, with the ECO stage's options and margins.
- Scan enable. ``scan_en`` reaches about 3,900 pins, is held constant in both
  sign-off modes and shifts at a tenth of the clock, so it needs only the
  slew and capacitance limits. The repair inside timing-driven global
  placement strung 940 buffers on it, about half of them repeaters with a single
  load. The net is now kept from that repair and driven by a tree of clusters
  built on the placed flops (at most 24 pins a buffer).

The outline, the partitions' positions, the pins, the layers, the port budgets
and their reference (the interface specification, section Top ports)
and the repair margins of release 1.2 do not change. Nothing in these changes
adds a timing exception.

Outline
-------

The outline follows from the first synthesis at 52% starting utilization and is
fixed at RTL freeze. With A_cells the partition's cell area after scan insertion
and A_top the top's cell area outside the partitions, both from that synthesis:

- partition core area ``A_part = (A_cells + 4 * 234.1 um2) / 0.52``, where
  234.1 um2 is the outline of one macro (8.36 by 28.0 um)
- slice width w and height h with ``w * h = A_part``
- strip height ``s = A_top / (0.52 * W)``
- block width ``W = 8 * w + 7 * c`` and height ``H = h + s``, with channel
  width c = 10 um and ``W = 2 * H``

Eliminating w gives ``h = (7c - 2s + sqrt((7c - 2s)^2 + 64 * A_part)) / 4``.
Because s depends on W, a second pass settles it. Widths round up to the
0.054 um site and heights to the 0.270 um row. The slice must also be at least
39 um wide for its south pins (see Pin counts).

The first synthesis (runs, first synthesis) gave these figures. They are
frozen with the RTL (see RTL freeze).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - partition cells after the scan swap
     - 3,546.6 um2
   * - macros
     - 936.3 um2
   * - partition core at 52%
     - 8,621 um2
   * - partition core
     - 43.686 x 197.64 um (809 sites by 732 rows)
   * - partition die
     - 44.766 x 198.72 um
   * - block die
     - 439.776 x 219.78 um
   * - channels
     - 10.1 to 10.5 um (partition origins on the top's 2.16 um grid)
   * - south strip
     - 15.12 um, partitions from y = 17.28 um

RTL freeze
----------

The RTL and the outline above are frozen from the first routed sign-off run of
both levels on. The partition is 44.766 by 198.72 um and the block 439.776 by
219.78 um (0.0967 mm2, 2:1), with channels of 10.43 um.

Until release 1.0, a later RTL change needs a reason from a sign-off report, a
review finding or a failing test. We make it in the RTL itself and list it
below with its reason. After the release, changes are made as ECOs on the
frozen design's database, with any RTL change kept as a patch, so that the
frozen RTL and scripts still rebuild the database.

Changes since the freeze:

- The register port's responses come from registers, with one wait state on
  every transfer. The top's worst setup path ran from ``ahb_hwdata`` to
  ``ahb_hresp`` (+36.9 ps in the sign-off run and +4.6 ps in flat timing, run
  17), and a chip's interconnect cannot budget a slave whose response in a data
  phase depends on the write data of that phase.
- Release 1.1, as the ECO patch eco/fabric_reset.patch on the routed 1.0 top
  (design review rows T1 to T3). ``hresetn`` reaches the register port through
  a reset synchronizer in ``hclk``, so it may fall at any time and for any
  length. The DSP end of the write channel ignores the request for eight
  ``clk`` cycles after its fabric reset ends, and the held data loads only with
  a sent write, so no write is applied twice. The register that holds a read's
  verdict takes the DSP reset flag two ``hclk`` registers after its
  synchronizer and has no reset, so none of its inputs changes between
  ``hclk`` edges. An address phase taken while the port is in reset ends in
  ERROR.
- Release 1.2, as the ECO patch eco/read_enable.patch on the routed 1.0
  partition (design review row U1). Each register file's read enable is the
  bank bit of the read address, where it was tied high, so at D = 65 the bank
  that is written is not read at the row being written. The read address,
  the bank mux and both latencies are unchanged.

Layers and power
----------------

Partitions route on M1 to M5 and the top on M1 to M7. M8 and M9 carry the top's
power mesh, which reaches each partition's M5 straps through stacked vias.
The M8 straps run east to west at a 5.4 um pitch, so that every row of the
strip is within 2.7 um of a strap of its rail and the partitions' straps,
which carry the register files' current, are tapped every 5.4 um. The M9
straps run north to south at 10.8 um and are the block's supply pins. Each
stack from M5 to M8 keeps at most six rows of cuts, because a taller one
leaves M6 pads above the 0.64 um that the layer allows. The
specification's static IR limit of 3% per rail is shared out as 1.0% inside a
partition and 2.0% in the top, since the drops add. Each macro is counted at
2.5 mW, 10 mW per partition and 80 mW for the block.

Pins
----

- ``fft_data`` on the south edge in bin order, each partition's 72 pins under
  its slice
- ``tone_valid``, ``tone_data``, ``fft_valid`` and ``fft_swap`` at the centre of
  the south edge, over the channel between partitions 3 and 4
- ``ifft_data`` and ``ifft_valid`` on the north edge in bin order, above their
  slices
- the edge-bin ports on the west and east edges, at the height of partition 0's
  and partition 7's exchange and neighbour registers
- ``clk``, ``rst_n``, ``hclk``, ``hresetn`` and the register port at the
  southwest corner, at the south end of the west edge, with ``clk`` nearest the
  corner
- the test ports on the south edge at its west end

In a partition, the data inputs, taps, configuration, status, clock and test
pins are on the south edge, ``out_data`` and ``out_valid`` on the north edge,
and the neighbour ports on the west and east edges at the height of the exchange
and neighbour registers. The clock pin is at the middle of the south edge.

Test
====

Full scan is inserted after synthesis. Chains stay within one clock domain. Each
partition has two ``clk`` chains, and the top adds two ``clk`` chains and one
``hclk`` chain, 19 in all. In shift mode ``scan_en`` and ``test_mode`` are 1 and
both clocks run at 100 MHz.

ASAP7's scan flops have no asynchronous reset, so all registers use a
synchronous reset except the reset synchronizers, which stay outside the chains.
The first stage of every two-flop synchronizer also stays a plain flop off the
chains, because a scanned first stage would feed the chain as well as the
second stage. The second stages are scanned. Flops are swapped for scan flops
after the floorplan and stitched by location after global placement. The
top's own chains are then ordered again after the clock tree: the flops of one
clock leaf follow each other, nearest first, and the leaves are visited from
the chain's scan input on, nearest first, with a later leaf counted as farther,
so that a chain tends to pass from later leaves to earlier ones. The chains keep
their flops. The partition's chains hold 1,065 and 1,064 flops, and the top's
own chains 1,365, 1,365 (``clk``) and 1,138 (``hclk``) in release 1.0 (the scan
shift check). The scan flop has only an inverting output, so every stage of a
chain inverts. Release 1.1's ECO swapped its five new plain flops for scan
flops (1,365, 1,368 and 1,140 flops), and the two flops of the new reset
synchronizer stay off the chains.
``rst_n`` and ``hresetn`` are held high in test, so the synchronous resets stay
inactive during shift and capture. Clock gates take ``scan_en`` on their test
enable through the wrapper ``fdeq_clock_gate``.

Sizes and margins
=================

These figures were worked out on the planning outline of about 440 by 220 um
(slices of about 46 by 202 um), which the frozen outline keeps within 2%.
Figures that rest on
the macro's Liberty view, which has one typical corner only, are estimates.

Port budgets
------------

The top's budgets are the specification's. A partition's budgets follow from
them and from the top's share of each path, so that the sum of both shares and
the 30 ps setup uncertainty fits one period.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Partition ports
     - Other end
     - Partition delay
     - Inside the partition
     - Top's share
   * - ``in_``
     - ``fft_`` pins (400 ps outside)
     - input 450 ps
     - 520 ps
     - 50 ps across the strip
   * - ``out_``
     - ``ifft_`` pins (400 ps outside)
     - output 450 ps
     - 520 ps
     - 50 ps to the north edge
   * - ``west_``, ``east_``
     - link registers, or ``edge_`` pins (500 ps outside)
     - 550 ps each way
     - 420 ps
     - 50 ps from the block edge
   * - ``tap_``, ``cfg_``, ``rst_n``
     - top registers in the strip
     - input 600 ps
     - 370 ps
     - 600 ps for the broadcast
   * - ``stat_``
     - top registers in the strip
     - output 600 ps
     - 370 ps
     - 600 ps

In the top, the tone tap has 420 ps from its pins to the estimator's stage 1
(550 ps outside), and the register port and ``hresetn`` have 1,070 ps of the
2 ns ``hclk`` period (900 ps outside). Only the path from ``hresetn`` into the
``clk`` reset synchronizer is excepted.

Pin counts
----------

Pins use M5 on the south and north edges and M4 on the west and east edges, both
at a 48 nm pitch.

.. list-table::
   :header-rows: 1
   :widths: 20 16 30 34

   * - Edge
     - Pins
     - Need
     - Available
   * - partition south
     - 202
     - 38.8 um at 4 tracks a pin
     - slice width, about 46 um
   * - partition north
     - 73
     - 14.0 um at 4 tracks
     - about 46 um
   * - partition west, east
     - 48 each
     - 4.6 um at 2 tracks
     - about 202 um
   * - block south, per slice
     - 72
     - 13.8 um at 4 tracks
     - about 46 um
   * - block south, centre
     - 75
     - 7.2 um at 2 tracks
     - 10 um channel
   * - block south, test
     - 40
     - 5.8 um at 3 tracks
     - west end of slice 0
   * - block west, corner
     - 97
     - 9.3 um at 2 tracks
     - south end of the west edge
   * - block north
     - 577
     - 72 pins a slice at 4 tracks
     - about 440 um
   * - block west, east bins
     - 48 each
     - 4.6 um at 2 tracks
     - about 220 um

A partition's south edge carries ``in_`` (73), ``tap_`` (64), ``cfg_`` (55),
``stat_`` (2), ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and four scan
pins. It sets the smallest slice width, 39 um.

Tap broadcast
-------------

The broadcast register (stage 11) at the centre of the strip drives 64 bits to
eight partitions, 512 pins in all, and the farthest tap input register is about
210 um away in partition 0 or 7. At the slow corner a repeated M7 wire costs
about 50 ps per 100 um with LVT buffers. With clock-to-output, the fanout
buffers and the 5% derates we estimate about 300 ps for the top's part, within
its 600 ps share. The one spare cycle of the 14 is kept as margin, and SPAN = 2
would use it, so this hop must close in one cycle. All partitions see the same
register count, so all 24 bins change taps on the same block.

Clock budget
------------

The trunk covers about 430 um on M7. At 50 ps per 100 um with LVT repeaters
the wire costs about 215 ps, and the port buffer and branch stages bring it to
the 275 ps budgeted. At RVT the same wire costs about 62 ps per 100 um, which
would exceed 250 ps for the wire alone, so RVT is not used on the trunk. Inside
a slice the farthest sink is about 225 um from the pin, so the partition tree
needs about 115 ps of wire plus the clock gate and leaf levels. The total of
550 ps leaves 45 ps against the specification's 595 ps.

Bank-mux read path
------------------

The read path runs from the macro clock pin through ``rdata_out``, a few
microns of wire to the bank mux, the 2:1 mux, and the read register. Measured
on the routed partition at the slow corner (run 17 data, the rebanking note):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Delay
   * - macro clock to output (Liberty, 218 ps, with the 10% derate of a
       typical-only view)
     - 240 ps
   * - wire and bank mux (AO32x1)
     - 82 ps
   * - read register setup and setup uncertainty
     - 66 ps
   * - total
     - 388 ps

This leaves about 584 ps of the period. The figure rests on the macro's
typical-only Liberty view and is an estimate. The bank select comes from
``read_bank``, in parallel with the macro access, and fans out to 80 mux
selects. On the write side, parity adds four XOR levels between the input
register and the macro's 50 ps setup.

Cell counts
-----------

The planning estimates were about 28,000 cells a partition and 14,000 cells for
the top's own logic, 238,000 placed cells in all. The cell counts in the limits
are ceilings at twice the estimates, not sizes. We now plan with the measured
figures of the routed databases (run 21):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Plan
     - Synthesized
     - Placed
   * - partition
     - 28,000
     - 24,855
     - 29,084
   * - top's own logic
     - 14,000
     - 17,290
     - 29,696
   * - block
     - 238,000
     - 216,130
     - 262,368

A partition grows by 17% from synthesis to placement, mostly by repair and
hold buffers at its register-file and port paths. The top's own logic grows by
72%. Timing-driven placement adds about 6,300 buffers on the estimator's nets,
the tap broadcast and the configuration fan-out, hold repair adds about 3,200
(1,800 of them on the FFT inputs at the fast corner), and every switching port
has its buffer (1,429). The breakdown by class and region is in runs/. LVT is
the first threshold, and SLVT is limited to 28% of cells.

Release 1.1's ECO adds 410 cells to the routed top, removes 545 and adds 235
buffers in its repair, so the top's own logic has 29,796 placed cells and the
block 262,468. Its synthesized netlist, which only the equivalence check and
the patch computation use, has 17,331 cells.

Release 1.2's ECO adds one cell to the routed partition and removes four,
so a partition has 29,081 placed cells and the block 262,444. Its
resynthesized netlist has 25,300 cells, because synthesis maps cones that
did not change in other ways, and the patch takes none of them.

Release 1.3's new top synthesizes to 17,456 cells and is placed at 25,532,
so the block has 258,180 placed cells. The top's layout keeps 16,708 of the
synthesized cells and adds 8,824: 4,181 rebuffers of timing-driven placement
and setup repair, 1,425 port buffers, 1,412 cells of restructured logic, 572
hold buffers, 440 buffers of the broadcast distribution, 272 of the scan
enable tree, 249 clock cells and 273 others (runs 45 and 47). The target of
25,000 for the top's own cells is missed by 532 and stands open; run 36's
layout, which missed hold and the power target, held 25,054.

Release 1.4's ECOs add 12 cells to the routed partition and remove 13, and
add 51 cells to the routed top and remove 14. A partition then has 29,083
placed cells and the top 25,569, so the block has 258,233 (run 49). The
resynthesized netlists of the 1.4 RTL have 24,305 and 17,684 cells.
