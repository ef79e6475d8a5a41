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

![Placed top level, eight partitions west to east](runs/fdeq_top_placed.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed on the designed floorplan. Clock trees, routing, GDS and a whole
sign-off run have not been done yet. The figures below come from commit
`4a32e23` and the runs named in the table, recorded in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| DSP clock setup, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | partition +41.9 ps, top +31.2 ps worst slack after placement (ideal clock, estimate) | runs 6, 7 |
| hold at SS and FF, 8 ps | no violation | not run | |
| fabric clock | 500 MHz | included in the top's placed timing | run 7 |
| port budgets (fft 400, tone 550, ifft 400, edge 500, AHB 900 ps) | as stated | constrained; early sign-off checks pass at both levels | CI |
| clock insertion / skew | at most 595 ps / 100 ps | not run (no clock tree) | |
| partition utilization at start | 52% | 52.2% at the floorplan | run 2 |
| block outline | 2:1, channels at most 12 um | 439.8 x 219.8 um, channels 10.1 to 10.5 um | run 7 |
| pin sides | as specified | partition held by the floorplan check; top placed by script | CI |
| routing layers | M5 partition, M7 top, M8/M9 power | set in the flow; the partition held by the floorplan check | CI |
| static IR drop | at most 3% per rail | not run | |
| SLVT share | at most 28% of cells | partition 10.2%, top 8.9% after placement | run 7 |
| tone tap to taps in use | at most 14 cycles | 13 (`FIGURE tap_latency_cycles`) | bench, test=tone |
| throughput | 24 bins a cycle | 24 (`FIGURE bins_per_cycle`) | bench, test=workload |
| output latency at D = 16 and 128, every partition | D + 11 edges | checked cycle for cycle | bench, test=latency |
| withdrawn 128x64 macro | in no netlist or GDS | absent from both synthesized netlists and the placed partition | CI |
| partition cells | under 30,000 (SPAN rule) | 24,859 at SPAN = 1 (47,770 at SPAN = 2) | run 1 |
| top's own cells | planned 28,000 at most | 17,198 | run 1 |
| coverage of lines and branches | at least 90% | top 99.6% and 99.5%, partition 100% and 100% | CI |
| mutants caught, all and control | 85% of 30, 70% of 20 | top 30 and 19, partition 30 and 17 | CI |

Figures that rest on the register file's timing are estimates, because its
Liberty view is typical only.

## Open

- Clock trees, routing, GDS and the hand-off views in the project's flow.
  A trial of the partition through the flow's stock stages reached GDS and a
  whole sign-off run (run 8, `runs/partition_trial_signoff.rst`), which failed
  setup at the ports, the unread `test_mode` input, and the partition's own
  coverage and mutant scores.
- A whole `signoff run` at both levels in the project's flow;
  `signoff/pending` is not written yet.
- The scan shift simulation, the flat timing across the hierarchy, the clock
  insertion and skew script, the added IR drop of both levels, and the
  four-state check after reset.
- RTL freeze with the outline.

Known weaknesses, listed so that they are not lost:

- The register port answers a refused write in the same cycle, so
  `ahb_hwdata` reaches `ahb_hresp` and `ahb_hreadyout` through logic. The
  path had 54 ps after placement, which routing may use up.
- The estimator's stage-7 products are close to the period, and synthesis
  sizes them to its own estimate, so their margin moves between netlists.
- The equivalence check runs with `polarity: either` and `control_rule: off`,
  and holds `scan_en` low (see `tools/README.rst`).
- Three mutants in the tap factors' refresh condition survive. They only keep
  the factor registers' clock gate open longer, which loads the same values on
  the same edges, so no port shows them.
- The specification does not define `ifft_data` while `ifft_valid` is low, or
  `ahb_hrdata` outside a read data phase, so the bench does not check them.
- PAR_COUNT saturation at 65,535, and a clear in the same cycle as a parity
  error, are reached by no run (the top's two uncovered lines).
- The ten synchronizer flops of the top stay off the scan chains.

## Using it

The sign-off command `signoff` (version 1.6d) is needed, with
OpenROAD-flow-scripts and its ASAP7 platform at `$FLOW_HOME`, and the tools
listed in `tools/README.rst`, which also says which tool runs each step.

The test command is

    make ci

It runs the reference model's tests and the vector check, the sign-off
command's design, bench, coverage and mutant checks at both levels, the
partition's flow through
placement with the floorplan and withdrawn-macro checks, the equivalence of
the placed partition with its RTL, and the early constraint checks of both
levels on their placed layouts. Products go to `build/`.

Other targets: `make counts` (both spans), `make place-part`, `make
place-top`, `make image-part`, `make image-top`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `part/` partition, `est/` estimator, `top/` top level, `mem/` macro wrapper, `lib/` synchronizers and clock gate |
| `sim/` | simulation models of the register-file macro and the clock-gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its tests |
| `tests/cases/` | vector files from the model and the checks' bad inputs |
| `constraints/` | SDC for both levels and both modes |
| `flow/` | kit set-up, flow settings and the floorplan, pin, grid and scan scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, review table, integration notes, rebanking note |
| `runs/` | run table, run records and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
