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

This is release 1.2, commit `e92118a`. Its figures come from run 31, a
`make signoff`, `make handoff` and `make handoff-check` from a clean checkout
of that commit with an empty home folder, recorded in `runs/`. Runs 29 and
30, the development sign-off runs of both levels, gave the same layouts and
figures. The commits after it record run 31, update the documents' figures
and add the DRC window coverage of the ECOs (`scripts/drc_windows.py`), which
`make signoff` does not run.

The release's RTL and testbench are not the files in `rtl/` and `tb/`, which
hold release 1.0 so that the ECO bases are rebuilt from them. They are the
source tree under `src/` in the hand-off set (`make handoff`), which the
release's netlists were proved against, and `make eco-src-1-2` writes the
same tree to `build/eco/src_1_2/` from the patches in `eco/`.

The design is **not signed off**. The partition gives `SIGNOFF PASS`. The
top gives `SIGNOFF OPEN`: every check passed but the static IR drop, which
the sign-off command measures with each partition's whole power drawn at one
node. That item stands in `signoff/pending` as a fault of the command, with
the project's own spread-load check standing in (see Open below). The
project's own checks all passed but the sum of both levels' IR drop, which
takes the command's lumped figure and is listed beside it.

## Release 1.2

Releases 1.0 and 1.1 tie the read enable of every register file of the
alignment buffer high, so both banks read the oldest entry's row on every
edge. At D = 65 that row in the bank not addressed is the row being written
there, so one macro is read and written at one row on one edge, which the
specification's rule on the register files forbids (design review, row U1).
The data of that read was never used, but the project's macro model stops
the simulation. Release 1.2 reads only the bank that holds the entry
addressed: each macro's read enable is the bank bit of the read address. The
read address, the bank mux and both latencies are unchanged, and the top is
release 1.1's, unchanged.

The change is carried into the routed partition as a functional ECO, with
the tooling of release 1.1 taking either level:

1. `make final-part` rebuilds the partition from the committed files. Its
   routed DEF must equal run 27's byte for byte
   (`runs/release_1.1_part_def.sha256`).
2. The 1.2 RTL is synthesized with the partition's own script, registers and
   macro pins are paired by name, and only cones that a proof shows changed
   are rebuilt, on routed nets proved to compute the same function. Only the
   new cell is placed, with every base cell locked, and the patch is routed
   incrementally, filled and connected to the supplies. Repair found nothing
   to change.
3. The partition's LEF is release 1.1's byte for byte, and its three Liberty
   views are written again, one corner a session.
4. `signoff/fdeq_part_eco.toml` signs off the partition against the
   resynthesized 1.2 netlist, with a `[frozen]` table from the routed base
   that keeps ports, pins, pin order, outline, placement and the clock tree,
   excepting only the removed tie cells. `signoff/fdeq_top_1_2.toml` signs
   off the 1.1 top around the 1.2 partition, whose GDS is merged again and
   whose timing views are written again. The command does not take a frozen
   start that is the final layout itself, so the top's frozen check starts
   from the 1.1 routed netlist, and `make top-1-2-def-check` holds its DEF and
   netlist to run 27's checksums.

No routed net carries the complement of the bank bit, so the change is not
metal-only. The patch adds one XOR2 for bank 0, next to the XNOR2 that forms
the bit, and removes the four tie cells that held the enables high. They are
not kept, because the patch changes the base layers anyway and a cell
without a load serves no function.

