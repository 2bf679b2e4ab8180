Tillite-MVR interface
=====================

This is what the chip sees of ``tillite_mvr``: its ports, its registers and the outcome
wherever two requests can meet on one register, word or port. The function behind the
data is in the *Tillite-MVR specification*.

Ports
-----

=================  =====  ======  ======  ============================================
port               dir    width   clock   meaning
=================  =====  ======  ======  ============================================
``clk``            in     1               core clock, 117.5 MHz
``rst_n``          in     1       async   core reset, active low
``aclk``           in     1               control clock, 58.75 MHz
``aresetn``        in     1       async   control reset, active low
``luma_valid``     in     1       clk     luma beat offered
``luma_ready``     out    1       clk     luma beat taken when both are high
``luma_data``      in     64      clk     eight pixels, pixel ``k`` in bits ``8k+7:8k``
``luma_tag``       in     8       clk     frame, frame start, window line
``bvec_valid``     in     1       clk     block vector offered
``bvec_ready``     out    1       clk     block vector taken when both are high
``bvec_data``      in     16      clk     vector, row and frame start, frame parity
``pvec_valid``     out    1       clk     four pixel vectors offered
``pvec_ready``     in     1       clk     beat taken when both are high
``pvec_data``      out    56      clk     four pixel vectors with pass flags
``s_axi_awaddr``   in     12      aclk    AXI4-Lite write address
``s_axi_awprot``   in     3       aclk    ignored
``s_axi_awvalid``  in     1       aclk
``s_axi_awready``  out    1       aclk
``s_axi_wdata``    in     32      aclk
``s_axi_wstrb``    in     4       aclk    byte enables
``s_axi_wvalid``   in     1       aclk
``s_axi_wready``   out    1       aclk
``s_axi_bresp``    out    2       aclk    ``OKAY`` (0) or ``SLVERR`` (2)
``s_axi_bvalid``   out    1       aclk
``s_axi_bready``   in     1       aclk
``s_axi_araddr``   in     12      aclk    AXI4-Lite read address
``s_axi_arprot``   in     3       aclk    ignored
``s_axi_arvalid``  in     1       aclk
``s_axi_arready``  out    1       aclk
``s_axi_rdata``    out    32      aclk
``s_axi_rresp``    out    2       aclk    ``OKAY`` (0) or ``SLVERR`` (2)
``s_axi_rvalid``   out    1       aclk
``s_axi_rready``   in     1       aclk
``scan_en``        in     1               scan shift enable
``scan_mode``      in     1               test mode: reset synchronisers bypassed,
                                          clock gates open
``scan_in``        in     8               chain inputs; chain 7 is on ``aclk``
``scan_out``       out    8               chain outputs, low until the chains are stitched
=================  =====  ======  ======  ============================================

All streams use the usual valid/ready rule: a beat is taken on a rising ``clk`` edge
where valid and ready are both high, valid may not fall and the data may not change
until the beat is taken, and ready may depend on valid.

Stream formats
--------------

============  ============  ========================================================
stream        bits          content
============  ============  ========================================================
luma          63:0          pixels 0 to 7 of one window line of one strip
luma_tag      7             0 previous frame, 1 next frame
luma_tag      6             first beat of a frame
luma_tag      5:0           window line 0 to 39; on the frame-start beat, bit 0 is the
                            frame parity and bits 5:1 are zero
bvec          6:0           horizontal component, two's complement
bvec          12:7          vertical component, two's complement
bvec          13            first block of a row
bvec          14            first block of a frame
bvec          15            frame parity, equal on every beat of a frame
pvec          14k+6:14k     horizontal component of pixel ``k``
pvec          14k+12:14k+7  vertical component of pixel ``k``
pvec          14k+13        pass flag of pixel ``k``
============  ============  ========================================================

