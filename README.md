# Leonids-FDEQ

Leonids-FDEQ is the frequency-domain dispersion and jitter equalizer of one
polarization slice of a coherent optical receiver. On every cycle of a 1.0 GHz
clock it takes 24 contiguous bins of a 144-point transform, multiplies each
bin by its dispersion coefficient after adding its two neighbours scaled by
coupling taps, and returns 24 equalized bins with no stalls. A shared
estimator derives the taps from the pilot tone. The block has eight hardened
partitions of three bins, each with its alignment buffer on four
`fakeregfile_64x64` two-port macros (32 in all), and a top with the
estimator, an AHB-Lite register port on a 500 MHz fabric clock and the
clock-domain crossings. It is built on ASAP7.

![Routed top level, eight partitions west to east over the strip](runs/fdeq_top_routed.png)

This is release 1.4. Its figures come from run 49, a `make signoff` of commit
`f4596f7` in a build kept from this release's development runs, recorded in
`runs/release_1_4.rst`. The commits after it carry the top's pending rows to
the new level, order a clean build's ECO synthesis after the kit copy, mend
the pacing proof's file list and record the run; they change no input of the
layouts. A later commit adds the bench `tb/parity_reset_tb.sv`, in which a
failing block's parity pulse meets the fall of `rst_n`. It runs as an extra
bench in the sign-off command's coverage and mutant checks of the top and as
the own check `make parity-reset` (`make ci`), on the RTL only: no whole
sign-off run and no netlist has run it yet.
The layouts of both levels built from a clean checkout of `9b7e39c` gave the
same DEFs byte for byte (`runs/release_1.4_def.sha256`). The layout
picture is of the top of release 1.3, which the ECO changed in 65 cells. Release 1.4 mends three faults that release 1.3 showed
at its ports, and carries the mends into the routed partition and the routed
top of release 1.3 as functional ECOs, so that release's closure stands.

The shipped sources are the files in `rtl/`, `tb/` and `sim/` with the
patches in `eco/` applied: `eco/read_enable.patch` (release 1.2), then
`eco/fabric_flight.patch`, `eco/swap_report.patch` and
`eco/status_restart.patch` (release 1.4). `rtl/` holds the RTL that the ECO
bases were laid out from, which the ECOs' synthesis must give again, and
`make release-src` writes the patched tree to `build/src/`. The hand-off set
carries it under `src/`. The testbench in `tb/` is the release's own.

Releases 1.0 to 1.3 are rebuilt from their own release commits (`17b45b6`,
`93ecff5`, `e92118a` and `91f2da2`) with `make signoff` there. The sign-off
runs of 1.0 to 1.2 predate the lock of the testbench, so at those commits the
lock item fails against today's lock, while their layouts and records stand.

The design is **not signed off**. The partition gives `SIGNOFF PASS`. The top
gives `SIGNOFF OPEN`: every check passed but the static IR drop, which the
sign-off command measures with each partition's current drawn at its centre
height (a fault of the command, with the project's spread-load check standing
in), and release 1.3's target on the top's own cells (25,569 against 25,000).
These stand in `signoff/pending` with their figures and causes. The project's
own checks all passed but the sum of both levels' IR drop, which takes the
command's lumped figure, and the pacing proof of the mutant proofs, whose file
list named the checkout's synchronizer; mended after the run, it passes
(`runs/release_1_4.rst`).

## Release 1.4

Three faults of release 1.3 are mended in the RTL, each with a test of the
testbench that fails without its mend (`runs/release_1_4.rst`):

- A fabric reset dropped the blocks already past the buffer. The partition's
  valid pipeline was cleared by `cfg_rst_n` as well as by its DSP reset; now
  the DSP reset alone clears it, and the eleven blocks released before the
  fall leave (test `fabric_flight`).
- `SWAP.PENDING` and `ACTIVE` waited until no write was left in the channel.
  The register port took only a snapshot that had seen every write sent; now
  it takes one that has seen the arm, judged by the snapshot's lag behind the
  writes sent and the writes sent since the arm (test `swap_writes`).
- After a short reset of either domain the status channel could restart with
  old toggles in its synchronizers, and the `hclk` copy could load the held
  snapshot while it changed. The `hclk` end now clears its request
  synchronizer in its reset and signals it, and the `clk` end clears its
  acknowledge synchronizer and sends nothing until it has seen that signal
  (test `status_restart`, and the unit bench `make status-channel`, which
  also checks the write channel and found it free of the fault).

