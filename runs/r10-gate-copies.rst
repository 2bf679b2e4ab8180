R10: gate copies beside their flops
====================================

R10 was ``make final THREADS=8`` at commit a2b4db3 in a build folder of its own, from
01:49 to 02:56, then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on it, which built
the revision with the ECO placement of commit 4e104d9 and signed off both. It answers R9,
whose gates the placer had left up to 1,091 um from the middle of their flops.

The change
----------

After global placement, ``flow/place.tcl`` cuts each gate's flops into clusters whose
bounding box is at most 150 um in half-perimeter and gives every cluster a copy of the
gate at its middle. The 181 gates of the RTL became 1,185 in the layout. The tree stage
leaves the 1,030 gates with at most eight flops without a tree of their own, because the
tree builder had given each such net an ``sg13g2_buf_16`` root buffer and the free tree
573 delay buffers to balance them, one of which found no legal site. A tie cell no
longer serves pins of two SRAMs.

=========================================  ===================  ===================
figure                                     R9                   R10
=========================================  ===================  ===================
gates in the layout                        181                  1,185
gate to the middle of its flops, median    48.3 um              15.9 um (tree stage)
gate to the middle of its flops, largest   423.2 um             52.1 um (tree stage)
global-route overflow                      0                    0
setup WNS at slow, global route            n/a                  +0.191 ns
``clk`` spread at slow, flow's final       1.996 ns             0.657 ns
setup WNS at slow, sign-off                -1.416 ns            +0.418 ns
hold WNS, sign-off                         +0.074 ns (flow)     +0.065 ns
cells, utilisation after routing           56.0%                47,096, 56.54%
=========================================  ===================  ===================

``slack`` and ``electrical`` pass, and sign-off failed them only because their pending
rows from R9 had nothing left to hold. The sign-off run ended::

    SIGNOFF FAIL tillite_mvr (not signed off): 25 passed; failed: slack, electrical, goals;
    open: clocks; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  goals        4 of 5 items passed
            fail power_mw: 93.082 (at most 87.7)
    OPEN  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 278.09 ps (at most 150),
            u_verify.entry[86].word[6]$_DFF_P_/CLK; 1139 of 6951 pins over

Power
-----

The layout lost R9's saving. Split by cell kind from the power check's
``power/instances.tsv``:

=================================  =======  =========  =======  =========
cells (mW)                         R9       R9 count   R10      R10 count
=================================  =======  =========  =======  =========
flops                              17.16    6,951      17.10    6,951
leaf clock buffers                  9.70    482        12.59    539
inner clock buffers                 9.17    1,435      12.89    878
delay buffers                       2.74    114        14.47    698
clock gates and their copies        0.37    181         2.80    1,185
=================================  =======  =========  =======  =========

Every clock buffer is ``sg13g2_buf_16``. The tree builder takes the gates for macros with
an insertion delay, builds them a tree of their own and balances it against the flops'
tree with delay buffers, and with 1,185 gates that cost 698 of them. The total was
93.08 mW (clock network 44.04, flops 17.10, combinational 9.33, SRAMs 22.62) against
72.25 mW in R9.

The clock slew misses are the copies that drive their flops themselves. Of the 375 that
drive four to eight flops, 185 were over 150 ps at the typical corner (worst 278 ps), and
of the 632 that drive one to three, 17 were (``/CLK`` slew on sign-off's typical
extraction).

The project's checks
--------------------

The floorplan and scan targets (56 of 56), the scan shift simulation, the four-state
simulation of the RTL, netlist and layout and the margins passed (one-cycle path +1.661
ns at slow). The clock targets failed on skew, 1.041 ns at slow against 0.851, with the
vector SRAMs' clocks 0.46 ns ahead of their capture registers, whose gate they hang in
front of::

    FAIL: clk at slow: 6890 sinks (18 SRAM clock pins), insertion 2.046 to 3.087 ns,
    mean 2.724 ns, skew 1.041 ns, at most 0.851 ns

The revision
------------

The ECO's placement of commit 4e104d9 closes 664 pin-dense tiles to the new cells, and
its repair step's global route left no overflow. The revision's sign-off failed
``routing`` and ``parasitics`` on two open nets of its own antenna diodes
(``eco_diode_9`` and ``eco_diode_28``, whose pins the router reported as reached), setup
by 0.043 ns at slow on one endpoint of the level select, one SRAM write pin's slew
(0.5997 ns, at most 0.5952) and the base's clock slew. Its figures were written to
``runs/signoff.csv`` by the record run and are not the release's.

What follows
------------

Run R11 builds the tree without insertion delays, so that the gates are leaves beside the
flops and no delay buffers are needed, drives the flops of each copy with two or more
through an ``sg13g2_buf_4``, and delays the vector SRAMs' clocks to their capture
registers.
