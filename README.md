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

**Release 1.3** is commit `bd8ec59` (doc/release.rst). It mends the bank's
position counters, which let a run that followed a completed run with
fewer tiles compute wrong results (runs/first_slot.rst), and the
documents of the ports around resets and requests. The bank was laid out
again from synthesis and the top over its new views (build S1); the
stream unit's layout is release 1.2's. The release run, `make signoff`
from a clean clone beside the locked limits with an empty build folder,
signed off every level (runs/release.rst, 2026-12-27, 115 minutes) and
rebuilt the working copy's layouts exactly. The figures below are from that
run and from build S1 in the working copy.

| level | sign-off verdict | open |
|---|---|---|
| `stb_bank` | **SIGNOFF PASS** (27 passed) | none |
| `stb_stream` | **SIGNOFF PASS** (26 passed) | none |
| `tinamou_stb` | **SIGNOFF PASS** (29 passed) | none |

Every target of the specification is met, and signoff/pending is empty.
The die of 577.530 x 385.020 um is frozen. Setup, hold and flat-timing
figures are estimates: they rest on the kit's typical-only SRAM timing
views, whose cells the constraints derate by 10% early and late.

| target | limit | measured (release 1.3 run and build S1) | state |
|---|---|---|---|
| cell-updates per cycle (workload run, across a tile boundary) | 2.0 at nine operators | 2.000 | met |
| DERIV_OPS 5 and 7 against the model | 2N/9 | 1.1113 and 1.5559 (own runs of the release run) | met |
| bench runs (12 a level, both simulators) and directed runs (7) | all pass | all pass (`make bench`, `make directed`) | met |
| runs after a run with fewer tiles, no reset between | every beat as the model | pass at nine operators (`+test=more_tiles`, both simulators) and at three (`make own`) | met |
| mutants | every mutant killed or listed | bank 30 of 30, stream 30 of 30, top 29 of 30; the survivors listed with reasons (runs/mutants.rst) | met |
| setup and hold at 709 ps, sign-off extraction (estimates) | 0 ps | bank +20.6 / +5.2; stream +14.8 / +1.0; top +11.2 / +6.7 | met |
| flat setup / hold over the hierarchy, func and shift (`make check-flat`, estimates) | 0 ps | func slow +12.4 / +17.4, func fast +139.0 / +3.1, shift slow +59.5 / +17.4, shift fast +356.0 / +1.3 | met |
| flat slack on the AXI4-Stream ports (`make flat`, estimates) | 10 ps aimed for | setup +18.0 (`m_axis_tready`, func slow), hold +11.4 (`m_axis_tready`, func fast) | met |
| router violations | none | bank 0, stream 0, top 0 (the count moves with small changes, runs/closure.rst) | met |
| bank utilization | 62% | 61.8% | met |
| stream-unit utilization | 68% | 67.7% | met |
| channels between partitions | 12 um | 12.00 um | met |
| keep-out 30 x 30 um | no cells, no M1-M7 | 0 cells, 0 wires, blockages in | met |
| slew at the top | 320 ps | 309.3 ps worst (`u_stream/res0_data[34]`, SS) | met |
| port buffers at every top port | sign-off electrical | 2,054 AXI4-Stream port buffers in the rows under the stream unit | met |
| port skew at the top | 35.45 ps | 9.9 ps on `clk`, 22.1 ps on `clk_ctl` against 70.9 ps (SS) | met |
| DRC (kit deck) | none beyond a stock block's | bank, stream and top pass, the SRAMs as black boxes | met |
| static IR drop | 2% in a partition, 1% at the top | bank 1.00% on VDD; stream 0.42% on VSS; top 0.88% on VSS | met |
| whole sign-off at every level | SIGNOFF PASS | bank, stream unit and top PASS (release 1.3 run) | met |

## Layout

Pictures of build S1 (RTL of commit `74efa1c`, flow of release 1.2).

| level | size | cells after placement | placed | routed |
|---|---|---|---|---|
| `stb_bank` | 281.664 x 146.340 um | 90,113 | [placed](doc/images/stb_bank_placed.png) | [routed](doc/images/stb_bank_routed.png) |
| `stb_stream` | 373.680 x 39.960 um | 52,308 | [placed](doc/images/stb_stream_placed.png) | [routed](doc/images/stb_stream_routed.png) |
| `tinamou_stb` | 577.530 x 385.020 um | 14,598 of its own | [placed](doc/images/tinamou_stb_placed.png) | above |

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
  before the top's mean (a BUFx6f gave 11 ps before it in build S1).
- The worst slew at the top is 309.3 ps against 320 ps, on the stream
  unit's `res0_data[34]` (build R1: 293.0 ps on a bank input); the top's
  route moved with the new bank views.
- Flat hold in the shift mode at FF is +1.3 ps, on the AXI4-Lite read
  address register `u_ctrl.read_address[5]` (build S1; 3.1 ps in build
  R1), the thinnest hold margin over the hierarchy.
- The saturation run takes 371,504 cycles with the runs of 31 tiles and
  513 planes, against the testbench's watchdog of 400,000; a build with
  fewer than eight operators would need a longer watchdog for it.
- CI took 37.5 minutes on a clean clone of release 1.3 and 42 minutes on
  one of commit `5301bc6` (aim 30), most of it in the function sign-off,
  synthesis and layout.
- Three mutant survivors of the bank and the top stand with their reasons (runs/mutants.rst).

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
