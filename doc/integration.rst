Tillite-MVR integration notes
=============================

These notes are for the chip team that places ``tillite_mvr``. The block is one flat
hardened macro, 2523.84 x 1273.86 um, with signal pins on Metal2 and Metal3 along its
edges and supply pins on TopMetal1. The ports themselves are specified in
*Tillite-MVR interface*, and the plan behind the figures here in *Tillite-MVR
specification*.

Supply
------

VDD and VSS are the only supplies. Each has 33 TopMetal1 pins, 2.2 um wide, running the
full height of the core (y = 11.12 to 1262.74 um) at a pitch of 75.6 um per net. VSS pins
are centred at x = 24.64 + 75.6k um and VDD pins at x = 62.44 + 75.6k um, k = 0 to 32.
TopMetal2 is free over the whole block and belongs to the chip.

The block's static drop was computed with the chip's grid fed only where its TopMetal2
straps cross the block's pins. We assumed the platform's chip grid on that layer: straps
2.2 um wide at a pitch of 75.6 um per net, running west to east, VSS centred at
y = 24.64 + 75.6k um (k = 0 to 16) and VDD at y = 62.44 + 75.6k um (k = 0 to 15). That
gives 561 VSS and 528 VDD feed points, listed in ``signoff/feed_points.toml``. The chip's
TopMetal2 straps over the block must sit at these heights and be joined to the block's
pins by TopVia2 at every crossing, and the chip's grid must hold each feed point within
its own share of the drop.

============  =================  =================  ======================================
rail          drop, chip feeds   drop, whole pins   left for the chip (3% of 1.2 V)
============  =================  =================  ======================================
VDD           1.34 mV (0.11%)    1.31 mV (0.11%)    34.7 mV (2.89%)
VSS           1.51 mV (0.13%)    1.50 mV (0.12%)    34.5 mV (2.87%)
============  =================  =================  ======================================

The figures are sign-off's static analysis at the typical corner on the sign-off workload
(103.2 mW), run R3c: "chip feeds" with the feed points above, "whole pins" with every pin
fed along its length. Both rails peak over the east half of the lane array (VDD at
x = 1764, y = 636 um, VSS at x = 1946, y = 828 um), not at an SRAM edge. The TopMetal1
straps are thick enough that feeding them every 75.6 um instead of along their length
adds only 0.03 mV.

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

Timing at the ports
-------------------

Every port budget is met with the block's own share of the period, as the interface
document gives it. The east stream binds first: in run R3c the worst setup path at the
slow corner runs from the ``pvec_ready`` input into the enable of the output buffer's
read-select register, with +0.275 ns of slack. If the chip spends more of the east budget
than the 3.4 ns input delay that the specification allows, this path fails first.
