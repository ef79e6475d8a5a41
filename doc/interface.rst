======================
Leonids-FDEQ interface
======================

The block is seen through a data interface on ``clk`` (1.0 GHz), which carries
24 bins a cycle from the FFT to the IFFT, and an AHB-Lite register port on
``hclk`` (500 MHz, asynchronous to ``clk``). The design behind these ports is
described in the specification. The figures in ``hclk`` cycles hold for ``clk``
at 1.0 GHz and ``hclk`` within 5% of 500 MHz, at any phase and drift between
them. Widths below are for ``SPAN`` = 1, and the
edge-bin ports are ``24 * SPAN`` bits wide in general.

Top ports
=========

Budgets are the external delays and count from the mean arrival of the port's
clock at the block's registers. The top level's sign-off sees the partitions
through their timing views and so takes the mean over the top's own registers,
whose tree is balanced to the partitions' mean latency. Flat timing takes the
mean over all registers, the partitions' included. The two differed by 26.5 ps
at the slow corner in run 17.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 8 14 48

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - DSP clock, 1.0 GHz, at the southwest corner
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - DSP reset, active low
   * - ``hclk``
     - in
     - 1
     -
     -
     - fabric clock, 500 MHz
   * - ``hresetn``
     - in
     - 1
     - none
     - asynchronous
     - fabric reset, active low, synchronized by the block
   * - ``fft_valid``
     - in
     - 1
     - ``clk``
     - input 400 ps
     - a block is present on ``fft_data``
   * - ``fft_swap``
     - in
     - 1
     - ``clk``
     - input 400 ps
     - executes an armed coefficient swap, read only with ``fft_valid``
   * - ``fft_data``
     - in
     - 576
     - ``clk``
     - input 400 ps
     - bins 0 to 23 of the block
   * - ``tone_valid``
     - in
     - 1
     - ``clk``
     - input 550 ps
     - ``tone_data`` is valid
   * - ``tone_data``
     - in
     - 72
     - ``clk``
     - input 550 ps
     - pilot tone and its two sidebands
   * - ``ifft_valid``
     - out
     - 1
     - ``clk``
     - output 400 ps
     - an equalized block is present on ``ifft_data``
   * - ``ifft_data``
     - out
     - 576
     - ``clk``
     - output 400 ps
     - equalized bins 0 to 23
   * - ``edge_w_out``
     - out
     - 24
     - ``clk``
     - output 500 ps
     - bin 0, to the western block
   * - ``edge_w_in``
     - in
     - 24
     - ``clk``
     - input 500 ps
     - the western block's bin 23
   * - ``edge_e_out``
     - out
     - 24
     - ``clk``
     - output 500 ps
     - bin 23, to the eastern block
   * - ``edge_e_in``
     - in
     - 24
     - ``clk``
     - input 500 ps
     - the eastern block's bin 0
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - input 900 ps
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - input 900 ps
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - input 900 ps
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - input 900 ps
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - input 900 ps
     - transfer size, word only
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - input 900 ps
     - burst type, ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - input 900 ps
     - protection, ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - input 900 ps
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - input 900 ps
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - output 900 ps
     - this slave's transfer complete
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - output 900 ps
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - output 900 ps
     - ERROR when high
   * - ``test_mode``
     - in
     - 1
     - none
     - static
     - test mode, 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     - none
     - static
     - scan shift enable, 1 in shift mode
   * - ``scan_in``
     - in
     - 19
     - both
     - shift mode
     - chain inputs
   * - ``scan_out``
     - out
     - 19
     - both
     - shift mode
     - chain outputs

Chains 2p and 2p+1 run through partition p on ``clk``. Chains 16 and 17 are the
top's ``clk`` chains and chain 18 its ``hclk`` chain.

Bit packing
===========

Bin i of the block (global bin b+i, b being ``BIN_BASE``) lies in
``fft_data[24*i+23 : 24*i]`` with the real part in the upper 12 bits. Both parts
are two's complement integers, and ``ifft_data`` is packed the same way.
Partition p handles ``fft_data[72*p+71 : 72*p]``.

