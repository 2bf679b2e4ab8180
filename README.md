# Tillite-MVR

Tillite-MVR is the motion-vector refinement block of a 720p 120 Hz frame-rate
converter. For every 8x8 block it takes the motion estimator's block vector and its four
neighbours' vectors, tries them on the previous and next frames at the quadrant, 2x2 and
pixel levels, and sends one vector and one pass flag per pixel to the interpolator. It is
one flat block, `tillite_mvr`, in IHP SG13G2 at 117.5 MHz, with eight two-port window
SRAMs, two single-port vector SRAMs and about 43,000 standard cells after synthesis in
release 1.1, with its clock gates (about 57,000 in release 1.0).

It comes in two revisions on one floorplan. The **base** tapes out without the tie-break
rule. The **tie-break revision** adds the rule (a candidate nearer the parent vector wins
where the match errors differ by less than the margin in `CTRL` bits 7:4) as an ECO on the
base's routed database: the same pins, outline, macros and clock tree, with new logic in
the whitespace beside the level select. Software tells them apart by writing `CTRL` bits
7:4 and reading them back: the base reads 0.

| base, run R17 | tie-break revision, run R17 |
|---|---|
| ![Routed base](runs/r17-base.png) | ![Routed tie-break revision](runs/r17-revision.png) |

*The routed layouts of run R17, the latest, with filler cells; R17 is a record run, not a
release, which signed off the base; the revision misses sign-off's `antenna` check on
one net (see The tree now). Release 1.1's layouts are
[runs/r11-routed.png](runs/r11-routed.png) and
[runs/r12-revision.png](runs/r12-revision.png). Previous-frame window SRAMs along the
north edge, next-frame ones along the south edge, bank 3 of both frames at the east edge
and the two vector SRAMs at the west edge, each pair a row apart.*

## Releases

| release | commit | run | result |
|---|---|---|---|
| 1.0 | 45ca654 | R7 | `SIGNOFF PASS` on both revisions with `--release`, every project check passing |
| 1.1 (clock gating) | e28c069 | R12 | `SIGNOFF PASS` on both revisions with `--release`, every project check passing |
| 1.2 (tape-out readiness) | not yet | record run R17: `SIGNOFF PASS` on the base with every project check passing; the revision misses sign-off's `antenna` on one net; no release run yet | see The tree now below |

## The tree now: run R17 (layout of commit d5e72ae)

Since release 1.1 the tree carries release 1.2's work (spare cells, SRAM-input ties and
diodes, the stricter antenna deck as `make antenna-strict`, the current-density check,
the `enable_row` run) and these changes on top of it:

- **Spare clusters over every free site** (commit b58a390). The clusters are placed so
  that every point every 5 um along the middle of every row lies within 140 um of a
  cluster's place, and a cluster's cells are laid about that place, so that the cells
  that the tree, repair and the ECO add later are covered too; the spare check's reach
  is 137.0 um in both revisions, against 150 um
  ([runs/r17-record.rst](runs/r17-record.rst)).
- **SRAM pairs a row apart** (commits 7388cba and 715b7f0). Where previous-frame bank 3
  sat on next-frame bank 3, and the two vector SRAMs on each other, edge to edge at
  y = 638.82 um, the two SRAMs' own NWell and Metal2 shapes broke the kit's NW.b
  (0.62 um) and M2.b (0.21 um) rules in both revisions' GDS up to R15. Sign-off's drc
  reads the kit's SRAMs as black boxes and passed. The upper SRAM of each pair now
  stands a row (3.78 um) higher; the ports stay where they were. `make macro-joints` runs
  the kit's main and maximal decks on a window round every joint between SRAMs less than
  45 um apart, and fails on the kit's SRAMs abutted (4 NW.b and 1,034 M2.b markers at
  the window pair, 328 M2.b at the vector pair); see
  [runs/r16-record.rst](runs/r16-record.rst).
- **`ENABLE` written 0 at the wrong moment** (commit 0276306). `BLOCKS` now counts a
  block whose sixteenth east beat is taken in the first cycle with `ENABLE` low (it
  missed it before), and the window banks' corner-select assertion holds only while
  `ENABLE` is high (it fired on the corner reads of a dropped block). The `enable_row`
  run ends with an `ENABLE` sweep of 112 trials that fails on the RTL before the mend
  (the assertion in both revisions; `BLOCKS` one short from trial 74 with the assertion
  mended alone) and passes on it (run B3 in
  [runs/r14-record.rst](runs/r14-record.rst)).
- **Sign-off's size bar** is the specification's again: the locked limits plan 32,000
  cells, so `size` allows 48,000 logic cells (34,287 in the base, 40,188 in the
  revision).
- **Documents**: latency from a vector (73 cycles, against 68 from a strip), the first
  access after a control reset, and seven port rules of the interface.
