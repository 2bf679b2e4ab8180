P3: input registers and select copies
=====================================

Run P2 left ``clk`` at -0.823 ns. Its worst paths began at ``luma_tag``, which arrives
3.8 ns into the cycle and went through the loader's tag checks and frame decode before
its first flop, and at the alignment selects, which reached the 16 lanes' window muxes
through buffer trees about ten levels deep.

The fix was in the RTL (commit 38b174a). The loader and the vector input register each
beat at the port before any decode, with ``luma_ready`` and ``bvec_ready`` taken from
flops that look one cycle ahead. The lane array keeps 141 copies of its selects, one per
lane row and window line, marked ``keep`` so that synthesis does not merge them, and all
141 were found distinct in the synthesised and the placed netlists. Latency grew by one
cycle, to 68; the period stayed at 110.

P3 placed that RTL with the same flow as P2::

    utilisation 51.98%: cells 766266 um2 and macros 860752 um2 over a core of 3130152 um2
    clk setup WNS -0.016 ns, TNS -0.030 ns
    aclk setup WNS 6.195 ns, TNS 0.000 ns

==============================  =========  =========
path                            P2 (ns)    P3 (ns)
==============================  =========  =========
worst ``clk`` endpoint           -0.823     -0.016
luma ports to first flop         -0.823     +3.152
window row to lane windows       -0.054     +1.431
median and address path          -0.037     +0.257
one-cycle path                   +2.604     +1.204
window SRAM read                 +1.455     +1.589
vector SRAM read                 +0.659     +0.705
==============================  =========  =========

The three endpoints still failing, by at most 16 ps, are ``u_verify.stage_data[3]`` and
two bits of ``u_fetch.sram_read``, whose enable clear fans out through about seven buffer
levels. The flops grew from 6,706 to 6,934 and the placed cell area by 3.6%, so the core
that the flow sizes for 52% grew to 2501.76 x 1251.18 um.

The one-cycle path lost 1.4 ns although nothing on it changed: three placements of
nearly the same netlist gave 2.60, 2.33 and 1.20 ns, which is placement noise on a path
that spans the die. The plan needs 1.5 ns after routing. The flow now gives the window
macros' read clock pins 2.0 ns of extra setup uncertainty while it repairs timing at
placement and after the clock tree, and 1.5 ns at global route, so that repair protects
that slack; the extra uncertainty is removed before every report. Hold and routing were
not run in P3.
