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

This is release 1.1, commit `93ecff5`. Its figures come from run 27, a
`make signoff` and `make handoff` from a clean checkout of that commit with
an empty home folder, recorded in `runs/`. Run 26, the same on commit
`f2237ec`, gave the same layouts and figures, but its own check
`handoff-check-bad` failed on its own recipe, which `93ecff5` fixes
(`runs/release_1_1.rst`).

The design is **not signed off**. The partition gives `SIGNOFF PASS`. The
ECO'd top gives `SIGNOFF OPEN`: every check passed but the static IR drop,
which the sign-off command measures with each partition's whole power drawn
at one node. That item stands in `signoff/pending` as a fault of the command,
with the project's own spread-load check standing in (see Open below). The
project's own checks all passed but the sum of both levels' IR drop, which
takes the command's lumped figure and is listed beside it.

## Release 1.1

Release 1.0 (commit `17b45b6`, run 22) needed `hresetn` to fall and rise on
`hclk` and to stay low for four `hclk` cycles. A pulse that no `hclk` edge
sampled let the DSP end of the write channel apply the last write again, after
which `PENDING` never cleared (design review, row T1). A read's verdict took a
synchronizer output that asserts between `hclk` edges (T2), and the response
registers took `hresetn` itself as a synchronous reset (T3). Release 1.1 fixes
all three in the top's RTL:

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
and situation. The change is carried into the routed 1.0 top as a functional
ECO, and the partition is that of 1.0. The 1.0 RTL and scripts are unchanged,
and the RTL and bench changes are patches in `eco/`, applied to a copy under
`build/eco/src/`:

1. `make final-top` rebuilds the 1.0 top from the committed files. Its routed
   DEF must equal run 22's byte for byte (`runs/release_1.0_top_def.sha256`).
2. The patched RTL is synthesized with the top's own script. Registers are
   paired with the base netlist's by name, and a register counts as changed
   only where a proof shows its next-state or enable logic changed.
3. The new cones are built into the routed database, reusing routed nets that
   are proved to compute the same function, and the gates left without a load
   are removed. Only the new cells are placed, with every base cell locked.
   The patch is routed incrementally, filled, connected to the supplies and
   repaired on its own cells and nets.
4. `signoff/fdeq_top_eco.toml` signs off the result with the same locked
   limits. Its `[frozen]` table starts from the 1.0 top and keeps ports,
   pins, pin order, outline, placement and the clock tree, with only the
   removed cells and the new registers excepted.

