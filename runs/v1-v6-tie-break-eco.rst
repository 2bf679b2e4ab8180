V1 to V6: the tie-break ECO on the routed base
===============================================

The tie-break revision is made on the base's final database by three steps:
``eco/eco_netlist.tcl`` puts the patched synthesis's cones in place of the base's,
``flow/repair.tcl`` repairs and routes the nets that the change touched, and
``eco/eco_mend.tcl`` mends hold and antennas on the routed result. The final stage is
the base's. V1 to V4 ran on R3c's database, V5 inside R4's ``make signoff`` and V6 on R4's
base with ``make eco-final`` at commit 7443c8d.

Size of the change
------------------

The statement of work estimated about 80 gates and four flops. The patched synthesis
(``build/tillite_mvr_eco/logs/patch.log``) changes the cones of 168 endpoints:

=======================================  ==============  ==================
cells in the cones of the 168 endpoints  base            tie-break revision
=======================================  ==============  ==================
logic, without ABC's buffers             3,992           11,146
with ABC's buffers                       5,734           24,038
new flops                                                9
=======================================  ==============  ==================

The rule is applied at every compare of both levels, as the specification asks. Each of
the 20 compares tests three error differences against the margin, and the nearer
candidate comes from sixteen L1 distances and twenty distance compares. In an earlier
count with Yosys's generic gates, the select unit grew from 6,728 to 12,902 cells, of
which about 2,800 are the margin compares, 780 the level-1 distances and 2,600 the
level-2 distances. The nine flops are the four of ``CTRL.MARGIN``, the four of the
block's copy and the registered nearer bit of sub-block (0, 0). ECO step 1 adds the 11,146 cells and 9 flops (11,155)
and sweeps the 4,422 base cells that nothing reads any longer.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - V1
     - new cells at the centroid of their connections, legalised
     - setup -13.5 ns at slow after repair_design; stopped
   * - V2
     - global placement of the new cells with the base locked
     - repaired setup +0.206 ns at slow, hold -0.037 ns slow and -0.069 ns fast on two
       or three endpoints; detailed route reached 0 violations, then repair_antennas
       crashed (23 antenna nets) before the database was saved
   * - V3, V4
     - no buffer removal in setup repair (V3), and no one-cycle margin (V4)
     - stopped with the session, results lost
   * - V5
     - V4's flow inside R4's ``make signoff`` (commit 23d62d0)
     - repaired setup +0.029 ns, hold -0.037 ns slow (3 endpoints) and -0.069 ns fast
       (6), all at window ``B_ADDR`` pins; detailed route done, then repair_antennas
       crashed again with 21 antenna nets
   * - V6
     - the mend step, buffer removal allowed again (commit 7443c8d)
     - see below