``tone_data`` holds the tone bin T in ``[23:0]``, the lower sideband in
``[47:24]`` and the upper sideband in ``[71:48]``, each packed as a bin.

The edge-bin ports carry whole bins, ascending from bit 0. ``edge_w_out``
carries bins b to b+SPAN-1 and ``edge_w_in`` bins b-SPAN to b-1. ``edge_e_out``
carries bins b+24-SPAN to b+23 and ``edge_e_in`` bins b+24 to b+23+SPAN. Bin
numbers wrap modulo 144.

Data protocol
=============

A block is accepted on each rising edge of ``clk`` at which ``fft_valid`` is
high. There is no back pressure. Let edge a accept block k+D, D being the
programmed depth. Block k is then driven onto ``ifft_data`` with ``ifft_valid``
high by edge a+11, provided at least D blocks had been accepted since the last
reset or depth change before edge a. An observer that samples the ports on
rising edges of ``clk`` therefore sees ``ifft_valid`` exactly 12 edges after
``fft_valid``, at D = 16, at D = 128 and with any pattern of gaps. The first D
acceptances after a reset or a depth change release no block. ``ifft_data``
carries no meaning while ``ifft_valid`` is low, and is unknown in four-state
simulation until the first valid block.

``edge_w_out`` and ``edge_e_out`` carry the bins of block k from edge a+2. The
bins on ``edge_w_in`` and ``edge_e_in`` are sampled at edge a+5 and must belong
to the same transform as block k. This holds when the block's neighbours accept
the same transforms on the same edges, hold the same D, and are connected
through two register stages on each link, as the integration notes require.

The tone tap is sampled on each edge at which ``tone_valid`` is high. A tone
driven onto the port after edge t0 is in use at edge t0+13 and first changes an
output driven by edge t0+19.

Swaps
-----

A coefficient swap is armed by writing 1 to ``SWAP`` and executed by the first
block accepted with ``fft_swap`` high at or after the edge on which the arm
reaches the DSP side.
When ``fft_swap`` is sampled high with block j, output block j-D and all later
ones use the new set, in all bins at once. To start the new set on transform t
the system raises ``fft_swap`` with transform t+D. ``fft_swap`` is ignored
while ``fft_valid`` is low and while no arm is waiting. ``STATUS.ARMED`` shows
that the arm has arrived. The full sequence for a ring is in the integration
notes.

Register map
============

All registers are 32 bits wide. Bits outside the listed fields read as zero and
are ignored on writes, and range checks apply to the field value. Registers
marked "needs DSP" are read from the last status snapshot of the DSP domain.

.. list-table::
   :header-rows: 1
   :widths: 15 13 12 45 15

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 0x46445131
     - 0x46445131
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``EST_EN``, smoother updates enabled. [1] ``TAP_EN``, taps
       broadcast (zero taps when 0).
     - 0x3
   * - 0x008
     - ``DEPTH``
     - RW
     - [7:0] D, 16 to 128, any other value refused
     - 16
   * - 0x00C
     - ``BIN_BASE``
     - RW
     - [7:0] b, global index of bin 0, 0 to 143, any other value refused
     - 0
   * - 0x010
     - ``INV_FT``
     - RW
     - [15:0] 1/f_t of the pilot bin, Q1.14
     - 0
   * - 0x014
     - ``SMOOTH``
     - RW
     - [2:0] mu, smoother shift, 0 to 7
     - 4
   * - 0x018
     - ``THRESH``
     - RW
     - [23:0] least ``E = Tr^2 + Ti^2`` for a smoother update
     - 0x000400
   * - 0x01C
     - ``SWAP``
     - RW
     - read: [0] ``ACTIVE``, active set as last reported by the DSP side.
       [1] ``PENDING``, a swap is armed and not yet reported done.
       Write: [0] = 1 arms a swap and sets ``PENDING``, [0] = 0 does nothing.
     - 0
   * - 0x020
     - ``PAR_INJECT``
     - WO, reads 0
     - [7:0] partition mask. Each selected partition writes its next accepted
       block with parity bit 0 inverted.
     -
   * - 0x024
     - ``PAR_CLEAR``
     - WO, reads 0
     - [7:0] partition mask. Clears the selected parity counts.
     -
   * - 0x028
     - ``STATUS``
     - RO, needs DSP
     - [7:0] ``FILLED``, buffer filled, per partition. [15:8] ``PARITY``,
       parity count nonzero, per partition. [16] ``ARMED``, swap armed in the
       DSP domain.
     - 0, ``ARMED`` kept
   * - 0x040 + 4p
     - ``PAR_COUNT`` p
     - RO, needs DSP
     - [15:0] failing blocks of partition p (p = 0 to 7), saturating at 0xFFFF
     - 0
   * - 0x060
     - ``TAP_UP``
     - RO, needs DSP
     - [31:16] real, [15:0] imaginary part of the broadcast J_up, Q0.16
     - 0
   * - 0x064
     - ``TAP_LO``
     - RO, needs DSP
     - the same for J_lo
     - 0
   * - 0x100 + 0x80s + 4(3p+i)
     - ``COEF`` s, p, i
     - RW
     - [15:8] real, [7:0] imaginary part of H, Q1.6, for set s (0 or 1),
       partition p, bin i (0 to 2)
     - 0x4000

