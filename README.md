# tinamou-stb

tinamou-stb is the staggered-grid elastic stencil engine of a 3D seismic
modeling accelerator, in ASAP7 at 1.41 GHz (709 ps). It advances a
32 x 32-column tile of the elastic wavefield (three velocity and six stress
components, fourth-order differences) by one time step while it streams
through depth, at two cell-updates per cycle. The top level `tinamou_stb`
holds four copies of the hardened bank `stb_bank` (13 SRAMs each) and the
hardened stream unit `stb_stream`, which converts the FP32 streams of its
1024-bit AXI4-Stream ports. Control is an AXI4-Lite slave at half the core
clock.

![Routed top level](doc/images/tinamou_stb_routed.png)

## Status

**Release 1.2** is commit `2959ddb` (doc/release.rst). Its release run,
`make signoff` from a clean clone beside the locked limits with an empty
build folder, signed off every level (runs/release.rst, 2026-12-26,
103 minutes), and rebuilt the layouts of build R1 (flow of commit
`6a11e02`) exactly. The figures below are from that run and from build R1
in the working copy, whose layouts are the same.

| level | sign-off verdict | open |
|---|---|---|
| `stb_bank` | **SIGNOFF PASS** (27 passed) | none |
| `stb_stream` | **SIGNOFF PASS** (26 passed) | none |
| `tinamou_stb` | **SIGNOFF PASS** (29 passed) | none |

Every target of the specification is met, and signoff/pending is empty.
Release 1.2 brings the stream unit from 69.5% to 67.7% utilization at the
causes of its hold cells (runs/hold_sources.rst, runs/closure.rst round
R), and the top's global route reads its clock within 11 ps of sign-off's
extraction (runs/clock_estimate.rst). The die of 577.530 x 385.020 um is
frozen; the RTL has not changed since round N.

| target | limit | measured (release 1.2 run and build R1) | state |
|---|---|---|---|
| cell-updates per cycle (workload run, across a tile boundary) | 2.0 at nine operators | 2.000 | met |
| DERIV_OPS 5 and 7 against the model | 2N/9 | 1.1113 and 1.5559 (own runs, earlier rounds) | met |
| bench runs (12 a level, both simulators) and directed runs (6) | all pass | all pass (`make bench`, `make directed`) | met |
| mutants | every mutant killed or listed | stream 30 of 30, top 29 of 30, bank 29 of 30; the survivors listed with reasons (runs/mutants.rst) | met |
| setup and hold at 709 ps, sign-off extraction | 0 ps | bank +14.3 / +7.0; stream +14.8 / +1.0; top +12.8 / +9.9 | met |
| flat setup / hold over the hierarchy, func and shift (`make check-flat`) | 0 ps | func slow +8.9 / +17.4, func fast +134.7 / +3.1, shift slow +103.9 / +17.4, shift fast +365.6 / +3.1 | met |
| flat slack on the AXI4-Stream ports | 10 ps aimed for | setup +8.9 (`m_axis_tready`, func slow), hold +17.7 | setup under the aim |
| router violations | none | bank 0, stream 0, top 0 (the count moves with small changes, runs/closure.rst) | met |
| bank utilization | 62% | 61.5% | met |
| stream-unit utilization | 68% | 67.7% | met |
| channels between partitions | 12 um | 12.00 um | met |
| keep-out 30 x 30 um | no cells, no M1-M7 | 0 cells, 0 wires, blockages in | met |
| slew at the top | 320 ps | 293.0 ps worst (`u_bank2/cw_data[221]`, SS) | met |
| port buffers at every top port | sign-off electrical | 2,054 AXI4-Stream port buffers in the rows under the stream unit | met |
| port skew at the top | 35.45 ps | 17.1 ps (SS) | met |
| DRC (kit deck) | none beyond a stock block's | bank, stream and top pass, the SRAMs as black boxes | met |
| static IR drop | 2% in a partition, 1% at the top | bank 1.16% on VSS; stream 0.42% on VSS; top 0.88% on VSS | met |
| whole sign-off at every level | SIGNOFF PASS | bank, stream unit and top PASS (release 1.2 run) | met |

