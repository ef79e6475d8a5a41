=================
Integration notes
=================

Six Leonids-FDEQ blocks equalize one polarization, 24 bins each, and the chip
carries two such rings. The blocks of a ring exchange edge bins with their
neighbours on every cycle, and because bin 143 and bin 0 are adjacent in
frequency the last block links back to the first. These notes cover what the
chip must provide around the blocks. Ports and registers are specified in the
interface specification. Measured figures come from run 21, the last whole
sign-off run (commit ``f37076d``), whose records are in runs/.

Pins
====

A script places every signal pin of ``fdeq_top`` on the die edge, on M5 on the
south and north edges and on M4 on the west and east edges, two tracks
(96 nm) apart. The positions below are those of the routed block of run 21,
from its southwest corner, on a die of 439.776 by 219.78 um.

.. list-table::
   :header-rows: 1
   :widths: 30 9 61

   * - Ports
     - Edge
     - Place and order
   * - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``ahb_*``
     - west
     - southwest corner, upwards in this order from ``clk`` at y = 2.17 um,
       the register port up to y = 11.39 um
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - west end, x = 2.17 to 5.92 um
   * - ``fft_data``
     - south
     - bin order, bit 0 at x = 16.67 um and bit 575 at x = 423.61 um, each
       partition's 72 bits under its slice
   * - ``fft_swap``, ``fft_valid``, ``tone_data``, ``tone_valid``
     - south
     - middle of the edge, x = 216.35 to 223.45 um, over the channel between
       partitions 3 and 4
   * - ``ifft_data``
     - north
     - bin order, each bit above the ``fft_data`` bit of the same bin
   * - ``ifft_valid``
     - north
     - x = 16.38 um, above partition 0's ``out_valid``
   * - ``edge_w_in``, ``edge_w_out``
     - west
     - y = 91.50 to 96.01 um, inputs below outputs, level with partition 0's
       exchange and neighbour registers
   * - ``edge_e_in``, ``edge_e_out``
     - east
     - the same heights, at partition 7
   * - ``VDD``, ``VSS``
     - M9
     - straps over the whole block (see Power)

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
     - from the spine shared with the FFT. Data path, estimator, link stages.
   * - ``hclk``
     - 500 MHz
     - fabric clock, asynchronous to ``clk``. Register port only.

Both clocks run at 100 MHz in shift mode.

``clk`` enters on the west edge next to the southwest corner. A trunk of
BUFx12f repeaters, at most 80 um apart, carries it along the highest full row
of the south strip to the middle of the block, where a balanced tree of three
levels splits it to the eight partitions' clock pins at the middle of their
south edges. The trunk is routed on M6 and M7, and each partition builds its
own tree from its pin. The top's own registers hang on a tap at the trunk's
root, beside the partitions' branches, on a tree of SLVT buffers with a short
chain of delay buffers at the tap that brings their mean arrival into step
with the partitions' registers at both corners. ``hclk`` enters two pins
above ``clk``, and its tree stays in the southwest corner.

Flat timing of the release 1.4 layout (run 49) gave these figures:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Limit
   * - ``clk`` insertion, pin to partition registers
     - 483.1 to 502.3 ps
     - 296.8 to 314.2 ps
     - 595 ps
   * - ``clk`` skew across all partitions
     - 19.2 ps
     - 17.4 ps
     - 100 ps
   * - ``clk`` insertion to the top's own registers, largest
     - 504.3 ps
     - 317.6 ps
     -
   * - ``clk`` mean arrival, the top's own registers
     - 494.9 ps
     - 311.6 ps
     -
   * - ``clk`` mean arrival, the partitions' registers
     - 492.9 ps
     - 305.8 ps
     - the top's within 10 ps
   * - ``clk`` mean arrival, all registers of the block
     - 493.2 ps
     - 306.6 ps
     -
   * - ``hclk`` mean arrival
     - 139.0 ps
     - 85.0 ps
     -

The top's sign-off counts the port budgets from the mean arrival at the top's
own registers, which now stands within 10 ps of the partitions' at both
corners, so the block's port budgets count from practically the same point
at the top's sign-off and in flat timing. In release 1.2 the top's registers
came 38.1 ps (SS) and 45.7 ps (FF) before the partitions'.

