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

**Release 1.1** is commit `ae388c8` (doc/release.rst). Its release run,
`make signoff` from a clean clone with an empty build folder, signed off
every level (runs/release.rst, 2026-12-26, 99 minutes), and rebuilt the
layouts of build P11 (flow of commit `0e5150a`) exactly. The figures below
are from that run and from build P11 in the working copy, whose layouts are
the same.

| level | sign-off verdict | open |
|---|---|---|
| `stb_bank` | **SIGNOFF PASS** (26 passed in the release run; 27 with `lock` in the working copy) | none |
| `stb_stream` | **SIGNOFF PASS** (25 passed in the release run; 26 with `lock` in the working copy) | own check: utilization 69.5% against 68% |
| `tinamou_stb` | **SIGNOFF PASS** (28 passed in the release run; 29 with `lock` in the working copy at `ae388c8`) | none |

What is open stands in [signoff/pending](signoff/pending) with its figure,
cause and attempts: the stream unit's utilization, 69.5% against 68%. A
refit of the unit's area (round Q, runs/closure.rst) brought it to 67.4%,
but cost the unit's own `m_axis_tready` path and the top's route, and was
not taken. The die of 577.530 x 385.020
um is frozen; the RTL changed only at the stream unit's boundary (round N).

| target | limit | measured (release 1.1 run and build P11) | state |
|---|---|---|---|
| cell-updates per cycle (workload run, across a tile boundary) | 2.0 at nine operators | 2.000 | met |
| DERIV_OPS 5 and 7 against the model | 2N/9 | 1.1113 and 1.5559 (own runs, earlier rounds) | met |
| bench runs (12 a level, both simulators) and directed runs (6) | all pass | all pass (`make bench`, `make directed`) | met |
| mutants | every mutant killed or listed | stream 30 of 30, top 29 of 30, bank 29 of 30; the survivors listed with reasons (runs/mutants.rst) | met |
| setup and hold at 709 ps, sign-off extraction | 0 ps | bank +14.3 / +7.0; stream +10.6 / +3.7; top +20.7 / +9.7 | met |
| flat setup / hold over the hierarchy, func and shift (`make check-flat`) | 0 ps | func slow +5.9 / +19.4, func fast +131.9 / +3.3, shift slow +75.5 / +19.4, shift fast +342.5 / +3.3 | met |
| flat slack on the AXI4-Stream ports | 10 ps aimed for | setup +5.9 (`m_axis_tready`, func slow), hold +22.3 | setup under the aim |
| router violations | none | bank 0, stream 0, top 0 (the count moves with small changes, runs/closure.rst) | met |
| bank utilization | 62% | 61.5% | met |
| stream-unit utilization | 68% | 69.5% | open |
| channels between partitions | 12 um | 12.00 um | met |
| keep-out 30 x 30 um | no cells, no M1-M7 | 0 cells, 0 wires, blockages in | met |
| slew at the top | 320 ps | 304.7 ps worst (`u_bank1/cw_data[12]`, SS) | met |
| port buffers at every top port | sign-off electrical | 2,054 AXI4-Stream port buffers in the rows under the stream unit | met |
| port skew at the top | 35.45 ps | 26.0 ps (SS) | met |
| DRC (kit deck) | none beyond a stock block's | bank, stream and top pass, the SRAMs as black boxes | met |
| static IR drop | 2% in a partition, 1% at the top | bank 1.16% on VSS; stream 0.43% on VSS; top 0.88% on VSS | met |
| whole sign-off at every level | SIGNOFF PASS | bank, stream unit and top PASS (release 1.1 run) | met |

## Layout

Pictures of build P11 (commit `0e5150a`).

| level | size | cells after placement | placed | routed |
|---|---|---|---|---|
| `stb_bank` | 281.664 x 146.340 um | 90,127 | [placed](doc/images/stb_bank_placed.png) | [routed](doc/images/stb_bank_routed.png) |
| `stb_stream` | 373.680 x 39.960 um | 52,319 | [placed](doc/images/stb_stream_placed.png) | [routed](doc/images/stb_stream_routed.png) |
| `tinamou_stb` | 577.530 x 385.020 um | 14,634 of its own | [placed](doc/images/tinamou_stb_placed.png) | above |

## Known weaknesses

- The top's route and timing are chaotic in their inputs: a change of one
  partition moves the top's route, its sign-off slack by up to 45 ps and
  the slew at the partition pins (builds P1 to P10b, runs/closure.rst).
  The layout itself is deterministic.
- The global route's clock estimate at the top puts the top's mean
  arrival 49 ps (build P11) to 82 ps (trial Q1) later than extraction
  does, and the hold repair there acts on it (round Q, runs/closure.rst).
- Sign-off reads the top's paths up to 19 ps worse than the flow's
  extraction does; the top's ECO repairs setup to 30 ps for it.
- The stream unit stands over its utilization limit (69.5% against 68%):
  the hold cells of its AXI4-Stream inputs' -40 ps budget, a hold
  multiplexer on each of its 576 output data flops, and the BUFx12f port
  buffers of its 616 crossing cell words.
- The stream unit's clock pin is one clock buffer late at the top (useful
  skew for its inputs); without it the inputs keep 0.3 ps of flat setup
  (build O2).
- The flat setup slack on `m_axis_tready` is 5.9 ps, under the 10 ps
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
