.. ============================================================================
.. interface.rst
.. Behaviour at the ports and registers
.. ============================================================================

======================================
Gadolinite-RSC interface specification
======================================

1 Overview
==========

Gadolinite-RSC merges radar video from up to eight sites into a 256 x 256 mosaic
of 8-bit cells and streams the mosaic out with a stale flag for each 4 x 4 tile.
This document states what is seen at the pins and through the registers, fully
enough to verify the chip from. Internal structure is given in the design
specification and is not needed here.

Bit 0 is the least significant bit everywhere. Cells, samples and weights are
unsigned. "Core cycle" means one period of ``clk_i``.

2 Pins
======

2.1 Signal pins
---------------

The 58 signal pins are listed in the following table.

==================  =====  =====  =============  ==================================================
Pin                 Dir    Edge   Clock          Function
==================  =====  =====  =============  ==================================================
clk_i               in     N      clk_core       core clock, 105 or 120 MHz (40 ns in scan shift)
rst_n_i             in     S      async          chip reset, active low
vid_clk_i           in     W      clk_video      video clock, 50 MHz, from the front-end FPGA
vid_data_i[15:0]    in     W      clk_video      video word
vid_valid_i         in     W      clk_video      word valid
vid_hdr_i           in     W      clk_video      word is a header word
vid_pause_o         out    W      clk_video_out  pause request to the FPGA
vid_clk_o           out    W      clk_video_out  vid_clk_i returned with vid_pause_o
rd_clk_o            out    E      clk_readout    readout clock, clk_i divided by two
rd_data_o[15:0]     out    E      clk_readout    two mosaic cells
rd_valid_o          out    E      clk_readout    transfer valid
rd_sof_o            out    E      clk_readout    first transfer of a frame
rd_stale_o          out    E      clk_readout    the tile that holds both cells is stale
rd_ready_i          in     E      clk_readout    receiver ready
spi_sclk_i          in     S      clk_spi        SPI clock, at most 10 MHz, runs only inside a frame
spi_cs_n_i          in     S      clk_spi        SPI chip select, active low
spi_mosi_i          in     S      clk_spi        SPI data in
spi_miso_o          out    S      clk_spi        SPI data out
test_mode_i         in     S      static         scan test mode
scan_en_i           in     S      clk_core       scan shift enable
scan_in_i[3:0]      in     S      clk_core       scan chain inputs
scan_out_o[3:0]     out    S      clk_core       scan chain outputs
==================  =====  =====  =============  ==================================================

In functional use ``test_mode_i`` and ``scan_en_i`` must be held low, and
``scan_out_o`` is low.

2.2 Supply pins
---------------

There are 18 supply pads: five core VDD and five core VSS pads, and four IOVDD
and IOVSS pairs. North carries two VDD, two VSS and one I/O pair. East, south and
west each carry one VDD, one VSS and one I/O pair.

3 Resets
========

3.1 Reset sources
-----------------

The chip has three reset sources. Their effect is given in the following table.

=======================  =========================================================  =================
Source                   Clears                                                     Minimum length
=======================  =========================================================  =================
rst_n_i low              every register of every domain, RESET_CTRL included        100 ns
RESET_CTRL.core_reset    the core domain, the ingress FIFO (both ends)              200 ns
RESET_CTRL.video_reset   the video domain, the ingress FIFO (both ends)             200 ns
=======================  =========================================================  =================

``rst_n_i`` is asserted asynchronously. Its release is synchronized in the core
and video domains. The SPI logic takes ``rst_n_i`` directly, because
``spi_sclk_i`` runs only inside a frame, so no SPI frame may be sent while
``rst_n_i`` is low or rising. ``clk_i`` must run during the 100 ns, and
``vid_clk_i`` must run for the video side to leave reset. 100 ns covers ten core cycles and five video
cycles, which clears every two-stage synchronizer and every pipeline.

The two soft resets are bits of RESET_CTRL, a register held in the SPI domain and
cleared only by ``rst_n_i``. Both assertion and release are synchronized in the
destination domain, so logic that keeps running never sees a reset in the middle
of a cycle. A soft reset must stay set for 200 ns, which any two SPI frames
already exceed. The SRAMs of the core domain are disabled one core cycle before a
core soft reset asserts, so no SRAM word is disturbed by it. The sine table
therefore keeps its contents through a core soft reset. After ``rst_n_i`` the
sine table contents are undefined and must be loaded again.