The block's insertion is carried in its Liberty view as the clock tree path of
the ``clk`` pin. The chip's spine must:

- balance the block's ``clk`` pin, with that insertion included, to the
  registers on the other side of every port (the FFT's output, the IFFT's
  input and the link stages)
- balance the six blocks of a ring and their link stages to one mean arrival,
  because every port budget counts from it and any skew between them comes out
  of the budgets
- bring ``hclk`` from the fabric with no relation to ``clk``

Port budgets
============

The budgets are the specification's. Each is the delay outside the block and
counts from the mean clock arrival at the block's registers of its clock (see
Clocks). The minimum delay of every port is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 8 14 38

   * - Ports
     - Dir
     - Clock
     - Delay outside the block
   * - ``fft_valid``, ``fft_swap``, ``fft_data``
     - in
     - ``clk``
     - 400 ps
   * - ``tone_valid``, ``tone_data``
     - in
     - ``clk``
     - 550 ps
   * - ``ifft_valid``, ``ifft_data``
     - out
     - ``clk``
     - 400 ps
   * - ``edge_w_in``, ``edge_e_in``
     - in
     - ``clk``
     - 500 ps
   * - ``edge_w_out``, ``edge_e_out``
     - out
     - ``clk``
     - 500 ps
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``, ``hresetn``
     - in
     - ``hclk``
     - 900 ps
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - ``hclk``
     - 900 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``clk``, ``hclk`` for chain 18
     - 20% of the period, 2,000 ps in shift mode
   * - ``scan_en``, ``test_mode``
     - in
     - none
     - constant in both modes
   * - ``rst_n``
     - in
     - none
     - asynchronous, at most 1,000 ps to the reset synchronizers of both
       clocks

For the chip this means:

- An input's path, from the launching register's clock at the block's mean
  arrival through its clock-to-output, wire and repeaters to the block's pin,
  must take no more than the budget at the slow corner.
- An output is valid at the block's pin one period less the budget after the
  mean arrival. The chip's path from the pin to its register, with that
  register's setup, must fit in the budget.
- With minimum delays of 0, the block meets hold when its inputs change no
  earlier than the mean arrival, and its outputs change no earlier than that.
  The chip covers its own registers' hold time and any skew against the block.

The register port's responses come from registers, with one wait state on
every transfer (interface specification, section Register port behaviour).
No path runs from an ``ahb_*`` input to an ``ahb_*`` output, so the
interconnect sees only paths that start or end at a register behind the port.
``hresetn`` only clears the block's two fabric reset synchronizers. The path
into the ``clk`` domain's synchronizer is bounded at 1,900 ps, and the one
into the ``hclk`` synchronizer is timed against ``hclk`` with the 900 ps input
budget.

The ring
========

Block i of a ring (i = 0 to 5) is programmed with ``BIN_BASE`` = 24i and takes
bins 24i to 24i+23 of the transform. Its links are:

- ``edge_e_out`` of block i to ``edge_w_in`` of block i+1
- ``edge_w_out`` of block i+1 to ``edge_e_in`` of block i
- for the closing link, ``edge_e_out`` of block 5 to ``edge_w_in`` of block 0,
  and ``edge_w_out`` of block 0 to ``edge_e_in`` of block 5

All blocks of a ring must receive ``fft_valid``, ``fft_swap`` and their bins
of one transform on the same ``clk`` edge. The FFT delivers all 144 bins of a
polarization on one cycle, so this holds when the six blocks are fed from one
register stage of the FFT output.

Link stages
===========

Each link between blocks carries exactly two register stages in each
direction, outside the blocks, clocked by ``clk`` and without a reset. The
blocks count these stages in their latency, so a link with one stage, or three,
pairs each bin with a neighbour from another transform. The stage registers
are clocked from the same spine and balanced to the blocks' mean clock
arrival.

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
and setup. These are estimates on the block's upper layers and must be checked
on the chip's layers.

Resets
======

Each block's ``rst_n`` and ``hresetn`` can be asserted alone, but a block in
reset or refilling its buffer sends meaningless edge bins to its neighbours.
We therefore reset the blocks of a ring together.