The ``COEF`` words of set 0 lie at 0x100 to 0x15C and those of set 1 at 0x180 to
0x1DC. Addresses not listed are unmapped. The reset column gives the value
after the reset of the register's domain. For the registers that need the
DSP domain it is the value that the first snapshot after a DSP reset shows.

Register port behaviour
=======================

The slave takes an address phase when ``ahb_hsel`` and ``ahb_hready`` are high
and ``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY transfers complete with OKAY
and no wait state. ``ahb_hburst`` and ``ahb_hprot`` are ignored, and bursts are
served beat by beat, each beat with its own response.

Every response output (``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``) is
driven straight from a register, so no path runs from an ``ahb_*`` input to an
``ahb_*`` output. The slave decides each transfer in the first cycle of its
data phase, from the registered address phase and the write data, and answers
from the next cycle on:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Outcome
     - Data phase
     - ``ahb_hreadyout``, ``ahb_hresp`` in each cycle
   * - read, OKAY
     - 2 cycles
     - (0, 0), then (1, 0) with ``ahb_hrdata`` valid
   * - write, OKAY, channel free
     - 2 cycles
     - (0, 0), then (1, 0)
   * - write, OKAY, channel busy
     - 2 + n cycles, n at most 12
     - (0, 0) until the DSP side has acknowledged the earlier write, then
       (1, 0)
   * - ERROR, read or write
     - 3 cycles
     - (0, 0), (0, 1), then (1, 1)
   * - ERROR, address phase while the port is in reset
     - 2 cycles
     - (0, 1), then (1, 1)

- Every transfer that the slave takes has at least one wait state.
- A write needs the write channel, except a write of 0 to ``SWAP``. If the
  channel still holds an earlier write, the first cycle repeats until the DSP
  side has acknowledged it (one round trip through the synchronizers, a few
  ``hclk`` cycles). The register copy is updated and the write is sent at the
  end of the last of these cycles.
- The ERROR cases below are judged in each repetition of the first cycle. A
  refused write ends in ERROR without waiting for the channel, and changes
  nothing.
- A read samples its register at the end of the first cycle, so it returns
  every write that completed before its address phase ended.
- A change of a field that needs the DSP domain, made on the DSP side at
  ``clk`` edge t, is never returned by a read that samples its register at one
  of the first three ``hclk`` edges after t. The snapshot is taken at the next
  ``clk`` edge at the earliest, and its request passes a two-flop synchronizer
  before the ``hclk`` copy loads. A read that samples its register at the
  twelfth ``hclk`` edge after t or later returns that change or a later one.
- ``ahb_hrdata`` is defined only in the last cycle of a read that completes
  with OKAY. Bits that the register table does not name read as 0.
- Whenever the slave is not addressed, and while the port is in reset with no
  address phase, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY, but for the
  completion of an ERROR response under way when ``hresetn`` falls (section
  Resets).
