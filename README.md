# Tillite-MVR

Tillite-MVR is the motion-vector refinement block of a 720p 120 Hz frame-rate
converter. For every 8x8 block it takes the motion estimator's block vector and its four
neighbours' vectors, tries them on the previous and next frames at the quadrant, 2x2 and
pixel levels, and sends one vector and one pass flag per pixel to the interpolator. It is
one flat block, `tillite_mvr`, in IHP SG13G2 at 117.5 MHz, with eight two-port window
SRAMs, two single-port vector SRAMs and about 55,000 standard cells after synthesis.

![Routed layout, run R1](runs/r1-routed.png)

*Run R1: the routed and filled layout. Previous-frame window SRAMs along the north edge,
next-frame ones along the south edge, the third pair at the east edge and the two vector
SRAMs at the west edge.*

## Status

The design is **not signed off**. It has been routed once (R1) and run through the
sign-off command group by group; what failed stands in `signoff/pending`. Figures come
from the runs in [runs/runs.rst](runs/runs.rst): R1 is the routed database of commit
ae57d81, P4 the CI run of commit b522bf7 and B2 its bench and mutant checks.

| target | specification | measured | run |
|---|---|---|---|
| core clock setup, 5% OCV, extracted | 8.51 ns, 250 ps uncertainty, slack >= 0 | slow -1.679 ns (162 endpoints), typical +1.544, fast +2.837 ns: **miss** | R1 |
| hold, 50 ps uncertainty | slack >= 0 at every corner | slow +0.048, typical -0.012, fast -0.046 ns (3 endpoints): **miss** | R1 |
| scan shift at 25 MHz | slack >= 0 | setup +2.677 ns, hold as above | R1 |
| control clock | 17.02 ns, 500 ps uncertainty | met at every corner | R1 |
| port budgets, crossings, exceptions | west 3.8, east 3.4, AXI4-Lite 8.5 ns; 8.5 ns bound | `sdc`, `constrained`, `exceptions`, `crossings` pass | R1 |
| cycles per block | at most 128 (103 planned) | 110 (103 missed, see below) | B2 |
| latency, last west beat to first east beat | at most 150 cycles | 68 | B2 |
| lanes | 16 to 24 | 16 | S1 |
| size | about 32,000 cells (estimate) | 41,309 logic cells at S1, plan corrected | S1 |
| utilisation, 2:1 outline | 52% after global placement | 51.98%, core 2501.76 x 1251.18 um | P4 |
| one-cycle path slack after routing | at least 1.5 ns | +2.466 ns (flow report) | R1 |
| static IR drop | at most 3% per rail | 0.12% | R1 |
| routing, antennas | clean | 0 router violations; 1 antenna net: **miss** | R1 |
| slew and capacitance | Liberty limits | 109 slew, 82 capacitance pins over: **miss** | R1 |
| gate-level bench, equivalence | pass | `gatesim` and `equiv` pass; `rtl` 49 registers differ: **miss** | R1 |
| LVS | clean | `lvs` passes, 11 of 11 items | R1 |
| DRC | clean, no waiver | `drc` passes, main and extra rules | R1 |
| RTL coverage | 90% of lines and branches | 100% lines, 99.8% branches | C1 |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | B2 |

Closed: specification, interface, review table, reference model, full RTL, testbench
with eleven runs, coverage and mutants, constraints for `func` and `shift`, floorplan,
power grid, scan, placement, clock trees, routing to GDS, and CI.

Open: setup at the slow corner after routing, three hold endpoints, slew and
capacitance, one antenna, the `rtl` register mismatch, the structure listings, a
whole sign-off run with `--record`, RTL freeze, and the later tie-break revision.
The held-read alignment that the plan counted on for 103 cycles per block was not built,
so the block takes 110 cycles, within the limit of 128.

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