From release 1.1, ``hresetn`` may fall at any time and for any length, as
AHB-Lite allows, with both clocks running. The block synchronizes its release
into ``hclk`` and ``clk`` itself, and any pulse, even one that no ``hclk``
edge samples, resets the whole fabric domain. The register port stays in
reset for the first two ``hclk`` cycles after ``hresetn`` rises and answers an
address phase in them with ERROR, so the master must start its first transfer
to the block in the third cycle or later (interface specification, section
Resets). Release 1.0 needed ``hresetn`` to fall and rise on ``hclk`` and to stay
low for four cycles.

At power-up:

1. Assert ``rst_n`` and ``hresetn``.
2. Release ``hresetn``. Transfers to the block are served from the third
   ``hclk`` cycle after the release.
3. Program the blocks. Writes complete while the DSP domain is still in reset.
4. Release ``rst_n`` in all six blocks together.
5. Start ``fft_valid`` at edge r6 or later after the release, counted as in
   the specification, section Resets. Blocks at r1 to r4 are ignored and r5
   is the first edge that accepts one, but an asynchronous release can cost an
   edge.
6. The first block leaves on ``ifft_data`` 11 edges after the edge that
   accepts the (D+1)-th block.

A fabric reset alone returns all registers and the coefficient sets to their
defaults, including a depth of 16, and stops the output once the blocks
already past the buffer have left. The ring must then be reprogrammed as
under Depth. A DSP reset alone keeps the configuration, the sets and an armed
swap.

Depth
=====

All blocks of a ring must hold the same D. D is changed only while
``fft_valid`` is held low for the whole ring:

1. Hold ``fft_valid`` low in all six blocks.
2. Write ``DEPTH`` in each block.
3. If ``STATUS.FILLED`` read 0xFF before the write, wait until it reads 0 in all
   six blocks. Otherwise wait 16 ``hclk`` cycles after the write completes. A
   write of the depth already in use changes nothing.
4. Resume ``fft_valid``. Output resumes after D blocks.

Coefficient swaps
=================

A new coefficient set is loaded into the inactive set of each block and then
activated on one transform in all six. ``fft_swap`` is an FFT input like
``fft_valid``, with the same budget, and the system must guarantee that it is
raised on the same edge in all six blocks, together with ``fft_valid``, and
only after ``STATUS.ARMED`` reads 1 in all six:

1. Read ``SWAP.ACTIVE`` and write the other set's ``COEF`` words in each block.
2. Write 1 to ``SWAP`` in each block.
3. Wait until ``STATUS.ARMED`` reads 1 in all six blocks.
4. Raise ``fft_swap`` with ``fft_valid`` for one transform in all six blocks.
   To start the new set on transform t, raise it with transform t+D.
5. Wait until ``SWAP.PENDING`` reads 0 in all six blocks before the next
   coefficient write.

Each block then executes the swap with the block j that it accepts with
``fft_swap`` high. Output block j-D and all later ones use the new set, in all
24 bins at once, because the set select reaches every partition through the
same registers. With the same D everywhere, all 144 bins of the polarization
change on one transform.

A block ignores ``fft_swap`` while ``fft_valid`` is low and while no arm is
waiting. A block whose arm has not yet arrived would therefore ignore the
pulse and swap on a later one, out of step with the ring, which step 3
prevents.

Power
=====

