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

**Round N** (runs/closure.rst): the SRAMs are streamed into the GDS as
empty cells, which sign-off takes as black boxes, so the bank's and the
top's DRC items pass; the stream unit's AXI4-Stream boundary is registered
and every AXI4-Stream port of the top has its buffer again; the stream
unit's north control pins are long enough for the top's vias. The layouts
of this README are those built from commit `6553dc8` (build N11; later
commits change records, checks and the bench only, and the bank's layout is unchanged
since the release run of commit `ab1ca36`).

| level | sign-off verdict | open |
|---|---|---|
| `stb_stream` | SIGNOFF OPEN (25 passed, build N11) | slack: -0.3 ps of hold at the fast corner on `res0_data[0]` (2 endpoints) |
| `stb_bank` | **SIGNOFF PASS** (27 passed, on the release run's layout with the new GDS) | none |
| `tinamou_stb` | SIGNOFF OPEN (26 passed, build N11): routing, DRC, LVS, IR, clocks, port buffers pass | slack (output setup -11.7 ps on `m_axis_tvalid`, hold -7.1 ps at the stream unit's input pins), electrical (slew 376.5 ps at 10 pins), levels |

**Only the bank is signed off, and release 1.1 was not made**: the
top misses setup in flat timing and in sign-off on the stream unit's
AXI4-Stream outputs, and its router count does not hold under small
changes, so the clean `make signoff` run that would name the release was
not started. What fails
stands in [signoff/pending](signoff/pending) with its figure, cause and
attempts. The die of 577.530 x 385.020 um is frozen; the RTL changed only
at the stream unit's boundary.

| target | limit | measured (build N11 unless said) | state |
|---|---|---|---|
| cell-updates per cycle (workload run, across a tile boundary) | 2.0 at nine operators | 2.000 | met |
| DERIV_OPS 5 and 7 against the model | 2N/9 | 1.1113 and 1.5559 (own runs, earlier rounds) | met |
| bench runs (12 a level, both simulators) and directed runs (6) | all pass | all pass (`make bench`, `make directed`) | met |
| mutants | every mutant killed or listed | stream 30 of 30 (with the new soft-reset test), top 29 of 30, bank 29 of 30; the survivors listed with reasons (runs/mutants.rst) | met |
| setup and hold at 709 ps, sign-off extraction | 0 ps | stream +16.6 / -0.3 (build N11); bank +4.2 / +7.6 (release run); top -11.7 / -7.1 (build N11) | open |
| flat setup / hold over the hierarchy, func and shift (`make check-flat`) | 0 ps | func slow -47.2 / +13.8, func fast +94.1 / +5.6, shift slow +58.5 / +13.3, shift fast +362.5 / +5.6 | open (stream unit's AXI4-Stream outputs) |
| router violations | none | bank 0, stream 0, top 0 (the count moves with small changes, runs/closure.rst) | met |
| bank utilization | 62% | 61.6% | met |
| stream-unit utilization | 68% | 69.0% | open |
| channels between partitions | 12 um | 12.00 um | met |
| keep-out 30 x 30 um | no cells, no M1-M7 | 0 cells, 0 wires, blockages in | met |
| slew at the top | 320 ps | 376.5 ps at 10 partition pins at SS, 332.5 ps at 2 at TT (S1 to S3 not taken) | open (top) |
| port buffers at every top port | sign-off electrical | 2,054 AXI4-Stream port buffers in the rows under the stream unit | met |
| DRC (kit deck) | none beyond a stock block's | bank, stream and top pass, the SRAMs as black boxes | met |
| static IR drop | 2% in a partition, 1% at the top | stream 0.60% on VDD; top 0.87% on VSS, 6.12 mV at the stream unit's node | met |
| port skew at the top | 35.45 ps | 29.9 ps (SS) | met |
| whole sign-off at every level | SIGNOFF PASS | bank PASS; stream and top OPEN (table above) | open |

## Layout

Pictures of the bank from the release run's layout (commit `ab1ca36`, unchanged since), of the stream unit and the top from build N11 (round N).

| level | size | cells after placement | placed | routed |
|---|---|---|---|---|
| `stb_bank` | 281.664 x 146.340 um | 90,067 (release run) | [placed](doc/images/stb_bank_placed.png) | [routed](doc/images/stb_bank_routed.png) |
| `stb_stream` | 373.680 x 39.960 um | 52,931 (build N11) | [placed](doc/images/stb_stream_placed.png) | [routed](doc/images/stb_stream_routed.png) |
| `tinamou_stb` | 577.530 x 385.020 um | 14,504 of its own (build N11) | [placed](doc/images/tinamou_stb_placed.png) | above |

## Known weaknesses

- The top's route is chaotic in its inputs: top layouts that differed only
  in the stream unit's netlist left 0 to 141 router violations, and moving
  one M6 strap pair by one track took 118 to 45 (round N). The violations
  are two nets on one M7 track over a lower bank, where the nets between
  the stream unit and the banks climb to M7 in the gap above the unit. The
  layout itself is deterministic.
- The top reads the stream unit's AXI4-Stream outputs on the partitions'
  views 20 to 55 ps worse than flat timing and sign-off, and where it reads
  them short its repair crowds the gap and the band. Flat timing is the
  judge of the top's figures (the route check uses it).
- The stream unit sits at its utilization limit: the registered boundary,
  a hold multiplexer on each of its 576 output data flops and the hold
  cells of its AXI4-Stream inputs' -40 ps budget take it to about 68%.
- The stream unit's clock pin is one clock buffer late at the top (useful
  skew for its inputs); its outputs pay for it, and their 395 ps budget is
  set by hand.
- Nets between partitions that cross a bank keep up to 346 ps of slew at
  SS (round M; the spaced and widened M7 trials did not route or did not
  help, runs/slew.rst).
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
