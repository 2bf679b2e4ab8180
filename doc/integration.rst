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
full height of the core (y = 11.12 to 1262.74 um; the four westmost VSS pins start at
y = 10.71 and the four westmost VDD pins end at y = 1263.15) at a pitch of 75.6 um per
net. VSS pins are centred at x = 24.64 + 75.6k um and VDD pins at x = 62.44 + 75.6k um,
k = 0 to 32. TopMetal2 is free over the whole block and belongs to the chip.

The block's static drop was computed with the chip's grid fed only where its TopMetal2
straps cross the block's pins. We assumed the platform's chip grid on that layer, with straps
2.2 um wide at a pitch of 75.6 um per net, running west to east, VSS centred at
y = 24.64 + 75.6k um (k = 0 to 16) and VDD at y = 62.44 + 75.6k um (k = 0 to 15). That
gives 561 VSS and 528 VDD feed points, listed in ``signoff/feed_points.toml``. These
straps are an assumption behind the figures below, not a rule for the chip. A chip grid
with another pitch or direction over the block changes the block's own drop, and the
chip should then rerun the static analysis with its own feed points (the sign-off
configuration takes them as a list). On release 1.0's layout (run R3c), feeding the
TopMetal1 pins along their whole length instead of every 75.6 um lowered the base's drop
by only 0.02 mV.

=========  =========================  =========================
rail       base, chip feeds           tie-break, chip feeds
=========  =========================  =========================
VDD        1.33 mV (0.11%)            1.32 mV (0.11%)
VSS        1.16 mV (0.10%)            1.21 mV (0.10%)
=========  =========================  =========================

The figures are sign-off's static analysis at the typical corner (1.2 V) in run R12, on
each revision's sign-off workload: 77.3 mW for the base, 78.4 mW for the tie-break
revision on its sustained workload at margin 6 (release 1.0: 103.2 and 104.4 mW). Both
rails of the base peak in the middle of the core, between the SRAM rows (VDD at x = 756,
y = 627 um, VSS at x = 1107, y = 760 um), not at an SRAM edge.

The statement of work sets its targets at the slow corner, so the same analysis was also
run there (``make slow-ir``, on run R12's databases), where the block draws less power at
1.08 V:

=========  =========================  =========================
rail       base, slow corner          tie-break, slow corner
=========  =========================  =========================
VDD        1.20 mV (0.11%)            1.20 mV (0.11%)
VSS        1.05 mV (0.10%)            1.10 mV (0.10%)
power      63.7 mW                    64.7 mW
=========  =========================  =========================

Against the limit of 3% per rail, the chip's own grid has about 34 mV of each rail left
at 1.2 V and 31 mV at 1.08 V.

Sign-off does not judge current density, so ``make current-density`` holds every segment
and via of both grids to the technology LEF's DC limits, which are the kit's process
specification's (1 mA per um of width on Metal1, 2 on Metal2 to Metal5, 15 on TopMetal1,
0.4 mA per cut on Via1 to Via4 and 1.4 on TopVia1, for 11 years at 105 C; the kit gives
no figure for 125 C). The currents are read at the fast corner, where the block draws the
most power (``make fast-ir``). On run R12's databases that was 96.9 mW for the base and
98.1 mW for the tie-break revision, and the worst segment stood at 0.218 and 0.231 of its
limit, both on Metal1 supply-pin shapes of cells in the middle of the core. The straps
above Metal1 stay under 0.007 of their limits and the stacked vias from the rails under
0.038. The LEF's unit for a cut layer's figure can also be read as mA per um2, under which
the vias would stand at about 1.03 of the limit; we take the process specification's
reading, per cut. The kit gives no AC (RMS or peak) limit for signal or clock wires, so
none is checked. Release 1.2's own figures follow its record run.

Metal fill and density
----------------------

The block carries no metal or active fill, and its GDS was not checked against the kit's
density rules. The LEF abstract obstructs TopMetal1 between the supply pins and Metal1
to Metal5 over the block's own wiring (9,324 rectangles), so a chip fill step that works
from the abstract leaves most of the block empty. Fill inside the outline must be added
on the merged GDS, clear of the block's own shapes, and the window rules below apply
inside the block too. The rules of the kit's density deck
are:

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
models of ``make handoff`` are written (``make handoff-reports``, run R12):