3.2 Behaviour during and after reset
------------------------------------

While a domain is in reset its port accepts nothing:

* ``vid_pause_o`` is high while the video or the core domain is in reset.
* ``rd_valid_o`` is low while the core domain is in reset. At a core soft
  reset it falls at the first rising edge of ``rd_clk_o`` after the core domain
  enters reset, and ``rd_data_o``, ``rd_sof_o`` and ``rd_stale_o`` are 0 from
  the same edge, so the readout outputs change only after a rising edge of
  ``rd_clk_o`` (section 8.1). ``rst_n_i`` clears them at once, without waiting
  for an edge of ``clk_i``, and stops ``rd_clk_o`` at 0 (section 3.1).
* An SPI access to a core register while the core domain is in reset has no
  effect, and is answered with the status flag ``core_in_reset`` (section 6.3).
  RESET_CTRL stays accessible.

After every core reset (``rst_n_i`` or RESET_CTRL.core_reset) the core runs a
clear of the mosaic and the age stamps (section 7.1) before it accepts video.
Because CONTROL is in the core domain, a core reset also disables input and
readout. A video reset alone leaves CONTROL as it was and, once both domains are
out of reset, the port accepts words again in the first video cycle that
``vid_pause_o`` is low. ``vid_pause_o`` falls within 2 us after the SPI frame
that clears RESET_CTRL.video_reset ends.

Words in the ingress FIFO at a reset of either domain are discarded. After any
reset the projection discards words up to the first valid header (section 4.2),
so no word sent before a core reset reaches the mosaic. A video soft reset
takes effect within four video cycles after clock 48 of the frame that sets it.
Of the words accepted before then, a prefix in port order reaches the mosaic
and the rest are discarded.

``rd_clk_o`` is not affected by a core soft reset. Its divider is reset only by
``rst_n_i``, so no short pulse appears on it.

4 Video port
============

4.1 Timing and flow control
---------------------------

All video inputs are sampled on the rising edge of ``vid_clk_i``. Their board
timing is 13.0 ns input delay and 2.0 ns hold against ``vid_clk_i``.
``vid_pause_o`` is launched on a rising edge of the video clock and is valid
13.0 ns before the next rising edge of ``vid_clk_o``.

A word is offered when ``vid_valid_i`` is high at a rising edge. The FPGA must
stop offering words within four video cycles after the first rising edge of
``vid_clk_o`` at which it sees ``vid_pause_o`` high. Words offered in those four
cycles are accepted. A word offered later while ``vid_pause_o`` is still high is
dropped and sets STATUS.overflow.

``vid_pause_o`` is high while input is disabled (CONTROL.input_enable = 0), while
either domain is in reset, while a clear or BIST runs, and whenever the ingress
FIFO is too full to take the words that the FPGA may still send.

4.2 Word format and sweeps
--------------------------

A sweep is a header of two consecutive words with ``vid_hdr_i`` = 1, followed by
one or more data words with ``vid_hdr_i`` = 0. It ends at the next header. The
word formats are given in the following table.

==============  ============  ===============================================
Word            Bits          Content
==============  ============  ===============================================
header word 0   15            reserved, must be 0
header word 0   14:12         site (0 to 7)
header word 0   11:0          azimuth, clockwise from north, 4096 per turn
header word 1   15:0          start range, in samples
data word       7:0           sample at range start + 2k
data word       15:8          sample at range start + 2k + 1
==============  ============  ===============================================

The projection counts consecutive header words. A run of exactly two header
words followed by a data word starts a sweep. A run of any other length is a
framing error: it sets STATUS.framing_error, and the run and the data words after
it are discarded up to the next run of two. After a reset, when the first word
seen is header word 1 of a sweep whose word 0 was lost, the run has length one
and that sweep is discarded.

The chip sustains one sample per core cycle, which is 5% above the port rate of
two samples per video cycle. A sweep needs time for its header, so the port runs
at full rate without pause when every sweep has at least 40 data words.
Shorter sweeps are accepted without loss, with pauses.