## Layout

Pictures of build R1 (commit `6a11e02`).

| level | size | cells after placement | placed | routed |
|---|---|---|---|---|
| `stb_bank` | 281.664 x 146.340 um | 90,127 | [placed](doc/images/stb_bank_placed.png) | [routed](doc/images/stb_bank_routed.png) |
| `stb_stream` | 373.680 x 39.960 um | 52,308 | [placed](doc/images/stb_stream_placed.png) | [routed](doc/images/stb_stream_routed.png) |
| `tinamou_stb` | 577.530 x 385.020 um | 14,671 of its own | [placed](doc/images/tinamou_stb_placed.png) | above |

## Known weaknesses

- The top's route and timing are chaotic in their inputs: a change of one
  partition moves the top's route, its sign-off slack by up to 45 ps and
  the slew at the partition pins (builds P1 to P10b and round R,
  runs/closure.rst). The layout itself is deterministic.
- The top's global route reads the clock on layer values fitted to
  sign-off's extraction of build P11, with a 7% lower capacitance for the
  pin access that the estimate counts (runs/clock_estimate.rst). It held
  within 11 ps on build R1; a new floor plan or tree needs a new fit. The
  flow's own extraction, which the ECO uses, read the top's mean clock
  31.5 ps before sign-off's in build P11 (not investigated).
- Sign-off reads the top's paths up to 19 ps worse than the flow's
  extraction does; the top's ECO repairs setup to 30 ps for it.
- The stream unit's hold margin at sign-off is 1.0 ps (release 1.1:
  3.7 ps), on a register-to-register path between two clock-gate
  branches that sign-off reads 2 ps worse than the flow. Its hold repair
  now pads only the ends that miss the margin.
- Register-to-register hold cells in the stream unit still pay for the
  derates on the clock paths that two gated branches do not share (126 um2
  in build R1). Copies of the clock gates per region, which would share
  more of the path, were not tried.
- The stream unit's AXI4-Stream input paths keep 34 ps of mean hold slack
  at FF behind their delay cells (runs/hold_sources.rst); the cause was
  not found.
- The stream unit's clock pin is one clock buffer late at the top (useful
  skew for its inputs), sized at global route to bring its flops 15 ps
  before the top's mean (a BUFx4 gave 19 ps before it in build R1).
- The flat setup slack on `m_axis_tready` is 8.9 ps, under the 10 ps
  aimed for on the AXI4-Stream paths.
- Four mutant survivors of the bank and the top stand with their reasons (runs/mutants.rst).

## Use

```
make test        # what CI runs: model runs, bench checks and mutants, synthesis,
                 # equivalence, layout through GDS, early sign-off checks, layout
                 # and route checks, own runs (operator counts, four-state reset,
                 # scan shift, layout equivalence)
make layout      # synthesis, placement, clock tree, routing and GDS of every level
make flat        # flat timing over the hierarchy and the bank budget table
make model       # model self-checks, issue rate for 3 to 9 operators, rerun of tests/cases
make cases       # regenerate tests/cases from the reference model
make signoff     # layout and route checks, own runs, flat timing check, then the
                 # whole sign-off of every level on SIGNOFF_CORES cores, which
                 # records its figures in runs/signoff.csv (outside CI)
```

Needed on the machine: the ASAP7 kit of OpenROAD-flow-scripts, OpenROAD,
ImageMagick for the pictures, Python 3 with NumPy and KLayout's Python
module (`.ci/run` installs a missing one with pip), and the sign-off command
`signoff`. The synthesis, place-and-route, simulation and equivalence tools
and their versions are listed in [tools/](tools/README.rst).

## Documents

The specification and its notes are in [doc/](doc/index.rst): the
specification, the interface (ports, stream format, registers, resets), the
arithmetic, the plane store, the operators, the stream unit, the control
block, the floorplan, the numerics of the model and the design review.
