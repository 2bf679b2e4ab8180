# Tillite-MVR

Tillite-MVR is the motion-vector refinement block of a 720p 120 Hz frame-rate
converter. For every 8x8 block it takes the motion estimator's block vector and its four
neighbours' vectors, tries them on the previous and next frames at the quadrant, 2x2 and
pixel levels, and sends one vector and one pass flag per pixel to the interpolator. It is
one flat block, `tillite_mvr`, in IHP SG13G2 at 117.5 MHz, with eight two-port window
SRAMs, two single-port vector SRAMs and about 55,000 standard cells after synthesis.

![Placed design, run P2](runs/p2-placement.png)

*Run P2: the placed and repaired database. Previous-frame window SRAMs along the north
edge, next-frame ones along the south edge, the third pair at the east edge and the two
vector SRAMs at the west edge.*

## Status

The design is **not signed off**. The specification, reference model, RTL, testbench,
constraints and the flow through placement are in place; the clock tree, routing, GDS
and a whole sign-off run have not been done yet. Figures below come from the commits
named in [runs/runs.rst](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock setup, slow corner, 5% OCV | 8.51 ns, 250 ps uncertainty, slack >= 0 | WNS -0.823 ns at placement (miss) | P2 |
| control clock setup | 17.02 ns, 500 ps uncertainty | WNS +5.739 ns at placement | P2 |
| hold at slow and fast corners | 50 ps uncertainty | not run | |
| cycles per block | at most 128 (103 planned) | 110 | B1 |
| latency, last west beat to first east beat | at most 150 cycles | 67 | B1 |
| lanes | 16 to 24 | 16 | S1 |
| size | about 32,000 cells (estimate) | 41,309 logic cells, plan corrected | S1 |
| utilisation, 2:1 outline | 52% | 52.02%, core 2481.12 x 1239.84 um | P1 |
| scan | full scan, 8 chains | 8 chains, 6,706 flops, placement check | P1 |
| one-cycle path slack after routing | at least 1.5 ns | +2.604 ns at placement | P2 |
| static IR drop | at most 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | B1 |

Closed: specification, interface, review table, reference model, full RTL, testbench
with eleven runs, mutants, constraints for `func` and `shift`, floorplan, power grid,
scan stitching and placement, and CI.

Open: placed timing (the worst paths start at the west input ports and are being moved
behind input registers), clock trees, routing, GDS, a whole sign-off run with its
pending list, coverage, the project's scan shift and four-state simulations, and the
later tie-break revision. The held-read alignment that the plan counted on for 103
cycles per block was not built, so the block takes 110 cycles, within the limit of 128.

## Using it

Tools: the installed `signoff` command is the project's sign-off and is required, with
OpenROAD, Yosys, OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator and the IHP SG13G2 kit
(`$PDK_ROOT`).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages, each saving a database under `build/tillite_mvr` |
| `python3 model/gen_cases.py` | regenerates the bench's cases under `tests/cases` from the reference model |

`THREADS` sets the thread count of every stage (8 by default).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | top-level testbench and its generated cases |
| `model/` | reference model and case generator |
| `flow/` | ORFS synthesis settings, SDC per mode, the Tcl stages and checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and pictures |