- An address phase that ends on an ``hclk`` edge at which the port is in reset
  (section Resets) is answered with ERROR at once, (0, 1) and then (1, 1), and
  has no effect. The first two ``hclk`` cycles after ``hresetn`` rises are such
  cycles.
- Whether a register that needs the DSP domain can be read is judged with the
  address phase, so a read taken then returns the held snapshot even if
  ``rst_n`` falls during its first data-phase cycle. A read whose address
  phase ends within three ``hclk`` cycles after ``rst_n`` falls may end either
  way, OKAY with the held snapshot or ERROR.

A transfer ends in ERROR in these cases:

- ``ahb_hsize`` is not 2 (word) or ``ahb_haddr[1:0]`` is not 0
- the address is unmapped
- a write to a read-only register
- a ``DEPTH`` value outside 16 to 128 or a ``BIN_BASE`` value above 143
- any write to ``SWAP`` while ``PENDING`` is 1
- a ``COEF`` write to the set that ``ACTIVE`` shows, or any ``COEF`` write while
  ``PENDING`` is 1
- a read of a register that needs the DSP domain while ``rst_n`` (synchronized
  into ``hclk``) is low, or before a status snapshot has arrived since the
  release of either reset
- an address phase that ends while the port is in reset, in two cycles
  instead of three

Reads of all other registers return the ``hclk`` copy and work during a DSP
reset. A write updates the ``hclk`` copy when it completes and reaches the DSP
copy at most 12 ``clk`` cycles after the ``hclk`` edge that completes it, in the
order written. Writes complete normally while the DSP
domain alone is in reset.

Colliding requests
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - a ``COEF`` write accepted before ``SWAP`` is armed, still in the channel
     - applied before the arm reaches the DSP side, so the swap takes effect
       after it and the new set contains it
   * - a ``COEF`` write to the set that ``ACTIVE`` shows
     - ERROR, no change
   * - a ``COEF`` write while ``PENDING`` is 1, including the time after the
       swap has executed and before ``PENDING`` clears
     - ERROR, no change
   * - any write to ``SWAP`` while ``PENDING`` is 1
     - ERROR, the first arm stands
   * - other registers written while ``PENDING`` is 1
     - accepted, applied after the arm
   * - the arm reaches the DSP side on the edge that accepts a block with
       ``fft_swap`` high
     - that block executes the swap
   * - ``PENDING`` and ``ACTIVE``
     - both change on the same ``hclk`` edge, when a snapshot sent after the arm
       (by its sequence number) shows the DSP side no longer armed, at most 12
       ``hclk`` cycles after the edge that accepts the block executing the swap
   * - a ``DEPTH`` write with ``fft_valid`` low for the whole ring
     - all partitions take the new D on one edge, the fill counters clear,
       stored blocks are dropped and ``ifft_valid`` resumes after D new blocks
   * - a ``DEPTH`` write while blocks are accepted in any block of the ring
     - not allowed. The block itself stays consistent, but the edge bins of the
       ring are undefined until all blocks have refilled at the new depth.
   * - a ``DEPTH`` write of the value already in use
     - no change, no refill
   * - ``PAR_CLEAR`` takes effect in the cycle of a new parity error in the
       same partition
     - the error wins, the count becomes 1
   * - ``PAR_INJECT`` twice for a partition before its next accepted block
     - one error
   * - ``PAR_INJECT`` followed by a reset or depth change before the marked
       block leaves
     - the block is dropped and never counted
   * - a read of ``STATUS``, ``PAR_COUNT``, ``TAP_UP`` or ``TAP_LO`` right after
       a write that changes them
     - order free, the read may return the snapshot from before the change
   * - a write of ``CTRL``, ``INV_FT``, ``BIN_BASE``, ``SMOOTH`` or ``THRESH``
       during traffic
     - takes effect on an edge not tied to a block, so which block first uses
       the new value is free. Write them with ``fft_valid`` low to avoid mixed
       blocks.
   * - two writes in a row
     - the second waits for the channel, both are applied in order
   * - a read of a register just written
     - returns the new value, from the ``hclk`` copy

