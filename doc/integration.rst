Tillite-MVR integration notes
=============================

These notes are for the chip team that places ``tillite_mvr``. The block is one flat
hardened macro, 2523.84 x 1273.86 um, with signal pins on Metal2 and Metal3 along its
edges and supply pins on TopMetal1. The ports themselves are specified in
*Tillite-MVR interface*, and the plan behind the figures here in *Tillite-MVR
specification*.

Pins
----

Signal pins sit on three edges, on Metal2 along the north edge and on Metal3 along the
west and east edges, at a pitch of 0.96 um on Metal2 and 0.84 um on Metal3. Every pin,
in order along its edge with its centre, is listed in *Tillite-MVR pin order*, which is
generated from the LEF abstract that ``make handoff`` writes; both revisions have the
same pins. The south edge has no pin.

==========  ======  ==============================================  ==============
edge        layer   ports                                           span (um)
==========  ======  ==============================================  ==============
west        Metal3  ``luma_*`` (74), north of the vector SRAMs      y = 871 to 932
west        Metal3  ``bvec_*`` (18), south of the vector SRAMs      y = 393 to 407
east        Metal3  ``pvec_valid``, ``pvec_ready`` and              y = 816 to 840
                    ``pvec_data[27:0]``, north of the east banks
east        Metal3  ``pvec_data[55:28]``, south of the east banks   y = 439 to 462
north       Metal2  ``s_axi_*``, ``scan_*``, ``clk``, ``aclk``,     x = 196 to 324
                    ``rst_n`` and ``aresetn`` (134), in the gap
                    at the west end of the north SRAM row
==========  ======  ==============================================  ==============

Supply
------

VDD and VSS are the only supplies. Each has 33 TopMetal1 pins, 2.2 um wide, running the
full height of the core (y = 11.12 to 1262.74 um) at a pitch of 75.6 um per net. VSS pins
are centred at x = 24.64 + 75.6k um and VDD pins at x = 62.44 + 75.6k um, k = 0 to 32.
TopMetal2 is free over the whole block and belongs to the chip.

The block's static drop was computed with the chip's grid fed only where its TopMetal2
straps cross the block's pins. We assumed the platform's chip grid on that layer, with straps
2.2 um wide at a pitch of 75.6 um per net, running west to east, VSS centred at
y = 24.64 + 75.6k um (k = 0 to 16) and VDD at y = 62.44 + 75.6k um (k = 0 to 15). That
gives 561 VSS and 528 VDD feed points, listed in ``signoff/feed_points.toml``. The chip's
TopMetal2 straps over the block must sit at these heights and be joined to the block's
pins by TopVia2 at every crossing, and the chip's grid must hold each feed point within
its own share of the drop.

============  =================  =================  ======================================
rail          drop, chip feeds   drop, whole pins   left for the chip (3% of 1.2 V)
============  =================  =================  ======================================
VDD           1.33 mV (0.11%)    1.31 mV (0.11%)    34.7 mV (2.89%)
VSS           1.52 mV (0.13%)    1.50 mV (0.12%)    34.5 mV (2.87%)
============  =================  =================  ======================================

The figures are sign-off's static analysis at the typical corner on the sign-off workload
(103.2 mW). "Chip feeds" uses the feed points above, in run R4. "Whole pins" feeds every
pin along its length, in run R3c, which has the same layout. Both rails peak over the
east half of the lane array (VDD at x = 1764, y = 636 um, VSS at x = 1955, y = 828 um),
not at an SRAM edge. The TopMetal1 straps are thick enough that feeding them every
75.6 um instead of along their length adds only 0.02 mV.

Metal fill and density
----------------------

The block carries no metal or active fill, and its GDS was not checked against the kit's
density rules: the chip's fill must bring the block's area within them. The rules of the
kit's density deck are:

=============  ===========================================================  ============
rule           layer and window                                             range
=============  ===========================================================  ============
AFil.g, g1     Activ, whole chip                                            35 to 55%
AFil.g2, g3    Activ, any 800 x 800 um window                               25 to 65%
GFil.g         GatPoly, whole chip                                          at least 15%
M1.j, M1.k     Metal1, whole chip (Metal2 to Metal5 likewise, Mn.j, Mn.k)   35 to 60%
MnFil.h, k     Metaln with its fill, any 800 x 800 um window                25 to 75%
TM1.c, TM1.d   TopMetal1, whole chip                                        25 to 70%
TM2.c, TM2.d   TopMetal2, whole chip                                        25 to 70%
=============  ===========================================================  ============

Clocks
------

``clk`` (117.5 MHz) and ``aclk`` (58.75 MHz) each have their own tree, built from the port
and split so that no clock net has more than eight loads. The chip treats them as
asynchronous. Insertion delay from the port to the registers and SRAM clock pins, on the
sign-off run's extraction of each corner with that corner's views alone, as the Liberty
models of ``make handoff`` are written (``make handoff-reports``, run R6):

============  =========================  =========================  =========================
clock         slow                       typical                    fast
============  =========================  =========================  =========================
``clk``,      2.268 to 2.536 ns,         1.456 to 1.634 ns,         1.015 to 1.139 ns,
base          mean 2.438                 mean 1.565                 mean 1.086
``clk``,      2.299 to 2.581 ns,         1.473 to 1.665 ns,         1.023 to 1.161 ns,
revision      mean 2.465                 mean 1.581                 mean 1.095
``aclk``,     0.424 to 0.443 ns,         0.267 to 0.287 ns,         0.181 to 0.201 ns,
base          mean 0.434                 mean 0.277                 mean 0.191
``aclk``,     0.429 to 0.447 ns,         0.270 to 0.290 ns,         0.182 to 0.203 ns,
revision      mean 0.438                 mean 0.280                 mean 0.192
============  =========================  =========================  =========================

``clk`` reaches 6,905 sinks in the base (18 of them SRAM clock pins) and 6,999 in the
revision, ``aclk`` 79 in both. The tie-break revision hangs its new flops on existing
leaves and leaves the trees' cells as they are; with those added loads and the new
wiring beside the tree, its latest ``clk`` arrival is 45 ps later at the slow corner. A chip that takes either
revision balances to that revision's figures. The project's clock check, which extracts
both corners at nominal RC, reads ``clk`` at 2.225 to 2.494 ns (slow) and 1.012 to 1.141
ns (fast) in the base, lower at the slow corner than the sign-off extraction above.

The port budgets are measured from the register nearest the mean arrival, so the chip
balances its own launching and capturing registers to the mean insertion delay of the
corner it signs off. The Liberty models of ``make handoff`` carry the same latencies in
their arcs.

Resets
------

``rst_n`` resets the core on ``clk`` and ``aresetn`` the AXI4-Lite slave on ``aclk``.
Both assert asynchronously and leave through a two-flop synchroniser in their own domain,
so the chip needs no ordering between them and no clock while they are low. Each may be
asserted alone at any time. After ``rst_n`` rises the block runs a 160 x 90 block frame
with no register access, and the first AXI4-Lite request after either reset is served.
The interface document gives what each reset does to a transfer in flight.

Scan
----

Eight chains of muxed scan flops, with ``scan_in[7:0]`` and ``scan_out[7:0]`` on the
north edge. Chains 0 to 6 are on ``clk``, chain 7 on ``aclk``:

============  =====  =====  =====  =====  =====  =====  =====  =====  =====
revision      0      1      2      3      4      5      6      7      total
============  =====  =====  =====  =====  =====  =====  =====  =====  =====
base          984    984    984    984    984    984    983    79     6,966
tie-break     984    984    984    984    984    1,074  987    79     7,060
============  =====  =====  =====  =====  =====  =====  =====  =====  =====

