R1: first routed database and sign-off groups
=============================================

The flow of commit ae57d81 (RTL of 38b174a) ran from synthesis to GDS with ``make
final`` in about 65 minutes on 8 threads: clock trees, repair at both corners, global
route with no overflow, detailed route, three rounds of antenna repair, plain fill, the
final database, DEF and GDS. The sign-off command then ran group by group, each with its
own ``--only`` and output folder, on that database.

Global route after repair::

    Total          1688631        512243           30.33%             0 /  0 /  0
    clock  corner  setup WNS   setup TNS  failing   hold WNS    hold TNS  failing
    clk    slow        0.029       0.000        0      0.142       0.000        0
    clk    fast        2.575       0.000        0      0.051       0.000        0

Detailed route ended with ``[INFO DRT-0199]   Number of violations = 0.`` and one net
still breaking an antenna rule. The sign-off groups gave::

    PASS  gatesim      22 of 22 items passed, 104 s
    PASS  size         2 of 2 items passed, 11 s
    FAIL  structure    5 of 7 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 25 s
    PASS  crossings    6 of 6 items passed, 34 s
    FAIL  rtl          5 of 6 items passed, 154 s
    PASS  placement    3 of 3 items passed, 17 s
    FAIL  antenna      0 of 1 items passed, 61 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  macros       11 of 11 items passed, 73 s
    PASS  power        4 of 4 items passed, 179 s
    PASS  routing      6 of 6 items passed, 225 s
    PASS  ir           2 of 2 items passed, 262 s
    FAIL  electrical   6 of 19 items passed, 114 s
    PASS  parasitics   3 of 3 items passed, 114 s
    PASS  corners      12 of 12 items passed, 115 s
    FAIL  slack        34 of 39 items passed, 115 s
    PASS  clocks       16 of 16 items passed, 190 s
    PASS  constrained  19 of 19 items passed, 190 s
    PASS  exceptions   3 of 3 items passed, 190 s
    PASS  sdc          23 of 23 items passed, 190 s

==========================================  ===============================================
figure                                      R1
==========================================  ===============================================
setup, ``func``, slow / typical / fast      -1.679 / +1.544 / +2.837 ns
hold, ``func``, slow / typical / fast       +0.048 / -0.012 / -0.046 ns
setup, ``shift``, slow                      +2.677 ns
clock skew, latency, clock slew             0.387 ns, 2.156 ns, 66.8 ps
one-cycle path after routing (flow report)  +2.466 ns at slow
static IR drop                              0.12% (1.44 mV), limit 3%
power on the workload                       103.4 mW (clock 39.3, macros 22.7)
utilisation after routing                   56.64%, 54,829 cells, 912,057 um2
wire length, vias                           3.74 m, 425,170
router violations                           0
==========================================  ===============================================

What failed, and what follows:

- Setup at the slow corner: 162 endpoints, worst -1.679 ns from ``u_verify.read_beat`` to
  ``u_verify.stage_data``. The same paths were met at global route, so detailed routing
  and extraction cost them about 1.7 ns. The next step is a scripted repair on the routed
  database, starting from these paths.
- Hold: three endpoints at the fast corner, worst -0.046 ns, from
  ``u_win_next_1.corner_addr_q`` to the macro's ``B_ADDR``. Hold repair keeps its
  buffers off the one-cycle nets, and this registered corner address shares them.
- Electrical: slew and capacitance over the limits on repair buffers and on the loader's
  write data and address, which drive the write ports of all eight window macros; each
  ``scan_out`` gate drives its port with no buffer.
- One antenna violation left after three rounds.
- ``rtl``: 49 of 7,166 registers' next states differ from the RTL, all in the vector
  address lanes of the candidate fetch. ``equiv`` against the synthesised netlist passed,
  so the difference lies between the RTL and its synthesis; it is not diagnosed yet.
- ``structure``: the constant ``bresp[0]``/``rresp[0]`` and the unread AXI4-Lite address
  and data bits need listing with their reasons.
- The decks passed on R1's GDS::

      PASS  lvs          11 of 11 items passed, 501 s
      PASS  drc          3 of 3 items passed, 2140 s

  ``goals`` and ``record`` need a whole run.

Each miss stands in ``signoff/pending``. The picture is ``r1-routed.png``.
