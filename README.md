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

This is release 1.0, commit `17b45b6`. Its figures come from run 22, a
`make signoff` and `make handoff` from a clean checkout of that commit,
recorded in `runs/`. Run 21, the same on commit `f37076d` before the last
design review's rows, gave the same layouts and figures.

The design is **not signed off**. The partition gives `SIGNOFF PASS`. The
top gives `SIGNOFF OPEN`: every check passed but the static IR drop, which
the sign-off command measures with each partition's whole power drawn at one
node. That item stands in `signoff/pending` as a fault of the command, with
the project's own spread-load check standing in (see Open below). The
project's own checks all passed but the sum of both levels' IR drop, which
takes the command's lumped figure and is listed beside it.

## Targets and results

Figures from run 22 unless the row names another source. Figures that rest
on the register file's timing, power or drop are estimates, because its
Liberty view is typical only and its power is the specification's 2.5 mW.

| Target | Specification | Measured | Source |
|---|---|---|---|
| DSP clock setup, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | partition +30.5 ps; top +67.6 ps (worst in the estimator's smoother) | sign-off |
| hold at SS and FF, 8 ps | no violation | partition +13.0 ps; top +8.2 ps (FF, `tone_data[54]`) | sign-off |
| fabric clock | 500 MHz | met in the top's sign-off timing | sign-off |
| port budgets (fft 400, tone 550, ifft 400, edge 500, AHB 900 ps) | as stated | met at both levels | sign-off |
| AHB inputs to AHB outputs | no path | none: every response output is a register's, and flat timing finds no port-to-port path in either mode | flat timing |
| clock insertion, across all partitions | at most 595 ps | 464.0 ps at SS, 289.3 ps at FF | flat timing |
| clock skew, across all partitions | at most 100 ps | 21.4 ps at SS, 18.0 ps at FF | flat timing |
| flat timing across the hierarchy, both modes, SS and FF | no violation | setup +30.2 ps (inside the partitions), hold +12.9 ps (FF) | flat timing |
| partition utilization at start | 52% | 52.2% at the floorplan, 57.6% routed | run 2, sign-off |
| block outline | 2:1, channels at most 12 um | 439.776 x 219.78 um (96,654 um2, aspect 2.001), channels 10.43 um; partition 8,895.9 um2 | sign-off goals |
| pin sides | as specified | partition held by the floorplan check; top placed by script | own check |
| routing layers | M5 partition, M7 top, M8/M9 power | no net above M5 or M7 | sign-off |
| static IR drop, both levels added | at most 3% per rail | partition 0.65% / 0.65% (VDD / VSS); top 3.15% / 2.79% with each partition drawn at one node (sign-off, pending as a fault of the command), 0.88% / 1.01% with its current spread over its straps (own check), so 1.53% / 1.66% added | sign-off, own check |
| SLVT share | at most 28% of cells | partition 9.2%, top 12.3% of logic cells | own check |
| tone tap to taps in use | at most 14 cycles | 13 (`FIGURE tap_latency_cycles`) | bench, test=tone |
| throughput | 24 bins a cycle | 24 (`FIGURE bins_per_cycle`) | bench, test=workload |
| output latency at D = 16 and 128, every partition | D + 11 edges | checked cycle for cycle in every partition, on the RTL and both netlists | bench, test=latency |
| withdrawn 128x64 macro | in no netlist or GDS | absent from the synthesized and routed netlists and the GDS of both levels | own check, CI |
| scan shift through every chain | every chain | 19 of 19 chains at the top (flat, with all partitions), 2 of 2 in the partition | own check |
| four-state, control outputs after reset | never unknown | known from the first cycle after each release, RTL and routed netlists | own check |
| partition cells | under 30,000 (SPAN rule) | 24,855 synthesized, 29,084 placed | sign-off |
| top's own cells | planned 14,000 | 17,290 synthesized, 29,696 placed | sign-off, `runs/top_added_cells.rst` |
| coverage of lines and branches | at least 90% | top 99.6% and 99.5%, partition 100% and 100% | sign-off, CI |
| mutants caught, all and control | 85% of 30, 70% of 20 | top 100% and 100%, partition 100% and 85%; the partition's three survivors are proved equal after reset | sign-off, own check |
| power, TT, sustained workload | none stated | partition 22.5 mW, block 197.1 mW (register files at 2.5 mW each) | sign-off |

## Closed and open

Closed in this release:

- Both levels are routed to GDS, pass through the ECO stage, and have had a
  whole sign-off run in both modes at the slow, typical and fast corners.
- The register port answers from registers with one wait state on every
  transfer, so no AHB input reaches an AHB output.
- Flat timing counts port delays from the mean clock arrival, and agrees
  with sign-off on the port paths (`runs/flat_vs_signoff.rst`).
- The top's added cells were broken down by class and region, and hold and
  design repair now add cells only where a margin or limit is missed.
- Stages are keyed on the content of their inputs, so a kept `build/` is
  reused.
- The hand-off set is built by `make handoff` and read back by
  `make handoff-check`.
- The surviving mutants of run 17 are proved equal after reset
  (`runs/mutant_proofs.rst`).

Open:

- `fdeq_top:ir` (tool): the sign-off command gives each hardened partition
  its whole power at one node at its centre, so its top-level drop, 3.15% / 2.79%
  against 2.0%, is that of a point load in the M8 mesh. The own check
  `make ir-spread` spreads each partition's current over its supply straps as
  the partition's power map places it, reproduces the command's figure with
  the lumped load, and gives 0.88% / 1.01%. It stands in until the command can
  take a block's current along its pins. No change to the top's grid that is
  justified on its own brings the point load under 2.0%.
- `ir_total`: the own sum of both levels takes the top's sign-off figure, so
  it fails with the item above (3.80% and 3.44%). With the stand-in's figure the
  sums are 1.53% / 1.66%.
- The block is 262,368 placed cells (eight partitions of 29,084 and the
  top's 29,696), against the plan's 238,000. The specification's cell counts
  now give the measured sizes.

Known weaknesses, listed so that they are not lost:

- The register port needs `hresetn` to fall and rise on `hclk` and to stay
  low for at least four `hclk` cycles. A one-cycle pulse can make the DSP end
  of the write channel apply the last write twice, and no RTL guard stops it
  (the design review, row T1). A read that needs the DSP domain, with its
  address phase ending just after `rst_n` falls, can see its verdict change
  inside the register's setup window (row T2).

- The sign-off DRC deck runs on a sample of windows. Two draws covered
  53 of the partition's 100 windows and 280 of the top's 968
  (`runs/closure.rst`). Other windows have not been checked.
- The hold buffers on the FFT inputs (1,817, about three a bit) remain: the
  top's own registers, from which the port budgets count, are balanced to the
  partitions at the slow corner and arrive about 30 ps earlier at the fast
  one.
- The estimator's stage-2 and stage-7 products are close to the period, and
  their margin moves with each synthesis.
- The equivalence check runs with `polarity: either` and `control_rule: off`,
  and holds `scan_en` low (see `tools/README.rst`).
- Mutant 109 of run 17 (the change detector of the tap factors) is equal only
  at the top's outputs, because the write channel never changes a
  configuration input on two edges in a row. The proofs cover SPAN = 1 and
  resets of at least four cycles.
- The specification does not define `ifft_data` while `ifft_valid` is low, or
  `ahb_hrdata` outside a read's last data-phase cycle, so the bench does not
  check them.
- PAR_COUNT saturation at 65,535, and a clear in the same cycle as a parity
  error, are reached by no run (the top's two uncovered lines).
- The ten synchronizer flops of the top stay off the scan chains.
- The scan simulation uses a stand-in for the register file with the same
  pins, because the project's model stops on the random enables that
  shifting drives.
- The hand-off SDC is written once a corner as well as a mode, because the
  port delays' reference register differs between corners.
- `make signoff` builds the hand-off set for its read-back check with the run
  label `unrecorded`, and a later `make handoff` finds it up to date. In runs
  21 and 22 the set was removed and written again by `make handoff` with its
  label. `make handoff-check` writes the manifest's header again with the run
  label of its own call, so run 22's header reads `unrecorded` while every
  file's row names run 22.
- The top's sign-off takes a hardened partition's power from that
  partition's own run only when that run passed. In run 20 the partition's
  run had failed its record check, and the top's power and IR drop then
  counted the partitions at 0 mW without failing.

## Using it

The sign-off command `signoff` (version 1.6d) is needed, with
OpenROAD-flow-scripts and its ASAP7 platform at `$FLOW_HOME`, and the tools
listed in `tools/README.rst`, which also says which tool runs each step.

The test command is

    make ci

It runs the reference model's tests and the vector check, the sign-off
command's design, bench, coverage and mutant checks at both levels, the
partition's flow to GDS with the floorplan and withdrawn-macro checks, the
equivalence of the placed partition with its RTL, the early constraint checks
of both levels on their placed layouts, and the bad inputs of the own checks
that need no layout. Products go to `build/`.

`make signoff` rebuilds both levels from a clean checkout to GDS through the
ECO stage and their timing views, runs the sign-off command on the partition
and then on the top, and then the project's own checks (`make own-checks`):
scan shift, four-state, flat timing with the port-to-port check, the added IR
drop and the spread-load IR check, the SLVT share, the withdrawn macro in
netlists and GDS, the floorplan check, the hand-off SDC and read-back, and the
mutant proofs, each with its bad input. It took 54 minutes
in runs 21 and 22. A `build/` kept from an earlier run is reused stage by stage when
its inputs' content has not changed.

`make handoff` writes the hand-off set of both levels into `build/handoff/`
(GDS, LEF, Liberty and SPEF at each corner, the final netlist, and a
stand-alone SDC for each mode and corner) with `MANIFEST.rst`, and
`make handoff-check` reads the top's set back as chip integration would.
`doc/integration.rst` describes the set.

Other targets: `make counts` (both spans), `make final-part`, `make
final-top`, `make views-part`, `make views-top`, `make eco-part`, `make
eco-top`, `make added-cells`, `make image-top-final`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `part/` partition, `est/` estimator, `top/` top level, `mem/` macro wrapper, `lib/` synchronizers and clock gate |
| `sim/` | simulation models of the register-file macro and the clock-gate cell |
| `tb/` | the self-checking top-level testbench, and the benches of the scan and four-state checks |
| `model/` | the bit-exact reference model and its tests |
| `tests/cases/` | vector files from the model and the checks' bad inputs |
| `constraints/` | SDC for both levels and both modes |
| `flow/` | kit set-up, flow settings and the floorplan, pin, grid, scan, clock-trunk and repair scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, rebanking note |
| `runs/` | run table, run records, sign-off record and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
