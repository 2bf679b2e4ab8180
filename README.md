# Tillite-MVR

Tillite-MVR is the motion-vector refinement block of a 720p 120 Hz frame-rate
converter. For every 8x8 block it takes the motion estimator's block vector and its four
neighbours' vectors, tries them on the previous and next frames at the quadrant, 2x2 and
pixel levels, and sends one vector and one pass flag per pixel to the interpolator. It is
one flat block, `tillite_mvr`, in IHP SG13G2 at 117.5 MHz, with eight two-port window
SRAMs, two single-port vector SRAMs and about 55,000 standard cells after synthesis.

![Routed layout, run R2](runs/r2-routed.png)

*Run R2: the routed and filled layout of the frozen RTL. Previous-frame window SRAMs
along the north edge, next-frame ones along the south edge, bank 3 of both frames at the
east edge and the two vector SRAMs at the west edge.*

## Status

The design is **not signed off**. The RTL is frozen at commit 6dccf8f. R2, its routed
database under the flow of commit dc37a4a, went through one whole sign-off run, which
ended `SIGNOFF OPEN` (27 checks passed, `slack` and `electrical` open); the misses stand
in `signoff/pending`. Figures come from the runs in [runs/runs.rst](runs/runs.rst): R2
is that database and run, B2 the bench and mutant checks of commit b522bf7, C1 its
coverage.

| target | specification | measured | run |
|---|---|---|---|
| core clock setup, 5% OCV, extracted | 8.51 ns, 250 ps uncertainty, slack >= 0 | slow -0.079 ns (1 endpoint, TNS -0.079 ns), typical +2.133, fast +3.136 ns: **miss** | R2 |
| hold, 50 ps uncertainty | slack >= 0 at every corner | slow +0.184, typical +0.064, fast +0.0007 ns | R2 |
| scan shift at 25 MHz | slack >= 0 | setup +4.439 ns at slow; hold +0.0008 ns at fast | R2 |
| control clock | 17.02 ns, 500 ps uncertainty | met at every corner | R2 |
| port budgets, crossings, exceptions | west 3.8, east 3.4, AXI4-Lite 8.5 ns; 8.5 ns bound | `sdc`, `constrained`, `exceptions`, `crossings` pass | R2 |
| cycles per block | at most 128 (103 planned) | 110 (103 missed, see below) | R2 |
| latency, last west beat to first east beat | at most 150 cycles | 68 | R2 |
| lanes | 16 to 24 | 16 | S1 |
| size | about 32,000 cells (estimate) | 41,309 logic cells at S1, plan corrected | S1 |
| utilisation, 2:1 outline | 52% after global placement of the frozen RTL | 51.98%; core 2501.76 x 1251.18 um, die 2523.84 x 1273.86 um (3.215 mm2, now the area goal) | R2 |
| one-cycle path slack after routing | at least 1.5 ns | +2.367 ns at slow (flow report) | R2 |
| clock skew and insertion, `clk` | | skew 0.355 ns at slow, 0.190 ns at fast; insertion 1.966 to 2.321 ns at slow | R2 |
| static IR drop | at most 3% per rail | VDD 0.110%, VSS 0.112% | R2 |
| power on the workload | | 103.4 mW (typical corner, activity from the bench) | R2 |
| routing, antennas | clean | 0 router violations, global route 0 overflow; `antenna` passes | R2 |
| slew, capacitance, fanout | Liberty limits | 3 slew, 7 capacitance, 1 fanout pin over at slow: **miss** | R2 |
| gate-level bench, equivalence, RTL match | pass | `gatesim`, `equiv` and `rtl` pass | R2 |
| LVS | clean | `lvs` passes, 11 of 11 items (SRAMs as black boxes) | R2 |
| DRC | clean, no waiver | `drc` passes, main and extra rules; density was not checked | R2 |
| RTL coverage | 90% of lines and branches | 100% lines, 99.8% branches | C1 |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | B2 |

Closed: specification, interface, review table, reference model, full RTL (frozen),
testbench with eleven runs, coverage and mutants, constraints for `func` and `shift`,
floorplan, power grid, scan (eight chains, flushed by the project's own simulation),
placement, clock trees (but for the `aclk` root's fanout), routing to GDS, repair of the
routed database on its extraction, the project's own checks (floorplan and scan targets,
scan shift, four-state simulation, clock insertion and skew), a whole sign-off run with
`--record`, and CI. For R2 the parts of `make signoff` ran one by one: `make final`, the
sign-off run and the project's checks.

Open: one setup endpoint at the slow corner (-0.079 ns), the electrical misses (slew at
three SRAM write-address pins, capacitance on repair buffers and one SRAM read-data pin,
the `aclk` tree root's fanout of 16), and the tie-break revision. The held-read
alignment that the plan counted on for 103 cycles per block was not built, so the block
takes 110 cycles, within the limit of 128.

## Using it

Tools: the installed `signoff` command is the project's sign-off and is required, with
OpenROAD, Yosys, OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator and the IHP SG13G2 kit
(`$PDK_ROOT`).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make final` | the flow on to clock trees, routing, fill, two rounds of repair on the routed database's extraction (`ECO_ROUNDS`), the final database and GDS |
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