5 Projection and merge
======================

5.1 Site table
--------------

Each site has the fields in the following table, held in registers
(section 6.4).

============  ============================================================
Field         Format
============  ============================================================
origin_x      signed 16 bits, 6 fraction bits, in cells
origin_y      signed 16 bits, 6 fraction bits, in cells
scale         unsigned 16 bits, 14 fraction bits, in cells per sample
north         12 bits, added to the azimuth modulo 4096
mode          0 = maximum, 1 = blend
weight        8 bits, blend weight in 1/256
============  ============================================================

5.2 Sine table
--------------

The sine table has 1024 entries of 32 bits. Entry ``i`` holds the sine of
2 pi i / 4096 in bits 31:16 and its cosine in bits 15:0, both unsigned fractions
of 65536. The chip uses whatever values are loaded. The values of a correct table
are ``S(i) = min(65535, round(65536 sin(2 pi i / 4096)))`` and
``C(i) = min(65535, round(65536 cos(2 pi i / 4096)))``.

5.3 Cell of a sample
--------------------

For a sweep of site ``s`` with azimuth ``az`` and start range ``r0``, the
corrected azimuth is ``a = (az + north) mod 4096``, the quadrant ``q = a[11:10]``
and the index ``i = a[9:0]``. The signed sine and cosine are:

=====  ========  ========
q      sin       cos
=====  ========  ========
0      +S(i)     +C(i)
1      +C(i)     -S(i)
2      -S(i)     -C(i)
3      -C(i)     +S(i)
=====  ========  ========

x grows to the east and y grows to the south (line 0 is the north edge of the
mosaic). All arithmetic below is exact integer arithmetic, and ``>>`` is an
arithmetic shift (a floor division by a power of two):

* ``step_x = (sin * scale) >> 16`` and ``step_y = (-cos * scale) >> 16``, with
  14 fraction bits.
* ``X(0) = origin_x * 256 + r0 * step_x`` and ``Y(0) = origin_y * 256 + r0 * step_y``.
* ``X(k+1) = X(k) + step_x`` and ``Y(k+1) = Y(k) + step_y``.

Sample ``k`` of a sweep (``k`` = 0 is the low byte of its first data word) lies
in cell ``x = X(k) >> 14``, ``y = Y(k) >> 14``. Positions are held in 36 bits
and wrap modulo 2^36. A sample whose cell lies outside 0 to 255 on either axis is
dropped.

5.4 Merge
---------

Every sample that is not dropped updates its cell ``c`` with the sample value
``v`` and its site's mode and weight:

* maximum: ``c' = max(c, v)``
* blend: ``c' = c + trunc((v - c) * weight / 256)``, where ``trunc`` rounds
  toward zero.

Updates to one cell take effect in the order of their samples on the video port.
The mosaic after a set of sweeps is therefore exactly the result of applying the
updates one by one in that order, starting from a cleared mosaic.

5.5 Age stamps and stale flag
-----------------------------

A tile is the 4 x 4 block of cells ``(tx, ty) = (x >> 2, y >> 2)``. An 8-bit
epoch counter starts at 1 after a core reset, advances every AGE_TICK core cycles
and steps from 255 to 1, never taking the value 0.

Within a sweep, the first sample that is not dropped stamps its tile with the
current epoch, and so does every later one whose tile differs from that of the
previous sample that was not dropped. A clear sets every stamp to 0, and the
first sample that is not dropped after a clear or BIST stamps its tile, also
inside a sweep that was open when the clear or BIST started.

The age of a stamp ``t`` at epoch ``e`` is ``e - t`` when ``e >= t``, and
``e - t + 255`` otherwise. A tile is stale when its stamp is 0 or its age
exceeds STALE_LIMIT. Stamps older than 128 epochs are set to 0 in the
background, which does not change the stale state, because STALE_LIMIT is below
128. AGE_TICK must be at least 4096 for this background scrub to keep up.

6 SPI port and registers
========================

6.1 Frame
---------

SPI uses mode 0: ``spi_mosi_i`` is sampled on the rising edge of
``spi_sclk_i`` and ``spi_miso_o`` changes after the falling edge. A frame is
``spi_cs_n_i`` low for exactly 48 clocks, numbered 1 to 48 by their rising edges.
The bits of a frame are given in the following table.

