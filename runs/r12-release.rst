R12: release 1.1, both revisions from an empty build folder at commit e28c069
=============================================================================

Before the release: the revision's SRAM input slews (run V15)
-------------------------------------------------------------

On R11's base the tie-break revision failed ``electrical`` at one SRAM write pin
(R11's record). The base's loader and address registers reach two window banks each
through one buffer and about 1.3 mm of wire. The ECO's repair step routes those nets
again although their pins do not change, and the mend step's own routes then move them
once more: ``u_win_next_2`` ``A_DIN[21]``, 0.278 ns at the slow corner in the base, read
0.411 ns on the repair step's extraction, and ``A_DIN[18]`` ended at 0.623 ns on the final
extraction, where the SRAM's Liberty allows 0.595 ns.

Commit e28c069 adds a step to the ECO's mend (``eco/eco_mend.tcl``, section "SRAM
inputs"), before its setup repair: every SRAM input other than a clock that reads over
0.3 ns on the repair step's extraction at the slow corner and has at least 1 ns of setup
slack gets an ``sg13g2_buf_4`` at the pin (``eco_sram_buffer_N``), so that a later route
of the long net ends at a strong driver beside the pin. 44 pins got one. Run V15
(``make eco-final THREADS=8`` on R11's base, then ``make signoff-checks REVISION=eco
SIGNOFF_FLAGS=--record``) then read the worst SRAM A-port pin at 0.368 ns at slow and
ended ``SIGNOFF PASS tillite_mvr_eco: 30 passed``; its figures are the revision's rows of
``runs/signoff.csv``. The threshold of 0.3 ns and the room of 1 ns were set from that one
repair-step extraction and were not varied.

The release run
---------------

R12 ran in a fresh clone of commit e28c069 with an empty build folder, as one command::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

started at 09:21:50 on 2026-12-23 and ended at 12:59:03 (3 hours 37 minutes), with exit status
0 and no make error in its log. An earlier start of this run on the same commit was
ended with the machine that ran it; a second start with ``--release --record`` was
stopped after a minute, since the command refuses the two flags in one run (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of your own``). CI
(``.ci/run`` in a fresh clone of commit 365f187, which adds this record to e28c069, with
an empty ``HOME``, after R12) passed in 18 minutes 24 seconds.

======================================  ========  ==========================================
step                                    ended     file
======================================  ========  ==========================================
synthesis                               09:23:21  ``1_2_yosys.v``
placement                               09:29:34  ``4_place.odb``
clock trees                             09:38:35  ``5_cts.odb``
routing                                 10:22:40  ``6_route.odb``
repair on the extraction, fill, GDS     11:03:46  ``6_final.gds``
base sign-off run                       11:23:03  ``build/signoff/tillite_mvr/report.json``
base project checks                     11:28:11  ``build/checks/margins_fast.log``
revision netlist step                   11:07:06  ``build/tillite_mvr_eco/eco_1_netlist.odb``
revision repair step                    11:46:11  ``build/tillite_mvr_eco/eco_2_repair.odb``
revision mend step                      12:24:35  ``build/tillite_mvr_eco/eco_3_mend.odb``
revision GDS                            12:28:22  ``build/tillite_mvr_eco/6_final.gds``
revision sign-off run                   12:53:45  ``build/signoff/tillite_mvr_eco/report.json``
revision project checks                 12:59:02  ``build/checks_eco/margins_fast.log``
======================================  ========  ==========================================

R12 took 1 hour 53 minutes longer than R7 (1 hour 44 minutes): the base's routing and
its repair round took 85 minutes against R7's 43, and the revision's repair and mend steps
77 minutes.

The base's picture (``build/tillite_mvr/6_final.png``) is ``r11-routed.png`` byte for
byte, and every figure of both sign-off runs equals the one in ``runs/signoff.csv`` (the
base's written by run R11, the revision's by run V15): R12 repeats those builds. Its
checksums, for the next run to compare with: base ``6_route.odb`` a509d529...,
``6_final.odb`` 21b17120...; revision ``patch.tcl`` f33eebf2..., ``6_final.odb``
72ca9a73.... The revision's picture is ``r12-revision.png``. The mend step printed
``SRAM inputs: 44 pins over 0.3 ns buffered``, as in V15.

Base
----

::

    SIGNOFF PASS tillite_mvr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_block_cycles=110 bench_latency_cycles=68 synth_cells=43371
    die_area_um2=3.215e+06 core_area_um2=3.1302e+06 cell_area_um2=8.8342e+05
    wire_length_um=3.6113e+06 power_mw=77.331 period_ns=8.51 setup_slack_ns=0.3586
    hold_slack_ns=0.067325 timed_endpoints=32070 exceptions=10 excepted_endpoints=1128
    max_delays_ns=8.5

``report.json`` has ``"release": true`` and an empty ``not_run`` list; ``record`` passed
17 of 17 and ``goals`` 5 of 5. Setup slack +0.359 ns at slow, +2.058 at typical, +2.914 at
fast in the ``func`` mode, +2.979 ns at slow in ``shift``; hold +0.253, +0.161 and
+0.067 ns in both modes; TNS 0. Static drop at the chip's feed points VDD 1.33 mV (0.11%),
VSS 1.16 mV (0.10%). 47,108 placed cells (883,422 um2) fill 55.72% of the core with the
SRAMs; coverage 100% of lines and 99.75% of branches; mutants 90% of both draws. The
flow's final report of the 1,185 clock gates: worst enable setup +1.048 ns at slow
(``u_lanes.u_clock_gate.u_cell_copy_42``), worst hold +0.107 ns at fast
(``u_fetch.capture[1].u_sram_capture_gate.u_cell``), none failing. The project's checks:

- floorplan and scan targets: 56 passed, 0 failed;
- scan shift: ``SCAN SHIFT PASS: 8 chains, 6951 flops`` (982, 982, 982, 983, 982, 982,
  979 and 79);
- four-state simulation: ``FOUR-STATE PASS`` with 5,165 checks on the RTL, 5,164 on the
  netlist and 5,164 on the layout;
- clock targets: 8 passed; ``clk`` at slow 6,890 sinks, insertion 1.851 to 2.506 ns,
  skew 0.655 ns; at fast 0.847 to 1.122 ns, skew 0.276 ns; ``aclk`` 0.422 to 0.443 ns at
  slow, 0.180 to 0.198 ns at fast;
- margins, 3 passed at each corner: one-cycle path +1.515 (slow), +4.147 (typical),
  +5.637 ns (fast), at least 1.5; hold at the window address pins +0.380, +0.217,
  +0.120 ns.

Tie-break revision
------------------

::

    SIGNOFF PASS tillite_mvr_eco: 31 passed; not applicable: rebuilt, levels, faults
    figures: bench_block_cycles=110 bench_latency_cycles=68
    bench_sustained_start_ns=1.0537e+06 bench_sustained_end_ns=1.2815e+06
    synth_cells=50801 die_area_um2=3.215e+06 core_area_um2=3.1302e+06
    cell_area_um2=9.5172e+05 wire_length_um=4.0179e+06 power_mw=78.429 period_ns=8.51
    setup_slack_ns=0.24578 hold_slack_ns=0.038335 timed_endpoints=32463 exceptions=10
    excepted_endpoints=1162 max_delays_ns=8.5

``report.json`` has ``"release": true`` and an empty ``not_run`` list; ``record`` passed
19 of 19, ``frozen`` 6 of 6, ``goals`` 7 of 7 (11,096 cells added of at most 12,317, 16
moved of at most 150, 20 resized, 4,401 removed, 20,256 nets routed again; power 78.43 mW
of at most 88.7), ``electrical`` 19 of 19, ``drc`` 3 of 3, ``lvs`` 11 of 11. Setup
+0.246 ns at slow, +2.227 at typical, +3.012 at fast (``shift`` +2.865 at slow); hold
+0.318, +0.133 and +0.038 ns; TNS 0. Drop VDD 1.32 mV (0.11%), VSS 1.21 mV (0.10%).
53,779 placed cells (951,718 um2), 57.90% of the core with the SRAMs; coverage 100% of
lines and 99.76% of branches of the patched RTL; mutants 90% of both draws. Clock gates:
worst enable setup +0.793 ns at slow (the same gate copy as in the base), hold +0.107 ns
at fast. The project's checks:

- SRAM places against the base: 10 passed, 0 failed;
- scan shift: ``SCAN SHIFT PASS: 8 chains, 7045 flops`` (990, six chains of 996, and
  79): the 94 new flops are shared out over the seven ``clk`` chains, where release 1.0
  put 90 of them into one chain of 1,074;
- four-state simulation: 5,165 checks on the patched RTL, 5,164 on the netlist and 5,164
  on the layout, all ``FOUR-STATE PASS``;
- clock targets: 7 passed; ``clk`` at slow 6,984 sinks, insertion 1.888 to 2.553 ns,
  skew 0.665 ns; at fast 0.879 to 1.162 ns, skew 0.283 ns; ``aclk`` 0.425 to 0.443 ns at
  slow, 0.182 to 0.199 ns at fast;
- margins, 3 passed at each corner: one-cycle path +0.314, +3.457, +5.188 ns, at least
  0; hold at the window address pins +0.422, +0.209, +0.098 ns.

Power, before and after
-----------------------

Sign-off's power analysis on each revision's sign-off workload (the base's bench
activity; the revision's sustained workload at margin 6), at the typical corner in the
release run and at the slow corner in ``make slow-ir`` on the same databases. Release
1.0's figures are run G0's, on R7's databases.

=====================  ========  ========  ========  ========  ========  ========  ========  ========
group (mW)             base typical        revision typical    base slow           revision slow
---------------------  ------------------  ------------------  ------------------  ------------------
\                      1.0       R12       1.0       R12       1.0       R12       1.0       R12
=====================  ========  ========  ========  ========  ========  ========  ========  ========
clock network          38.30     28.46     38.83     28.99     30.40     22.48     30.86     22.94
sequential cells       32.46     17.16     33.08     17.61     26.53     14.59     27.02     14.95
combinational cells     9.86      9.09      9.92      9.23      8.31      7.66      8.38      7.78
SRAMs                  22.61     22.62     22.59     22.59     19.01     19.02     18.99     19.00
total                  103.24    77.33     104.42    78.43     84.25     63.74     85.25     64.66
change                           -25.1%              -24.9%              -24.3%              -24.1%
=====================  ========  ========  ========  ========  ========  ========  ========  ========

Both revisions meet their goals (at most 87.7 and 88.7 mW) with about 10 mW to spare.
At the slow corner the drop at the chip's feed points is VDD 1.20 mV (0.11%) and VSS
1.05 mV (0.10%) for the base, VDD 1.20 mV (0.11%) and VSS 1.10 mV (0.10%) for the
revision. Both ``make slow-ir`` runs end ``SIGNOFF PARTIAL`` with ``power`` and ``ir``
passed, as a run with ``--only`` does.

Hand-off views and reports
--------------------------

After R12, in the same folder and at the same commit: ``make handoff-views THREADS=8``
for the base (from 12:25, beside the revision's sign-off run) and with ``REVISION=eco``
(from 13:00), the two halves of ``make handoff``; ``make handoff-reports`` for each, and
``make slow-ir``. All exited 0. The views are under ``build/tillite_mvr/handoff`` and
``build/tillite_mvr_eco/handoff``. ``flow/pin_table.py`` on the base's LEF gives
``doc/pins.rst`` with no difference: no pin moved.

``integration.rpt``, worst path of each port group with the project's SDC (setup at slow,
hold at fast), base then revision::

    slow  east_inputs      setup   1 ports  slack   0.359 ns  pvec_ready -> u_verify.read_select[21]$_DFFE_PN0P_/D
    fast  west_inputs      hold   90 ports  slack   0.067 ns  luma_data[20] -> u_loader.beat_data[20]$_DFFE_PP_/D
    slow  east_inputs      setup   1 ports  slack   0.483 ns  pvec_ready -> u_verify.read_select[31]$_DFFE_PN0P_/D
    fast  west_inputs      hold   90 ports  slack   0.098 ns  luma_data[21] -> u_loader.beat_data[21]$_DFFE_PP_/D

The hand-off SDC of the ``func`` mode gives the same slacks as the project's own to the
picosecond at slow and within 3 ps at typical and fast. ``clk`` insertion on the sign-off
extraction, base: 1.893 to 2.554 ns at slow (mean 2.296), 1.216 to 1.644 at typical,
0.845 to 1.136 at fast; revision: 1.933 to 2.605, 1.253 to 1.684 and 0.875 to 1.166 ns.
The integration notes give these figures, the port table, the drop, the scan chains and
the cells at the input ports (counted on R12's final databases: in the base 70
``sg13g2_buf_1``, two ``sg13g2_buf_2``, one ``sg13g2_buf_4``, two ``sg13g2_buf_16`` and
73 ``sg13g2_dlygate4sd3_1``, with 28 inputs that reach no cell).

Left to the chip or outside sign-off
------------------------------------

- Metal and active fill, and density: the block carries no fill, as in 1.0.
- The drop at the slow corner is computed by ``make slow-ir`` but is not a sign-off item.
- The kit's antenna deck made stricter, so that a diode counts only at its own gate (the
  sed command of the sign-off tool's notes on IHP; outside sign-off, whose ``antenna``
  check passes on both), was run on both GDS files of R12 (20 minutes each). On the base
  it marks two gate areas, inside the window SRAMs ``u_win_next_0`` (x = 691.7,
  y = 95.3 um) and ``u_win_next_3`` (x = 2137.4, y = 554.7 um), at cumulative metal
  ratios of 212.8 and 208.9 against 200. On the revision it marks four: two inside
  ``u_win_prev_3`` (x = 2147.0, y = 735.3 um at 256.4, and x = 2137.4, y = 722.5 um at
  216.6), and the inputs of two hold delay cells on the loader's write data,
  ``hold22836`` on ``u_loader.window_write_data_odd[31]`` (202.9) and ``hold21744`` on
  ``u_loader.window_write_data_even[17]`` (201.0). The SRAM pins behind the first two
  were not traced, and none was repaired: the revision's 256.4 stands above the 220 that
  those notes allow to stand, and is listed as open.
