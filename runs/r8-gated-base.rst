R8: first whole run of the gated design, which failed
======================================================

R8 was meant as release 1.1's run: ``make signoff THREADS=8 SIGNOFF_FLAGS="--release
--record"`` in a fresh clone of commit 7217cb1 with an empty build folder, started at
21:44. It built the base to GDS (21:44 to 22:58), then stopped in three places.

What failed
-----------

1. The sign-off command refused the two flags together::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   A release run compares its figures with ``runs/signoff.csv``, so the record of a new
   design must be written by a run of its own (``--record``) and committed first, and the
   release run (``--release``) follows at that commit. The README gives the sequence.

2. The base's project checks and, once started by hand in the same folder with
   ``--record`` alone (``make -k signoff-checks``), its sign-off run found the layout
   wrong:

   ::

       FAIL  equiv        5 of 6 items passed
               fail macros: 2 of 2648 macro inputs differ from the synthesised netlist:
               u_fetch.u_vec_odd.u_macro/A_CLK, u_fetch.u_vec_even.u_macro/A_CLK
       FAIL  gatesim      13 of 22 items passed
               fail final/test=workload: ... east mismatch in workload frame 0 block (0,0) beat 0
       FAIL  clocks       14 of 16 items passed
               fail slew/func/typ_1p20V_25C: 359 ps (at most 150), u_verify.pvec_data[4]$_DFF_P_/CLK;
               9 of 6951 pins over

   and the four-state simulation of the layout (not of the RTL or the synthesised
   netlist) ended ``FOUR-STATE FAIL: 96 unknown outputs or lost transfers in 5164
   checks``, with ``pvec_data`` unknown while ``pvec_valid`` was high.

   All three point at one cause, which R9 is to confirm. The tree stage gives each SRAM a twin of the leaf
   buffer that clocks most of its capture registers. The vector SRAMs' capture registers
   now sit behind the capture gates (enable ``sram_read_done``), so the twin hung on a
   gated leaf and each vector SRAM was clocked only in the cycle after its own reads. In
   the four-state run the capture registers then never saw the read data, and the
   unknown vectors reached the east port. Tracing the layout's netlist in Icarus showed
   the first unknown at ``u_verify.check_vector`` at 8,574 ns, loaded from
   ``pixel_vector``. The fix (commit 14bd8a2) makes the twin of the buffer that clocks the
   gate when the capture registers are gated, so an SRAM never takes a gated clock.

   The slew came from ``u_output_gate``, one gate for the 57 flops of the east port
   register, which are split between the pins north and south of the east banks, about
   400 um apart. Its tree met the kit's limits at the slow corner but not sign-off's 150
   ps at the typical one. The staging and east port registers now have a gate for each
   half (commit 14bd8a2), which the specification asked for anyway: a group spread over
   the floorplan gets one gate per place.

3. The tie-break ECO stopped in its repair step with GRT-0116: three GCells beside the
   level select at (921 to 936, 698 to 713) um were one track over, among the ECO's new
   nets. Commit 9893aa0 lets the ECO's whole global route leave up to ten GCells over for
   the detailed router, whose violations fail the routing stage.

Figures of the base
-------------------

These are of a layout that is functionally wrong at the vector SRAMs' clocks, so they
show the gated design's timing and tree, not a result.

=====================================  ==================  ==================
figure                                 release 1.0 (R7)    R8 base
=====================================  ==================  ==================
placed cell area, utilisation          761,435 um2, 51.8%  692,509 um2, 49.6%
setup WNS at slow (flow estimate)      +0.275 (sign-off)   +0.150
hold WNS at fast (flow estimate)       +0.019 (sign-off)   +0.034
clock insertion at slow (extracted)    2.225 to 2.494 ns   2.589 to 3.285 ns
clock skew at slow (extracted)         0.269 ns            0.696 ns
clock gates                            2                   179
worst gate enable, setup at slow       n/a                 +0.898 ns
one-cycle path at slow (estimate)      +1.709 (select)     +1.603 (lane sums)
=====================================  ==================  ==================

Sign-off's ``slack`` (39 items), ``electrical``, ``routing``, ``antenna``, ``crossings``,
``macros``, ``grid``, ``placement`` and the port budgets passed on R8's base; its ``drc``,
``lvs``, ``power`` and ``ir`` checks were stopped unfinished when the failures above were
found, and no power figure of the gated design was measured. The scan shift simulation
passed (``SCAN SHIFT PASS: 8 chains, 6951 flops``), as did the clock targets (8 passed,
skew 0.696 ns against the bound of 0.851 ns) and the floorplan check (utilisation
49.62%).