==========  ===============================================================
Clocks      Content
==========  ===============================================================
1           R/W: 1 = read, 0 = write (MOSI)
2 to 8      register address, most significant bit first (MOSI)
9 to 12     turnaround, MISO low
13 to 16    status (MISO), section 6.3
17 to 48    data, most significant bit first (MOSI for a write, MISO for a read)
==========  ===============================================================

``spi_cs_n_i`` must stay high for at least 200 ns between frames. A frame with
fewer than 48 clocks has no effect. Clocks after the 48th are ignored. A write
takes effect after clock 48. The SPI logic is held in reset while
``spi_cs_n_i`` is high, so no partial frame carries over.

6.2 Ordering of accesses
------------------------

Every frame sends a request to the core after clock 8, which fetches the
register value for a read, or the status for a write, and changes nothing. A
frame that reaches clock 48 sends a second request then, which carries every
effect of the frame: the write, the increment of SINE_ADDR after a SINE_DATA
read, STATUS.table_error after a refused table read, and the clearing of the
write_dropped flag that the frame reported. Requests are handled in the order
sent. A read in a frame returns the
register value after every write of earlier frames. The core reply crosses back
within the turnaround, so a read always returns data in the same frame.

6.3 Status bits
---------------

MISO carries four status bits at clocks 13 to 16, as given in the following
table.

=======  ==============  =========================================================
Clock    Name            Meaning
=======  ==============  =========================================================
13       marker          always 1
14       ack             the core answered this frame's first request
15       core_in_reset   the core domain was in reset at the request, so it had no effect
16       write_dropped   a write since the status of the last complete frame was dropped, because the core was in reset
=======  ==============  =========================================================

A read of a core register while the core is in reset returns ack = 1,
core_in_reset = 1 and data 0. RESET_CTRL is answered by the SPI logic itself,
with ack = 1 and core_in_reset as seen by the SPI logic.

6.4 Register map
----------------

The registers are listed in the following table. Unlisted addresses read 0 and
ignore writes. Bits outside the fields of a register read 0 and are ignored on
write.

=======  ============  ====  ===========  ======================================================
Addr     Name          Type  Reset        Fields
=======  ============  ====  ===========  ======================================================
0x00     ID            RO    0x47520001   identification
0x01     CONTROL       RW    0            [0] input_enable, [1] readout_enable
0x02     COMMAND       WO    0            [0] clear, [1] bist_start (write 1 to start)
0x03     STATUS        mix   0            see below
0x04     BIST_RESULT   RO    0            [9:0] fail: bits 0 to 7 banks 0 to 7, 8 age plane, 9 sine table
0x05     AGE_TICK      RW    0x100000     [23:0] core cycles per epoch, at least 4096
0x06     STALE_LIMIT   RW    64           [6:0] largest age that is not stale
0x07     EPOCH         RO    1            [7:0] current epoch
0x08     SINE_ADDR     RW    0            [9:0] sine table address
0x09     SINE_DATA     RW    none         [31:0] table word at SINE_ADDR; each access increments SINE_ADDR
0x10+4s  ORIGIN_X(s)   RW    0            [15:0] origin_x of site s (s = 0 to 7)
0x11+4s  ORIGIN_Y(s)   RW    0            [15:0] origin_y of site s
0x12+4s  SCALE(s)      RW    0            [15:0] scale of site s
0x13+4s  SITE_CFG(s)   RW    0            [11:0] north, [12] mode, [23:16] weight
0x7F     RESET_CTRL    RW    0            [0] core_reset, [1] video_reset (SPI domain)
=======  ============  ====  ===========  ======================================================

The STATUS fields are given in the following table. W1C fields are cleared by
writing 1. The reset value of STATUS applies to its stored fields (clear_busy,
bist_busy, bist_done and the W1C flags). STATUS.idle follows the state of the
core. It reads 1 during every clear once the datapath has drained, the clear
after a reset included, so a table access is allowed while a clear runs with
input disabled.