The documents now also give the ERROR window after `rst_n` rises, the
latency bounds of the channels and of `PENDING`, the clock tolerance behind
the `hclk` figures, and the timing of the partition's configuration inputs.

The tests run as extra runs of the testbench in both sign-off
configurations, because design.json already lists the twelve runs that a
bench may have. The partition's ECO changed 10 registers' cones and the 4
read-enable pins of release 1.2, adding 12 cells and removing 13. The top's
changed 8 registers' cones and added 6 registers, adding 51 cells and
removing 14. Neither moved a cell of its base, and the router left no
violation.

| Figure | Release 1.3 (run 47) | Release 1.4 (run 49) |
|---|---|---|
| partition setup (SS) / hold (FF) | +30.5 / +13.0 ps | +30.5 / +13.0 ps |
| top setup (SS) / hold (FF) | +41.4 / +2.7 ps | +43.9 / +2.7 ps |
| flat setup (SS) / hold (FF) | +30.2 / +13.0 ps | +30.2 / +13.0 ps |
| top mean less partitions' mean, `clk`, SS / FF | +2.6 / +6.4 ps | +2.0 / +5.8 ps |
| top's own placed cells | 25,532 | 25,569 |
| top's own power at the workload | 15.73 mW | 15.75 mW |
| first `hclk` edge serving a DSP read after `hresetn` / `rst_n` rises (unit bench) | 4 to 6 / 6 to 8 | 6 / 7 |

## Release 1.3

Release 1.3 lays out the top anew around the partition of release 1.2, whose
layout, GDS, LEF, timing views and sign-off run are unchanged. The outline,
the partitions' positions, the pins, the layers, the port budgets and their
reference, and the repair margins are release 1.2's. Four causes of the old
top's 12,465 added cells were fixed where they arise, and two faults of the
first release run after them (`doc/spec.rst`, section Top of release 1.3):

- Clock. The top's own registers take the clock from the trunk's root, on a
  tree of SLVT buffers, with a chain at its tap chosen by trial so that their
  mean arrival meets the partitions' at SS and at FF alike. The chain is set
  after the tree and again on the extracted wires in the ECO stage. Release
  1.2 balanced at SS only, behind the trunk's first repeater, and flat timing
  puts its top registers 38.1 ps (SS) and 45.7 ps (FF) early. A new item of
  flat timing fails beyond 10 ps at either corner.
- Estimator. One guide in the middle of the strip, around the tone pins and
  the tap broadcast's root, released before legalization. The pipeline lies
  in data-flow order inside it, and no estimator cell stands in the channels
  (release 1.2: 5,341 in channels 2 to 4).
- Broadcasts. The 110 nets that reach every partition (taps, configuration,
  resets) are driven from the middle of the strip by a buffer for each half
  and a repeater half way out, on M6 and M7, in place of repair's buffers.
- Scan order. The top's own chains are ordered again after the tree, leaf by
  leaf, so that shift needs almost no hold padding.
- Closure round. The ECO stage chose the port budgets' reference register
  before the wires were annotated and for both corners at once, 4 to 6 ps
  later than sign-off at FF, so 22 tone inputs missed hold by up to 7.3 ps
  (run 41). A last ECO round repairs hold at FF alone, on wires extracted as
  sign-off extracts them, with the constraints read again on them.
- Scan enable. `scan_en` is kept from the repair of global placement, which
  strung 940 buffers on it, and is driven by a tree of clusters (272
  buffers).

| Figure | Release 1.2 (run 31) | Release 1.3 (run 47) | Target |
|---|---|---|---|
| top's own placed cells (`placed_cells`) | 29,796 | 25,532 (best layout 25,054, run 36) | at most 25,000, missed |
| hold buffers | 3,243 | 572 | at most 1,000 |
| cells on the `fft` inputs beyond one port buffer a bit | 1,835 (and the 15 of the `fft_valid` tree) | 19: the 15 of the `fft_valid` tree and 4 of design repair | at most 300 |
| added cells on the tone inputs | 384 | 311 | reported |
| added cells on the edge-bin ports | 421 | 374 | reported |
| added cells on scan | 1,459 | 667 (272 of them the scan enable tree) | reported |
| top's own power at the workload | 16.79 mW | 15.73 mW | at most 15.9 mW |
| top mean less partitions' mean, `clk`, SS / FF | -38.1 / -45.7 ps | +2.6 / +6.4 ps | within 10 ps |
| insertion, all partitions, SS / FF | 463.3 / 288.8 ps | 502.3 / 314.4 ps | at most 595 ps |
| skew, all partitions, SS / FF | 21.2 / 17.9 ps | 19.1 / 17.4 ps | at most 100 ps |
| top setup (SS) / hold (FF) | +67.9 / +8.2 ps | +41.4 / +2.7 ps | 0 / 0 |
| flat setup (SS) / hold (FF) | +30.2 / +10.1 ps | +30.2 / +13.0 ps | 0 / 0 |

