# Tillite-MVR

Tillite-MVR is the motion-vector refinement block of a 720p 120 Hz frame-rate
converter. For every 8x8 block it takes the motion estimator's block vector and its four
neighbours' vectors, tries them on the previous and next frames at the quadrant, 2x2 and
pixel levels, and sends one vector and one pass flag per pixel to the interpolator. It is
one flat block, `tillite_mvr`, in IHP SG13G2 at 117.5 MHz, with eight two-port window
SRAMs, two single-port vector SRAMs and about 55,000 standard cells after synthesis.

![Routed layout, run R4](runs/r4-routed.png)

*Run R4: the routed and filled layout of the base. Previous-frame window SRAMs along the north
edge, next-frame ones along the south edge, bank 3 of both frames at the east edge and
the two vector SRAMs at the west edge.*

## Status

The base revision is **signed off**: the whole sign-off run on R3c's database ended
`SIGNOFF PASS tillite_mvr: 29 passed`, and the project's own checks passed on it. The
tie-break revision is not built yet.

The RTL is frozen at commit 6dccf8f, with one change since, named in the specification
(the output buffer's one-hot read select, commit 721d7ab). Figures come from the runs
in [runs/runs.rst](runs/runs.rst): R3c is the routed database of commit 9a5ef01 and its
whole sign-off run, R3 the same RTL built from an empty folder by `make signoff` with
the repair stage before it.

| target | specification | measured | run |
|---|---|---|---|
| core clock setup, 5% OCV, extracted | 8.51 ns, 250 ps uncertainty, slack >= 0 | slow +0.275 ns, typical +2.090, fast +3.087 | R3c |
| hold, 50 ps uncertainty | slack >= 0 at every corner | slow +0.294, typical +0.116, fast +0.019 ns | R3c |
| scan shift at 25 MHz | slack >= 0 | setup +2.257 ns at slow; hold +0.019 ns at fast | R3c |
| control clock | 17.02 ns, 500 ps uncertainty | met at every corner | R3c |
| port budgets, crossings, exceptions | west 3.8, east 3.4, AXI4-Lite 8.5 ns; 8.5 ns bound | `sdc`, `constrained`, `exceptions`, `crossings` pass | R3c |
| cycles per block | at most 128 (103 planned) | 110 (103 missed, see below) | R3c |
| latency, last west beat to first east beat | at most 150 cycles | 68 | R3c |
| lanes | 16 to 24 | 16 | S1 |
| size | about 32,000 cells (estimate) | 41,309 logic cells at S1, plan corrected; 56,816 cells after synthesis at R3c | S1, R3c |
| utilisation, 2:1 outline | 52% after global placement of the frozen RTL | 51.98% at the freeze (R2), 51.82% for commit 721d7ab in the same core; core 2501.76 x 1251.18 um, die 2523.84 x 1273.86 um (3.215 mm2, the area goal) | R2, R3 |
| one-cycle path slack after routing | at least 1.5 ns | +1.709 ns at slow (flow report) | R3c |
| clock skew and insertion, `clk` | | skew 0.269 ns at slow, 0.129 ns at fast; insertion 2.225 to 2.494 ns at slow | R3c |
| clock tree fanout | at most 8 | met; the `aclk` root drives two buffers | R3c |
| static IR drop | at most 3% per rail | VDD 0.11% (1.31 mV), VSS 0.12% (1.50 mV) | R3c |
| power on the workload | | 103.2 mW (typical corner, activity from the bench) | R3c |
| routing, antennas | clean | 0 router violations, global route 0 overflow; `antenna` passes | R3c |
| slew, capacitance, fanout | Liberty limits | met | R3c |
| gate-level bench, equivalence, RTL match | pass | `gatesim`, `equiv` and `rtl` pass | R3c |
| LVS | clean | `lvs` passes, 11 of 11 items (SRAMs as black boxes) | R3c |
| DRC | clean, no waiver | `drc` passes, main and extra rules; density was not checked | R3c |
| RTL coverage | 90% of lines and branches | 100% lines, 99.8% branches | R3c |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | R3c |

Closed: specification, interface, review table, reference model, full RTL (frozen),
testbench with eleven runs, coverage and mutants, constraints for `func` and `shift`,
floorplan, power grid, scan (eight chains, flushed by the project's own simulation),
placement, clock trees, routing to GDS, repair of the routed database on its
extraction, the project's own checks (floorplan and scan targets, scan shift,
four-state simulation, clock insertion and skew), whole sign-off runs with `--record`,
and CI. R3 ran `make signoff` as one command from an empty build folder. R3c took R3's
routed database, which the later commits leave unchanged, through the changed repair
stage with `make final`, and `make signoff` then ran the sign-off and the checks on it.

Open: the tie-break revision. The held-read alignment that the plan counted on for 103
cycles per block was not built, so the block takes 110 cycles, within the limit of 128.
The kit's antenna deck, made stricter so that a diode counts only where a gate has its
own, found nothing on R3c's GDS; that deck is not part of sign-off.

## Using it

Tools: the installed `signoff` command is the project's sign-off and is required, with
OpenROAD, Yosys, OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator and the IHP SG13G2 kit
(`$PDK_ROOT`).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make final` | the flow on to clock trees, routing, fill, one round of repair on the routed database's extraction (`REPAIR_ROUNDS`), the final database and GDS |
| `make signoff` | `make final`, the whole sign-off run, and the project's own checks: scan shift through every chain, four-state simulation, clock insertion and skew, floorplan; `SIGNOFF_FLAGS=--record` records the run's figures in `runs/signoff.csv` |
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