=====  ==============  =====  ==================================================================
Bit    Name            Type   Meaning
=====  ==============  =====  ==================================================================
0      clear_busy      RO     a clear runs, also the clear that follows BIST. It is 0 while bist_busy is 1
1      bist_busy       RO     BIST runs
2      bist_done       RO     BIST has finished since the last core reset
3      idle            RO     ingress FIFO empty and no update queued or in a bank pipeline
8      table_error     W1C    a table access was refused (section 6.5)
9      framing_error   W1C    a header run of a length other than two was seen
10     overflow        W1C    a video word was dropped (section 4.1)
=====  ==============  =====  ==================================================================

6.5 Table access
----------------

The site table and the sine table can be accessed only while input is
disabled, STATUS.idle is 1 and no BIST runs. An access at any other time has no
effect, does not increment SINE_ADDR, reads 0 and sets STATUS.table_error. A
sweep keeps the site fields and sine entry taken with its header word 0, even
if the tables change before its last data word.

A sine table access takes a few core cycles, well inside the SPI turnaround, so
consecutive SINE_DATA reads return consecutive entries.

7 Clear and memory BIST
=======================

7.1 Clear
---------

A clear sets every cell of the mosaic and every age stamp to 0. It runs after
every core reset and when COMMAND.clear is written. It first pauses the video
port, stops new readout reads, and waits until every queued update has been
merged and every announced readout read has returned. It then writes the zeros,
which takes 1024 core cycles, and resumes. Readout continues from where it
stopped, so a frame read across a clear shows the cleared cells from that point
on. An update never restores a cell that a clear has set to 0.

A write of COMMAND while a clear or BIST runs is ignored. A COMMAND write that
meets the end of a clear or BIST is either ignored or starts a new sequence,
and STATUS in the next frame shows which. A sweep open when a clear or BIST
starts goes on after it.

7.2 Memory BIST
---------------

Writing COMMAND.bist_start runs March C- on all ten memories at once. The video
port is paused and readout reads stop, exactly as for a clear. When the test
ends, BIST_RESULT holds one fail bit per memory and STATUS.bist_done is set.
A clear then follows automatically. The sine table contents are destroyed by
BIST and must be loaded again.

8 Readout port
==============

8.1 Transfers
-------------

``rd_clk_o`` is ``clk_i`` divided by two. Outputs change after the rising edge
of ``rd_clk_o`` and are valid 9.0 ns before the next one. ``rd_ready_i`` is
sampled on the rising edge of ``rd_clk_o`` with 8.5 ns input delay.

A transfer happens at a rising edge of ``rd_clk_o`` when ``rd_valid_o`` is high
and ``rd_ready_i`` was high at the previous rising edge. The receiver must
therefore take one more transfer after the edge at which it first drives ready
low. While a transfer is not taken, the outputs hold.

8.2 Frames
----------

When CONTROL.readout_enable is set, readout starts a frame at line 0. A frame is
32,768 transfers in raster order. Transfer ``n`` carries cell
``(x, y) = (2 (n mod 128), n / 128)`` in ``rd_data_o[7:0]`` and cell
``(x + 1, y)`` in ``rd_data_o[15:8]``. ``rd_sof_o`` is high on transfer 0.
``rd_stale_o`` is the stale flag of the tile that holds both cells. Frames follow
one another while readout is enabled. When readout_enable is cleared, reads stop
and the transfers already read are still delivered. At most 16 transfers follow
clock 48 of the write that clears readout_enable, and the last of them ends a
read, so the frame stops after an even number of transfers. The next enable
starts a new frame at line 0.

Readout reads the memory without waiting for updates in flight. A cell that is
updated while it is read out may show its value before or after that update: the
order of a readout read and a merge write of the same word is free. Once the
chip is idle (STATUS.idle = 1) every later read returns the merged mosaic.

The stale flag is read at the same time as the cells, so the order of a stamp
write and the readout read of the same tile is free too.

9 Scan test
===========

With ``test_mode_i`` = 1 every flip-flop is on one of four scan chains of equal
length, from ``scan_in_i[n]`` to ``scan_out_o[n]``, shifted on ``clk_i`` while
``scan_en_i`` = 1. The video and SPI domains are clocked by ``clk_i`` in test
mode, and every flip-flop's reset comes from ``rst_n_i`` directly, which must be
held high while shifting. Scan shift runs at 25 MHz.
