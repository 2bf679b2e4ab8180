R4: the base revision signed off from an empty build folder
============================================================

R4 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit 23d62d0, in a fresh
clone with an empty build folder. It built the base to GDS, ran the whole sign-off and
every project check on it, and in parallel began the tie-break revision on the base's
final database. The base side ended with ``SIGNOFF PASS tillite_mvr: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``. The revision's repair step then
crashed in antenna repair (see the revision's record), so the command as a whole
exited with status 2. Commit 23d62d0 changed the flow after R3c only where the repair
stage runs for the revision, and the base's code path is the one R3c ran.

Synthesis to the tree took 17 minutes, global and detailed routing with two antenna
rounds 73, the repair round 41 and the final database and GDS 3. The sign-off run took
63 minutes on six cores while the revision was being built beside it, and the project's
checks 8 more, so the base's verdict came 3 hours 25 minutes after the start.

Reproduction of R3c
-------------------

R4's routed database ``6_route.odb`` has the same checksum as R3's and R3c's
(dc65ce2c...), and its final picture is byte for byte R3c's. Every timing, power and
area figure below equals R3c's. ``--record`` rewrote ``runs/signoff.csv`` with the same
values, so the file did not change. The drop figures moved by 0.01 mV against the
values quoted for R3c, which were read from an earlier run's log.

Figures
-------

=====================================  ===========================================
figure                                 R4
=====================================  ===========================================
setup WNS, ``func``, slow/typ/fast     +0.275 / +2.090 / +3.087 ns, TNS 0
setup WNS, ``shift``, slow/typ/fast    +2.257 / +4.827 / +6.295 ns, TNS 0
hold WNS, ``func``, slow/typ/fast      +0.294 / +0.116 / +0.019 ns, TNS 0
hold WNS, ``shift``, slow/typ/fast     +0.294 / +0.116 / +0.019 ns, TNS 0
static drop, chip feed points          VDD 1.33 mV (0.111%) at x 1764, y 636 um;
                                       VSS 1.52 mV (0.126%) at x 1955, y 828 um
power on the workload                  103.2 mW (typical corner)
die and core                           2523.84 x 1273.86 um (3,215,019 um2);
                                       core 2501.76 x 1251.18 um
cells and utilisation                  55,183 placed cells, 922,889 um2 of cells,
                                       56.98% with the macros
``clk`` insertion, slow                2.225 to 2.494 ns, skew 0.269 ns
``clk`` insertion, fast                1.012 to 1.141 ns, skew 0.129 ns
``aclk`` insertion, slow / fast        0.420 to 0.438 ns / 0.176 to 0.194 ns
one-cycle path, slow/typ/fast          +1.709 / +4.411 / +5.827 ns (at least 1.5)
hold at the window address, fast       +0.019 ns, at ``u_win_next_2`` ``B_ADDR[4]``
clock leaves near the level select     384 within 50 um, room for 271 more loads
mutants                                28 of 30, 18 of 20 in control logic
coverage                               100% of lines, 99.8% of branches
=====================================  ===========================================

Both rails peak over the east half of the lane array, away from any SRAM edge. The
project's checks all passed: the floorplan and scan targets (56 items), the scan shift
through eight chains of 6,966 flops, four-state simulation of the RTL, the synthesised
netlist and the final netlist, and the clock insertion and skew check (8 items).

What was not checked
--------------------

Sign-off's ``drc`` notes that density was not checked, since the block carries no fill.
The static drop with every TopMetal1 pin fed along its length was not run again for R4.
R3c gave VDD 1.31 mV and VSS 1.50 mV that way on the same layout.

Hand-off views
--------------

``make handoff-views`` on R4's database and sign-off parasitics wrote the GDS, the LEF
abstract, the final netlist, an SDC per mode (556 port delays in ``func``), SPEF and
Liberty at each corner, and the timing and drop reports. Each corner's Liberty was
written in a session of its own, and the clock-to-output of ``pvec_valid`` (rise, first
table entry) reads 3.287 ns in the slow view, 2.076 ns in the typical one and 1.414 ns in
the fast one. None of these files is committed.

========================  ============
file                      size
========================  ============
``6_final.gds``           70.1 MB
``tillite_mvr.lef``       462 kB
``tillite_mvr_*.lib``     190 kB each
``tillite_mvr_*.spef``    63.1 MB each
``tillite_mvr_func.sdc``  121 kB
========================  ============
