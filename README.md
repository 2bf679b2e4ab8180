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

The base revision is **signed off from an empty build folder**, three times: run R4,
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` at commit 23d62d0, run R5, the same
command at commit c9d5c75, and the base side of run R6 (below). All ended
`SIGNOFF PASS tillite_mvr: 29 passed` on the base, and every project check passed
(floorplan and scan targets, scan shift through eight chains, four-state simulation of
the RTL, the netlist and the layout, clock insertion and skew, and the margins left for
the tie-break revision). R5's and R6's routed and final databases have R4's checksums,
and R4's routed database and layout picture equal those of R3c, the earlier run that
assembled the base from two builds.

The tie-break revision is **signed off**: R6's revision ended `SIGNOFF PASS
tillite_mvr_eco: 30 passed` (built at commit 6b967b8, signed off at commit 68ff5e1;
figures below), and its project checks passed but one, the four-state run of the
patched RTL (see Open), after two changes to
the rule's logic in the RTL patch: the distances between the block vectors are
registered (the vectors change only at a block's start), every sub-block's
nearer-neighbour bit is registered a cycle ahead of its compare, and each error
difference is tested against the margin from its bits. That took every distance off the
compare paths that V10 and V12 missed (V10: -1.678 ns; V12: -0.560 ns on the repair
step's extraction), cut the new logic from 11,146 to 9,833 cells and added 94 flops
where the statement of work estimated four. See
[runs/tie-break-eco.rst](runs/tie-break-eco.rst).

Run R6 is `make final THREADS=8` in a fresh clone with an empty build folder at commit
f456a3f, then `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in the same folder at
commit 6b967b8, with an empty HOME. Between the two, commits touched only the revision's
files (the patch, the ECO netlist step, the revision's configuration) and documents, so
the second command found the base up to date and rebuilt nothing of it; it signed off
the base and built the revision to GDS. Before the revision's sign-off began, the
clone's working tree moved to commit 68ff5e1, which differs from 6b967b8 only in
`signoff/pending` (its rows, which covered V10's misses, emptied) and in documents and
run records. The revision's sign-off inside that command was then stopped four minutes
in by a `pkill` pattern meant for V13's sign-off that matched R6's too, and was run again
on the same database as `make signoff-checks REVISION=eco SIGNOFF_FLAGS=--record
THREADS=8 SIGNOFF_CORES=12` at commit 68ff5e1. R6 is therefore not the single command
from an empty folder at one commit that release 1.0 asks for; that run, `make handoff`
and `signoff run --release` on both configurations are still to do, and **release 1.0
has not been made**. R6's revision database writes the same DEF as V13's (compared with
`diff`: no difference), and its flow reports equal V13's.

The revision's routed layout, run V13 (R6's writes the same DEF), is
[runs/v13-routed.png](runs/v13-routed.png). CI (`.ci/run` in a clean clone at commit
5d07520, with an empty HOME) passed in 20 minutes 41 seconds; the later commits change
only the README, the run records and `runs/signoff.csv`.

The RTL is frozen at commit 6dccf8f, with one change since, named in the specification
(the output buffer's one-hot read select, commit 721d7ab). Figures come from the runs
in [runs/runs.rst](runs/runs.rst).

| target | specification | base, R4 (commit 23d62d0); R5 (commit c9d5c75) and R6 (commits f456a3f, 6b967b8) gave the same figures |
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

The tie-break revision's figures, from R6's revision (built at commit 6b967b8, signed off
at commit 68ff5e1; V13 gave the same timing on the same layout):

| target | specification | tie-break revision, R6 |
|---|---|---|
| core clock setup, 5% OCV, extracted | 8.51 ns, 250 ps uncertainty, slack >= 0 | slow +0.118 ns, typical +2.168, fast +3.070; TNS 0 (V10: -1.678 ns) |
| hold, 50 ps uncertainty | slack >= 0 at every corner | slow +0.327, typical +0.188, fast +0.071 ns; TNS 0 (V10: -0.040 ns) |
| scan shift at 25 MHz | slack >= 0 | setup +2.078 ns at slow; hold +0.071 ns at fast |
| one-cycle path slack after routing (the base kept 1.5 ns for the revision) | >= 0 | slow +0.255, typical +3.436, fast +5.180 ns (base R6: +1.709, +4.411, +5.827) |
| hold at the window SRAMs' address | slack >= 0 | slow +0.410, typical +0.191, fast +0.071 ns |
| new logic and flops | about 80 gates and four flops (estimate) | 9,833 logic cells in the changed cones (11,146 in V1 to V11), 94 flops; see the run record |
| cells added, moved, resized (goals) | at most 21,584 added and 150 moved | 11,122 added, 12 moved, 18 resized, 4,422 removed, 20,476 nets routed again; `goals` passes (6 of 6) |
| ports, pins, outline, clock tree against the base | unchanged but for the new flops | `frozen` passes; the ten SRAMs at their base places (10 of 10) |
| scan | chains longer by the new flops | 8 chains, 7,060 flops (two `clk` chains longer by 90 and 4); shift passes |
| four-state simulation | RTL, netlist, layout | netlist and layout pass (5,164 checks each); **the patched RTL of commit 68ff5e1 did not build in Icarus** (fails); the patch as fixed since passes (5,165 checks) and synthesises to the same netlist, but R6 did not run it |
| clock skew and insertion, `clk` | | skew 0.270 ns at slow, 0.144 ns at fast; insertion 2.252 to 2.522 ns at slow, 1.021 to 1.166 ns at fast |
| clock skew and insertion, `aclk` | | insertion 0.424 to 0.442 ns at slow, 0.177 to 0.196 ns at fast |
| power on the workload | | 104.4 mW (typical corner, sustained workload at margin 6; base 103.2 mW on its workload) |
| routing, antennas, LVS, DRC | clean | 0 router violations, 0 antenna nets; `routing`, `antenna`, `lvs` (11 of 11) and `drc` (3 of 3) pass |
| slew, capacitance, fanout | Liberty limits | `electrical` passes, 19 of 19 |
| gate-level bench, equivalence, RTL match | pass, against the patched RTL | `gatesim` (24), `equiv` and `rtl` pass |
| RTL coverage, mutants | as the base | `coverage` and `mutants` pass on the patched RTL |

Closed: specification, interface, review table, reference model, full RTL (frozen),
testbench with eleven runs and the bound checks of the vector port and the register
priorities, coverage and mutants, constraints for `func` and `shift`, floorplan, power
grid and the chip's feed points for the static drop, scan (eight chains, flushed by the
project's own simulation), placement, clock trees, routing to GDS, repair of the routed
database on its extraction, the project's own checks, hand-off views of the base, and
the base's sign-off from an empty build folder (R4, R5 and R6). The tie-break revision's
specification, review, model, RTL and bench patch, its bench, coverage and mutant runs,
and its ECO to a routed layout whose sign-off run passes (R6) are closed too.

Open: the revision's four-state simulation of the patched RTL, which did not build in
Icarus in R6 (a variable index into a two-dimensional packed function argument, in the
select unit's distance pick). The patch now passes that table flat: the four-state run of
the patched RTL then passes (5,165 checks), the revision's bench, coverage and mutant
checks pass, and its synthesis gives R6's netlist line for line but for source-location
attributes, so the ECO's netlist patch script is byte for byte R6's; the revision's
layout has not been built from this commit. Open too: one `make signoff` from an empty build folder at a single commit that
passes on both revisions, the revision's hand-off views (`make handoff`), `signoff run
--release` on both configurations, and release 1.0. The held-read alignment that the plan
counted on for 103 cycles per block was not built, so the block takes 110 cycles, within
the limit of 128. The kit's antenna deck, made stricter so that a diode counts only where
a gate has its own, found nothing on R3c's GDS; that deck is not part of sign-off.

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
| `make handoff-reports`, `make handoff-reports REVISION=eco` | after `make handoff`: the worst setup and hold path of each port group at every corner, with the hand-off SDC and with the project's own, and each clock's insertion delay at every corner |
| `make slow-ir` | after `make signoff`: power and static drop of both revisions at the slow corner (`signoff run --only power,ir` on configurations that set the slow corner for power) |
| `make pin-table` | after `make handoff`: regenerates `doc/pins.rst`, the pin order, from the base's LEF abstract |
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