A row of the luma stream has ``W + 3`` strips of 80 beats: lines 0 to 39 of the
previous frame, then lines 0 to 39 of the next. The last three strips are padding: their
pixels are never used, and their tags are checked like those of any strip. The vector stream has one beat per block and the east
stream sixteen, in raster order: beat ``b`` of a block holds row ``b/2``, columns
``4 (b mod 2)`` to ``4 (b mod 2) + 3``, left pixel in the low bits.

A vector component outside -32..+32 (horizontal) or -16..+16 (vertical) is saturated to
the limit and sets ``STATUS.SAT``. A luma beat whose tag disagrees with the loader's count
(frame bit, line, a frame-start mark where none is due or missing where one is due, or a
frame start's parity) and a vector beat whose row or frame start flag disagrees with the
block count set ``STATUS.ORDER``; the beat is used as counted. Bit 15 is read only from
the frame-start beat that locks the vector input.

Vector port flow control
------------------------

The vector port registers every beat it takes, and behind that port register the vector
store keeps one more vector in a pending write until its SRAM is free. Whether the port
takes a beat in a given ``clk`` cycle follows exactly from the terms below.

==================  ==================================================================
term                meaning
==================  ==================================================================
lock                the vector input has taken a frame-start beat from its port
                    register since the last core reset or set of ``ENABLE``
``q``               rows accepted: the running number of the row of the next vector
                    to enter the store, which counts rows whose last vector has
                    entered the store since the lock, on across frames
``s``               the schedule's row: the running number of the row of the block
                    that the schedule started last, taken at the end of that block's
                    slot 0, and 0 after a core reset or a set of ``ENABLE``
port register       one beat taken at the port. After the lock its beat enters the
                    store at the end of a cycle in which ``q <= s + 2`` and the
                    pending write is free. Before the lock it leaves at the end of
                    every cycle and is dropped unless it is a frame start, which
                    locks the input.
pending write       one vector that has entered the store and is not yet written. It
                    is free in a cycle in which it is empty or writes its vector, and
                    it writes in every cycle in which the fetch of the next block's
                    vectors does not read its SRAM.
==================  ==================================================================

The port is active in a ``clk`` cycle when the core is out of reset and was out of reset
with ``ENABLE`` at 1 in the cycle before. The core leaves its reset at the second rising
``clk`` edge after ``rst_n`` rises, and ``ENABLE`` changes at the end of the core cycle
that performs the write. While the port is not active, ``bvec_ready`` is low. While it
is active, ``bvec_ready`` is high exactly when one of these holds:

- the input has not locked yet
- the port register is empty and ``q <= s + 2``
- the beat in the port register enters the store in this cycle, and ``q' <= s + 2``,
  where ``q'`` is ``q + 1`` if that beat is the last vector of its row and ``q``
  otherwise

The port thus takes a beat only if the store will have room for its row, which is at
most two rows beyond the row being processed. Take a frame 4 blocks wide in which no
block has started (``s = 0``). The port takes the vectors of rows 0 to 2 at one beat a
cycle, less the cycles in which the pending write waits. While the last vector of row 2
sits in the port register, ``bvec_ready`` is low even in the cycle in which that vector
enters the store, and it stays low until block (1, 0) has started and ``s`` is 1. Rows
are counted modulo 4 in the design, which is enough because ``q - s`` never exceeds 3.

After a core reset or a set of ``ENABLE`` the fetch first reads the store once the vector
of block (1, 0) has been written. Until then the pending write is always free, so the
port takes row 0 and the first vector of row 1 as fast as they are offered.

Registers
---------

Addresses are byte addresses on the AXI4-Lite port. Address bits 1:0 are ignored, so a
byte address reaches the word that holds it. Bits not listed read 0 and ignore writes. Every access is answered ``OKAY`` except during a core reset (see below).

=======  ==============  ======  =====================================================
offset   name            access  content
=======  ==============  ======  =====================================================
0x000    ``CTRL``        RW      bit 0 ``ENABLE`` (reset 1); bits 7:4 reserved, read 0
0x004    ``FRAME_SIZE``  RW      bits 7:0 ``WIDTH`` in blocks (reset 160); bits 23:16
                                 ``HEIGHT`` in blocks (reset 90)
0x008    ``STATUS``      R/W1C   bit 0 ``SAT``, bit 1 ``RESTART`` (reset 1), bit 2
                                 ``ORDER``, all sticky; bit 8 ``BUSY`` (read only)
0x00C    ``BLOCKS``      RO      blocks whose sixteenth east beat has been taken since
                                 reset, modulo 2^32
0x010    ``ID``          RO      0x4D56_5201
other    none            RO      read 0, writes ignored
=======  ==============  ======  =====================================================

- ``CTRL.ENABLE`` resets to 1, so the block runs a 160 by 90 block frame after reset
  with no register access. At 0 it holds the loader, the vector input, the schedule and
  the east stream in their reset state (ready and valid low) while the registers keep
  their values. Setting it again starts the same frame search as after a core reset,
  without setting ``RESTART``.
- ``FRAME_SIZE`` is written only while ``ENABLE`` is 0; a write while it is 1 is
  ignored. A ``WIDTH`` outside 1 to 160 is stored as the nearer limit, and a ``HEIGHT``
  outside 2 to 90 likewise, so the register always reads a size that is used.
- ``CTRL`` bits 7:4 read 0 whatever is written in the base revision. In the tie-break
  revision they are ``MARGIN``, read and written with byte strobe 0, reset to 0 by the
  core reset and kept through a control reset alone. The rule, and from which block a
  written margin applies, are given in the specification's section on the tie-break
  revision. Software tells the revisions apart by writing a non-zero ``MARGIN`` and reading
  it back.
- ``STATUS`` bits 2:0 are cleared by writing 1. A set event in the same cycle as the clear
  wins, so the bit stays 1. ``BUSY`` is 1 while a block is in the schedule or the east
  stream holds unsent beats.
- Byte strobes apply to every writable register.

Where requests meet
-------------------

=====================================  =================================================
requests                               outcome
=====================================  =================================================
AXI write and read offered together    the write is done first, so a read of the same
while idle                             register returns the new value
AXI write of ``STATUS`` and a set      the bit stays 1
event in the same core cycle
luma write and window read             never on one word: the loader writes only
                                       released slots
vector write and vector read           never on one entry; on one SRAM in one cycle the
                                       read goes first and the write waits
``ENABLE`` written 0 during a frame    the frame is dropped; beats in flight are lost
``CTRL`` write and a block start       the write wins: ``ENABLE`` takes the written
(its slot 0) in the same core cycle    value at the end of that cycle. Written 0, it
                                       drops the block with the frame, so the block
                                       sends no beat and ``BLOCKS`` does not count it.
                                       A write that leaves ``ENABLE`` at 1 does not
                                       disturb the block.
AXI access during a core reset         ready stays low; a request already accepted is
                                       answered ``SLVERR`` with read data 0
core reset during an AXI access        as above; a response already valid stays valid
                                       until taken
control reset during an AXI access     no response; a write the core has seen takes
                                       effect, otherwise none
=====================================  =================================================

Resets
------

While ``rst_n`` is low, ``luma_ready``, ``bvec_ready`` and ``pvec_valid`` are low. While
``aresetn`` is low, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low. The control reset does not disturb the
streams, and the core reset does not disturb a pending AXI4-Lite response. Each reset
may be asserted alone, at any time, and the first access after either ends is served
normally: an AXI4-Lite request in the first ``aclk`` cycle after ``aresetn`` rises is taken
once the slave sees ``ack`` low and its copy of the core reset, which the control reset
also sets, has cleared and four more ``aclk`` cycles have passed (ready at about the ninth
``aclk`` edge after ``aresetn`` rises), and stream beats in the first ``clk`` cycle after
``rst_n`` rises are taken (and dropped until the frame start).
