G1: the gated design's first layout, and the clock tree through the gates
==========================================================================

G1 was ``make final THREADS=8`` on commit 7a3ada0, the RTL with all 177 new gates, in a
build folder of its own. It reached the repair stage on the routed database and was
stopped there, because the tree stage had to change. The tree-stage trials G1a to G1c ran
``flow/cts.tcl`` alone, four threads each, on G1's placed database (``4_1_resize.odb``).

Placement
---------

The gates replace about 4,700 hold muxes, so the placed netlist shrinks from 761,435 um2
of cells (release 1.0 rebuilt from commit 5ed58bb) to 692,509 um2, and utilisation in the
outline of the RTL freeze falls from 51.82% to 49.62%. Setup after placement repair was
-0.000 ns (1.0: -0.052 ns). Every gate enable met setup with 1.554 ns or more on ideal
clocks.

The tree
--------

After the tree the slow corner read -0.198 ns of setup and -0.107 ns of hold, with 1,704
hold buffers inserted (617 in 1.0), and the clock arrival at the flops spread over

::

    clk   slow    6872 registers, insertion mean 3.412 ns, min 2.967, max 3.731, spread 0.764 ns
    clk   fast    6872 registers, insertion mean 1.637 ns, min 1.473, max 1.799, spread 0.326 ns

against 2.526 to 2.824 ns (spread 0.298 ns) in 1.0 at the same stage. The tree builder
reported the gates' 179 clock pins as a sink group of their own ("Clock net clk for macros
has 179 sinks"), balanced them against the free flops without the trees below them, and
padded the free flops' branches with 113 ``sg13g2_buf_16``. By clock source, the flops
behind the small gates of ``u_fetch`` and ``u_select`` (context, winners, fetch position,
pending vector) were clocked at 2.98 to 3.02 ns, the free flops at 3.45 ns on average and
the output buffer's 128 entries at 3.26 to 3.72 ns. The hold misses left after the tree
were on scan data pins between such branches, for example ``u_select.first_parent_sum``
into ``u_lanes.candidate_store[1]``.

At global route setup was +0.057 ns and hold -0.123 ns at slow, with no overflow.

Trials at the tree stage
------------------------

======  ================================================  ======  ======  ======  ========
run     change                                            spread  setup   hold    hold
                                                          (ns)    (ns)    (ns)    buffers
======  ================================================  ======  ======  ======  ========
G1      stock tree builder                                0.764   -0.198  -0.107  1,704
G1a     ``-balance_levels``                               0.764   -0.198  -0.107  1,704
G1b     ``-no_insertion_delay``                           1.274   -0.008  -0.565  773
G1c     buffers in front of every early gate (58 in       0.589   -0.198  +0.112  1,680
        five rounds)
======  ================================================  ======  ======  ======  ========

Spread and setup are at the slow corner, hold at slow, all after the tree stage's repair.
``-balance_levels`` changed nothing. Without the padding of G1b the free flops came out at
2.28 ns and the gated ones up to 3.41 ns, so the padding is wanted. G1c keeps it and then
delays each gate whose flops are more than 0.1 ns ahead of the free flops, which brought
the early branches to within 0.22 ns of the mean and the west vector port's register
(``u_fetch.input_data``) from 0.53 ns ahead of the mean to 0.05 ns. Its remaining spread
comes from the output buffer's latest entries (up to 3.73 ns) and is within the clock
targets' bound of 0.851 ns. G1c's procedure is in ``flow/cts.tcl`` from commit 7217cb1 on.

What was not run
----------------

G1 was not extracted or signed off, and no trial went past the tree stage. The release run
R8 builds the design again with the balanced tree.