============  =========================  =========================  =========================
clock         slow                       typical                    fast
============  =========================  =========================  =========================
``clk``,      1.893 to 2.554 ns,         1.216 to 1.644 ns,         0.845 to 1.136 ns,
base          mean 2.296                 mean 1.471                 mean 1.017
``clk``,      1.933 to 2.605 ns,         1.253 to 1.684 ns,         0.875 to 1.166 ns,
revision      mean 2.333                 mean 1.506                 mean 1.046
``aclk``,     0.426 to 0.448 ns,         0.271 to 0.292 ns,         0.185 to 0.206 ns,
base          mean 0.435                 mean 0.279                 mean 0.193
``aclk``,     0.429 to 0.449 ns,         0.274 to 0.292 ns,         0.187 to 0.206 ns,
revision      mean 0.437                 mean 0.280                 mean 0.193
============  =========================  =========================  =========================

``clk`` reaches 6,890 sinks in the base (18 of them SRAM clock pins) and 6,984 in the
revision, ``aclk`` 79 in both. Since release 1.1 about three quarters of the flops sit
behind a clock gate, and a gated flop's edge passes the gate (and for small gates a
buffer) after the tree's leaf. The gated flops are therefore the late end of the spread
and the free flops the early end, and ``clk`` spreads over 0.66 ns at the slow corner,
against 0.27 ns in release 1.0, while its latest arrival is earlier. The tie-break revision
hangs its new flops on existing leaves and leaves the trees' cells as they are; with
those added loads and the new wiring beside the tree, its latest ``clk`` arrival is 51 ps
later at the slow corner. A chip that takes either revision balances to that revision's
figures. The project's clock check, which extracts both corners at nominal RC, reads
``clk`` at 1.851 to 2.506 ns (slow) and 0.847 to 1.122 ns (fast) in the base, lower at the
slow corner than the sign-off extraction above.

The port budgets are measured from the register nearest the mean arrival, so the chip
balances its own launching and capturing registers to the mean insertion delay of the
corner it signs off. The Liberty models of ``make handoff`` carry the same latencies in
their arcs.

Resets
------

``rst_n`` resets the core on ``clk`` and ``aresetn`` the AXI4-Lite slave on ``aclk``.
Both assert asynchronously and are released through a two-flop synchroniser in their own
domain, so the chip needs no ordering between them and each may be asserted alone at any
time. Both clocks must run for a reset to be released. The core leaves its reset at the
second rising ``clk`` edge after ``rst_n`` rises.

The slave also sees the core reset, through its own synchroniser on ``aclk``. While that
copy is low the slave's ready outputs stay low and a request already accepted is answered
``SLVERR`` with read data 0. Once it rises, the slave starts no transfer for four
``aclk`` cycles, and the core trusts the handshake only after it has seen the request
low for eight ``clk`` cycles. ``aresetn`` also sets the slave's copy of the core reset,
so after ``aresetn`` alone the slave waits for the core's acknowledge to be low and for
that copy to clear and its four cycles to pass before its first transfer (the
*Tillite-MVR interface*, section Resets, gives when), and the core keeps its registers.

After ``rst_n`` the block runs a 160 x 90 block frame with no register access. In the
tie-break revision ``CTRL.MARGIN`` returns to 0 with the core reset and keeps its value
through a control reset alone. *Tillite-MVR interface* gives what each reset does to a
transfer in flight.

Scan
----

Eight chains of muxed scan flops, with ``scan_in[7:0]`` and ``scan_out[7:0]`` on the
north edge. Chains 0 to 6 are on ``clk``, chain 7 on ``aclk``:

============  =====  =====  =====  =====  =====  =====  =====  =====  =====
revision      0      1      2      3      4      5      6      7      total
============  =====  =====  =====  =====  =====  =====  =====  =====  =====
base          982    982    982    983    982    982    979    79     6,951
tie-break     990    996    996    996    996    996    996    79     7,045
============  =====  =====  =====  =====  =====  =====  =====  =====  =====

``scan_mode`` high bypasses the reset synchronisers and opens the clock gates, and
``scan_en`` high selects the chain input of every scan flop. The tester drives both clock
pins at 25 MHz and holds both resets inactive while it shifts. In functional operation
``scan_mode`` and ``scan_en`` must be tied low. The tie-break revision adds 94 flops on
``clk`` (the four of ``CTRL.MARGIN``, and the select unit's 90: the block's copy of the
margin, the registered distances between the block vectors and the sub-blocks' nearer
bits), shared out over the seven ``clk`` chains, each just ahead of the nearest base flop of a
chain that has room, so that no chain grows past an even share of the clock's flops. The lengths are those that the project's scan shift check flushed through each
netlist in run R12.

