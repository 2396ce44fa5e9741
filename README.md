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

![Placed top level](doc/images/tinamou_stb_placed.png)

## Status

The RTL, its testbench and the flow through placement are in place at full
size at every level. Clock tree, routing, GDS and sign-off runs are not done
yet, so **nothing is signed off**. Figures below come from commit `9d42a57`
(RTL and constraints) with the layout check fix of `b45ad7e`; the runs are
recorded in [runs/](runs/README.rst).

| target | limit | measured | state |
|---|---|---|---|
| cell-updates per cycle (workload run, across a tile boundary) | 2.0 at nine operators | 2.000 | met (RTL) |
| DERIV_OPS | 3 to 9 | 9 | met |
| DERIV_OPS 5 and 7 against the model | same results, 2N/9 | pass, 1.1115 and 1.5556 | met (RTL) |
| bench runs (sign-off bench check, Verilator) | all pass | 11 of 11 | met |
| coverage, mutants (top level) | 90%; 26 of 30 and 14 of 20 | pass; 6 survivors | met |
| equivalence, synthesized netlist against RTL | proved | all three levels | met |
| placed WNS at 709 ps, slow corner, ideal clocks | 0 ps | bank -1.7, stream +5.3, top +49.6 | open (bank) |
| bank utilization | 62% | 59.4% | met (placement) |
| stream-unit utilization | 68% | 64.8% | met (placement) |
| channels between partitions | 12 um | 12.00 um | met |
| keep-out 30 x 30 um at 0.4 W, 0.55 H | no cells, no M1-M7 | 0 cells, blockages in | met (placement) |
| SLVT share | 28% | bank 7.9%, stream 14.4%, top 6.8% | met |
| scan chains | at most 5,000 flops, 10% balance | 4,406 / 4,225 / 1,725, 0% | met |
| cells (mission) | about 290,000 placed | 421,900 placed (362,400 synthesized) | estimate corrected |
| die | 3:2 rectangle | 557.28 x 371.52 um (207,040 um2) | refitted, not frozen |
| setup and hold with extracted parasitics, IR drop, DRC, LVS | sign-off | not run | open |

## Layout

| level | size | cells placed | picture |
|---|---|---|---|
| `stb_bank` | 271.3 x 150.1 um | 89,051 | [bank](doc/images/stb_bank_placed.png) |
| `stb_stream` | 458.8 x 30.2 um | 47,798 | [stream unit](doc/images/stb_stream_placed.png) |
| `tinamou_stb` | 557.28 x 371.52 um | 17,885 of its own | above |

## Use

```
make test        # what CI runs: bench checks and mutants, synthesis, equivalence,
                 # layout through placement, early sign-off checks, layout check
make layout      # synthesis and placement of every level
make cases       # regenerate tests/cases from the reference model
make signoff     # whole sign-off of every level (outside CI)
```

Needed on the machine: the ASAP7 kit of OpenROAD-flow-scripts, OpenROAD,
ImageMagick for the pictures, Python 3 with NumPy, and the sign-off command
`signoff`. The synthesis, place-and-route, simulation and equivalence tools
and their versions are listed in [tools/](tools/README.rst).

## Documents

The specification and its notes are in [doc/](doc/index.rst): the
specification, the interface (ports, stream format, registers, resets), the
arithmetic, the plane store, the operators, the stream unit, the control
block, the floorplan, the numerics of the model and the design review.
