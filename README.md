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

The design is **not signed off**. Both levels are routed to GDS and have had
a whole sign-off run in both modes and at the slow, typical and fast
corners, made by `make signoff` from a clean checkout (run 17). The partition
gives `SIGNOFF PASS`. The top fails one check, the static IR drop, which the
sign-off command measures with each partition drawn at one node; it stands
in `signoff/pending` with its figures and the own check that stands in (see
Open below). Every other check of the top passed, DRC and LVS among them.
The RTL and the outline are frozen (the specification, section RTL freeze).
The figures below come from commit `a6e81d5` and the runs named in the
table, recorded in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| DSP clock setup, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | partition +30.5 ps; top +36.9 ps (worst `ahb_hwdata` to `ahb_hresp`) | 17 |
| hold at SS and FF, 8 ps | no violation | partition +13.0 ps (FF); top +12.5 ps (FF) | 17 |
| fabric clock | 500 MHz | met in the top's sign-off timing | 17 |
| port budgets (fft 400, tone 550, ifft 400, edge 500, AHB 900 ps) | as stated | met at both levels in the sign-off runs | 17 |
| clock insertion, across all partitions | at most 595 ps | 454.1 ps at SS, 282.5 ps at FF (flat timing, all eight partitions) | own check, 17 |
| clock skew, across all partitions | at most 100 ps | 19.6 ps at SS, 16.8 ps at FF | own check, 17 |
| flat timing across the hierarchy, both modes, SS and FF | no violation | met: setup +4.6 ps and hold +28.0 ps at SS, +73.3 and +12.4 ps at FF (func); shift met | own check, 17 |
| partition utilization at start | 52% | 52.2% at the floorplan (57.6% routed) | 2, 17 |
| block outline | 2:1, channels at most 12 um | 439.776 x 219.78 um (0.0967 mm2), channels 10.43 um | 17 |
| pin sides | as specified | partition held by the floorplan check; top placed by script | CI |
| routing layers | M5 partition, M7 top, M8/M9 power | sign-off routing check: no net above M5 or M7 | 17 |
| static IR drop, both levels added | at most 3% per rail | partition 0.65% / 0.65% (VDD / VSS, sign-off); top 0.81% / 1.06% with the partitions' current spread over their straps (own check), so 1.46% / 1.71% added; sign-off's own top figure, 3.17% / 2.81%, draws each partition at one node and stands in `signoff/pending` | 17 |
| SLVT share | at most 28% of cells | partition 9.2%, top 7.2% of logic cells | own check, 17 |
| tone tap to taps in use | at most 14 cycles | 13 (`FIGURE tap_latency_cycles`) | bench, test=tone |
| throughput | 24 bins a cycle | 24 (`FIGURE bins_per_cycle`) | bench, test=workload |
| output latency at D = 16 and 128, every partition | D + 11 edges | checked cycle for cycle | bench, test=latency |
| withdrawn 128x64 macro | in no netlist or GDS | absent from the synthesized and routed netlists and the GDS of both levels | own check, 17, CI |
| scan shift through every chain | every chain | 19 of 19 chains at the top (flat, with all partitions), 2 of 2 in the partition | own check, 17 |
| four-state, control outputs after reset | never unknown | known from the first cycle after each release, RTL and routed netlists | own check, 17 |
| partition cells | under 30,000 (SPAN rule) | 24,855 synthesized at SPAN = 1 (47,770 at SPAN = 2), 29,084 placed | 1, 17 |
| top's own cells | planned 28,000 at most | 17,480 synthesized, 32,591 placed with repair, hold and port buffers | 17 |
| coverage of lines and branches | at least 90% | top 99.6% and 99.5%, partition 100% and 100% | 17, CI |
| mutants caught, all and control | 85% of 30, 70% of 20 | top 100% and 95%, partition 100% and 85% | 17, CI |
| power, TT, sustained workload | none stated | partition 22.6 mW, block 197.9 mW (register files at 2.5 mW each) | 17 |

Figures that rest on the register file's timing, power or drop are
estimates, because its Liberty view is typical only and its power is the
specification's 2.5 mW.

## Open

- `fdeq_top:ir` (tool): the sign-off command gives each hardened partition
  its whole power at one node at its centre, so its top-level drop, 3.17% on
  VDD and 2.81% on VSS against 2.0%, is that of a point load in the M8 mesh.
  The own check `make ir-spread` spreads each partition's current over its
  supply straps as the partition's power map places it, reproduces the
  command's figure with the lumped load, and gives 0.81% and 1.06%. It stands
  in until the command can take a block's current along its pins.
- `ir_total`: the own sum of both levels takes the top's sign-off figure, so
  it fails with the item above (3.82% and 3.46%). With the stand-in's figure
  the sums are 1.46% and 1.71%.
- The clock trunk runs on M6 and M7, not M7 alone, because M7 runs north to
  south in this kit and the trunk's runs along the strip need a horizontal
  layer.
- The block is 265,000 placed cells (eight partitions of 29,084 and the top's
  32,591), against the plan's 238,000.

Known weaknesses, listed so that they are not lost:

- The register port answers a refused write in the same cycle, so
  `ahb_hwdata` reaches `ahb_hresp` and `ahb_hreadyout` through logic. It is
  the top's worst setup path, with 36.9 ps in sign-off and 4.6 ps in flat
  timing (run 17), and the cause of the difference was not traced.
- The estimator's stage-2 and stage-7 products are close to the period, and
  their margin moves with each synthesis.
- The equivalence check runs with `polarity: either` and `control_rule: off`,
  and holds `scan_en` low (see `tools/README.rst`).
- Three mutants in the tap factors' refresh condition survive the
  partition's run, and one more (the change detector of `u_part4` inverted)
  the top's. They only keep the factor registers' clock gate open longer,
  which loads the same values on the same edges, so no port shows them. A
  bench check on the gate's enable would see them, but the bench also runs
  on the netlists, where that signal has no name.
- The specification does not define `ifft_data` while `ifft_valid` is low, or
  `ahb_hrdata` outside a read data phase, so the bench does not check them.
- PAR_COUNT saturation at 65,535, and a clear in the same cycle as a parity
  error, are reached by no run (the top's two uncovered lines).
- The ten synchronizer flops of the top stay off the scan chains.
- The scan simulation uses a stand-in for the register file with the same
  pins, because the project's model stops on the random enables that
  shifting drives.
- The sign-off DRC deck runs on a sample of windows (36 of 100 in the
  partition, 194 of 968 at the top). Other windows have not been checked.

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

`make signoff` rebuilds both levels from a clean checkout to GDS and their
hand-off views, runs the sign-off command on the partition and then on the
top, and then the project's own checks (`make own-checks`): scan shift,
four-state, flat timing, the added IR drop, the SLVT share, the withdrawn
macro in netlists and GDS, and the floorplan check, each with its bad input.
It takes about an hour. Hand-off views are in `build/fdeq_part/final`,
`build/fdeq_part/views`, `build/fdeq_top/final` and `build/fdeq_top/views`.

Other targets: `make counts` (both spans), `make final-part`, `make
final-top`, `make views-part`, `make views-top`, `make image-top-final`.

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
