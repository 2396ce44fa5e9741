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

**Round M** (runs/closure.rst): the top's supply grid was reworked (V6
arrays of 21 cuts onto the banks' supply pins, an M6 pair across the
stream unit where analysis draws its current) and the top's layout rebuilt
(flow of commit `0ff8280`; the partitions' layouts are the release run's,
unchanged). Latest whole sign-off run of each level:

| level | sign-off verdict | open |
|---|---|---|
| `stb_stream` | **SIGNOFF PASS** (26 passed, round L) | none |
| `stb_bank` | SIGNOFF OPEN (25 passed, release run); its DRC item run again in rounds L and M with the same result | drc: the kit's SRAM abstracts' own M4 classes (a `tool:` row) |
| `tinamou_stb` | SIGNOFF OPEN (25 passed), at commit `ec726a8` (the same DEF and GDS as the build of `0ff8280`) | routing, drc, electrical, levels |

A clean rerun of `make signoff` from a fresh clone of commit `a581b65`
(empty build folder, 93 minutes) gave the same three verdicts and figures
(runs/closure.rst).

The top's setup, hold (both modes), clocks, port skew and static IR pass;
every item that still fails stands in [signoff/pending](signoff/pending)
with its figure, cause and attempts. **Only the stream unit is signed
off.** The RTL and the die of 577.530 x 385.020 um are frozen.

| target | limit | measured (latest whole runs unless said) | state |
|---|---|---|---|
| cell-updates per cycle (workload run, across a tile boundary) | 2.0 at nine operators | 2.000 | met |
| DERIV_OPS 5 and 7 against the model | 2N/9 | 1.1113 and 1.5559 (own runs) | met |
| bench runs (sign-off bench, Verilator) | all pass | 15 of 15 at every level | met |
| directed runs of the review findings and reset crossings | all pass | 6 of 6 in both simulators (`make directed`, earlier session) | met |
| setup at 709 ps, slow corner, sign-off extraction | 0 ps | bank +4.2 (release), stream +3.3 (round L), top +18.7 (round M) | met |
| hold, both modes and corners, sign-off extraction | 0 ps | bank +7.6 (release), stream +4.5 (round L), top +9.8 (round M) | met |
| port skew at the top | 35.45 ps | 30.2 ps (divider register against the clk mean) | met |
| flat setup / hold over the hierarchy, func and shift (`make check-flat`, round M build) | 0 ps | func slow +0.9 / +21.3, func fast +152.2 / +5.2, shift slow +104.2 / +21.3, shift fast +375.4 / +5.2 | met (thin: +0.9 ps at the stream unit's input clock gate) |
| router violations | none | bank 0, stream 0, top 4 M5 shorts | open (top) |
| bank utilization | 62% | 61.6% | met |
| stream-unit utilization | 68% | 67.6% | met |
| channels between partitions | 12 um | 12.00 um | met |
| keep-out 30 x 30 um | no cells, no M1-M7 | 0 cells, 0 wires, blockages in | met |
| SLVT share | at most 28% | bank 15.2%, stream 10.7%, top 5.9% (round M) | met |
| scan chains | at most 5,000 flops, 10% balance | 4,412 / 4,225 / 1,764, 0%; every chain shifts (own run) | met |
| equivalence, final layout netlists against RTL | proved | all three levels (own runs and sign-off's equiv) | met |
| static IR drop | 2% in a partition, 1% at the top | bank 1.03% (release), stream 0.58% (round L); top 0.85% on VSS, 5.94 mV at the stream unit's node (round M) | met |
| slew at the top | 320 ps | 346 ps at 9 partition pins (SS only, round M) | open (top) |
| DRC (kit deck) | none beyond a stock block's | stream 0; bank and top only the SRAM abstracts' M4 classes | open (`tool:`) |
| port buffers at every top port | sign-off electrical | 2,054 stream ports wired straight to the unit | open (top) |
| whole sign-off at every level | SIGNOFF PASS | stream PASS, bank OPEN, top OPEN | open |

## Layout

Pictures of the partitions from the release run's layout (commit `ab1ca36`, unchanged since), of the top from commit `0ff8280` (round M).

| level | size | cells after placement (release run) | placed | routed |
|---|---|---|---|---|
| `stb_bank` | 281.664 x 146.340 um | 90,067 | [placed](doc/images/stb_bank_placed.png) | [routed](doc/images/stb_bank_routed.png) |
| `stb_stream` | 373.680 x 39.960 um | 51,019 | [placed](doc/images/stb_stream_placed.png) | [routed](doc/images/stb_stream_routed.png) |
| `tinamou_stb` | 577.530 x 385.020 um | 12,574 of its own | [placed](doc/images/tinamou_stb_placed.png) | above |

## Known weaknesses

- The top's interface to the stream unit is the narrowest part of the
  design: in the round M build its AXI4-Stream inputs reached clock-gate
  enables inside the unit with about 41 ps of logic left, and the top's
  slack there moves by 15 ps and more with small layout changes
  (runs/closure.rst). The RTL now registers the unit's stream boundary
  (stream unit note, stream boundary), and the layouts have not been built
  again since, so the figures of this README are still those of round M.
- The M7 shorts over the lower banks come and go with small changes; the
  ECO stage's routes removed them where it had changes to make.
- The flow reads the top's stream ports on the partitions' views 20 to
  55 ps worse than sign-off (round M: `s_axis_tready` at -15.4 ps in the
  flow, +2.9 ps in flat timing, +37.7 ps in sign-off): sign-off's
  extraction gives the top's clock tree more delay, and flat timing's port
  reference counts the partitions' flops. The route check therefore judges
  a negative figure of the top by flat timing. The ECO stage still judges
  on a two-corner session and rejected repairs on that account.
- The stream unit's clock pin is one clock buffer late at the top (useful
  skew for its inputs); its inputs' hold and its handshake outputs pay for
  it. Flat timing passes by 0.9 ps (the unit's input clock gate's enable),
  and the flow's reading of those ports moved by 25 ps between two runs
  that differed only in the top's supply shapes (round M: M2c and M2e).
- The top's route depends on small changes of its floorplan's supply
  shapes: runs that differed only there left 4, 8, 166 and 191 router
  violations (round M). The layout itself is deterministic.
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