Resets
======

Each domain can be reset alone. ``rst_n`` may fall at any time and stay low for
any length, and every pulse is a whole DSP reset, as for ``hresetn``. If
``rst_n`` rises with setup before ``clk`` edge r1 the first block accepted is
the one at edge r5.

``hresetn`` may fall at any time and stay low for any length, with ``hclk`` and
``clk`` running. Its assertion takes effect at once in both domains and its
release is synchronized into each. The register port is in reset at every
``hclk`` edge from the fall of ``hresetn`` up to and including the second edge
after it rises. If ``hresetn`` rises between edges h0 and h1, the port is in
reset at h1 and h2, and the first address phase it serves ends at h3. The DSP
side leaves the fabric reset on the second ``clk`` edge after the rise, and
its end of the write channel takes requests from eight ``clk`` cycles later.

Every pulse is a whole fabric reset, whatever its length, including one
shorter than an ``hclk`` cycle that no edge samples. The outcome is the same
for pulses of one, two and three ``hclk`` cycles and for such a short one:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Situation when ``hresetn`` falls
     - Outcome
   * - idle
     - every ``hclk`` register, the DSP copies and both coefficient sets return
       to their defaults, and the buffer refills at D = 16
   * - a write held in the write channel
     - the write is applied before the fall or never, and the defaults stand
       either way. The channel is idle after the release.
   * - a write just accepted (its data phase ended, its request not yet
       toggled back)
     - as for a held write
   * - a transfer in its data phase
     - it has no effect and ends on the next ``hclk`` edge, whose response is not
       defined, except that an ERROR response whose first cycle (0, 1) is under
       way completes with (1, 1)
   * - a swap armed
     - the arm clears, ``ACTIVE`` and ``PENDING`` read 0 and set 0 is active. A
       later arm and swap complete normally and clear ``PENDING``.
   * - a read of a register that needs the DSP domain
     - reads that need the DSP domain end in ERROR after the release until the
       first status snapshot has arrived. A read whose address phase ends at
       the eighth ``hclk`` edge after ``hresetn`` rises, or later, is served.
   * - first transfer after the release
     - ERROR if its address phase ends at h1 or h2, served from h3 on. Reads
       return the reset values.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Situation
     - Register port
     - Data ports
   * - ``hresetn`` low
     - an address phase is answered with ERROR, otherwise ``ahb_hreadyout`` is
       high and ``ahb_hresp`` low
     - blocks are accepted but none leaves, coefficient sets are 1.0, blocks
       already past the buffer still leave, and whether each uses the old or the
       default coefficients and tap factors is free
   * - first two ``hclk`` cycles after ``hresetn`` rises
     - the port is still in reset, and an address phase is answered with ERROR
     - the buffer refills at D = 16, and the first block counted is the one at c4
       or c5, c1 being the first ``clk`` edge after ``hresetn`` rises
   * - third ``hclk`` cycle after ``hresetn`` rises
     - served. Reads return reset values, reads that need the DSP domain end in
       ERROR until a snapshot arrives, and a write is applied once the DSP end
       of the channel takes requests.
     -
   * - ``rst_n`` low
     - reads of ``hclk`` copies work, reads that need the DSP domain end in
       ERROR, writes complete and reach the DSP copies
     - blocks are ignored and ``ifft_valid`` is low
   * - first ``hclk`` cycle after ``rst_n`` rises
     - reads that need the DSP domain still end in ERROR, everything else works.
       A read that needs the DSP domain and whose address phase ends at the
       eighth ``hclk`` edge after ``rst_n`` rises, or later, is served.
     - blocks at r1 to r4 are ignored, the block at r5 is the first accepted.
       The tone is used from r5 at the latest, and whether samples at r3 and r4
       update the smoother is free.
   * - ``hresetn`` low with a write in the channel
     - the write is applied or dropped, and the DSP copies then return to their
       defaults either way, so both sides agree
     -
   * - ``rst_n`` low with a write in the channel
     - the write is applied
     -
   * - ``rst_n`` low with a swap armed
     - ``PENDING`` stays 1 and the arm is kept
     - the first block accepted with ``fft_swap`` high at r5 or later executes
       it
   * - ``hresetn`` low with a swap armed
     - the arm clears, ``ACTIVE`` and ``PENDING`` read 0
     - set 0 is active
   * - ``rst_n`` low when ``PAR_INJECT`` arrives
     - the injection is dropped
     -