- **Flow** (after run R14 missed three targets): the clock tree has no dummy loads
  (commit eea5b6b), the mend stage legalizes its own cells before its incremental route
  ends, which otherwise moved other cells and their wires (1,279 of them when R14's
  repaired base was mended again in trial V21; commit 27929c2), and the ECO's repair
  step keeps the spare tie nets `dont_touch` (04f77fb). Causes and trials are in
  [runs/r15-record.rst](runs/r15-record.rst).

R17 is `make signoff THREADS=8 SIGNOFF_FLAGS=--record` at commit d5e72ae, from an empty
build folder. It ended

    SIGNOFF PASS tillite_mvr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL tillite_mvr_eco (not signed off): 29 passed; failed: antenna; not applicable: rebuilt, levels, faults, record

Every project check passed on the base. On the revision every project check passed but
the spare check, which failed on one item that is not the reach: an antenna diode of the
ECO's mend step (`eco_diode_22`) stands on the scan-chain net of the spare flop
`spare_66`, and the check counted it as a load off the chain. A diode passes no signal,
so the check now leaves diodes out (commit 7cfec17); run again on R17's revision it
passes (no failure).

The revision is **not signed off**: sign-off's `antenna` fails on one net,
`clknet_sram_delay_521358`, which clocks the vector SRAM `u_fetch.u_vec_odd` at its
`A_CLK` pin, at a Metal3 ratio of 247.33 against 200. The pin faces the 43 um channel
without rows below the vector SRAM, and the diodes that the steps add there are legalised
83 to 98 um from the pin, beyond the flow's 80 um reach, and join the net through Metal4.
The revision's last mend step routed the pin's Metal2 straight into a 240 um Metal3
trunk, and its three rounds of diodes left the ratio as it was; the base's route of the
same net passes (its Metal3 at the pin is 0.85 um long). Four trials on the revision's
mended database, outside the flow, did not mend it: the net routed again after a whole
global route and OpenROAD's jumper repair (`repair_antennas -jumper_only`, which found no
violation on the global route), and after an incremental global route on Metal4 and
Metal5 alone, took the same route; a whole global and detailed route on Metal4 and Metal5
alone was stopped with 251 router violations after three passes. A diode put in the row
nearest the pin, with the cells round it free to move, was legalised 100 um away. The
miss stands in `signoff/pending` under `tillite_mvr_eco:antenna:nets`; with it listed,
`signoff run signoff/tillite_mvr_eco.toml --only antenna` on R17's revision reads `OPEN`.
R17 is a record run, not a release: the `--release` run, the hand-off views, `make
slow-ir`, `make fast-ir` with `make current-density` and `make antenna-strict` were not
run on it.

| target | specification or goal | base, R17 | tie-break revision, R17 | 1.1 (R12): base / revision |
|---|---|---|---|---|
| power on the workload, typical | base at most 78.1 mW, revision at most 79.2 (1.1 plus 1%) | 75.82 mW | 76.75 mW | 77.33 / 78.43 |
| power by group, typical (mW) | | clock 26.74, sequential 17.26, combinational 9.20, SRAMs 22.62 | clock 27.13, sequential 17.71, combinational 9.31, SRAMs 22.59 | 28.46, 17.16, 9.09, 22.62 / 28.99, 17.61, 9.23, 22.59 |
| setup, sign-off, 5% OCV | slack >= 0 | slow +0.405 ns, typical +2.094, fast +2.960; TNS 0 | slow +0.421 ns, typical +2.080, fast +2.948; TNS 0 | slow +0.359 / +0.246 |
| hold | slack >= 0 | slow +0.328, typical +0.186, fast +0.085 ns | slow +0.330, typical +0.179, fast +0.074 ns | fast +0.067 / +0.038 |
| one-cycle path, project's margins check | base at least 1.5 ns, revision >= 0 | slow 1.694, typical 4.240, fast 5.679 ns | slow +0.426, typical +3.494, fast +5.203 ns | +1.515 / +0.314 |
| hold at the window SRAMs' address | slack >= 0 | slow +0.629, typical +0.339, fast +0.187 ns | slow +0.481, typical +0.276, fast +0.148 ns | fast +0.120 / +0.098 |
| antennas, sign-off | no net over the rule | passes | **fails: one net, 247.33 against 200** | pass / pass |
| size after synthesis | at most 48,000 logic cells (32,000 planned) | 34,287 logic cells, 43,372 cells | 40,188 logic cells, 50,757 cells | 34,233 / 40,199 |
| placed cells, cell area, utilisation | | 49,772, 906,888 um2, 56.47% | 56,623, 977,552 um2, 58.73% | 47,108, 883,422 um2, 55.72% / 53,779, 951,718 um2, 57.90% |
| ECO goals | at most 12,317 cells added and 150 moved | n/a | 11,168 added, 9 moved; `frozen` 6 of 6 | 11,096 added, 16 moved |
| `clk` skew and insertion at slow | reported against 1.1 | skew 0.692 ns (sign-off), insertion 1.847 to 2.531 ns (clock check) | skew 0.718 ns (sign-off), insertion 1.850 to 2.558 ns (clock check) | skew 0.655 ns, insertion 1.851 to 2.506 ns (base) |
| static drop, chip feed points | at most 3% | VDD 1.25 mV, VSS 1.06 mV | VDD 1.24 mV, VSS 1.06 mV | 1.33 and 1.16 mV (base) |
| cycles per block, latency | at most 128 and 150 cycles | 110; 68 from a strip (bench), 73 from a vector | 110; 68 from a strip (bench), 73 from a vector | 110; 68 from a strip, 73 from a vector (both) |
| scan chains | balanced but for `aclk` | 8 chains, 7,026 flops, 988 to 994 on `clk` | 8 chains, 7,120 flops, 1,005 to 1,006 on `clk` | longest 983 / 996 |
| spare cells | kept, reach at most 150 um | 75 clusters, 137.0 um, 2,400 of 2,400 pins with access | the base's 675 spare cells and 225 ties unchanged, 137.0 um; failed in R17 on an antenna diode on a spare chain net, passes on the same database with commit 7cfec17 | none |
| SRAM joints, the kit's main and maximal decks | no marker | 6 windows, none | 6 windows, none | not checked |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | 27 of 30 and 19 of 20; lines 100%, branches 99.75% | 27 of 30 and 19 of 20; lines 100%, branches 99.76% | 27 of 30 and 18 of 20 |