``scan_mode`` high bypasses the reset synchronisers and opens the clock gates, and
``scan_en`` high selects the chain input of every scan flop. The tester drives both clock
pins at 25 MHz and holds both resets inactive while it shifts. In functional operation
``scan_mode`` and ``scan_en`` must be tied low. The tie-break revision adds 94 flops on
``clk``: the four of ``CTRL.MARGIN`` in chain 6, and the select unit's 90 (the block's
copy of the margin, the registered distances between the block vectors and the
sub-blocks' nearer bits) in chain 5. The lengths are those that the project's scan
shift check flushed through each netlist in run R6.

SRAM test pins
--------------

The SRAMs' BIST inputs are tied low inside the block, their ``A_DLY`` and ``B_DLY``
inputs high, as the kit's datasheet asks, and unused data inputs low. None of them reaches
a port, so the SRAMs are tested through the logic in scan and in functional patterns only.

Antenna protection at the ports
-------------------------------

Every input port drives one buffer beside its pin (``sg13g2_buf_1`` for most, gate area
0.18 um2 on Metal1), and every output port is driven by one. The block has no diode at its
ports, and its LEF abstract carries no antenna areas. The chip's router must protect long
nets into the block's inputs itself, with a diode at the pin or by layer hopping.

Timing at the ports
-------------------

Each port group leaves the chip the share of the period that the specification gives it:
an input delay and an output delay of 3.8 ns on the west streams and 3.4 ns on the east
stream, against ``clk`` (8.51 ns), and 8.5 ns on the AXI4-Lite port against ``aclk``
(17.02 ns), each measured from the register nearest the clock's mean arrival. The hold
budget is 0 ns: the chip's paths into and out of the block may be as fast as they like.
The table gives the worst path of each group on the final databases of run R6 with the
sign-off run's extraction, setup at the slow corner and hold at the fast one
(``make handoff-views`` then ``make handoff-reports``, for each revision; the report is
``build/*/handoff/reports/integration.rpt``). The slack is what the block leaves beyond
the budget: the chip may spend up to that much more than the budget on the path.

===============  =====  ============  ============  ===========================================
group            ports  setup, slow   hold, fast    worst setup path (base)
                        base / rev.   base / rev.
===============  =====  ============  ============  ===========================================
west inputs      90     2.110 / 2.124 0.094 / 0.107 ``luma_valid`` to the loader's data clock gate
west outputs     2      0.904 / 0.860 0.659 / 0.668 fetch's SRAM read flag to ``bvec_ready``
east input       1      0.275 / 0.388 0.282 / 0.294 ``pvec_ready`` to the output buffer's read select
east outputs     57     3.243 / 3.051 0.191 / 0.188 output registers to ``pvec_data``
control inputs   71     6.711 / 6.707 0.119 / 0.115 ``s_axi_bready`` to ``s_axi_bvalid``'s register
control outputs  41     5.336 / 5.339 0.163 / 0.163 the core reset flag to ``s_axi_wready``
===============  =====  ============  ============  ===========================================

The east stream binds first: in the base, ``pvec_ready`` reaches the enable of the output
buffer's read-select register with 0.275 ns to spare at the slow corner; in the
revision, whose ECO resized cells on that cone, the worst ``pvec_ready`` path ends at
the east stage's data register with 0.388 ns. If the chip spends more of the east budget
than 3.4 ns plus that slack, this path fails first. The west outputs come next (0.860 ns
in the revision). Clocks, resets and scan ports (22) are not in the groups: the resets
are timed to their synchronisers and the scan ports in the shift mode.

The hand-off SDC of the ``func`` mode, which stands alone, gives the same slack as the
project's own SDC to the picosecond at the slow corner and within 3 ps at the typical
and fast corners (run R6, both revisions): it was written at the slow corner, and its
port references keep the register nearest the slow corner's mean arrival, where the
project's SDC picks that register again at each corner.

Telling the revisions apart
---------------------------

The base revision reads ``CTRL`` bits 7:4 as 0 whatever is written. The tie-break
revision stores them as ``MARGIN``. Software writes a non-zero value there and reads it
back, and ``MARGIN`` 0, its reset value, gives the base's behaviour exactly.