Spare cells
-----------

The base carries 75 clusters of spare cells for a late fix in the metal layers
alone, and the tie-break revision carries the same cells in the same places. Each cluster
holds an ``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1`` and an
``sg13g2_sdfrbpq_2`` scan flop, with one ``sg13g2_tiehi`` and two ``sg13g2_tielo`` of its
own. Instances are named ``spare_N_TYPE`` (``spare_12_nand2``), their ties
``spare_N_tie_high`` and ``spare_N_tie_low_K`` on nets ``spare_N_high`` and
``spare_N_low_K``. *Tillite-MVR specification*, section Spare cells, gives the plan.

On the base of run R17 the spare check read:

==========================================  ===========================================
figure                                      value
==========================================  ===========================================
clusters, all full                          75: 7 to 11 in each ninth of the core
spare cells                                 675 (11,022.5 um2), 1.41% of 47,789 logic cells
ties                                        225
largest distance to a full cluster          137.0 um (limit 150 um)
spare pins with router access               2,400 of 2,400
==========================================  ===========================================

The tie-break revision of the same run keeps all 675 spare cells and 225 ties as the base
has them, and its largest distance to a full cluster is 137.0 um too.

Every spare is placed ``FIRM``, and all but the flops are ``dont_touch``, as are the tie
nets. The inputs of
the combinational spares are tied and their outputs open. Each spare flop is clocked by
the nearest clock gate outside the level select that clocks fewer than eight flops (a
gated branch of ``clk`` without a tree, open whenever ``scan_mode`` is high), shifts on
``scan_en`` and lies on a scan chain, with ``D`` tied low and ``RESET_B`` tied high. Its
``Q`` net may also carry an antenna diode (``sg13g2_antennanp``), which passes no signal. Clusters 0 to 3 stand beside the level select, the candidate
fetch, the register file and the output packing, where a change to the tie-break rule or
the one-cycle path would land. ``make spare-check`` reports the clusters, their reach and
the router's access to every spare pin on each revision's final database.

A metal-only change keeps every placement and the layers below Metal1 as they are and
uses Metal1 to Metal5. To use a spare gate, its input pins are moved from the cluster's
tie nets to the new signals, and its output is connected to the load. A spare flop is
used by moving its ``D`` from the low tie to the new logic; its ``Q`` keeps driving the
next flop's ``SCD`` and may drive new loads too. Where the fix needs the flop on the free
clock, its ``CLK`` moves to the nearest leaf of ``clk`` in the same change. Global route runs incrementally over the
changed nets, and each changed net's wires are destroyed before detailed routing. The
change must then be signed off again, with sign-off's ``frozen`` check holding
``base_layers``.

SRAM test pins
--------------

None of the SRAMs' test pins reaches a port, so the SRAMs are tested through the logic in
scan and in functional patterns only. Inside the block they are tied as follows.

====================================  =====================================  ======
pins                                  SRAMs                                  tie
====================================  =====================================  ======
``*_BIST_EN``, ``*_BIST_CLK``,        all ten                                low
``*_BIST_MEN``, ``*_BIST_WEN``,
``*_BIST_REN``, ``*_BIST_ADDR``,
``*_BIST_DIN``, ``*_BIST_BM``
``A_DLY``, ``B_DLY``                  all ten (the kit's datasheet asks      high
                                      for it)
``A_BM``, ``B_BM``                    all ten (whole-word writes)            high
``A_REN``, ``B_WEN``, ``B_DIN``       the eight window SRAMs (port A         low
                                      writes, port B reads)
``A_DIN[15:13]``                      the two vector SRAMs (13-bit           low
                                      vectors in 16-bit words)
====================================  =====================================  ======

Antenna protection at the ports
-------------------------------

