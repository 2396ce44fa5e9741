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

Every level has been taken through the clock tree, routing, fill,
extraction and GDS, and through one whole run of the sign-off command.
**Nothing is signed off yet**: the top's route does not close around the
hub, and the partitions miss setup by up to 39.7 ps. The RTL and the outline
are frozen: RTL at commit `9d42a57`, with one later change whose reason is
a sign-off report (`8d59b80`, simulation-only checks that wait for reset;
the synthesized netlists are byte-identical), and the die of
577.530 x 385.020 um (222,361 um2). Layout figures come from `make layout`
at commit `a5b0d14`, repeated exactly by CI from a clean clone at `377bed9`
(31 minutes for the whole `make test`); sign-off figures come from the runs
in [runs/first_signoff.rst](runs/first_signoff.rst), flat timing and the
bank budget table from [runs/flat_timing.rst](runs/flat_timing.rst). Every
run is listed in [runs/](runs/README.rst), and every open item stands in
[signoff/pending](signoff/pending).

| target | limit | measured | state |
|---|---|---|---|
| cell-updates per cycle (workload run, across a tile boundary) | 2.0 at nine operators | 2.000 | met (RTL) |
| DERIV_OPS | 3 to 9 | 9 | met |
| DERIV_OPS 5 and 7 against the model | same results, 2N/9 | pass, 1.1113 and 1.5559 | met (own runs) |
| bench runs (sign-off bench check, Verilator) | all pass, under 40 s | 11 of 11, 14.4 s | met |
| coverage, lines and branches | 90% | over 99% at every level | met |
| mutants | 26 of 30 and 14 of 20 | 29/30 at every level; 19 to 20 of 20 | met |
| equivalence, final layout netlist against RTL | proved | all three levels | met (own runs) |
| setup at 709 ps, slow corner, extracted | 0 ps | bank -39.2, stream -10.7, top -23.4 (with open shorts) | open |
| hold, fast corner, extracted | 0 ps | bank +2.7, stream -1.3, top +1.7 | open (stream) |
| flat setup / hold over the hierarchy | 0 ps | -39.2 / -5.6 | open |
| router violations | none | bank 0, stream 1, top 19,072 | open |
| bank utilization | 62% | 61.2% | met |
| stream-unit utilization | 68% | 67.3% | met |
| channels between partitions | 12 um | 12.00 um | met |
| keep-out 30 x 30 um at 0.4 W, 0.55 H | no cells, no M1-M7 | 0 cells, blockages in | met |
| SLVT share | 28% | bank 9.1%, stream 17.8% | met |
| scan chains | at most 5,000 flops, 10% balance | 4,406 / 4,225 / 1,725, 0%; every chain shifts | met |
| cells (mission) | about 290,000 placed | 433,680 placed (362,605 synthesized) | estimate corrected |
| die | 3:2 rectangle | 577.530 x 385.020 um | frozen |
| gate-level bench (sign-off gatesim, random starts) | all pass | 22 of 22 at every level | met |
| static IR drop | 2% in a partition | bank 0.95%, stream 0.57% | met |
| DRC (kit deck) | none beyond a stock block's | bank 316 M4 markers at SRAM pins, stream 0 | open (bank) |
| whole sign-off at every level | SIGNOFF PASS | FAIL at every level, see runs/first_signoff.rst | open |

## Layout

| level | size | cells (without taps) | placed | routed |
|---|---|---|---|---|
| `stb_bank` | 281.664 x 146.340 um | 90,660 | [placed](doc/images/stb_bank_placed.png) | [routed](doc/images/stb_bank_routed.png) |
| `stb_stream` | 373.680 x 39.960 um | 58,057 | [placed](doc/images/stb_stream_placed.png) | [routed](doc/images/stb_stream_routed.png) |
| `tinamou_stb` | 577.530 x 385.020 um | 12,983 of its own | [placed](doc/images/tinamou_stb_placed.png) | above |

## Known weaknesses

- The top's route does not close around the hub and the mouth of the east
  gap (runs/first_routed_pass.rst); the sign-off checks that read the top's
  wires are not meaningful until it does.
- The bank's M4 wires at the SRAM pins break two rules of the kit's deck
  that the router's checker does not see (316 markers).
- Mutant survivors that no short run reaches: a plane counter bit that
  needs 513 planes, a `clk_ctl` phase of the soft-reset acknowledge that
  the simulator cannot tell apart, the tap FIFO count's reset value, an
  assembly valid hidden by the tile test, and an SRAM read that acts only
  with `test_mode` high.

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
                 # whole sign-off of every level (outside CI)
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
