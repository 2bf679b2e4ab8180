S1: first synthesis
===================

The complete RTL of commit b0940e8 was synthesised by ORFS (flat, slow corner,
``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS``) with ``make synth``. Yosys's statistics:

::

    55298 1.61E+06 cells
        2 9.06E+04   RM_IHPSG13_1P_512x16_c2_bm_bist
        8  7.7E+05   RM_IHPSG13_2P_256x32_c2_bm_bist
    11878 8.62E+04   sg13g2_buf_1

Without the 13,851 buffers, the 2 tie cells and the 10 macros, that is 41,309 logic
cells, 6,706 of them flip-flops, and 634,702 um2. ``LANES`` is 16, the low end of the
accepted range, because one read holds at most 16 complete pairs.

The estimate in the statement of work was about 32,000 cells at 20 lanes. The difference
is storage, counted from the register names in the netlist: 1,792 flops of output
buffers, 800 for the differences of ``B``, 784 for the five vectors' sums, 808 in the lane
pipeline and 256 in the read capture. The specification's section Size corrects the
planned size to about 41,000 logic cells. Nothing was added or removed to move the count.

The size check of the sign-off command allows 1.5 times the locked ceiling of 64,000
cells, so it is not at risk.
