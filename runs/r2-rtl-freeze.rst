R2: RTL freeze, routed-database repair and the first whole sign-off run
=========================================================================

R2 is the RTL of commit 6dccf8f (the RTL freeze) under the flow of commit dc37a4a, built
with ``make final`` on 8 threads: synthesis to clock trees in 17 minutes, routing with
three antenna rounds in 60, two rounds of repair on the routed database's extraction in
44, and the final database, DEF, GDS and picture in 3. Sign-off then ran whole with
``--record``, and the project's own checks beside it.

Placement of the frozen netlist::

    utilisation 51.98%: cells 766452 um2 and macros 860752 um2 over a core of 3130152 um2
    clk setup WNS -0.008 ns, TNS -0.022 ns

The core stays 2501.76 x 1251.18 um and the die 2523.84 x 1273.86 um (3.215 mm2).

Global route after repair had no overflow (``Total 1688631 516060 30.56% 0 / 0 / 0``),
and 766 diodes stand beside the SRAM pins. Detailed routing ended with 0 violations and
no antenna violation after three rounds. The repair rounds on the routed database:

========================  ==================  =================  ======================
step                      setup, slow (ns)    hold, fast (ns)    cells changed, nets
                                                                 rerouted
========================  ==================  =================  ======================
after the tree            -0.012              +0.030
global route, repaired    +0.197              -0.027
routed, extracted         -1.336, 200 ends    -0.020, 2 ends
round 1, as repaired      +0.102              +0.002             158, 1,611
round 1, extracted        -0.262, 10 ends     -0.003, 1 end
round 2, as repaired      +0.222              +0.001             33, 1,344
final, extracted          -0.079, 1 end       +0.001
========================  ==================  =================  ======================

Sign-off gave the same setup figure::

    fail setup/func/slow_1p08V_125C: -0.079145 ns (at least 0), u_verify.read_beat[0]$_DFFE_PN0P_/Q to u_verify.stage_data[16]$_DFFE_PP_/D; 1 of 14335 endpoints miss, by 0.07914 ns in all
    figures: period_ns=8.51 setup_slack_ns=-0.079145 hold_slack_ns=0.000744 timed_endpoints=29566

The one endpoint left is the output buffer's read: ``read_beat`` selects one of 32 beats
of the two buffered blocks, whose flops cover much of the east third, and the selected
bits then travel to ``stage_data``. Each round fixes the paths it sees, and rerouting the
repaired nets moves a few others over the edge.

The whole run (``signoff run signoff/tillite_mvr.toml --record``) ended::

    PASS  rtl          6 of 6 items passed, 392 s
    PASS  routing      6 of 6 items passed, 401 s
    PASS  ir           2 of 2 items passed, 451 s
    PASS  lvs          11 of 11 items passed, 627 s
    PASS  drc          3 of 3 items passed, 2158 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tillite_mvr (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

==========================================  ===============================================
figure                                      R2
==========================================  ===============================================
setup, ``func``, slow / typical / fast      -0.079 / +2.133 / +3.136 ns
hold, ``func``, slow / typical / fast       +0.184 / +0.064 / +0.0007 ns
setup, ``shift``, slow / typical / fast     +4.439 / +6.070 / +6.992 ns
hold, ``shift``, slow / typical / fast      +0.184 / +0.064 / +0.0008 ns
one-cycle path after routing (flow report)  +2.367 ns at slow
static IR drop                              VDD 0.110% (1.32 mV), VSS 0.112% (1.35 mV)
power on the workload                       103.4 mW
cells, area after routing                   55,561 cells, 918,636 um2, 56.85% of the core
wire length, vias                           3.78 m, 428,812
router violations, antennas                 0, 0
==========================================  ===============================================

``drc`` notes that density was not checked, and both decks take the SRAMs as black
boxes.

Electrical misses left (sign-off, slow corner unless stated):

- slew at three write-address pins of ``u_win_next_3`` (0.699 ns against 0.595 ns), fed
  by a repair buffer on the far side of the east SRAM pair, so the wire runs round both
  SRAMs;
- capacitance on seven pins: repair buffers up to 326.5 fF against 300 fF, and
  ``u_win_prev_3`` ``B_DOUT[3]`` at 87.6 fF against the SRAM's 64 fF (78.7 fF at
  typical);
- fanout 16 on ``clkbuf_0_aclk``: the tree builder's H-tree for ``aclk`` (79 sinks) put
  no buffer on its first three levels, so the root drives the 16 level-4 buffers.

The project's own checks on R2's database all passed: the floorplan and scan targets (55
items), the scan shift through all eight chains (6,934 flops), the four-state simulation
of the RTL, the synthesised netlist and the final netlist, and the clock check::

    pass: clk at slow: 6873 sinks (18 SRAM clock pins), insertion 1.966 to 2.321 ns, mean 2.175 ns, skew 0.355 ns, at most 0.851 ns
    pass: clk at fast: 6873 sinks (18 SRAM clock pins), insertion 0.914 to 1.104 ns, mean 1.003 ns, skew 0.190 ns, at most 0.851 ns
    pass: aclk at slow: 79 sinks (0 SRAM clock pins), insertion 0.383 to 0.441 ns, mean 0.415 ns, skew 0.059 ns, at most 1.702 ns
    pass: 404 clock leaves within 50 um of the level select (1171 x 389 um) have room for 346 more loads, at least 4

What comes next: the SRAM pins need buffers placed on the pins' own side before the tree
is built (write data and address, read data), the ``aclk`` root needs a level of
buffers, and the last setup endpoint needs either a third repair round that converges or
a shorter read path in the output buffer.