The static IR drop inside the block is at most 3% per rail (the
specification's limit). The drops of the two levels add, so we share the limit
as 1.0% in a partition and 2.0% in the top. The block is fed on its M9
straps, which are its supply pins. They run north to south over the whole
block, 1.6 um wide, one of each rail every 10.8 um (40 for VDD and 41 for
VSS). Sign-off takes every strap as an ideal supply, so the chip must connect
all of them. The chip grid's own drop down to the straps is outside the 3%.

Static drop in run 21:

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 10 26

   * - Level and method
     - Limit
     - VDD
     - VSS
     - Verdict
   * - partition, sign-off
     - 1.0%
     - 0.65%
     - 0.65%
     - pass
   * - top, sign-off, each partition's current at its centre height
     - 2.0%
     - 3.15%
     - 2.79%
     - open, pending
   * - top, spread-load check (``make ir-spread``)
     - 2.0%
     - 0.88%
     - 1.01%
     - pass
   * - both levels, with the top's sign-off figure
     - 3.0%
     - 3.80%
     - 3.44%
     - fail, pending
   * - both levels, with the spread-load figure
     - 3.0%
     - 1.53%
     - 1.66%
     - pass

Sign-off sets each partition's power on the partition as a whole and draws
it at the partition's centre height, split over its ten VDD straps on M5
(about 3.2 mA a strap in runs 36, 47 and 48, from the command's current file), so
each strap carries its share from that one height to the nearest M8
crossings. The spread-load check spreads each partition's current over its
supply straps as the partition's own power map places it. With the load set
on the partition as a whole it reproduces the sign-off figure.

Each of the 32 register files is counted at the specification's 2.5 mW, in
place of the internal power of its Liberty view, which the kit set-up leaves
out of the view that sign-off reads. The block draws 197.1 mW at TT on the
sustained workload, each partition 22.5 mW (run 21). Power and drop rest on
the 2.5 mW and are estimates.

With release 1.4 (run 49) the top's lumped drop is 3.15% and 2.79%, so the
sums with it are 3.80% and 3.44%. The spread-load check gives 0.92% and
1.15%, and the sums 1.57% and 1.80%. The block draws 195.7 mW, of which the
top's own cells draw 15.75 mW.

Test
====

The block has 19 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to 17
are on ``clk`` and chain 18 on ``hclk``. In shift mode ``test_mode`` and
``scan_en`` are 1 and ``rst_n`` and ``hresetn`` are held high. Ten synchronizer
flops of the top are on no chain in release 1.0, and twelve from release
1.1 on, which adds the register port's reset synchronizer, and thirteen in
release 1.4, whose status channel adds a synchronizer. From release 1.3 the
top's own chains (16, 17 and 18) follow its clock leaves. In release 1.4 they
hold 1,368, 1,367 and 1,143 flops.

Hand-off views
==============

``make handoff`` collects the views of both levels in build/handoff/, one
folder a level, and writes build/handoff/MANIFEST.rst. In release 1.4 both
levels' views are those of release 1.4's functional ECOs of the partition and
the top. ``HANDOFF_RUN`` names the run that writes the
set, and is required. The manifest's header gives it, and ``make signoff``
passes a label of its own with its commit and start time. ``make
handoff-check`` reads the set that is there and needs no label.

The set also holds the release's source tree under src/: the RTL, the
testbench and the simulation models that the release's netlists were proved
against, which is the checkout's rtl/, tb/ and sim/ with
eco/read_enable.patch applied. The checkout's own partition buffer stays as
frozen for the partition's ECO base.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files of level ``L``
     - Contents
   * - GDS
     - ``L.gds``
     - layout, the top merged with its partitions
   * - LEF
     - ``L.lef``
     - abstract with pins and blockages, partition routing up to M5 and top
       routing up to M7
   * - Liberty
     - ``L_slow.lib``, ``L_typical.lib``, ``L_fast.lib``
     - SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), each written in a timing
       session with only that corner's libraries and parasitics
   * - netlist
     - ``L.v``
     - Verilog after routing, with scan
   * - SPEF
     - ``L_slow.spef``, ``L_typical.spef``, ``L_fast.spef``
     - extracted parasitics
   * - SDC
     - ``L_MODE_CORNER.sdc``, six a level
     - ``func`` and ``shift`` at each corner

The kit has one set of extraction rules, so each level is extracted once and
its three SPEF files are copies of that one extraction. They do not differ
between corners.

The SDC of each mode is written per corner. Its port delays are given against
a reference register pin, the register nearest the mean clock arrival at that
corner, and that register differs between corners. Every SDC stands alone,
sourcing no file and naming no path. A second timing session must give the
same worst setup and hold slack from it as from the project constraints,
within 0.5 ps.

The manifest lists each file with its level, view, corner or mode, size,
SHA-256 checksum, the commit that made it and the run label, and each source
in a second table. ``make handoff`` fails on a missing or extra file, on a
source that differs from the release's tree, and on SPEF files of one level
that differ between corners.

``make handoff-check`` reads the top's set back as chip integration would, in
both modes at the slow and fast corners. It links the top's netlist with the
partition's LEF and Liberty views, reads the SDC without a single warning and
the SPEF with at most 10 loaded drivers unannotated, compares the ports of
LEF, netlist and Liberty at both levels, and reports the worst slacks. It
first holds every file of the set, views and sources, to its row of the
manifest. ``make handoff-check-bad`` shows it failing on a set without the
partition's slow Liberty view, ``make handoff-manifest-bad`` on a manifest
whose header names no run, and ``make handoff-sources-bad`` on a set with a
source removed, added or changed. ``make signoff`` runs all four.

The register file's Liberty view has one typical corner only. Timing figures
and views that rest on it are estimates. The kit has no layout for
``fakeregfile_64x64``, so the GDS refers to the macro by name and the memory
release's layout must be merged in its place.

Kit set-up
==========

The memory release withdraws the 128x64 two-port macro
(``fakeregfile_128x64``). The script ``flow/kit/make_platform.sh`` builds a
copy of the flow's ASAP7 platform (``$FLOW_HOME/platforms/asap7``) under
build/ without it. ``make platform`` writes the copy to build/platform/asap7,
and ``flow/kit/make_platform.sh DIR`` writes it to DIR. Every flow stage
depends on the copy's stamp, so make refreshes the copy first. The flow
configurations point every flow run at it through ``PLATFORM_DIR``, and the
sign-off configurations take the register file's view from it.

The script:

- deletes every file named after the withdrawn macro, which in this kit are
  its LEF (lef/fakeregfile_128x64.lef), its Liberty view
  (lib/NLDM/fakeregfile_128x64.lib) and its simulation model
  (verilog/fakeregfile_128x64.v)
- removes the macro's name from any make, Tcl or cfg file of the kit that
  lists it (there is none in this kit)
- writes lib/NLDM/fakeregfile_64x64.no_power.lib, the register file's Liberty
  view without its internal power tables and with its timing unchanged, which
  sign-off reads because its configurations count the macro at 2.5 mW
- points the KLayout technology file (KLayout/asap7.lyt) at the copy
- fails if any file of the copy, compressed files included, still names the
  withdrawn macro

The copy is rebuilt only when the content of the kit or of the script changes
(a digest in its .inputs.sha256), and then replaced whole.

``scripts/check_withdrawn_macro.sh`` checks that no netlist or GDS holds the
withdrawn macro. It searches a netlist or DEF as text and lists a GDS by its
cells, so that a compressed GDS is covered. It fails on a file that names the
macro and on one that is missing, unreadable or empty.

.. list-table::
   :header-rows: 1
   :widths: 24 14 34 28

   * - Target
     - Run by
     - Files
     - Bad input, which must fail
   * - ``check-withdrawn``
     - CI
     - synthesized partition netlist, placed partition DEF, synthesized top
       netlist
     - tests/cases/withdrawn_macro.v
   * - ``check-withdrawn-final``
     - ``make signoff``
     - final netlists and GDS of both levels
     - ``check-withdrawn-bad``, a GDS holding the macro (written by
       tests/cases/withdrawn_macro_gds.py) and the netlist above

In run 21 both levels passed, and the bad inputs failed.

Open items
==========

The open items below concern chip integration.

- Top IR drop (``fdeq_top_1_3:ir`` and ``ir_total`` in signoff/pending). The
  top fails its 2.0% share on sign-off's figure, which draws each partition's
  current at its centre height on its ten straps, and passes on the
  spread-load check (table under Power). The check stands in until sign-off
  can take a block's current along its supply pins.
- DRC coverage. Over the release's layouts, 40 draws of the sign-off deck
  covered 92 of the partition's 100 windows (the eight left lie over its
  register files) and 31 draws 960 of the top's 968, with no judged
  marker (runs 36, 45, 47 and 48). The other windows have not been checked. The deck also leaves markers in rules that stock blocks
  break too (10 rules in the partition, 16 at the top), which the chip's DRC
  will report.
- Register file view. Its Liberty view is typical only, and the partition's
  SDC derates its arcs by 10%. Paths through it, the partition's timing views,
  power and drop are estimates. The bank mux read path is given in the note
  on the rebanking of the alignment buffer.
- Cell count. The block of release 1.4 has 258,233 placed cells (eight
  partitions of 29,083 and 25,569 in the top, run 49), against the
  plan's 238,000.