| ECO figure (run 31) | Partition | Top |
|---|---|---|
| registers changed / new / removed | 0 / 0 / 0 | none, layout of release 1.1 |
| macro pins changed | 4 (`ren_in` of the four register files) | |
| cells added / removed (frozen check) | 1 / 4 | 0 / 0 |
| cells resized / moved (frozen check) | 0 / 0 | 0 / 0 (DEF equal to run 27's) |
| nets rerouted (frozen check) | 8 (4 patched, 4 removed tie nets) | 0 (DEF equal to run 27's) |
| routed nets reused by the patch | 4 | |
| LEF abstract | equal to run 27's | |

| Slack | run 27 (1.1) | run 31 (1.2) |
|---|---|---|
| partition setup, SS | +30.45 ps | +30.46 ps |
| partition hold, FF | +13.0 ps | +13.0 ps |
| top setup, SS / hold, FF | +67.9 / +8.2 ps | +67.9 / +8.2 ps |
| flat timing, setup / hold | +30.2 / +10.1 ps | +30.2 / +10.1 ps |

The depth sweep (`make depth-sweep`) runs the bench's latency test at every
depth from 16 to 128, on the RTL and on the routed partition netlist in all
eight partitions. It fails at D = 65 alone on release 1.1 and passes all 113
depths on 1.2. The proof `make formal-buffer` holds the rule at every depth
by induction on the RTL and the ECO'd netlist, fails at D = 65 on 1.1 and
proves every other depth there. `runs/release_1_2.rst` records runs 28 to
31.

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

Figures from run 31 unless the row names another source. Figures that rest
on the register file's timing, power or drop are estimates, because its
Liberty view is typical only and its power is the specification's 2.5 mW.

| Target | Specification | Measured | Source |
|---|---|---|---|
| DSP clock setup, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | partition +30.5 ps; top +67.9 ps (worst in the estimator's smoother) | sign-off |
| hold at SS and FF, 8 ps | no violation | partition +13.0 ps; top +8.2 ps (FF, `tone_data[54]`) | sign-off |
| fabric clock | 500 MHz | met in the top's sign-off timing | sign-off |
| port budgets (fft 400, tone 550, ifft 400, edge 500, AHB 900 ps) | as stated | met at both levels | sign-off |
| AHB inputs to AHB outputs | no path | none: every response output is a register's, and flat timing finds no port-to-port path in either mode | flat timing |
| clock insertion, across all partitions | at most 595 ps | 463.3 ps at SS, 288.8 ps at FF | flat timing |
| clock skew, across all partitions | at most 100 ps | 21.2 ps at SS, 17.9 ps at FF | flat timing |
| flat timing across the hierarchy, both modes, SS and FF | no violation | setup +30.2 ps (inside the partitions), hold +10.1 ps (FF) | flat timing |
| partition utilization at start | 52% | 52.2% at the floorplan, 57.6% routed | run 2, sign-off |
| block outline | 2:1, channels at most 12 um | 439.776 x 219.78 um (96,654 um2, aspect 2.001), channels 10.43 um; partition 8,895.9 um2 | sign-off goals |
| pin sides | as specified | partition held by the floorplan check; top placed by script | own check |
| routing layers | M5 partition, M7 top, M8/M9 power | no net above M5 or M7 | sign-off |
| static IR drop, both levels added | at most 3% per rail | partition 0.65% / 0.65% (VDD / VSS); top 3.14% / 2.79% with each partition drawn at one node (sign-off, pending as a fault of the command), 0.88% / 1.01% with its current spread over its straps (own check), so 1.53% / 1.66% added | sign-off, own check |
| SLVT share | at most 28% of cells | partition 9.2%, top 12.2% of logic cells | own check |
| tone tap to taps in use | at most 14 cycles | 13 (`FIGURE tap_latency_cycles`) | bench, test=tone |
| throughput | 24 bins a cycle | 24 (`FIGURE bins_per_cycle`) | bench, test=workload |
| output latency at D = 16 and 128, every partition | D + 11 edges | checked cycle for cycle in every partition, on the RTL and both netlists, and at every depth from 16 to 128 on the RTL and the routed partition netlist | bench, test=latency, depth sweep |
| register file read and written at one row on one edge | never, at any depth from 16 to 128 | proved by induction on the 1.2 RTL and the ECO'd partition netlist; all 113 depths pass the depth sweep | own checks |
| withdrawn 128x64 macro | in no netlist or GDS | absent from the synthesized and routed netlists and the GDS of both levels | own check, CI |
| scan shift through every chain | every chain | 19 of 19 chains at the top (flat, with all partitions), 2 of 2 in the partition | own check |
| four-state, control outputs after reset | never unknown | known from the first cycle after each release, RTL and routed netlists | own check |
| partition cells | under 30,000 (SPAN rule) | 25,300 synthesized (1.2 RTL, 24,855 for 1.0), 29,081 placed | sign-off |
| top's own cells | planned 14,000 | 17,331 synthesized (1.1 RTL), 29,796 placed | sign-off |
| coverage of lines and branches | at least 90% | top 99.6% and 99.5%, partition 100% and 100% | sign-off, CI |
| mutants caught, all and control | 85% of 30, 70% of 20 | top 100% and 95%, partition 100% and 85%; the survivors are proved equal after reset, mutant 109 at the top's outputs | sign-off, own check |
| power, TT, sustained workload | none stated | partition 22.5 mW, block 196.7 mW (register files at 2.5 mW each) | sign-off |
| `hresetn` at any time and for any length | every pulse a whole fabric reset, no write applied twice | `test=fabric_pulse` passes on the RTL and both netlists (20 pulses of 1, 2, 3 and under 1 `hclk` cycle), with STATUS served again at most 15.7 ns after the release (`FIGURE fabric_status_ready_ns`, seed 12) | bench, gatesim |

## Closed and open

Closed in release 1.2:

- Design review row U1. No register file is read and written at one row on
  one edge at any depth. The depth sweep fails at D = 65 alone on the 1.1 RTL
  and routed netlist and passes every depth on 1.2, and the proof fails on
  1.1 at D = 65, proves 1.1 at every other depth, and proves 1.2 at every
  depth. The D = 65 latency run is in the partition's sign-off bench.
- The ECO'd partition, whose whole sign-off run proves it equal to the
  resynthesized 1.2 RTL and shows only the listed changes in its frozen
  check, with its LEF unchanged. The top's layout is release 1.1's byte for
  byte.
- The hand-off set holds the release's source tree, checked file by file on
  read-back (`make handoff-sources-bad` shows it failing).

Open:

- `fdeq_top_1_2:ir` (tool): the sign-off command gives each hardened
  partition its whole power at one node at its centre, so its top-level drop,
  3.14% / 2.79% against 2.0%, is that of a point load in the M8 mesh. The own
  check `make ir-spread` spreads each partition's current over its supply
  straps as the partition's power map places it and gives 0.88% / 1.01%. It
  stands in until the command can take a block's current along its pins.
  The same row stands for the 1.0 and 1.1 tops (`fdeq_top:ir`,
  `fdeq_top_eco:ir`).
- `ir_total`: the own sum of both levels takes the top's sign-off figure, so
  it fails with the item above (3.79% and 3.44%). With the stand-in's figure
  the sums are 1.53% / 1.66%.
- The block has 262,444 placed cells (eight partitions of 29,081 and the
  top's 29,796), against the plan's 238,000.

Known weaknesses, listed so that they are not lost:

- The sign-off DRC deck runs on a sample of windows. Two draws covered
  53 of the partition's 100 windows and 280 of the 1.0 top's 968
  (`runs/closure.rst`). Of the windows that the ECOs changed, 9 draws
  checked 75 of the 1.1 top's 76 and 13 draws 11 of the 1.2 partition's 14,
  with no judged marker (`make drc-windows-top`, `make drc-windows-part`,
  `runs/release_1_2.rst`). The other windows have not been checked.
- A rebuilt GDS differs from run 22's in its library and structure dates, so
  the partition's GDS is compared with 1.0's by content (`runs/release_1_1.rst`).
- The hold buffers on the FFT inputs (1,817, about three a bit) remain: the
  top's own registers, from which the port budgets count, are balanced to the
  partitions at the slow corner and arrive about 30 ps earlier at the fast
  one.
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
- Twelve synchronizer flops of the top stay off the scan chains.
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
command's design, bench, coverage and mutant checks on the 1.2 partition and
the release's top (the patched RTL and bench), the partition's flow to GDS
with the floorplan and withdrawn-macro checks, the equivalence of the placed
partition with its RTL, the early constraint checks of both levels on their
placed layouts, the depth sweeps and buffer proofs on the RTL of releases
1.1 and 1.2, and the bad inputs of the own checks that need no layout.
Products go to `build/`.

`make signoff` rebuilds both levels from a clean checkout to GDS through the
ECO stage, checks the 1.0 top's and the partition's DEF against runs 22 and
27, makes both functional ECOs and their timing views, merges the 1.2 top's
GDS, runs the sign-off command on the 1.2 partition and then on the top, and
then the project's own checks (`make own-checks`): scan shift, four-state,
flat timing with the port-to-port check, the added IR drop and the
spread-load IR check, the SLVT share, the withdrawn macro in netlists and
GDS, the floorplan check, the level check, the read verdict check, the
frozen table, the hand-off SDC, sources and read-back, the mutant proofs,
the depth sweeps, the buffer proofs, the partition's abstract, the ECO
base's resynthesis and the top's DEF against release 1.1, each with its bad
input. A `build/` kept from an earlier run is reused stage by stage when its
inputs' content has not changed.

`make handoff HANDOFF_RUN="..."` writes the hand-off set of release 1.2 into
`build/handoff/` (the 1.2 partition and the 1.1 top: GDS, LEF, Liberty and
SPEF at each corner, the final netlist, a stand-alone SDC for each mode and
corner, and the release's source tree under `src/`) with `MANIFEST.rst`, and
`make handoff-check` reads the top's set back as chip integration would.
`doc/integration.rst` describes the set.

Releases 1.0 and 1.1 stay buildable. `make final-top`, `make views-top` and
`make signoff-top` give and sign off the 1.0 top with
`signoff/fdeq_top.toml`, `make signoff-part` the partition of both with
`signoff/fdeq_part.toml`, and `make eco-final`, `make eco-views` and
`make signoff-top-eco` the 1.1 top with `signoff/fdeq_top_eco.toml`. `make
handoff` writes an earlier set when `HANDOFF_PART_FINAL`, `HANDOFF_PART_VIEWS`,
`HANDOFF_TOP_FINAL`, `HANDOFF_TOP_VIEWS`, `HANDOFF_SRC`, `HANDOFF_SRC_PATCHES`
and the `HANDOFF_*RELEASE` numbers name its folders.

Other targets: `make counts` (both spans), `make final-part`, `make
views-part`, `make eco-src`, `make eco-src-1-2`, `make eco-patch-part`, `make
functional-eco-part`, `make eco-part-final`, `make eco-part-views`, `make
top-1-2-final`, `make top-1-2-views`, `make added-cells`, `make
image-top-final`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, the ECO bases: `part/` partition, `est/` estimator, `top/` top level, `mem/` macro wrapper, `lib/` synchronizers and clock gate |
| `eco/` | releases 1.1 and 1.2: the RTL patches, the ECOs' design files and their make rules |
| `formal/` | the proof that no register file is read and written at one row on one edge |
| `sim/` | simulation models of the register-file macro and the clock-gate cell |
| `tb/` | the self-checking top-level testbench as release 1.2 ships it (both releases' bench changes applied), and the benches of the scan and four-state checks |
| `model/` | the bit-exact reference model and its tests |
| `tests/cases/` | vector files from the model and the checks' bad inputs |
| `constraints/` | SDC for both levels and both modes |
| `flow/` | kit set-up, flow settings and the floorplan, pin, grid, scan, clock-trunk, repair and ECO scripts |
| `scripts/` | the project's own checks, and the ECO patch computation |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, rebanking note |
| `runs/` | run table, run records, sign-off record and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
