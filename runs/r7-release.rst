R7: release 1.0, both revisions from an empty build folder at commit 45ca654
============================================================================

R7 is the release run. It ran in a fresh clone of commit 45ca654 with an empty build
folder, as one command::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

started at 11:22:44 and ended at 13:06:43 (1 hour 44 minutes), with exit status 0 and no
make error in its log. CI (``.ci/run`` in another fresh clone of commit 45ca654, with an
empty ``HOME``, at a lower priority beside R7) passed in 12 minutes 9 seconds.

======================================  ========  ==========================================
step                                    ended     file
======================================  ========  ==========================================
synthesis                               11:23:53  ``1_2_yosys.v``
placement                               11:28:21  ``4_place.odb``
clock trees                             11:33:03  ``5_cts.odb``
routing                                 11:58:37  ``6_route.odb``
repair on the extraction, fill, GDS     12:16:15  ``6_final.gds``
base sign-off run                       12:27:15  ``build/signoff/tillite_mvr/report.json``
base project checks                     12:30:23  ``build/checks/margins_fast.log``
revision ECO to GDS                     12:49     ``build/tillite_mvr_eco/6_final.gds``
revision sign-off run                   13:02:51  ``build/signoff/tillite_mvr_eco/report.json``
revision project checks                 13:06:43  ``build/checks_eco/margins_fast.log``
======================================  ========  ==========================================

The base's ``6_route.odb`` (dc65ce2c...) and ``6_final.odb`` (ab56fd9e...) have the
checksums of R4, R5 and R6, and its picture is ``r4-routed.png`` byte for byte. The
revision's netlist patch (``patch.tcl``, e7e23fbb...) is R6's, and its picture is
``v13-routed.png`` byte for byte.

Base
----

::

    SIGNOFF PASS tillite_mvr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_block_cycles=110 bench_latency_cycles=68 synth_cells=56816
    die_area_um2=3.215e+06 core_area_um2=3.1302e+06 cell_area_um2=9.2289e+05
    wire_length_um=3.9444e+06 power_mw=103.24 period_ns=8.51 setup_slack_ns=0.27536
    hold_slack_ns=0.019195 timed_endpoints=29759 exceptions=10 excepted_endpoints=1118
    max_delays_ns=8.5

``report.json`` has ``"release": true`` and an empty ``not_run`` list; ``record`` passed
17 of 17 against ``runs/signoff.csv``. The project's checks:

- floorplan and scan targets: 56 passed, 0 failed;
- scan shift: ``SCAN SHIFT PASS: 8 chains, 6966 flops``;
- four-state simulation: ``FOUR-STATE PASS: 5165 checks`` on the RTL, 5164 on the netlist
  and 5164 on the layout;
- clock targets: 8 passed; ``clk`` at slow 6,905 sinks, insertion 2.225 to 2.494 ns,
  skew 0.269 ns; at fast 1.012 to 1.141 ns, skew 0.129 ns; ``aclk`` 0.420 to 0.438 ns at
  slow, 0.176 to 0.194 ns at fast;
- margins, 3 passed at each corner: one-cycle path +1.709 (slow), +4.411 (typical),
  +5.827 ns (fast), at least 1.5; hold at the window address pins +0.294, +0.116,
  +0.019 ns.

Tie-break revision
------------------

::

    SIGNOFF PASS tillite_mvr_eco: 31 passed; not applicable: rebuilt, levels, faults
    figures: bench_block_cycles=110 bench_latency_cycles=68
    bench_sustained_start_ns=1.0537e+06 bench_sustained_end_ns=1.2815e+06
    synth_cells=1.0389e+05 die_area_um2=3.215e+06 core_area_um2=3.1302e+06
    cell_area_um2=9.9337e+05 wire_length_um=4.3349e+06 power_mw=104.42 period_ns=8.51
    setup_slack_ns=0.11832 hold_slack_ns=0.070733 timed_endpoints=30152 exceptions=10
    excepted_endpoints=1152 max_delays_ns=8.5

