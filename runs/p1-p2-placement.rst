P1 and P2: first placements
===========================

P1 placed the netlist of S1 on the designed floorplan: core 2481.12 x 1239.84 um, die
2503.20 x 1262.52 um, sized so that all placed cells (scan flops and shared tie cells
included) and macros fill 52% of the core. The floorplan check passed all 55 items, and
the placed utilisation was 52.02%.

Timing after placement, with nets buffered only for the estimate::

    clk setup WNS -8.572 ns, TNS -904.189 ns
    aclk setup WNS 5.760 ns, TNS 0.000 ns

Of 403 failing endpoints, 167 were the lane array's window registers
(``u_lanes.window_rows``), fed through select trees of about fifteen small fanout
buffers each. The synthesised netlist drives wide selects through chains of
``sg13g2_buf_1``, so most of the miss was unsized buffering, not logic depth.

For P2 the placement stage keeps its own ``repair_design`` and ``repair_timing -setup``
and saves the result as a second database (``4_1_resize.odb``), while utilisation is
still measured on the legal placement before repair. P2 gave::

    [INFO RSZ-0038] Inserted 5615 buffers in 1156 nets.
    clk setup WNS -0.823 ns, TNS -3.393 ns
    aclk setup WNS 5.739 ns, TNS 0.000 ns

==============================  =========  =========
path                            P1 (ns)    P2 (ns)
==============================  =========  =========
worst ``clk`` endpoint           -8.572     -0.823
window SRAM read                  +1.455     +1.455
vector SRAM read                  +0.750     +0.659
one-cycle path                    +2.616     +2.604
median and address path           +0.004     -0.037
==============================  =========  =========

The worst remaining paths start at the west input ports. ``luma_tag[0]``, which arrives
3.8 ns after the clock, passes the loader's tag checks and frame decode before its first
flop (``u_loader.frame_parity``, -0.82 ns), and the same decode steers the tile write
data (``u_loader.window_write_data_odd``, -0.11 ns). That is fixed in the RTL by
registering the beat at the port. Hold, the fast corner and routing were not run.