The skew is 37 ps over 1.1's at slow in the base, and its cause has not been traced.

## Release 1.2, in progress

Release 1.2 closes four gaps that would stop release 1.1 before masks: spare cells in
the base for a metal-only fix, antenna protection of the SRAM inputs that the kit's
stricter antenna deck judges, a check of the supply grid's current density, and a run
for the verification plan's listed miss. The tree holds all four; release 1.1's figures
are the targets that 1.2 must keep, with power at most 1% above 1.1's (goals of 78.1 mW
for the base and 79.2 mW for the revision, in `signoff/tillite_mvr.toml` and
`signoff/tillite_mvr_eco.toml`). Its earlier record run R13
([runs/r13-record.rst](runs/r13-record.rst)) and R14
([runs/r14-record.rst](runs/r14-record.rst)) ended on misses that later commits fixed;
R15 ([runs/r15-record.rst](runs/r15-record.rst)) signed off both revisions with every
project check passing, but its GDS broke the kit's rules where the back-to-back SRAMs
met; R16 ([runs/r16-record.rst](runs/r16-record.rst)), with the pairs a row apart,
signed off both revisions and missed the spare reach by 0.4 and 0.6 um; R17, above,
meets the reach in both and signs off the base, and its revision misses sign-off's
`antenna` on one SRAM clock net. Still open for 1.2: that antenna net, spare flops up to
about 500 um from the gate buffer that clocks them (R13 start 8: 498 um, median 68), the
cause of the skew rise, then the `--release` run, `make handoff`, `make
handoff-reports`, `make slow-ir`, `make fast-ir` with `make current-density`, and `make
antenna-strict` on both revisions, and the 1.2 target table.

A stage, `make mend` (`flow/hold_mend.tcl`), works on the repaired database's
extraction: it buffers SRAM inputs over 0.3 ns or more than 300 um from their driver,
repairs setup by sizing alone and mends hold by delay cells, then routes only the changed
nets again. The revision runs it as its fourth ECO step (`eco_4_mend`).

- **Spare cells.** `flow/spares.tcl` puts clusters of spare cells (inverter, buffer,
  NAND2, NOR2, AND2, OR2, XOR2, MUX2 and a scan flop on the nearest small clock gate,
  with their own ties) over the core after global placement, so that every free site
  lies within 140 um of a cluster and every logic cell, those placed later included,
  within 150 um of a full one; the specification's section Spare cells gives the plan, and the integration notes tell the
  chip team how to use them. `make spare-check` reports them on each revision.
- **SRAM inputs.** Each tied SRAM input gets a tie of its own beside the pin, every SRAM
  input keeps a diffusion within 80 um (a diode is added where repair or the ECO left
  none), and the flow's antenna rounds work at 0.9 times the kit's ratio
  (`flow/antenna.tcl`). `make antenna-strict` runs the stricter deck on a GDS and traces
  every marker; on release 1.1's revision GDS it fails, as it should (a ratio of 256.4 at
  `u_win_prev_3` `B_ADDR[1]`).
- **Current density.** `make fast-ir` runs sign-off's power and drop at the fast corner,
  where the block draws the most current, and `make current-density` holds every grid
  segment and via to the technology LEF's DC limits. On release 1.1's databases the
  worst is 0.218 of the limit in the base and 0.231 in the revision, on Metal1.
- **`ENABLE` cleared mid-row.** `+test=enable_row` (in the revision a part of
  `+test=tie_break`, since the bench may have at most twelve runs) clears `ENABLE` while a
  vector row is partly stored and sends a new frame; it catches the column-gate mutant
  that survived in 1.1.

## Release 1.1