| ECO figure (run 27) | Value |
|---|---|
| registers changed / new / removed | 1,057 / 7 / 0 |
| cells added by the patch / by its repair | 410 / 235 |
| cells removed | 545 |
| cells resized / moved (frozen check) | 0 / 0 |
| nets rerouted (frozen check) | 1,794 |
| routed nets reused by the patch | 623 |
| new flops on the scan chains | 5 (the new reset synchronizer's two flops stay off) |

| Slack, sign-off | run 22 (1.0 top) | run 27 (1.1 top) |
|---|---|---|
| setup, SS | +67.6 ps | +67.9 ps |
| hold, FF | +8.2 ps | +8.2 ps |
| flat timing, setup / hold | +30.2 / +12.9 ps | +30.2 / +10.1 ps |

`runs/release_1_1.rst` records the runs that led there (runs 23 to 27).

## Targets and results

Figures from run 27 unless the row names another source. Figures that rest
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
| static IR drop, both levels added | at most 3% per rail | partition 0.65% / 0.65% (VDD / VSS); top 3.15% / 2.79% with each partition drawn at one node (sign-off, pending as a fault of the command), 0.88% / 1.01% with its current spread over its straps (own check), so 1.53% / 1.66% added | sign-off, own check |
| SLVT share | at most 28% of cells | partition 9.2%, top 12.2% of logic cells | own check |
| tone tap to taps in use | at most 14 cycles | 13 (`FIGURE tap_latency_cycles`) | bench, test=tone |
| throughput | 24 bins a cycle | 24 (`FIGURE bins_per_cycle`) | bench, test=workload |
| output latency at D = 16 and 128, every partition | D + 11 edges | checked cycle for cycle in every partition, on the RTL and both netlists | bench, test=latency |
| withdrawn 128x64 macro | in no netlist or GDS | absent from the synthesized and routed netlists and the GDS of both levels | own check, CI |
| scan shift through every chain | every chain | 19 of 19 chains at the top (flat, with all partitions), 2 of 2 in the partition | own check |
| four-state, control outputs after reset | never unknown | known from the first cycle after each release, RTL and routed netlists | own check |
| partition cells | under 30,000 (SPAN rule) | 24,855 synthesized, 29,084 placed | sign-off |
| top's own cells | planned 14,000 | 17,331 synthesized (1.1 RTL), 29,796 placed | sign-off |
| coverage of lines and branches | at least 90% | top 99.6% and 99.5%, partition 100% and 100% | sign-off, CI |
| mutants caught, all and control | 85% of 30, 70% of 20 | top 100% and 95%, partition 100% and 85%; the survivors are proved equal after reset, mutant 109 at the top's outputs | sign-off, own check |
| power, TT, sustained workload | none stated | partition 22.5 mW, block 197.1 mW (register files at 2.5 mW each) | sign-off |
| `hresetn` at any time and for any length | every pulse a whole fabric reset, no write applied twice | `test=fabric_pulse` passes on the RTL and both netlists (20 pulses of 1, 2, 3 and under 1 `hclk` cycle), with STATUS served again at most 15.1 ns after the release (`FIGURE fabric_status_ready_ns`) | bench, gatesim |

## Closed and open

Closed in release 1.1:

- The register port takes `hresetn` at any time and for any length. The
  bench's `test=fabric_pulse` fails on the 1.0 RTL and passes on the 1.1 RTL
  and netlists, and the read verdict check (`make verdict-cone`) fails on the
  1.0 netlists and passes on the 1.1 ones.
- The 1.1 top is the routed 1.0 top with a scripted functional ECO, whose
  whole sign-off run proves it equal to the resynthesized RTL and shows only
  the listed changes in its frozen check.
- `make signoff` stops before the top's sign-off when the partition's own
  report does not say PASS on the GDS that the top reads, and the hand-off
  manifest names the run that wrote the set. Each was seen failing on its bad
  input (`make check-level-pass-cases`, `make handoff-manifest-bad`).
- A status channel mutant that survived the 1.1 draw is caught by a new check
  of the status's least delay in `test=depth`.

Open:

- `fdeq_top_eco:ir` (tool): the sign-off command gives each hardened partition
  its whole power at one node at its centre, so its top-level drop,
  3.15% / 2.79% against 2.0%, is that of a point load in the M8 mesh. The own
  check `make ir-spread` spreads each partition's current over its supply
  straps as the partition's power map places it and gives 0.88% / 1.01%. It
  stands in until the command can take a block's current along its pins.
  Tried again with signoff 1.6d on the 1.0 top, the command gave the same
  figure.
- `ir_total`: the own sum of both levels takes the top's sign-off figure, so
  it fails with the item above (3.80% and 3.45%). With the stand-in's figure
  the sums are 1.53% / 1.66%.
- Design review row U1: at D = 65 the partition's buffer reads and writes one
  row of the same macro on one edge. The read data of that bank is not used,
  but the project's macro model stops the simulation. A read enable for the
  bank that holds the oldest entry would remove it, in the partition, which
  release 1.1 does not change.
- The block has 262,468 placed cells (eight partitions of 29,084 and the
  top's 29,796), against the plan's 238,000.

Known weaknesses, listed so that they are not lost:

- The sign-off DRC deck runs on a sample of windows. Two draws covered
  53 of the partition's 100 windows and 280 of the 1.0 top's 968
  (`runs/closure.rst`). Other windows have not been checked.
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
command's design, bench, coverage and mutant checks on the partition and on
the release's top (the patched RTL and bench), the partition's flow to GDS
with the floorplan and withdrawn-macro checks, the equivalence of the placed
partition with its RTL, the early constraint checks of both levels on their
placed layouts, and the bad inputs of the own checks that need no layout.
Products go to `build/`.

`make signoff` rebuilds both levels from a clean checkout to GDS through the
ECO stage, checks the 1.0 top's DEF against run 22's, makes the functional
ECO and its timing views, runs the sign-off command on the partition and then
on the ECO'd top, and then the project's own checks (`make own-checks`): scan
shift, four-state, flat timing with the port-to-port check, the added IR drop
and the spread-load IR check, the SLVT share, the withdrawn macro in netlists
and GDS, the floorplan check, the level check, the read verdict check, the
frozen table, the hand-off SDC and read-back, and the mutant proofs, each
with its bad input. It took 45 minutes in runs 26 and 27. A `build/` kept
from an earlier run is reused stage by stage when its inputs' content has not
changed.

`make handoff HANDOFF_RUN="..."` writes the hand-off set of release 1.1 into
`build/handoff/` (the ECO'd top and the 1.0 partition: GDS, LEF, Liberty and
SPEF at each corner, the final netlist, and a stand-alone SDC for each mode
and corner) with `MANIFEST.rst`, and `make handoff-check` reads the top's set
back as chip integration would. `doc/integration.rst` describes the set.

Release 1.0 stays buildable: `make final-top` and `make views-top` give its
top, `make signoff-top` signs it off with `signoff/fdeq_top.toml`, and
`make handoff HANDOFF_TOP_FINAL=build/fdeq_top/final
HANDOFF_TOP_VIEWS=build/fdeq_top/views` writes its set.

Other targets: `make counts` (both spans), `make final-part`, `make
views-part`, `make eco-part`, `make eco-top`, `make eco-src`, `make
eco-final`, `make eco-views`, `make added-cells`, `make image-top-final`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0: `part/` partition, `est/` estimator, `top/` top level, `mem/` macro wrapper, `lib/` synchronizers and clock gate |
| `eco/` | release 1.1: the RTL and bench patches, the ECO's design file and its make rules |
| `sim/` | simulation models of the register-file macro and the clock-gate cell |
| `tb/` | the self-checking top-level testbench, and the benches of the scan and four-state checks |
| `model/` | the bit-exact reference model and its tests |
| `tests/cases/` | vector files from the model and the checks' bad inputs |
| `constraints/` | SDC for both levels and both modes |
| `flow/` | kit set-up, flow settings and the floorplan, pin, grid, scan, clock-trunk, repair and ECO scripts |
| `scripts/` | the project's own checks, and the ECO patch computation |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, rebanking note |
| `runs/` | run table, run records, sign-off record and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
