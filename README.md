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

The base revision is **signed off from an empty build folder**, twice: run R4,
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` at commit 23d62d0, and run R5, the same
command at commit c9d5c75. Both ended `SIGNOFF PASS tillite_mvr: 29 passed` on the base,
and every project check passed on both (floorplan and scan targets, scan shift through
eight chains, four-state simulation of the RTL, the netlist and the layout, clock
insertion and skew, and the margins left for the tie-break revision). R5's routed and
final databases have R4's checksums, and R4's routed database and layout picture
equal those of R3c, the earlier run that assembled the base from two builds, so the
base has been routed three times to the same database.

The tie-break revision is **not signed off**, and release 1.0 has not been made. Its
ECO now routes every net (V7 on, against 10,756 unrouted nets in V6), and its mend step
left 0 router violations and 0 antenna nets in V10, but V10's final extraction misses
setup by 1.678 ns at the slow corner, through a chain of 17 rebuffer cells that the
setup repair strung between two gates 8 um apart, and hold by 0.040 ns at one window
SRAM write address. V10's sign-off run failed only `slack` (and `record`, which has
no revision row until a run passes): routing, LVS, DRC, antennas, electrical rules,
the frozen ports, pins and clock tree, equivalence with the patched RTL and the goals
(12,743 cells added, at most 24,047; 18 moved, at most 150) all passed. Commit a772f6d
takes the chains out and mends hold below 0.1 ns,
but its run V11 then missed setup by 1.222 ns on the estimates, before routing. A probe
showed why: the setup repair's buffers land where the new logic already fills the rows,
and legalising them (moves up to 128 um) takes the estimate from +0.001 to -1.302 ns.
Padding the new cells made it worse. The rule's logic (11,146 cells, where the
statement of work estimated about 80 gates) crowds the rows beside the level select;
a smaller implementation of the rule in the patch, or a placement of the new cells
over a wider area, is the next step. See
[runs/tie-break-eco.rst](runs/tie-break-eco.rst). V10's three slack misses and the
revision's missing row in `runs/signoff.csv` stand in `signoff/pending` with their
figures, so that sign-off reads them as open (a re-run of `slack` and `record` on V10's
database with those rows gave `OPEN`); no limit is changed, and the rows go once a run
of the revision passes. The revision's bench, coverage and
mutant checks on the patched RTL pass (sign-off runs of the revision's configuration
with `--only`, and the sign-off runs of V6 and V10).

The RTL is frozen at commit 6dccf8f, with one change since, named in the specification
(the output buffer's one-hot read select, commit 721d7ab). Figures come from the runs
in [runs/runs.rst](runs/runs.rst).

| target | specification | base, R4 (commit 23d62d0); R5 (commit c9d5c75) gave the same figures |
|---|---|---|
| core clock setup, 5% OCV, extracted | 8.51 ns, 250 ps uncertainty, slack >= 0 | slow +0.275 ns, typical +2.090, fast +3.087; TNS 0 |
| hold, 50 ps uncertainty | slack >= 0 at every corner | slow +0.294, typical +0.116, fast +0.019 ns; TNS 0 |
| scan shift at 25 MHz | slack >= 0 | setup +2.257 ns at slow; hold +0.019 ns at fast |
| control clock | 17.02 ns, 500 ps uncertainty | met at every corner |
| port budgets, crossings, exceptions | west 3.8, east 3.4, AXI4-Lite 8.5 ns; 8.5 ns bound | `sdc`, `constrained`, `exceptions`, `crossings` pass |
| cycles per block | at most 128 (103 planned) | 110 (103 missed, see below) |
| latency, last west beat to first east beat | at most 150 cycles | 68 |
| lanes | 16 to 24 | 16 (run S1) |
| size | about 32,000 cells (estimate) | 43,058 logic cells and 56,816 cells after synthesis; 41,309 logic cells at S1, plan corrected |
| die area | 3,214,900 to 3,215,100 um2 | 2523.84 x 1273.86 um, 3,215,019 um2 |
| utilisation, 2:1 outline | 52% after global placement of the frozen RTL | 51.98% at the freeze (R2), 51.82% for commit 721d7ab (R3); 56.98% after routing, with the macros |
| one-cycle path slack after routing | at least 1.5 ns | slow +1.709, typical +4.411, fast +5.827 ns |
| hold at the window SRAMs' address | slack >= 0 | fast +0.019 ns |
| clock skew and insertion, `clk` | | skew 0.269 ns at slow, 0.129 ns at fast; insertion 2.225 to 2.494 ns at slow, 1.012 to 1.141 ns at fast |
| clock skew and insertion, `aclk` | | insertion 0.420 to 0.438 ns at slow, 0.176 to 0.194 ns at fast |
| clock tree fanout | at most 8 | met |
| static IR drop, chip feed points | at most 3% per rail | VDD 0.111% (1.33 mV), VSS 0.126% (1.52 mV); fed along whole pins (R3c, same layout) 1.31 and 1.50 mV |
| power on the workload | | 103.2 mW (typical corner, activity from the bench) |
| routing, antennas | clean | 0 router violations, global route 0 overflow; `antenna` passes |
| slew, capacitance, fanout | Liberty limits | met |
| gate-level bench, equivalence, RTL match | pass | `gatesim`, `equiv` and `rtl` pass |
| LVS | clean | `lvs` passes, 11 of 11 items (SRAMs as black boxes) |
| DRC | clean, no waiver | `drc` passes, main and extra rules; density not checked (no fill in the block) |
| RTL coverage | 90% of lines and branches | 100% lines, 99.8% branches |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 |

The tie-break revision's figures so far, from run V10 (commits c9d5c75 and ab41586;
not signed off):

| target | specification | tie-break revision, V10 |
|---|---|---|
| core clock setup, slow | slack >= 0 | **-1.678 ns**, 50 endpoints (fails) |
| hold | slack >= 0 | slow +0.210 ns; **fast -0.040 ns** at one window SRAM write address (fails) |
| one-cycle path slack (base keeps 1.5 ns for the revision) | >= 0 | slow +0.142, typical +3.352, fast +5.038 ns |
| cells added, moved (goals) | at most 24,047 and 150 | 12,743 and 18; 30 resized, 4,422 removed, 22,485 nets routed again |
| ports, pins, outline, clock tree against the base | unchanged but for the new flops | `frozen` passes |
| routing, DRC, LVS, antennas | clean | pass |
| scan | chains longer by the new flops | 8 chains, 6,975 flops, shift passes |
| `clk` insertion | | slow 2.242 to 2.498 ns, fast 1.017 to 1.145 ns |

Closed: specification, interface, review table, reference model, full RTL (frozen),
testbench with eleven runs and the bound checks of the vector port and the register
priorities, coverage and mutants, constraints for `func` and `shift`, floorplan, power
grid and the chip's feed points for the static drop, scan (eight chains, flushed by the
project's own simulation), placement, clock trees, routing to GDS, repair of the routed
database on its extraction, the project's own checks, hand-off views of the base, and
the base's sign-off from an empty build folder (R4, and again R5). The tie-break revision's
specification, review, model, RTL and bench patch, and its bench, coverage and mutant
runs are closed too.

Open: the tie-break revision's layout and sign-off, its hand-off views, and release
1.0. Commit a772f6d moves the tree stage's search for rebuffer chains into a shared proc
(the same code), so the base's stamps from the tree on differ from R5's and the next
`make signoff` from an empty folder is also the test that the base still comes out as
R4 and R5 did. The held-read alignment
that the plan counted on for 103 cycles per block was not built, so the block takes 110
cycles, within the limit of 128. The kit's antenna deck, made stricter so that a diode
counts only where a gate has its own, found nothing on R3c's GDS; that deck is not part
of sign-off.

## Using it

Tools: the installed `signoff` command is the project's sign-off and is required, with
OpenROAD, Yosys, OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator and the IHP SG13G2 kit
(`$PDK_ROOT`).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the revision's lock, design and bench checks on the patched sources, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make final` | the flow on to clock trees, routing, fill, one round of repair on the routed database's extraction (`REPAIR_ROUNDS`), the final database and GDS |
| `make eco-final` | the tie-break revision on the base's final database: `eco/tie_break.patch` applied to a copy of the sources (`eco-source`), its synthesis (`eco-synth`), the ECO netlist (`eco-netlist`), repair and routing of the changed nets (`eco-repair`), setup repair on the extraction with hold and antenna mending (`eco-mend`), the final database and GDS under `build/tillite_mvr_eco` |
| `make signoff` | `make final`, then the base's whole sign-off run and project checks beside `make eco-final`, then the same for the revision; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make signoff-checks`, `make signoff-checks REVISION=eco` | the sign-off run and the project's checks on a database as it stands: scan shift through every chain, four-state simulation, clock insertion and skew, floorplan or macro places, margins |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF, an SDC per mode and the timing and drop reports of each revision, under `build/*/handoff` |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages, each saving a database under `build/tillite_mvr` |
| `python3 model/gen_cases.py` | regenerates the bench's cases under `tests/cases` from the reference model |

`THREADS` sets the thread count of every stage (8 by default).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | top-level testbench and its generated cases |
| `model/` | reference model and case generator |
| `flow/` | ORFS synthesis settings, SDC per mode, the Tcl stages and checks |
| `eco/` | the tie-break revision: RTL and bench patch, netlist patch generator, ECO steps |
| `tests/` | the project's own checks: floorplan and scan targets, scan shift, four-state simulation, clock targets, margins |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the chip's feed points |
| `runs/` | run table, run records and pictures |