``report.json`` has ``"release": true`` and an empty ``not_run`` list; ``record`` passed
19 of 19, ``frozen`` 6 of 6, ``goals`` 6 of 6 (11,122 cells added, 12 moved, 18 resized,
4,422 removed, 20,476 nets routed again), ``drc`` 3 of 3, ``lvs`` 11 of 11. The ECO's
final report: ``clk`` setup +0.118 ns at slow and +3.073 at fast, hold +0.327 and +0.071
ns; ``aclk`` setup +5.336 and +6.999, hold +0.396 and +0.106 ns. The project's checks:

- SRAM places against the base: 10 passed, 0 failed;
- scan shift: ``SCAN SHIFT PASS: 8 chains, 7060 flops``;
- four-state simulation: 5165 checks on the patched RTL, 5164 on the netlist and 5164 on
  the layout, all ``FOUR-STATE PASS``;
- clock targets: 8 passed; ``clk`` at slow 6,999 sinks, insertion 2.252 to 2.522 ns,
  skew 0.270 ns; at fast 1.021 to 1.166 ns, skew 0.144 ns; ``aclk`` 0.424 to 0.442 ns at
  slow, 0.177 to 0.196 ns at fast;
- margins, 3 passed at each corner: one-cycle path +0.255, +3.436, +5.180 ns; hold at the
  window address pins +0.410, +0.191, +0.071 ns.

Both figures lines are R6's as printed in its record; the revision's line also prints the
sustained workload's start and end, and ``record`` passed on all 19 of the revision's figures
in ``runs/signoff.csv``. R7 is the first run in which the revision's four-state
simulation of the patched RTL ran and passed (R6's patched RTL did not build in Icarus).

Hand-off views and reports
--------------------------

After R7, in the same folder and at the same commit: ``make handoff THREADS=8`` (from 14:26), then ``make handoff-reports`` and ``make handoff-reports REVISION=eco``, and
``make slow-ir`` beside them; all exited 0 by 14:34. The views of each revision, under
``build/tillite_mvr/handoff`` and ``build/tillite_mvr_eco/handoff`` (bytes):

==============================  ===========  ===========
file                            base         revision
==============================  ===========  ===========
``6_final.gds``                 70,119,570   77,948,138
``6_final.v``                   6,823,988    7,805,512
``tillite_mvr.lef``             462,370      445,613
``tillite_mvr_slow.lib``        190,051      190,051
``tillite_mvr_typ.lib``         190,049      190,049
``tillite_mvr_fast.lib``        190,052      190,052
``tillite_mvr_slow.spef``       63,059,818   70,862,336
``tillite_mvr_typ.spef``        63,059,815   70,862,333
``tillite_mvr_fast.spef``       63,059,818   70,862,336
``tillite_mvr_func.sdc``        121,104      121,232
``tillite_mvr_shift.sdc``       121,121      121,249
==============================  ===========  ===========

with the sign-off run's setup and hold reports of each mode and corner and its drop logs
under ``reports/``. Each Liberty model was written in a session of its own, and the
corners differ as they should: the base's clock-to-``pvec_data[0]`` rise at the smallest
load is 3.475 ns in the slow model, 2.189 ns in the typical and 1.487 ns in the fast.
``flow/pin_table.py`` on the base's LEF gives ``doc/pins.rst`` with no difference.

``integration.rpt``, worst path of each port group with the project's SDC (setup at slow,
hold at fast), base then revision::

    slow  east_inputs      setup   1 ports  slack   0.275 ns  pvec_ready -> u_verify.read_select[16]$_DFFE_PN0P_/D
    fast  west_inputs      hold   90 ports  slack   0.094 ns  luma_data[19] -> u_loader.beat_data[19]$_DFFE_PP_/D
    slow  east_inputs      setup   1 ports  slack   0.388 ns  pvec_ready -> u_verify.stage_data[40]$_DFFE_PP_/D
    fast  west_inputs      hold   90 ports  slack   0.107 ns  luma_data[20] -> u_loader.beat_data[20]$_DFFE_PP_/D

Every figure of the port and insertion tables in the integration notes, which came from
R6, is the same in R7's reports. ``make slow-ir``: base 84.25 mW, VDD 1.19 mV, VSS
1.38 mV; revision 85.25 mW, VDD 1.18 mV, VSS 1.16 mV (slow corner, 1.08 V).
