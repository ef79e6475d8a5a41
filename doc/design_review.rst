=============
Design review
=============

The plan was reviewed against the requirements before design work, and the
revised plan was reviewed once more. Each row gives a
case that failed under the plan as it stood, the fix now in the specification,
and the test or run that covers it. Rows R1 to R13 come from the first review
and S1 to S4 from the second. Rows T1 to T4 come from a review of the
registered register-port responses, made after run 21, and T1 to T3 are fixed in
release 1.1. Row U1 was found by the random depths of the release 1.1 bench
and is fixed in release 1.2. Bench runs are named by their ``test`` plusarg,
model tests by their pytest name, and flow runs by stage.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tone at bin 8 with T = 1000 and a coupling of j0.001 per unit of
       frequency puts j8 into bins 7 and 9. Taps from J = S/T gave bin 9 a tap
       of 9J, added j72 and left j80 instead of about zero.
     - high
     - J_up = -S_up * conj(T) / abs(T)^2 and J_lo alike. Static factors
       g(m) = f(m)/f_t from ``INV_FT``, with c_lo(n) = g(n-1) * J_up and
       c_hi(n) = g(n+1) * J_lo.
     - ``test_r1_leakage_is_removed_in_every_bin``, ``test=model``
   * - R2
     - At 110 km, bin 60 has H with a phase of 4.64 rad. The leakage is
       dispersed with the bin, so a correction applied without H leaves
       abs(H - 1) = 1.46 times the uncorrected leakage.
     - high
     - ``y = H * (x + c_lo * x_lo + c_hi * x_hi)``. One more product stage in
       the data path and none on the tap path. The set select acts at the H
       stage.
     - ``test_r2_leakage_is_removed_through_dispersion``,
       ``test_r2_single_bin_leaks_into_bin_60``, ``test=model``
   * - R3
     - At D = 128 block k+128 is written into the entry of block k. A read
       issued from the acceptance falls on the write edge (undefined data) or
       one edge later (block k+128, delay zero).
     - high
     - The macros sample the oldest entry's address on each edge, so the
       entry is read at edge a and overwritten at a+1. The macro model stops on
       a read and write of one row at one edge.
     - ``test=latency +depth=128`` and ``test=latency +depth=16``, back to
       back and with single idle cycles
   * - R4
     - Set B active at depth 64, then ``rst_n`` alone. The DSP side returned to
       set A and depth 16 while the ``hclk`` side still showed B and 64, so a
       write to set A was accepted into the set in use. With ``hresetn`` alone
       and a write crossing, the held data was cleared and the DSP side wrote
       reset values.
     - high
     - The DSP copies of the configuration and both sets belong to the fabric
       reset. Held data has no reset, the active set is read from the ``hclk``
       side, and writes and swaps share one ordered channel.
     - ``test=dsp_reset`` and ``test=fabric_reset``
   * - R5
     - ``hresetn`` released at h0 and a write in the address phase at h1. A
       two-flop synchronizer released the slave at h2, which completed the write
       with OKAY and wrote nothing.
     - high
     - The slave uses ``hresetn`` directly as a synchronous reset. The release
       count after ``rst_n`` (first block at r5) is stated. Release 1.1
       synchronizes ``hresetn`` again (T3) and answers a write in the first two
       cycles with ERROR, so it is refused, not lost.
     - ``test=dsp_reset`` and ``test=fabric_reset``, with an access in the
       first cycle after each reset
   * - R6
     - D = 16 with ``fft_valid`` low in cycle 2. Block 16 arrives in cycle 18
       and block 0 leaves one cycle later than a count from block 0 predicts.
     - medium
     - Latency counts from the acceptance of block k+D, 11 edges at any D
       and with gaps.
     - ``test=latency +depth=16`` and ``test=latency +depth=128``, with gaps
   * - R7
     - After reset at D = 128 the first 128 reads return unwritten entries. A
       netlist run from random memory fails about half the parity groups and
       ends with nonzero counts.
     - medium
     - Parity is checked and counted only on reads whose block leaves with
       ``out_valid`` high.
     - ``test=parity`` with exact counts, and ``test=workload`` on the netlist
       with zero counts (gate level not run yet)
   * - R8
     - Smoother at J's width with mu = 6. J = +100 LSB settles at 37 while
       J = -100 reaches -100.
     - medium
     - s carries 7 extra fraction bits, as many as the largest mu (0 to 7),
       and the broadcast is rounded.
     - ``test_converges_within_one_lsb``,
       ``test_without_extra_fraction_stops_short``, ``test=tone``
   * - R9
     - Blocks A and B at D = 16. A moves to D = 32 at block t and B at t+200.
       For 200 blocks B's bin 24 uses an x(23) that is 16 blocks older, and
       nothing flags it.
     - medium
     - All blocks of a ring hold the same D, changed only while
       ``fft_valid`` is low for the whole ring. Stated in the specification
       and the integration notes.
     - ``test=depth``
   * - R10
     - A 46 by 202 um slice with the macros at mid-height leaves about
       3,900 um2 above them for about 3,600 um2 of equalizer, 92% at the start
       and over 100% after growth, while the lower half is 2.5% used.
     - high
     - The macros sit low in the slice above the input register and the
       equalizer fills the upper three quarters.
     - the partition's first placement (runs, partition placement, run 2) and
       its layout picture
   * - R11
     - The multiplier mapping needed at this clock adds about 23% of area. At
       4,800 um2 of cells the 46 by 202 um slice starts at 62%, not 52%.
     - medium
     - The outline is derived from the first synthesis at 52% and fixed at RTL
       freeze. The cell counts in the limits are ceilings, not sizes.
     - first synthesis, its area table and the derived outline
   * - R12
     - SPAN = 2 adds about 75% more multipliers, near 38,500 cells a
       partition, and its second-order taps needed a complex product that the
       plan's stages put past the 14-cycle bound.
     - medium
     - Both spans are synthesized and counted. SPAN = 2 is taken only under
       30,000 cells and with its taps in use by stage 14, otherwise SPAN = 1.
     - first synthesis, counts for both spans and the choice in runs/
   * - R13
     - Each partition's clock pin is about 430 um of balanced wire from the clock
       port. At about 62 ps per 100 um on M7 with RVT buffers the trunk alone
       exceeds 250 ps, and the insertion reaches 570 to 620 ps.
     - medium
     - LVT for the clock buffers and flops, the trunk on M7 with its real RC,
       and budgets of 275 ps for the trunk and 275 ps in a partition.
     - first clock tree with the flat insertion and skew script (not run yet)
   * - S1
     - The link that closes the ring runs from block 5's east edge to block
       0's west edge, across six blocks in a row of about 2,664 um. It cannot
       be crossed in one period with 500 ps used at each end.
     - high
     - Two register stages on each link between blocks, at about the quarter
       points on the closing link. The top places two link registers between
       partitions and each partition delays its local bins by two stages. All
       are in the 11-edge latency.
     - ``test=latency +depth=16``, ``test=latency +depth=128`` and
       ``test=model``, with the bench's two external stages, and the edge port
       budgets in the placed timing
   * - S2
     - A write completes with OKAY and is crossing when ``rst_n`` falls. The
       write channel was reset with the DSP domain, so the write was lost and
       the ``hclk`` copy disagreed with the DSP copy.
     - high
     - The write channel and everything it feeds belong to the fabric reset
       only, and writes complete normally during a DSP reset. The status
       channel still resets with either domain.
     - ``test=dsp_reset``
   * - S3
     - ``hresetn`` acts as a synchronous reset but had no input delay, so its
       release could fall anywhere in the ``hclk`` period and the first
       transfer after it was untimed.
     - medium
     - ``hresetn`` is an ``hclk`` input with the 900 ps budget and a
       port limit. Only its path into the ``clk`` reset synchronizer is
       excepted.
     - ``test=fabric_reset``, and the early constraint check of the top in
       CI, which holds ``hresetn`` to its budget
   * - S4
     - Each block executed a swap on the first block after the arm
       arrived through that block's crossing, so the six blocks of a ring switched
       sets on different transforms, and one transform was equalized with
       mixed sets.
     - high
     - Swaps are armed by a register write and executed by ``fft_swap``,
       which is common to the ring and sampled with ``fft_valid``. Software
       arms all six blocks and waits for ``STATUS.ARMED``.
     - ``test=swap``
   * - T1
     - The channel is idle with request and acknowledge both 1. ``hresetn``
       is low for one ``hclk`` edge only. The DSP end's reset synchronizer
       can release while its request synchronizer still shows 1, with the
       acknowledge reset to 0, so the DSP end applies the last held write,
       and then again when the request falls. Its sequence count then runs
       two ahead of the ``hclk`` side, and ``PENDING`` never clears after the
       next arm.
     - high
     - Release 1.1. The DSP end ignores the request for eight ``clk``
       cycles after its fabric reset ends, until the request's reset value
       has passed its synchronizer, and the held data loads only with a sent
       write. The four-cycle contract is removed.
     - ``test=fabric_pulse``: pulses of one, two and three ``hclk`` cycles
       and shorter than one, at random phases, idle and in mid-traffic,
       each followed by an arm and swap that must clear ``PENDING``. It
       fails on the 1.0 RTL (runs, release 1.1 ECO), where the replay
       follows the pulses that no ``hclk`` edge samples. A whole cycle low
       clears the request first.
   * - T2
     - ``rst_n`` falls 50 ps before the ``hclk`` edge that ends the address
       phase of a ``STATUS`` read. The reset synchronizer into ``hclk``
       asserts at once, so its output changes inside the setup window of the
       register that holds the read's verdict, and the response registers
       can take different verdicts, which shows as an ERROR of one cycle.
     - low
     - Release 1.1. The verdict takes the DSP reset flag two ``hclk``
       registers after its synchronizer, and the verdict register has no
       reset, so none of its inputs changes between ``hclk`` edges. A read
       within three cycles of the fall may end either way.
     - the verdict cone check (make verdict-cone), which traces the
       register's data input to its start points and fails on the 1.0
       netlists, and ``test=dsp_reset``
   * - T3
     - AHB-Lite lets ``hresetn`` fall at any time. Falling 50 ps before an
       ``hclk`` edge, it breaks setup at the response registers, which take
       it as a synchronous reset.
     - low
     - Release 1.1. ``hresetn`` reaches the port only through a reset
       synchronizer in ``hclk``, which holds the port in reset for two more
       edges after the first one, so a register that samples the fall badly
       is reset on the next edge. An address phase while the port is in
       reset, which includes the first two cycles after the release, ends in
       ERROR, so R5's first transfer now waits to the third cycle.
     - ``test=fabric_pulse``, the changed first-transfer case of
       ``test=fabric_reset``, and the reset crossing of ``hresetn`` in
       sign-off
   * - T4
     - The wait of a write behind a busy channel was given as a few ``hclk``
       cycles, so a testbench could not tell a slow or stuck channel from a
       correct one.
     - low
     - The interface specification bounds the extra wait at 12 ``hclk``
       cycles. The crossing bounds give 2 or 3, one more with metastability.
     - ``test=register_port``, which fails a write that waits longer
   * - U1
     - D = 65. Every macro of the buffer is read on every edge at the row of
       the oldest entry, whichever bank holds it. Block k is written at row
       k mod 64 of its bank while the other bank is read at row
       (k + 1 - 65) mod 64, the same row, so the macro that is written is also
       read at that row on that edge. Its read data is not used, but the
       macro model stops the simulation, as the specification's rule on the
       register files asks.
     - medium
     - Release 1.2. Each macro's read enable is the bank bit of the read
       address, so only the bank that holds the entry addressed is read. The
       read address, the bank mux and both latencies are unchanged.
     - the depth sweep (``make depth-sweep``), a latency run at every depth
       from 16 to 128 on the RTL and on the routed partition netlist, which
       fails at D = 65 alone on release 1.1 and passes on 1.2, and
       ``test=latency`` at D = 65 in the partition's sign-off bench. The proof
       ``make formal-buffer`` and its netlist twin hold the rule at every
       depth by induction, fail at D = 65 on release 1.1 and prove every
       other depth there.