`runs/release_1_3.rst` records runs 32 to 48, the trials and the class tables
of the new top.

## Release 1.2

Release 1.2 (commit `e92118a`, run 31) made the alignment buffer read only the
bank that holds the entry addressed, as a functional ECO of the routed
partition (design review, row U1). Releases 1.0 and 1.1 read both banks on
every edge, and at D = 65 one register file was read and written at one row
on one edge. The depth sweep and the buffer proofs fail at D = 65 alone on
the old buffer and pass every depth from 16 to 128 on the new one.
`runs/release_1_2.rst` records runs 28 to 31.

## Release 1.1

Release 1.0 (commit `17b45b6`, run 22) needed `hresetn` to fall and rise on
`hclk` and to stay low for four `hclk` cycles (design review, rows T1 to T3).
Release 1.1 (commit `93ecff5`, run 27) fixes this in the top's RTL, carried
into the routed 1.0 top as a functional ECO:

- `hresetn` reaches the register port through a reset synchronizer in `hclk`,
  so it may fall at any time and for any length. An address phase while the
  port is in reset, which includes the first two `hclk` cycles after the
  release, ends in ERROR and has no effect.
- The DSP end of the write channel ignores the request for eight `clk` cycles
  after its fabric reset ends, and the held data loads only with a sent
  write.
- The read verdict takes the DSP reset flag two `hclk` registers after its
  synchronizer, and its register has no reset.

`doc/interface.rst` (section Resets) gives the outcome of every pulse length
and situation. Its ECO changed 1,057 registers and added 7, added 645 cells
and removed 545, and rerouted 1,794 nets (`runs/release_1_1.rst`).

## Targets and results

Figures from run 49 unless the row names another source. Figures that rest
on the register file's timing, power or drop are estimates, because its
Liberty view is typical only and its power is the specification's 2.5 mW.