After either reset ``ifft_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` are
known. ``ifft_data``, ``edge_w_out`` and ``edge_e_out`` come from registers
without a reset.

Partition ports
===============

Integration sees the partition in the hand-off views. Each partition input from
the top is driven by a top register, except ``in_valid`` and ``in_data``, and
``west_in`` of ``u_part0`` and ``east_in`` of ``u_part7``, which come from the
block's ports through port buffers. Every path of a kind therefore has the same
register count in all eight copies. The eight copies have the same ports.
The configuration inputs (``cfg_*``) of a partition, apart from the one-cycle
strobes ``cfg_coef_we`` and ``cfg_par_inject``, never change on two ``clk``
edges in a row outside a reset, because the write channel applies at most one
write per round trip through its synchronizers.

A change of ``cfg_bin_base``, ``cfg_inv_ft`` or a coefficient takes effect on
an edge not tied to a block. ``cfg_depth`` changes only while ``in_valid`` is
low and clears the fill counter on the second edge that samples it. A
``cfg_par_inject`` pulse marks the first block accepted after the edge that
samples it.

.. list-table::
   :header-rows: 1
   :widths: 20 7 10 63

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - DSP clock
   * - ``rst_n``
     - in
     - 1
     - synchronous DSP reset, active low, synchronized by the top
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs
   * - ``in_valid``
     - in
     - 1
     - block valid
   * - ``in_data``
     - in
     - 72
     - bins 3p to 3p+2, bin i in ``[24*i+23 : 24*i]``
   * - ``out_valid``
     - out
     - 1
     - equalized block valid
   * - ``out_data``
     - out
     - 72
     - equalized bins, packed as ``in_data``
   * - ``west_in``
     - in
     - 24 * SPAN
     - bins 3p-SPAN to 3p-1, ascending from bit 0
   * - ``west_out``
     - out
     - 24 * SPAN
     - bins 3p to 3p+SPAN-1
   * - ``east_in``
     - in
     - 24 * SPAN
     - bins 3p+3 to 3p+2+SPAN
   * - ``east_out``
     - out
     - 24 * SPAN
     - bins 3p+3-SPAN to 3p+2
   * - ``tap_up``
     - in
     - 32
     - J_up, Q0.16, ``{re, im}``
   * - ``tap_lo``
     - in
     - 32
     - J_lo
   * - ``cfg_rst_n``
     - in
     - 1
     - synchronous fabric reset, active low, synchronized into ``clk``, acting on
       the edge that samples it low, without the extra register of ``rst_n``.
       The acceptance on the edge before the one that samples it low releases
       no block either.
   * - ``cfg_depth``
     - in
     - 8
     - D, 16 to 128
   * - ``cfg_bin_base``
     - in
     - 8
     - global index of the partition's bin 0, (b + 3p) mod 144
   * - ``cfg_inv_ft``
     - in
     - 16
     - 1/f_t, Q1.14
   * - ``cfg_coef_we``
     - in
     - 1
     - coefficient write strobe
   * - ``cfg_coef_set``
     - in
     - 1
     - set written
   * - ``cfg_coef_bin``
     - in
     - 2
     - bin written, 0 to 2
   * - ``cfg_coef_data``
     - in
     - 16
     - H, Q1.6, ``{re, im}``
   * - ``cfg_set_sel``
     - in
     - 1
     - active set for the block in the first local delay stage
   * - ``cfg_par_inject``
     - in
     - 1
     - one-shot parity error injection
   * - ``stat_par_err``
     - out
     - 1
     - one pulse per failing block
   * - ``stat_filled``
     - out
     - 1
     - the fill counter equals D

The partition's port budgets and pin sides are derived in the specification,
sections Port budgets and Pins.
