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

**Release 1.0 run** (runs/release.rst): `make signoff` once, start to
finish, from a clean clone of commit `ab1ca36` with an empty build folder
(01:23 to 03:13 UTC on 2026-12-25). Its verdicts:

| level | sign-off verdict | open or failed |
|---|---|---|
| `stb_stream` | **SIGNOFF PASS** (25 passed) | none |
| `stb_bank` | SIGNOFF OPEN (25 passed) | drc: the kit's SRAM abstracts' own M4 classes (a `tool:` row) |
| `tinamou_stb` | SIGNOFF FAIL (18 passed) | structure, equiv, rtl, electrical, slack, clocks, ir, drc failed; routing and levels open |

Two of the top's causes were fixed after the run (`9505ee7`: a net that
kept a port's name, and the lockup-latch exception missing from the
partitions' views); the top's whole run at that commit gives SIGNOFF FAIL with 22 passed (structure, equivalence, RTL and lock now pass; ir,
drc, slack, clocks and electrical fail, routing and levels open).
**Only the stream unit is signed off.** Everything that stays open is in
[signoff/pending](signoff/pending) with its figure and cause, and the
closure work with every trial is in [runs/closure.rst](runs/closure.rst).
The RTL and the die of 577.530 x 385.020 um are frozen.

| target | limit | measured (release run unless said) | state |
|---|---|---|---|
| cell-updates per cycle (workload run, across a tile boundary) | 2.0 at nine operators | 2.000 | met |
| DERIV_OPS 5 and 7 against the model | 2N/9 | 1.1113 and 1.5559 (own runs) | met |
| bench runs (sign-off bench, Verilator) | all pass | 15 of 15 at every level | met |
| directed runs of the review findings and reset crossings | all pass | 6 of 6 in both simulators (`make directed`, this session) | met |
| setup at 709 ps, slow corner, sign-off extraction | 0 ps | bank +4.2, stream +3.3, top -18.3 | open (top) |
| hold, both modes and corners, sign-off extraction | 0 ps | bank +7.6, stream +4.5, top -57.6 (shift mode) | open (top) |
| flat setup / hold over the hierarchy, func and shift | 0 ps | func -62.6 / +5.2, shift +99.7 / -57.9; after `9505ee7` func -5.0 | open |
| router violations | none | bank 0, stream 0, top 4 | open (top) |
| bank utilization | 62% | 61.6% | met |
| stream-unit utilization | 68% | 67.6% | met |
| channels between partitions | 12 um | 12.00 um | met |
| keep-out 30 x 30 um | no cells, no M1-M7 | 0 cells, 0 wires, blockages in | met |
| SLVT share | at most 28% | bank 15.2%, stream 10.7%, top 10.0% | met |
| scan chains | at most 5,000 flops, 10% balance | 4,412 / 4,225 / 1,764, 0%; every chain shifts (own run) | met |
| equivalence, final layout netlists against RTL | proved | all three levels (own runs and sign-off's equiv at bank and stream) | met |
| static IR drop | 2% in a partition, 1% at the top | bank and stream pass; top 1.84% VDD, 2.13% VSS | open (top) |
| DRC (kit deck) | none beyond a stock block's | stream 0; bank and top only the SRAM abstracts' M4 classes | open (`tool:`) |
| port buffers at every top port | sign-off electrical | 2,054 stream ports wired straight to the unit | open (top) |
| whole sign-off at every level | SIGNOFF PASS | stream PASS, bank OPEN, top FAIL | open |

## Layout

Pictures from the release run's layout (commit `ab1ca36`).

| level | size | cells after placement (release run) | placed | routed |
|---|---|---|---|---|
| `stb_bank` | 281.664 x 146.340 um | 90,067 | [placed](doc/images/stb_bank_placed.png) | [routed](doc/images/stb_bank_routed.png) |
| `stb_stream` | 373.680 x 39.960 um | 51,019 | [placed](doc/images/stb_stream_placed.png) | [routed](doc/images/stb_stream_routed.png) |
| `tinamou_stb` | 577.530 x 385.020 um | 12,574 of its own | [placed](doc/images/tinamou_stb_placed.png) | above |

## Known weaknesses

- The top's interface to the stream unit is the narrowest part of the
  design: its AXI4-Stream inputs reach clock-gate enables inside the unit
  with about 41 ps of logic left, and the top's slack there moves by
  15 ps and more with small layout changes (runs/closure.rst).
- The M7 shorts over the lower banks come and go with small changes; the
  ECO stage's routes removed them where it had changes to make.
- Shift mode: the `clk_ctl` registers get their test-mode clock 100 ps
  before the `clk` registers, and the flow times the functional mode only.
- The kit's SRAM abstracts break two M4 rules of its own deck (bank and top).
- Mutant survivors that no short run reaches are listed by the sign-off
  runs' mutants notes (for example a sweep counter's bit 9 in the stream
  unit).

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