| Target | Specification | Measured | Source |
|---|---|---|---|
| DSP clock setup, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | partition +30.5 ps; top +43.9 ps | sign-off |
| hold at SS and FF, 8 ps | no violation | partition +13.0 ps; top +2.7 ps (FF) | sign-off |
| fabric clock | 500 MHz | met in the top's sign-off timing | sign-off |
| port budgets (fft 400, tone 550, ifft 400, edge 500, AHB 900 ps) | as stated | met at both levels | sign-off |
| AHB inputs to AHB outputs | no path | none: every response output is a register's, and flat timing finds no port-to-port path in either mode | flat timing |
| clock insertion, across all partitions | at most 595 ps | 502.3 ps at SS, 314.2 ps at FF | flat timing |
| clock skew, across all partitions | at most 100 ps | 19.2 ps at SS, 17.4 ps at FF | flat timing |
| top's mean `clk` arrival against the partitions' | within 10 ps at SS and FF | +2.0 ps at SS, +5.8 ps at FF | flat timing |
| flat timing across the hierarchy, both modes, SS and FF | no violation | setup +30.2 ps (inside the partitions), hold +13.0 ps (FF) | flat timing |
| partition utilization at start | 52% | 52.2% at the floorplan, 57.6% routed | run 2, sign-off |
| block outline | 2:1, channels at most 12 um | 439.776 x 219.78 um (96,654 um2, aspect 2.001), channels 10.43 um; partition 8,895.9 um2 | sign-off goals |
| pin sides | as specified | partition held by the floorplan check; top placed by script | own check |
| routing layers | M5 partition, M7 top, M8/M9 power | no net above M5 or M7 | sign-off |
| static IR drop, both levels added | at most 3% per rail | partition 0.65% / 0.65% (VDD / VSS); top 3.15% / 2.79% with each partition's current drawn at its centre height (sign-off, pending as a fault of the command), 0.92% / 1.15% with its current spread over its straps (own check), so 1.57% / 1.80% added (run 49) | sign-off, own check |
| SLVT share | at most 28% of cells | partition 9.2%, top 11.2% of logic cells | own check |
| tone tap to taps in use | at most 14 cycles | 13 (`FIGURE tap_latency_cycles`) | bench, test=tone |
| throughput | 24 bins a cycle | 24 (`FIGURE bins_per_cycle`) | bench, test=workload |
| output latency at D = 16 and 128, every partition | D + 11 edges | checked cycle for cycle in every partition, on the RTL and both netlists, and at every depth from 16 to 128 on the RTL and the routed partition netlist | bench, test=latency, depth sweep |
| register file read and written at one row on one edge | never, at any depth from 16 to 128 | proved by induction on the 1.4 RTL and the ECO'd partition netlist; all 113 depths pass the depth sweep | own checks |
| withdrawn 128x64 macro | in no netlist or GDS | absent from the synthesized and routed netlists and the GDS of both levels | own check, CI |
| scan shift through every chain | every chain | 19 of 19 chains at the top (flat, with all partitions), 2 of 2 in the partition | own check |
| four-state, control outputs after reset | never unknown | known from the first cycle after each release, RTL and routed netlists | own check |
| partition cells | under 30,000 (SPAN rule) | 24,305 synthesized (1.4 RTL, 24,855 for 1.0), 29,083 placed | sign-off |
| top's own cells | planned 14,000; at most 25,000 placed in release 1.3 | 17,684 synthesized, 25,569 placed (pending) | sign-off |
| coverage of lines and branches | at least 90% | top 99.6% and 99.5%, partition 100% and 100% | sign-off, CI |
| mutants caught, all and control | 85% of 30, 70% of 20 | top 96.7% and 100%, partition 100% and 85%; the survivors are proved equal after reset, mutant 109 at the top's outputs | sign-off, own check |
| power, TT, sustained workload | none stated; the top's own at most 15.9 mW in release 1.3 | partition 22.5 mW, block 195.7 mW (register files at 2.5 mW each), the top's own 15.75 mW | sign-off |
| `hresetn` at any time and for any length | every pulse a whole fabric reset, no write applied twice | `test=fabric_pulse` passes on the RTL and both netlists (20 pulses of 1, 2, 3 and under 1 `hclk` cycle), with STATUS served again at most 15.7 ns after the release (`FIGURE fabric_status_ready_ns`, seed 12) | bench, gatesim |
| parity counts after `rst_n` | cleared | all eight read 0 after each of 12 DSP resets whose fall sweeps the edges around a failing block's parity pulse; with the parity register's reset lost, the reset after stream edge 18 leaves a count of 1 in every partition (`tb/parity_reset_tb.sv`, seed 14, RTL only) | own check, extra bench |
| `rst_n` at any time and for any length | every pulse a whole DSP reset | `test=status_restart` and the status channel's unit bench pass (2,000 pulse groups in each of six phases, none out of step, the first DSP read served at the sixth `hclk` edge after `hresetn` rises and the seventh after `rst_n`, against the eighth) | bench, own check |
| blocks past the buffer at a fabric reset | still leave | the 11 released before the fall leave, in four pulses (`test=fabric_flight`) | bench |
| `PENDING` and `ACTIVE` after a swap | from the first snapshot that has seen the arm, at most 12 `hclk` cycles after the swapping block | held with the write channel kept busy (`test=swap_writes`) | bench |

## Closed and open

Closed in release 1.4:

- A fabric reset lets the blocks already past the buffer leave.
- `PENDING` and `ACTIVE` follow the first snapshot that has seen the arm,
  however busy the write channel is.
- The status channel restarts with no toggle in flight after a reset of
  either domain of any length, so the held snapshot is stable for two
  synchronizer cycles before each load, as its crossing's reason says.

Closed in release 1.3:

- The top's clock at both corners: its registers' mean arrival is within
  10 ps of the partitions' at SS and FF, judged by flat timing
  (`make flat-timing`, with release 1.2's layout and `make
  flat-timing-balance-bad` as failing inputs).
- The hold padding of the `fft` inputs (0 hold buffers, 1,817 in release
  1.2), and of scan shift (9, against 713).
- The estimator's spread into the channels, and the repair buffers of the
  configuration and tap broadcasts.
- `make handoff-check` reads the set that `make handoff` wrote, with no run
  label, as the command is typed.
- Hold at every corner and mode, the tone inputs included (+2.7 ps at FF),
  after the closure round.
- The top's own power at the workload, 15.73 mW against 15.9 mW.

Open:

- `fdeq_top_1_4:ir` (tool): the sign-off command draws each hardened
  partition's 32.1 mA at its centre height, 3.2 mA on each of its ten VDD
  straps, so its top-level drop, 3.15% / 2.79% against 2.0% (run 49), is that of ten
  point loads on short strap segments. The own check `make ir-spread` spreads
  each partition's current over its supply straps as the partition's power
  map places it and gives 0.92% / 1.15%. It stands in until the command can
  take a block's current along its pins.
- `ir_total`: the own sum of both levels takes the top's sign-off figure, so
  it fails with the item above (3.80% and 3.44%, run 49). With the stand-in's figure
  the sums are 1.57% / 1.80%.
- `fdeq_top_1_4:goals:placed_cells` (25,569 against 25,000; release 1.3's
  layout held 25,532 and the ECO added 37 net). Six layouts of release 1.3
  missed it; the best, run 36's, held 25,054 but missed hold and power. The
  cells added beyond synthesis are mostly rebuffers of the estimator's
  pipeline from timing-driven placement and setup repair (4,181), restructured
  logic (1,412) and hold buffers (572), and their count moves by several
  hundred from one layout to the next.
- The block has 258,233 placed cells (eight partitions of 29,083 and the
  top's 25,569), against the plan's 238,000.

Known weaknesses, listed so that they are not lost:

- The sign-off DRC deck runs on a sample of windows. Over the release's
  layouts, 40 draws covered 92 of the partition's 100 windows (the eight left
  lie over its register files) and 31 draws 960 of the top's 968, with no
  judged marker (`make drc-coverage-part`, `make drc-coverage-top`,
  `runs/release_1_3.rst`, which lists the 8 top windows never drawn
  and how the top's draws of two builds of the same layout combine). The
  top stopped at 31 of the 40 draws a level that the release allows, for
  time, and its other windows have not been checked.
- A rebuilt GDS differs from run 22's in its library and structure dates, so
  the partition's GDS is compared with 1.0's by content (`runs/release_1_1.rst`).
- The balance of the top's clock rests on the ECO stage's extracted wires,
  and sign-off's extraction reads the top's registers a few ps later (+2.6 ps
  at SS and +6.4 ps at FF in run 47, against 10 ps).
- The closure round leaves the top's hold at +2.7 ps at FF; its extraction
  step runs in openroad, because the router's own extraction read the tone
  inputs 1.3 ps better than sign-off (`tools/README.rst`).
- The router's power recovery took all its changes back on the routed top
  (runs 42 and 43), so the power target rests on one layout (run 45).
- The estimator's stage-2 and stage-7 products are close to the period, and
  their margin moves with each synthesis.
- The equivalence check runs with `polarity: either` and `control_rule: off`,
  and holds `scan_en` low (see `tools/README.rst`).
- Mutant 109 (the change detector of the tap factors) is equal only at the
  top's outputs, because the write channel never changes a configuration input
  on two edges in a row. The proofs cover SPAN = 1 and resets of at least four
  cycles, and the pacing is proved on the 1.1 top.
- The specification does not define `ifft_data` while `ifft_valid` is low, or
  `ahb_hrdata` outside a read's last data-phase cycle, so the bench does not
  check them.
- PAR_COUNT saturation at 65,535, and a clear in the same cycle as a parity
  error, are reached by no run.
- Twelve synchronizer flops of the top stay off the scan chains, and the
  first stage of the status channel's new synchronizer.
- The DRC deck's samples of release 1.4 are the two draws of run 49. The
  windows that the ECOs changed have not been listed and drawn as those of
  release 1.2's ECO were.
- After `rst_n` rises the first DSP read is served at the seventh `hclk`
  edge against the eighth, a margin of one synchronizer cycle, and no bench
  models a synchronizer that resolves late.
- The scan simulation uses a stand-in for the register file with the same
  pins, because the project's model stops on the random enables that
  shifting drives.
- The hand-off SDC is written once a corner as well as a mode, because the
  port delays' reference register differs between corners.

## Using it

The sign-off command `signoff` (version 1.6d) is needed, with
OpenROAD-flow-scripts and its ASAP7 platform at `$FLOW_HOME`, and the tools
listed in `tools/README.rst`, which also says which tool runs each step.

The test command is

    make ci

It runs the reference model's tests and the vector check, the sign-off
command's design, bench, coverage and mutant checks on both levels of release
1.4 (with the tests of its three mends as extra bench runs), the partition's
flow to GDS with the floorplan and withdrawn-macro checks, the equivalence of
the placed partition with its RTL, the top's placement with the early
constraint checks of both levels, the depth sweeps and buffer proofs on the
RTL of the release and of the base partition, the status channel's unit bench
on the RTL of releases 1.4 and 1.3, the parity reset bench on the release's
RTL and on a copy with the parity register's reset lost, and the bad inputs of
the own checks that need no layout. Products go to `build/`.

`make signoff` rebuilds the partition from a clean checkout to GDS through the
ECO stage, checks its DEF against run 27, makes the functional ECO of release
1.2 and its timing views, builds the top of release 1.3 around it to GDS
through its ECO stage and closure round, checks that top's DEF against run 47,
makes the functional ECOs of release 1.4 on the routed partition and the
routed top, with their timing views, runs the sign-off command on the
partition of release 1.4 and then on its top, writes the hand-off set, and
then runs the project's own checks (`make own-checks`): scan shift,
four-state, flat timing with the port-to-port and balance items, the added IR
drop and the spread-load IR check, the SLVT share, the withdrawn macro in
netlists and GDS, the floorplan check, the level check, the read verdict
check, the frozen tables, the hand-off read-back and sources, the status
channel's unit bench, the parity reset bench, the mutant proofs, the depth
sweeps, the buffer proofs, the partition's abstract and the ECO bases'
resynthesis, each with its bad input. A `build/` kept from an earlier run is reused stage by stage when its
inputs' content has not changed.

The hand-off set is written and read back with

    make handoff HANDOFF_RUN="run 49"
    make handoff-check

`make handoff` writes the set of release 1.4 into `build/handoff/` (the
partition and the top of release 1.4: GDS, LEF, Liberty and SPEF at each
corner, the final netlist, a stand-alone SDC for each mode and corner, and
the release's source tree under `src/`) with `MANIFEST.rst`, and names the
run that wrote it. `make handoff-check` reads the set that is there, as chip
integration would, and needs no run label. `doc/integration.rst` describes
the set.

Some targets still name the levels of release 1.3 and belong to it: `make
signoff-part-eco` and `make signoff-top` (its sign-off configurations
`signoff/fdeq_part_eco.toml` and `signoff/fdeq_top_1_3.toml`), `make
drc-coverage-part`, `make drc-coverage-top`, `make drc-draws-part` and `make
drc-draws-top`. They are outside `make signoff` and CI, and they run as
recorded at commit `23ba83c`.

Other targets: `make counts` (both spans), `make final-part`, `make
views-part`, `make release-src`, `make eco-patch-part`, `make
functional-eco-part`, `make eco-part-final`, `make eco-part-views`, `make
final-top`, `make views-top`, `make part-1-4-final`, `make part-1-4-views`,
`make top-1-4-final`, `make top-1-4-views`, `make status-channel`, `make
parity-reset`, `make added-cells`, `make image-top-final`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the ECO bases (release 1.3, with the partition's buffer of release 1.0): `part/` partition, `est/` estimator, `top/` top level, `mem/` macro wrapper, `lib/` synchronizers and clock gate |
| `eco/` | the RTL patches of releases 1.2 and 1.4, the partition's design description and the ECOs' make rules |
| `formal/` | the proof that no register file is read and written at one row on one edge |
| `sim/` | simulation models of the register-file macro and the clock-gate cell |
| `tb/` | the self-checking top-level testbench, and the benches of the scan, four-state, status channel and parity reset checks |
| `model/` | the bit-exact reference model and its tests |
| `tests/cases/` | vector files from the model and the checks' bad inputs |
| `constraints/` | SDC for both levels and both modes |
| `flow/` | kit set-up, flow settings and the floorplan, pin, grid, scan, clock-trunk, repair and ECO scripts |
| `scripts/` | the project's own checks, and the ECO patch computation |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, rebanking note |
| `runs/` | run table, run records, sign-off record and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