**Release 1.1 is commit e28c069.** It puts clock gates on the register groups that hold
their value and takes 25% off both revisions' power on their sign-off workloads, against
goals of at least 15% (at most 87.7 mW for the base and 88.7 mW for the revision, in
`signoff/tillite_mvr.toml` and `signoff/tillite_mvr_eco.toml`). At that commit, run R12
(`make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a fresh clone, from an empty build
folder, 3 hours 37 minutes) built the base to GDS, built the tie-break revision on it, and ended

    SIGNOFF PASS tillite_mvr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tillite_mvr_eco: 31 passed; not applicable: rebuilt, levels, faults

with `--release` on both configurations (`"release": true`, nothing left unrun), and
every project check passed on both. The hand-off views of both revisions (`make
handoff-views` for each, the two halves of `make handoff`), `make handoff-reports` for
both and `make slow-ir` then ran in the same folder and exited 0; the pin order that
`flow/pin_table.py` reads off the base's new LEF equals `doc/pins.rst`, so no pin moved. CI
(`.ci/run` in a fresh clone of commit 365f187, which adds these documents to e28c069,
with an empty HOME) passed in 18 minutes 24 seconds. The record is
[runs/r12-release.rst](runs/r12-release.rst); the figures that `record` compares with are
in `runs/signoff.csv` (the base's from run R11, the revision's from run V15, both at the
files that R12 built).

How it got there: release 1.0's 103.2 and 104.4 mW were split by group and unit in run G0
([runs/g0-power-study.rst](runs/g0-power-study.rst)), where the clock network and the
flops' clocking were 69%. The specification's section on clock gating gives the rule,
the 181 gates of the RTL and their enables, and the design review's table G1 to G8 the
faults found in it. The gated RTL went through three layouts: R9
([runs/r9-gated-base.rst](runs/r9-gated-base.rst)) left its gates up to 1,091 um from
their flops; R10 ([runs/r10-gate-copies.rst](runs/r10-gate-copies.rst)) gave every
cluster of a gate's flops its own copy of the gate (1,185 in the layout), but its tree
builder balanced the gates with 698 delay buffers (93.08 mW); R11
([runs/r11-record.rst](runs/r11-record.rst)) builds one tree without insertion delays.
On R11's base the revision's routing took some SRAM write pins over their slew limit; the
ECO's mend step now buffers each SRAM input over 0.3 ns (run V15, in R12's record).

| target | specification or goal | base, R12 (commit e28c069) | tie-break revision, R12 (commit e28c069) |
|---|---|---|---|
| power on the workload, typical corner | at least 15% below 1.0: base at most 87.7 mW, revision at most 88.7 mW | **77.33 mW**, 25.1% below 1.0's 103.24 | **78.43 mW**, 24.9% below 1.0's 104.42 |
| power by group, typical (mW) | | clock network 28.46, sequential 17.16, combinational 9.09, SRAMs 22.62 (1.0: 38.30, 32.46, 9.86, 22.61) | clock network 28.99, sequential 17.61, combinational 9.23, SRAMs 22.59 (1.0: 38.83, 33.08, 9.92, 22.59) |
| power at the slow corner (`make slow-ir`) | reported | 63.74 mW (1.0: 84.25, -24.3%) | 64.66 mW (1.0: 85.25, -24.1%) |
| clock gates | | 181 in the RTL, 1,185 with their copies in the layout; 5,275 of 6,951 flops gated (75.9%) | the same gates; 5,275 of 7,045 flops gated (74.9%) |
| core clock setup, 5% OCV, extracted | 8.51 ns, 250 ps uncertainty, slack >= 0 | slow +0.359 ns, typical +2.058, fast +2.914; TNS 0 | slow +0.246 ns, typical +2.227, fast +3.012; TNS 0 |
| hold, 50 ps uncertainty | slack >= 0 at every corner | slow +0.253, typical +0.161, fast +0.067 ns | slow +0.318, typical +0.133, fast +0.038 ns |
| scan shift at 25 MHz | slack >= 0 | setup +2.979 ns at slow; hold +0.067 ns at fast | setup +2.865 ns at slow; hold +0.038 ns at fast |
| worst clock-gate enable | slack >= 0 | setup +1.048 ns at slow, hold +0.107 ns at fast | setup +0.793 ns at slow, hold +0.107 ns at fast |
| control clock | 17.02 ns, 500 ps uncertainty | met at every corner | met at every corner |
| port budgets, crossings, exceptions | west 3.8, east 3.4, AXI4-Lite 8.5 ns; 8.5 ns bound | `sdc`, `constrained`, `exceptions`, `crossings` pass | the same pass |
| cycles per block | at most 128 (103 planned) | 110 (103 missed, see Open) | 110 |
| latency, last west beat to first east beat | at most 150 cycles | 68 from a strip (bench); 73 from a vector (the specification's count) | 68 from a strip; 73 from a vector |
| lanes | 16 to 24 | 16 | 16 |
| size | about 32,000 cells (estimate) | 43,371 cells after synthesis, 34,233 logic cells; 47,108 placed, 883,422 um2 | 50,801 cells after synthesis, 40,199 logic cells; 53,779 placed, 951,718 um2 |
| ECO goals | at most 12,317 cells added and 150 moved | n/a | 11,096 added, 16 moved, 20 resized, 4,401 removed, 20,256 nets routed again; `goals` 7 of 7 |
| ports, pins, outline, clock tree against the base | unchanged but for the new flops | n/a | `frozen` 6 of 6; the ten SRAMs at their base places |
| die area | 3,214,900 to 3,215,100 um2 | 2523.84 x 1273.86 um, 3,215,019 um2 (as 1.0) | the same outline |
| utilisation after routing, with the macros | | 55.72% (1.0: 56.98%) | 57.90% (1.0: 59.23%) |
| one-cycle path slack after routing | base at least 1.5 ns, revision >= 0 | slow +1.515, typical +4.147, fast +5.637 ns | slow +0.314, typical +3.457, fast +5.188 ns |
| hold at the window SRAMs' address | slack >= 0 | slow +0.380, typical +0.217, fast +0.120 ns | slow +0.422, typical +0.209, fast +0.098 ns |
| clock skew and insertion, `clk` | 1.0: skew 0.269 ns, insertion 2.225 to 2.494 ns at slow | skew 0.655 ns at slow, 0.276 at fast; insertion 1.851 to 2.506 ns at slow, 0.847 to 1.122 at fast | skew 0.665 ns at slow, 0.283 at fast; insertion 1.888 to 2.553 ns at slow, 0.879 to 1.162 at fast |
| clock insertion, `aclk` | | 0.422 to 0.443 ns at slow, 0.180 to 0.198 at fast | 0.425 to 0.443 ns at slow, 0.182 to 0.199 at fast |
| clock tree fanout | at most 8 | met | met |
| scan | chains flushed | 8 chains, 6,951 flops, longest 983 | 8 chains, 7,045 flops, longest 996 (1.0: 1,074) |
| four-state simulation | RTL, netlist, layout | 5,165, 5,164 and 5,164 checks pass | 5,165 (patched RTL), 5,164 and 5,164 checks pass |
| static IR drop, chip feed points | at most 3% per rail | VDD 1.33 mV (0.11%), VSS 1.16 mV (0.10%), typical; at slow 1.20 and 1.05 mV (`make slow-ir`) | VDD 1.32 mV (0.11%), VSS 1.21 mV (0.10%), typical; at slow 1.20 and 1.10 mV (`make slow-ir`) |
| routing, antennas | clean | 0 router violations, 0 overflow; `antenna` passes | 0 router violations, 0 antenna nets |
| slew, capacitance, fanout | Liberty limits | `electrical` passes | `electrical` passes; worst SRAM A-port pin 0.368 ns at slow (limit 0.595) |
| gate-level bench, equivalence, RTL match | pass | `gatesim`, `equiv` and `rtl` pass | pass, against the patched RTL |
| LVS | clean | `lvs` 11 of 11 (SRAMs as black boxes) | `lvs` 11 of 11 |
| DRC | clean, no waiver | `drc` 3 of 3; density not checked (no fill) | `drc` 3 of 3; density not checked |
| RTL coverage | 90% of lines and branches | 100% lines, 99.7% branches | 100% lines, 99.76% branches (patched RTL) |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | 27 of 30 and 18 of 20 |

The clock's skew rose from 0.269 to 0.655 ns at slow because about three quarters of the
flops now sit behind a gate (and for small gates a buffer) after the tree's leaf: the
gated flops are the late end of the spread, the free flops the early end, and timing is
met with that spread (R11's record). Cells and utilisation fell with the hold muxes that the
gates replace (43,058 logic cells after synthesis in 1.0, 34,233 in 1.1).


## Release 1.0

**Release 1.0 is commit 45ca654.** At that commit, run R7 (`make signoff THREADS=8
SIGNOFF_FLAGS=--release` in a fresh clone, from an empty build folder, 1 hour 44
minutes) built the base to GDS, built the tie-break revision on it, and ended

    SIGNOFF PASS tillite_mvr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tillite_mvr_eco: 31 passed; not applicable: rebuilt, levels, faults

with `--release` on both configurations (`"release": true`, nothing left unrun), and
every project check passed on both: floorplan and scan targets or the SRAMs at their base
places, scan shift through eight chains of each netlist (6,966 and 7,060 flops),
four-state simulation of the RTL, the netlist and the layout of each revision, clock
insertion and skew, and the margins. `make handoff` then wrote both revisions' views in
the same folder. CI (`.ci/run` in a fresh clone of 45ca654 with an empty HOME) passed in
12 minutes 9 seconds, and at commit cd4295d, which adds these documents, in 13 minutes
18 seconds. The record is [runs/r7-release.rst](runs/r7-release.rst). Later commits
change documents and run records, the revision's scan stitching and its `cells_added`
goal (run V14), so the revision that R7 built is not the one that the tree now builds.

R7's databases repeat the earlier runs: the base's routed and final databases have the
checksums of R4, R5 and R6, and the revision's netlist patch is R6's. The RTL is frozen
at commit 6dccf8f, with one change since, named in the specification (the output
buffer's one-hot read select, commit 721d7ab); the tie-break revision is
`eco/tie_break.patch` on it. Figures come from the runs in [runs/runs.rst](runs/runs.rst).

| target | specification | base, R7 (commit 45ca654) | tie-break revision, R7 (commit 45ca654) |
|---|---|---|---|
| core clock setup, 5% OCV, extracted | 8.51 ns, 250 ps uncertainty, slack >= 0 | slow +0.275 ns, typical +2.090, fast +3.087; TNS 0 | slow +0.118 ns, typical +2.168, fast +3.070; TNS 0 |
| hold, 50 ps uncertainty | slack >= 0 at every corner | slow +0.294, typical +0.116, fast +0.019 ns | slow +0.327, typical +0.188, fast +0.071 ns |
| scan shift at 25 MHz | slack >= 0 | setup +2.257 ns at slow; hold +0.019 ns at fast | setup +2.078 ns at slow; hold +0.071 ns at fast |
| control clock | 17.02 ns, 500 ps uncertainty | met at every corner | met at every corner |
| port budgets, crossings, exceptions | west 3.8, east 3.4, AXI4-Lite 8.5 ns; 8.5 ns bound | `sdc`, `constrained`, `exceptions`, `crossings` pass | the same pass |
| cycles per block | at most 128 (103 planned) | 110 (103 missed, see Open) | 110 |
| latency, last west beat to first east beat | at most 150 cycles | 68 from a strip (bench); 73 from a vector (the specification's count) | 68 from a strip; 73 from a vector |
| lanes | 16 to 24 | 16 | 16 |
| size | about 32,000 cells (estimate) | 56,816 cells after synthesis, 43,058 logic cells; plan corrected | 103,889 cells after synthesis, 48,945 logic cells; 61,849 placed |
| the rule's logic | about 80 gates and four flops (estimate) | n/a | 9,833 logic cells in the changed cones, 94 flops (counted on the patched synthesis in run V13; R7's netlist patch is the same file); see Open |
| ECO goals | at most 12,317 cells added and 150 moved | n/a | 11,122 added, 12 moved, 18 resized, 4,422 removed, 20,476 nets routed again; `goals` 6 of 6 |
| ports, pins, outline, clock tree against the base | unchanged but for the new flops | n/a | `frozen` 6 of 6; the ten SRAMs at their base places |
| die area | 3,214,900 to 3,215,100 um2 | 2523.84 x 1273.86 um, 3,215,019 um2 | the same outline |
| utilisation, 2:1 outline | 52% after global placement of the frozen RTL | 51.98% at the freeze (R2); 56.98% after routing, with the macros | 59.23% after routing, with the macros |
| one-cycle path slack after routing | base at least 1.5 ns, revision >= 0 | slow +1.709, typical +4.411, fast +5.827 ns | slow +0.255, typical +3.436, fast +5.180 ns |
| hold at the window SRAMs' address | slack >= 0 | slow +0.294, typical +0.116, fast +0.019 ns | slow +0.410, typical +0.191, fast +0.071 ns |
| clock skew and insertion, `clk` | | skew 0.269 ns at slow, 0.129 at fast; insertion 2.225 to 2.494 ns at slow, 1.012 to 1.141 at fast | skew 0.270 ns at slow, 0.144 at fast; insertion 2.252 to 2.522 ns at slow, 1.021 to 1.166 at fast |
| clock skew and insertion, `aclk` | | insertion 0.420 to 0.438 ns at slow, 0.176 to 0.194 at fast | insertion 0.424 to 0.442 ns at slow, 0.177 to 0.196 at fast |
| clock tree fanout | at most 8 | met | met |
| scan | chains flushed | 8 chains, 6,966 flops | 8 chains, 7,060 flops |
| four-state simulation | RTL, netlist, layout | 5,165, 5,164 and 5,164 checks pass | 5,165 (patched RTL), 5,164 and 5,164 checks pass |
| static IR drop, chip feed points | at most 3% per rail | VDD 1.335 mV (0.11%), VSS 1.515 mV (0.13%), typical corner; at slow 1.19 and 1.38 mV (`make slow-ir`) | VDD 1.32 mV (0.11%), VSS 1.28 mV (0.11%), typical corner; at slow 1.18 and 1.16 mV (`make slow-ir`) |
| power on the workload | | 103.2 mW (typical corner, activity from the bench) | 104.4 mW (sustained workload at margin 6) |
| routing, antennas | clean | 0 router violations, 0 overflow; `antenna` passes | 0 router violations, 0 antenna nets |
| slew, capacitance, fanout | Liberty limits | `electrical` passes | `electrical` 19 of 19 |
| gate-level bench, equivalence, RTL match | pass | `gatesim`, `equiv` and `rtl` pass | pass, against the patched RTL |
| LVS | clean | `lvs` 11 of 11 (SRAMs as black boxes) | `lvs` 11 of 11 |
| DRC | clean, no waiver | `drc` passes, main and extra rules; density not checked (no fill) | `drc` 3 of 3; density not checked |
| RTL coverage | 90% of lines and branches | 100% lines, 99.8% branches | 100% lines, 99.8% branches (patched RTL) |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | 28 of 30 and 19 of 20 |

Release 1.0's layout put the revision's 90 new select flops into one scan chain of
1,074 flops; release 1.1 shares them out (longest chain 996). The held-read alignment,
the rule's size, fill, the slow-corner drop and the chip grid, listed below, stood in 1.0
as well; the stricter antenna deck found nothing on R3c's GDS and was not run on R7.

## Closed and open (release 1.1 at commit e28c069, run R12; the tree at run R17)

Closed since 1.1: `BLOCKS` at `ENABLE` low and the window banks' corner assertion (RTL
and the `ENABLE` sweep), sign-off's size bar at the planned 32,000 cells (both revisions
pass), the documents' latency, reset and port rules; and for 1.2 in the tree: the spare
clusters and their check, the SRAM-input ties and diodes, the stricter deck as `make
antenna-strict`, the fast-corner power and drop configurations and `make
current-density`, and the `enable_row` run, which catches the column-gate mutant that
1.1 listed as a miss (27 of 30 and 19 of 20 mutants caught on both revisions' RTL). R14's
three misses (both power goals, the base's one-cycle margin, the revision's spare tie
nets) are closed by record run R15. The back-to-back SRAMs' joints, where R15's GDS broke
the kit's NW.b and M2.b rules, are closed by record run R16 and `make macro-joints`,
which signed off both revisions. The spare reach, which R16 missed (150.4 um in the base
and 150.6 um in the revision), is closed by commit b58a390 and record run R17 (137.0 um
in both).

Open for release 1.2: the revision's antenna net into `u_fetch.u_vec_odd`'s `A_CLK`
(R17: 247.33 against 200), which `signoff/pending` lists, so the revision is not signed
off; the release run and its hand-off, drop, antenna and current-density runs; and the
updated integration figures (scan chains, ties, utilisation) from it.

Closed: specification, interface, review tables, reference model, the RTL with its clock
gates and the tie-break patch, the testbench with its twelve runs and the revision's
directed and model-driven cases, coverage and mutants of both, constraints for `func` and
`shift`, floorplan, power grid and the chip's feed points, scan, placement, clock trees,
routing to GDS, repair on the extraction, the ECO on the routed base, the project's own
checks, the hand-off views and reports of both revisions, the integration notes
([doc/integration.rst](doc/integration.rst), with the pin order in
[doc/pins.rst](doc/pins.rst)), release 1.0 (R7) and release 1.1 (R12).

Open, and left as they are:

- The held-read alignment that the plan counted on for 103 cycles per block was not
  built, so the block takes 110 cycles, within the limit of 128.
- The rule's logic is 9,834 cells (94 of them flops) put in by the ECO's netlist step in
  R12, where the statement of work estimated about 80 gates and four flops: the rule applies at every compare of both
  levels, and the distances and nearer bits are registered to meet timing
  ([runs/tie-break-eco.rst](runs/tie-break-eco.rst)).
- The base's one-cycle path kept only 15 ps over its bound of 1.5 ns in R12 (+1.515 ns
  at slow) and missed it by 18 ps in R14 (1.482 ns), where the mend stage had moved a
  buffer on it. R15, with that stage mended, has 1.760 ns, R16 1.580 ns and R17
  1.694 ns.
- `clk` skew at slow is 0.692 ns in the base and 0.718 ns in the revision in R17 (0.655
  and 0.665 ns in release 1.1), against 0.269 ns in 1.0, because gated flops clock after
  the gate; timing, the clock slew limits and the project's clock check (at most 0.851
  ns) pass with it.
- The ECO's mend buffers every SRAM input over 0.3 ns with 1 ns of setup room; both
  thresholds were set from one extraction (R11's base) and not varied. The netlist step's
  bar on pin-dense base tiles was set on R9's base only.
- The kit's antenna deck, made stricter so that a diode counts only at its own gate, is
  not part of sign-off (whose `antenna` check passes). On R12's GDS it marks two gate
  areas inside window SRAMs of the base at ratios of 212.8 and 208.9 against 200, and in
  the revision two inside `u_win_prev_3` (256.4 and 216.6) and two hold delay cells on
  the loader's write data (202.9 and 201.0). None was traced to its pin or repaired
  ([runs/r12-release.rst](runs/r12-release.rst)).
- Mutants that survive the sign-off draw (three of 30 and one of 20 in R14 to R17) are
  listed in the verification plan with their reasons.
- The block carries no metal or active fill and its GDS was not checked against the
  kit's density rules; fill and density are left to the chip (see the integration notes).
- Sign-off judges the static drop at the typical corner. At the slow corner
  (`make slow-ir`) it is computed but not a sign-off item.
- The drop assumes a chip grid on TopMetal2 at the platform's pitch; another chip grid
  needs its own feed points and a new run.
- Sign-off's drc reads the kit's SRAMs as black boxes, so it judges no rule between two
  SRAMs' own shapes; `make macro-joints` stands in for that, on every joint between
  SRAMs. The kit's main deck run on the whole GDS of R16's base and of its revision,
  with the SRAMs' layout in it, gave 16 markers on each, all `metal1_pin_Offgrid` inside
  the kit's vector SRAMs (8 in each of the two; the SRAM's own GDS alone gives 8). They
  are the kit's and are left as they are. The maximal deck on the whole base GDS gave
  2 M2.c1 markers at two vias inside a mirrored window SRAM's row decoder, which flat
  runs on a window cut there, with and without the block's shapes, do not give; not
  traced (R16's record).
- The antenna diodes that the flow adds at an SRAM input are legalised into the nearest
  free space, which below the vector SRAMs lies beyond the 43 um channel without rows
  and, in R17, 83 to 98 um from the pin, beyond the 80 um reach that the flow asks of
  them; every step then adds another to the same net. Whether such a pin passes the
  antenna rule rests on the router's topology: in R17 it did in the base and not in the
  revision (above).

## Using it

Tools: the installed `signoff` command is the project's sign-off and is required, with
OpenROAD, Yosys, OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator and the IHP SG13G2 kit
(`$PDK_ROOT`).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the revision's lock, design and bench checks on the patched sources, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the SRAM joint check's self-test |
| `make final` | the flow on to clock trees, routing, fill, one round of repair on the routed database's extraction (`REPAIR_ROUNDS`), a hold mend by delay cells on the repaired database's extraction (`make mend`, `flow/hold_mend.tcl`), the final database and GDS |
| `make eco-final` | the tie-break revision on the base's final database: `eco/tie_break.patch` applied to a copy of the sources (`eco-source`), its synthesis (`eco-synth`), the ECO netlist (`eco-netlist`), repair and routing of the changed nets (`eco-repair`), setup repair on the extraction with hold and antenna mending (`eco-mend`), the final database and GDS under `build/tillite_mvr_eco` |
| `make signoff` | `make final`, then the base's whole sign-off run and project checks beside `make eco-final`, then the same for the revision; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
| release | `make signoff SIGNOFF_FLAGS=--record` in a clone, commit `runs/signoff.csv`, then `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of that commit with an empty build folder: a release run compares its figures with the record, and the command refuses both flags in one run |
| `make signoff-checks`, `make signoff-checks REVISION=eco` | the sign-off run and the project's checks on a database as it stands: scan shift through every chain, four-state simulation, clock insertion and skew, floorplan or macro places, SRAM joints, margins, spares |
| `make macro-joints`, `make macro-joints REVISION=eco` | the kit's main and maximal KLayout decks on a window cut out of a revision's GDS round every joint between SRAMs less than 45 um apart, which sign-off's drc reads as black boxes; fails on any marker but at the cut's edges (about 2 minutes). `make macro-joints-selftest` builds abutted pairs of the kit's SRAMs and passes only if the check fails on both |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF, an SDC per mode and the timing and drop reports of each revision, under `build/*/handoff` |
| `make handoff-reports`, `make handoff-reports REVISION=eco` | after `make handoff`: the worst setup and hold path of each port group at every corner, with the hand-off SDC and with the project's own, and each clock's insertion delay at every corner |
| `make slow-ir` | after `make signoff`: power and static drop of both revisions at the slow corner (`signoff run --only power,ir` on configurations that set the slow corner for power) |
| `make spare-check`, `make spare-check REVISION=eco` | the spare clusters of a final database: mix, ties, open outputs, holds, the largest distance from a logic cell to a full cluster, the router's access to every spare pin, and for the revision that every spare is the base's |
| `make antenna-strict`, `make antenna-strict REVISION=eco` | the kit's antenna deck, made stricter so that a diffusion protects a gate only from the layer where it joins it, on a revision's GDS; every marker traced to its cell or SRAM pin, net and place; fails above a ratio of 220 (about 30 minutes) |
| `make fast-ir`, `make current-density`, `make current-density REVISION=eco` | power and static drop of both revisions at the fast corner, then every grid segment and via against the technology LEF's DC current limits |
| `make pin-table` | after `make handoff`: regenerates `doc/pins.rst`, the pin order, from the base's LEF abstract |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages, each saving a database under `build/tillite_mvr` |
| `python3 model/gen_cases.py` | regenerates the bench's cases under `tests/cases` from the reference model |
| `tests/power/write_activity.sh` | the share of the workload's cycles in which each register group is written and each clock gate is open |
| `python3 tests/power/power_by_unit.py INSTANCES NETLIST` | a sign-off power run (`power/instances.tsv`) by group and unit, with the count of gates and gated registers |
| `DATABASE=... openroad -exit tests/targets/gate_places.tcl` | each clock gate's distance from the middle of the flops it clocks |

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
| `tests/` | the project's own checks: floorplan and scan targets, scan shift, four-state simulation, clock targets, margins, spares, the SRAM joints, the stricter antenna deck, current density; and the power study's scripts (write activity, power by unit, gate places) |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the chip's feed points |
| `runs/` | run table, run records and pictures |