The block has no diode at its ports, and its LEF abstract carries no antenna areas. Of
the base's 176 inputs in run R12, 148 drive one cell beside the pin: a buffer for 75 (70
``sg13g2_buf_1``, two ``sg13g2_buf_2``, ``sg13g2_buf_4`` on ``pvec_ready`` and
``sg13g2_buf_16`` on ``clk`` and ``aclk``), and a hold delay cell
(``sg13g2_dlygate4sd3_1``) for 73 (50 of ``luma_data``, 16 of ``bvec_data``, the six of
``luma_tag`` and one ``scan_in``). The other 28 connect to no gate: the AXI4-Lite
protection bits, address bits 1:0, ``s_axi_wdata[15:8]`` and ``[31:24]`` and
``s_axi_wstrb[1]`` and ``[3]``, which no register reads. The tie-break revision has four
``sg13g2_buf_1`` fewer, one ``sg13g2_buf_2`` more and three ``sg13g2_dlygate4sd1_1``. Every output but two is driven by an ``sg13g2_buf_1``;
``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` share one ``sg13g2_tielo``. The chip's router
must protect long nets into the block's inputs itself, with a diode at the pin or by
layer hopping.

Inside the block, from release 1.2 on, every tied SRAM input has a tie cell of its own
beside the pin, every other SRAM input keeps a diode or its driver within 80 um, and the
flow's antenna rounds work to 0.9 times the kit's ratio, because the router's antenna
check leaves out the SRAMs' own metal behind their pins and the cells' own Metal1. The
kit's antenna deck, made stricter so that a diffusion protects a gate only from the layer
where it joins it (``make antenna-strict``), found on release 1.1's GDS two such gates of
the base at 212.8 and 208.9 and four of the revision up to 256.4, against 200.

Timing at the ports
-------------------

Each port group leaves the chip the share of the period that the sign-off limits give
it: an input delay and an output delay of 3.8 ns on the west streams and 3.4 ns on the
east stream, against ``clk`` (8.51 ns), and 8.5 ns on the AXI4-Lite port against
``aclk`` (17.02 ns), each measured from the register nearest the clock's mean arrival.
The statement of work names the west input and east output delays; the limits apply the
same figures to the west outputs and the east input. Every input is driven by an
``sg13g2_buf_4`` and every output loaded with 15 fF. The minimum delays are 0 ns, so the
block meets hold against a chip path of no delay, with the hold slack below for the
chip's clock skew against the mean insertion. In the shift mode the scan ports have 16
ns of the 40 ns tester period on each side. The table gives the worst path of each group on the final databases of run R12 with the
sign-off run's extraction, setup at the slow corner and hold at the fast one
(``make handoff-views`` then ``make handoff-reports``, for each revision; the report is
``build/*/handoff/reports/integration.rpt``). The slack is what the block leaves beyond
the budget: the chip may spend up to that much more than the budget on the path. The
figures are those of the project's SDC.

===============  =====  =============  =============  ===========================================
group            ports  setup, slow    hold, fast     worst setup path (base)
                        base / rev.    base / rev.
===============  =====  =============  =============  ===========================================
west inputs      90     1.858 / 1.826  0.067 / 0.098  ``luma_valid`` to a copy of the loader's data gate
west outputs     2      0.436 / 0.804  0.455 / 0.338  fetch's SRAM read flag to ``bvec_ready``
east input       1      0.359 / 0.483  0.303 / 0.308  ``pvec_ready`` to the output buffer's read select
east outputs     57     3.081 / 3.040  0.170 / 0.187  output registers to ``pvec_data``
control inputs   71     6.962 / 6.951  0.112 / 0.113  ``s_axi_wvalid`` to the slave's read-ready register
control outputs  41     5.890 / 5.895  0.154 / 0.154  the core reset flag to ``s_axi_awready``
===============  =====  =============  =============  ===========================================

The east stream binds first: in the base, ``pvec_ready`` reaches the output buffer's
read-select register with 0.359 ns to spare at the slow corner, and 0.483 ns in the
revision. If the chip spends more of the east budget than 3.4 ns plus that slack, this
path fails first. The west outputs come next, with 0.436 ns in the base (0.904 ns in
release 1.0). Clocks, resets and scan ports (22) are not in the groups: the resets
are timed to their synchronisers and the scan ports in the shift mode.

The hand-off SDC of the ``func`` mode, which stands alone, gives the same slack as the
project's own SDC to the picosecond at the slow corner and within 3 ps at the typical
and fast corners (run R12, both revisions): it was written at the slow corner, and its
port references keep the register nearest the slow corner's mean arrival, where the
project's SDC picks that register again at each corner.

Telling the revisions apart
---------------------------

The base revision reads ``CTRL`` bits 7:4 as 0 whatever is written. The tie-break
revision stores them as ``MARGIN``. Software writes a non-zero value there and reads it
back, and ``MARGIN`` 0, its reset value, gives the base's behaviour exactly.

