E1 to E4: repair of a routed database on its extracted parasitics
===================================================================

R1 met setup at global route (+0.029 ns) and missed it by 1.679 ns once routed and
extracted. We compared each net's global-route capacitance with its extracted
capacitance on R1's database (54,464 nets). Over all nets the extraction gave 0.91 times
the estimate, short nets less and long nets more:

=================================  ======  ==========================
global-route capacitance           nets    extracted / estimated
=================================  ======  ==========================
under 10 fF                        36,851  0.58
10 to 30 fF                        11,789  0.85
30 to 60 fF                         4,395  1.01
60 to 100 fF                          888  1.09
100 to 200 fF                         431  1.19
200 fF and over                       110  1.21
=================================  ======  ==========================

Single long nets reached twice their estimate (``net24916``, 291 fF estimated and 567 fF
extracted), and those nets were driven by ``sg13g2_buf_1`` fanout buffers. No single
scale on the layer capacitances fixes that, so the routed database is repaired on its own
extraction (``flow/extract.tcl`` and ``flow/repair.tcl``, then named ``flow/eco.tcl``).
E1 to E4 developed that stage on R1's routed database.

E1: extraction in the repair session
------------------------------------

Extracting in the same session as the repair and the reroute left the router with
``[INFO DRT-0199]   Number of violations = 537624.`` after its first pass (139,649
minimum-area markers on Metal2, 187,491 shorts on Metal3). Extraction rewrites the
routed wires in memory and drops the router's patches. The run was stopped, and
extraction moved to a session of its own that writes the SPEF and saves nothing.

E2: wires with extended points
------------------------------

The router of a new session then stopped on stored wires::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2424, 1123.92) end=(2424.105, 1125.68), layer Metal2 on net tie_1079_net
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(314.4, 1273.44) end=(314.88, 1257.9), layer Metal2 on net s_axi_rdata[30]

Both nets have a path point with an extension, as do 1,260 nets of R1, all into ports
and SRAM pins. The stage now routes those nets again with the changed ones. With both
fixes the round routed with 0 violations in about 5 minutes, and two antenna rounds
left no antenna violation.

E3: two rounds timing new buffers without wires
-----------------------------------------------

With only the extracted parasitics loaded, the nets that repair adds are timed without
wires (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``). Repair
then chooses ``sg13g2_buf_1`` for buffers that turn out to drive 188 to 258 fF.

==============================  ===================  ===================
round                           setup, slow (ns)     hold, fast (ns)
==============================  ===================  ===================
start (R1, flow extraction)     -1.679, 159 ends     -0.046, 3 ends
after round 1                   -0.768, 31 ends      +0.007
after round 2                   -0.662, 15 ends      +0.007
==============================  ===================  ===================

The flow's extraction gave R1 the same figure as sign-off (-1.6789 ns, 162 endpoints).

E4: placement estimates under the extraction
--------------------------------------------

Placement estimates are now made first and the extraction read over them, so that new
nets carry estimated wires and every other net its extracted ones, and the electrical
repair keeps 20% margins. One such round on E3's result changed 72 cells and rerouted
1,378 nets with 0 router violations and one antenna round. The flow then read +0.195 ns
setup at slow and +0.005 ns hold at fast, and sign-off's timing group agreed::

    figures: period_ns=8.51 setup_slack_ns=0.18595 hold_slack_ns=0.004681 timed_endpoints=29566

Left open by E4: slew at the window SRAMs' write pins (worst
``u_win_next_3.u_sram.u_macro/A_ADDR[7]``, 0.986 ns against 0.595 ns at slow), 13
capacitance misses at slow (repair buffers up to 315.5 fF against 300 fF, and SRAM
read-data pins ``B_DOUT`` just over their 64 fF), and R1's six ``scan_out`` ports
without a buffer. The write-pin net is a repair buffer north of the east SRAM stack
driving a pin on its south face: 324 um apart, and 358 fF once routed around the two
SRAMs.
