# Tillite-MVR

Tillite-MVR is the motion-vector refinement block of a 720p 120 Hz frame-rate
converter. For every 8x8 block it takes the motion estimator's block vector and its four
neighbours' vectors, tries them on the previous and next frames at the quadrant, 2x2 and
pixel levels, and sends one vector and one pass flag per pixel to the interpolator. It is
one flat block, `tillite_mvr`, in IHP SG13G2 at 117.5 MHz, with eight two-port window
SRAMs, two single-port vector SRAMs and about 55,000 standard cells after synthesis.

![Placed design, run P2](runs/p2-placement.png)

*Run P2: the placed and repaired database of commit bcee2c6. Previous-frame window SRAMs along the north
edge, next-frame ones along the south edge, the third pair at the east edge and the two
vector SRAMs at the west edge.*

## Status

The design is **not signed off**. The specification, reference model, RTL, testbench,
constraints and the flow through placement are done, and CI runs them. Scripts for the
clock tree, routing, fill and GDS exist, but no routed database has gone through a whole
sign-off run yet. Figures below come from the runs in [runs/runs.rst](runs/runs.rst);
P4 is the CI run of commit b522bf7, and B2 its bench and mutant checks.

| target | specification | measured | run |
|---|---|---|---|
| core clock setup, slow corner, 5% OCV | 8.51 ns, 250 ps uncertainty, slack >= 0 | WNS -0.016 ns, TNS -0.030 ns at placement | P4 |
| control clock setup | 17.02 ns, 500 ps uncertainty | WNS +6.195 ns at placement | P4 |
| hold at slow and fast corners | 50 ps uncertainty | not run to sign-off | |
| cycles per block | at most 128 (103 planned) | 110 (103 missed, see below) | B2 |
| latency, last west beat to first east beat | at most 150 cycles | 68 | B2 |
| lanes | 16 to 24 | 16 | S1 |
| size | about 32,000 cells (estimate) | 41,309 logic cells at S1, plan corrected | S1 |
| utilisation, 2:1 outline | 52% | 51.98%, core 2501.76 x 1251.18 um | P4 |
| scan | full scan, 8 chains | 8 chains, 6,934 flops, floorplan check | P4 |
| one-cycle path slack after routing | at least 1.5 ns | +2.206 ns at placement, not yet routed | P4 |
| static IR drop | at most 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |
| RTL coverage | 90% of lines and branches | 100% lines, 99.8% branches | C1 |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | B2 |

Closed: specification, interface, review table, reference model, full RTL, testbench
with eleven runs, coverage and mutants, constraints for `func` and `shift`, floorplan,
power grid, scan stitching, placement and CI.

Open: the last 16 ps at placement, a routed database with timing at both corners, GDS,
a whole sign-off run with its pending list, and the later tie-break revision. The
held-read alignment that the plan counted on for 103 cycles per block was not built, so
the block takes 110 cycles, within the limit of 128.

## Using it

Tools: the installed `signoff` command is the project's sign-off and is required, with
OpenROAD, Yosys, OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator and the IHP SG13G2 kit
(`$PDK_ROOT`).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make final` | the flow on to clock trees, routing, fill, the final database and GDS |
| `make signoff` | `make final`, the whole sign-off run, and the project's own checks: scan shift through every chain, four-state simulation, clock insertion and skew, floorplan |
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
