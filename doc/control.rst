.. ============================================================================
.. control.rst
.. SPI slave, register file, clear and BIST sequencing
.. ============================================================================

=======================================
Gadolinite-RSC control units
=======================================

1 SPI slave
===========

1.1 Frame logic
---------------

``gad_spi`` runs on ``clk_spi``, which is the SPI clock in functional use and
``clk_core`` in test mode. A 6-bit count of rising edges, an 8-bit header
register (R/W bit and address) and a 36-bit shift register form the frame
logic. All three, and the MISO flip-flop, are reset asynchronously while
``spi_cs_n`` is high, so a partial frame leaves nothing behind. In test mode
(``test_mode`` = 1) the chip select term is removed and these flip-flops take
``rst_spi_n`` alone.

The request registers (``req_toggle``, ``req_write``, ``req_commit``,
``req_address``, ``req_data``), RESET_CTRL and the reply synchronizer are reset by ``rst_spi_n``
only. A toggle reset by chip select would return to 0 at the end of every frame
that left it at 1, and the core would then act on the same request twice.

RESET_CTRL (0x7F) is held in this unit. Its bit 0 drives ``soft_core_reset`` and
bit 1 drives ``soft_video_reset``, both synchronized by ``gad_clock_reset``. A
write of RESET_CTRL takes effect at clock 48 and is not sent to the core, so it
can never count as a dropped write.

1.2 Requests and replies
------------------------

Every frame sends a fetch request at rising edge 8 and a commit request at
rising edge 48. The fetch of a read frame reads the frame's address. The fetch
of a write frame is a status request, sent as a read of address 0x7F, which the
core answers with its status flags and data 0. A fetch changes nothing in the
core, so a frame cut short before clock 48 has no effect. The commit
(``req_commit`` = 1) carries the write of a write frame to any address other
than 0x7F. For a read frame, and for a write of RESET_CTRL, it is a read of
the frame's address that returns nothing to MISO. The core then steps SINE_ADDR
after a SINE_DATA read, sets table_error after a refused table read, and clears
the dropped-write flag that the fetch reported (section 2.1).

The core answers every request, the status request and the write included, by
toggling ``rsp_toggle``. The SPI unit synchronizes ``rsp_toggle`` with a
``gad_sync`` on ``clk_spi`` and takes the reply as present when the synchronized
toggle equals ``req_toggle``. At rising edge 12 the shift register is loaded
with the marker, the status and the read data. ``rsp_data``, ``rsp_in_reset``
and ``rsp_write_dropped`` pass into it only through that comparison, so the
reply fields are qualified by the synchronizer. Without a reply, ack and the
other status bits are 0 and the data is 0.

The status bits are formed as given in the following table.

=================  ==================================================  ==========================================
Bit                Core register frame                                 RESET_CTRL frame
=================  ==================================================  ==========================================
marker             1                                                   1
ack                reply present                                       1
core_in_reset      reply present and ``rsp_in_reset``                  RESET_CTRL.core_reset, or as for a core frame
write_dropped      reply present and ``rsp_write_dropped``             as for a core frame
data (read)        ``rsp_data`` when the reply is present, else 0      RESET_CTRL
data (write)       0                                                   0
=================  ==================================================  ==========================================

1.3 Frame timing
----------------

MISO comes from a flip-flop clocked on the falling edge of ``clk_spi``. At
falling edge ``k`` it takes bit 35 of the shift register when ``k`` is 12 to 47
and 0 otherwise, and the shift register moves one place at every rising edge
after 12. Each MISO bit is therefore launched half a period before the rising
edge that samples it, inside the 10 ns output budget after the falling edge.

The events of a frame are given in the following table, by sclk edge.

==================  ===========================================================
Edge                Event
==================  ===========================================================
rising 1 to 8       R/W bit and address shifted in from MOSI
rising 8            first request: ``req_toggle`` flips
rising 9, 10, 11    reply toggle sampled by the two-stage synchronizer
rising 12           shift register loaded with marker, status and data
falling 12 to 15    MISO: marker, ack, core_in_reset, write_dropped
falling 16 to 47    MISO: data bits 31 to 0
rising 17 to 48     MOSI data bits 31 to 0 shifted in
rising 48           commit request, with the write, or RESET_CTRL written
==================  ===========================================================

The value loaded at rising edge 12 is the synchronizer output, which holds the
reply toggle as sampled at rising edge 10. The core must therefore answer
within two sclk periods of rising edge 8, which at 10 MHz is 200 ns or 21 core
cycles, less one core cycle for synchronizer resolution. The reply latency,
counted in core cycles from the request toggle to the reply toggle and
including the two-stage synchronizer, is given in the following table.

==============================  ===============================
Request                         Reply latency (core cycles)
==============================  ===============================
register read or write          4
status request                  4
site table read                 5
sine table access               5 + L
==============================  ===============================

L is the number of cycles from ``sine_request`` to ``sine_ack``. With L at most
12, the longest reply takes 17 cycles (162 ns) against the 200 ns available.
The testbench measured 11 cycles (104.6 ns) with L = 6.

Requests are at least 1 us apart (the 200 ns between frames and the first eight
clocks of the next frame, or the 40 clocks from fetch to commit), so the core
always finishes one request before the next toggle. ``spi_cs_n_i`` must fall at least half an sclk period before the
first rising edge, which is the recovery time of the frame reset.

1.4 Ports
---------

The ports of ``gad_spi`` are listed in the following table.

===================  =====  ========  =================================================
Port                 Dir    Domain    Function
===================  =====  ========  =================================================
clk_spi              in     SPI       SPI clock, clk_core in test mode
rst_spi_n            in     SPI       rst_n_i, not synchronized
test_mode            in     static    removes chip select from the frame reset
spi_cs_n             in     SPI       chip select from its pad
spi_mosi             in     SPI       MOSI from its pad
spi_miso             out    SPI       MISO to its pad, launched on the falling edge
soft_core_reset      out    SPI       RESET_CTRL bit 0
soft_video_reset     out    SPI       RESET_CTRL bit 1
req_toggle           out    SPI       flips once for each request
req_write            out    SPI       1 for a write request
req_commit           out    SPI       1 for the commit request at clock 48
req_address[6:0]     out    SPI       register address, 0x7F for a status request
req_data[31:0]       out    SPI       write data
rsp_toggle           in     core      reply toggle
rsp_data[31:0]       in     core      read data, held
rsp_in_reset         in     core      the core was in reset at the request, held
rsp_write_dropped    in     core      a write was dropped since the last status, held
===================  =====  ========  =================================================

The falling-edge MISO flip-flop shifts on the falling edge in test mode too. It
must be the first flip-flop of its scan chain. Anywhere else it passes its input
on within the same clock and adds no stage to the chain.

2 Register file
===============

2.1 Request handler
-------------------

``gad_registers`` receives requests through a ``gad_sync`` on ``clk_core`` and an
edge detector that compares the synchronized toggle with the last one served.
The synchronizer, the edge detector, the handler's state, the captured request
(``req_write``, ``req_commit``, ``req_address`` and ``req_data``, loaded when
a new toggle is seen) and the reply registers are reset by ``rst_por_n`` only. A core soft reset
therefore leaves the edge detector in step with the SPI unit, and no request is
served twice.

While ``rst_core_n`` is low the handler answers every request with
``rsp_in_reset`` = 1 and data 0, and the request has no effect. A write request
answered this way sets a dropped-write flag. Every fetch copies the flag to
``rsp_write_dropped``, and the commit of the same frame clears it, or sets it
again for a dropped write. A dropped write is thus reported in the status of
each later frame up to the first one that reaches clock 48. Replies to commits
leave ``rsp_write_dropped`` as it was, because the SPI unit does not report
them.

A SINE_DATA read fetches its entry with the fetch and records that it did. The
commit steps SINE_ADDR only on that record, and a refused table read sets
table_error only at its commit, on the same kind of record, so both follow what
the fetch returned even if the table opened in between.

A request that is waiting for ``sine_ack`` when ``rst_core_n`` falls is answered
at once with ``rsp_in_reset`` = 1. The handler can therefore always be freed by
a core soft reset.

2.2 Register behaviour
----------------------

Every register of the map except RESET_CTRL is held here and reset by
``rst_core_n``. ID reads 0x47520001. CONTROL drives ``input_enable`` and
``readout_enable``. COMMAND reads 0, and a write of it while a clear or BIST
sequence runs (section 3) is ignored. If both COMMAND bits are written at once,
BIST runs, which ends with a clear anyway. AGE_TICK and STALE_LIMIT are stored as
written and drive ``age_tick`` and ``stale_limit``. EPOCH shows the ``epoch``
input. Unlisted addresses read 0 and ignore writes.

The STATUS bits are derived as given in the following table.

=====  ==============  ===================================================================
Bit    Name            Source
=====  ==============  ===================================================================
0      clear_busy      a clear sequence is between its start and the release of hold, also the clear that follows BIST, and 0 while bist_busy is 1
1      bist_busy       a BIST sequence is between the COMMAND write and the latching of BIST_RESULT, or ``bist_busy``
2      bist_done       set when BIST_RESULT is latched, cleared only by a core reset
3      idle            ``fifo_empty``, ``projection_idle``, every ``bank_idle`` and ``age_idle``, registered
8      table_error     set by a refused table access
9      framing_error   set by a ``framing_error`` pulse
10     overflow        set by an ``overflow`` pulse
=====  ==============  ===================================================================

Bits 8 to 10 are cleared by writing 1. A set pulse in the same cycle as the
clearing write wins. BIST_RESULT and STATUS.bist_done change in the same cycle,
so a frame that sees bist_done = 1 is followed by frames that read the final
BIST_RESULT.

A table access (SINE_DATA, or an address from 0x10 to 0x2F) is allowed when
CONTROL.input_enable is 0, STATUS.idle is 1 and no BIST sequence runs. The last
condition keeps functional accesses off the sine table while its BIST enable is
set. A refused access has no effect, reads 0, leaves SINE_ADDR unchanged and
sets STATUS.table_error. An allowed SINE_DATA access, read or write, advances
SINE_ADDR by one after ``sine_ack``, modulo 1024.

2.3 Table interfaces
--------------------

The site table is held in the projection. A write is a one-cycle ``cfg_write``
with ``cfg_addr`` (the register address, 0x10 to 0x2F) and ``cfg_data``. Reads
are answered by the projection on ``cfg_rdata``, which must carry the register
at ``cfg_addr`` in the register map's layout, with unused bits 0. The registers
keep no copy of the site table. ``cfg_addr`` is valid for two cycles before
``cfg_rdata`` is sampled at the end of the second, so the projection may
register the read data once. Because table accesses happen only while input
is disabled and the projection is idle, the projection can use its own site
selection multiplexer for the read.

A sine table access is a one-cycle ``sine_request`` with ``sine_write``,
``sine_addr`` and ``sine_wdata``, which stay stable until ``sine_ack``. The
projection answers with a one-cycle ``sine_ack``, with ``sine_rdata`` valid in
that cycle for a read, no later than 12 cycles after the request.

2.4 Ports
---------

The ports of ``gad_registers`` are listed in the following table. All are in the
core domain except the request fields, which come from the SPI domain and are
held.

=====================  =====  ===================================================================
Port                   Dir    Function
=====================  =====  ===================================================================
clk_core               in     core clock
rst_core_n             in     core reset, rst_n_i or soft reset
rst_por_n              in     rst_n_i synchronized, for the request handler
req_toggle             in     request toggle from the SPI unit
req_write              in     request is a write
req_commit             in     request is the commit at clock 48
req_address[6:0]       in     register address
req_data[31:0]         in     write data
rsp_toggle             out    reply toggle
rsp_data[31:0]         out    read data
rsp_in_reset           out    the core was in reset at the request
rsp_write_dropped      out    a write was dropped since the last status
input_enable           out    CONTROL.input_enable, forced to 0 while a sequence runs
readout_enable         out    CONTROL.readout_enable
age_tick[23:0]         out    AGE_TICK
stale_limit[6:0]       out    STALE_LIMIT
cfg_write              out    site table write strobe
cfg_addr[6:0]          out    site table register address
cfg_data[31:0]         out    site table write data
cfg_rdata[31:0]        in     site table read data from the projection
sine_request           out    sine table access strobe
sine_write             out    the access is a write
sine_addr[9:0]         out    SINE_ADDR
sine_wdata[31:0]       out    sine table write data
sine_ack               in     access done
sine_rdata[31:0]       in     sine table read data, valid with sine_ack
hold                   out    stop updates, stamps and readout reads, keep the port paused
clear_start            out    one-cycle start of a clear, to the banks and the age plane
bist_start             out    one-cycle start of BIST, to gad_bist
fifo_empty             in     ingress FIFO empty
projection_idle        in     projection holds no word, no update waits, every credit is home
bank_idle[7:0]         in     bank queue and pipeline empty, one bit a bank
age_idle               in     no stamp write pending in the age plane
readout_idle           in     no announced readout read outstanding
bank_clear_busy[7:0]   in     a bank's clear runs
age_clear_busy         in     the age plane's clear runs
bist_busy              in     gad_bist runs
bist_done              in     one-cycle end of BIST
bist_fail[9:0]         in     sticky fail flags: banks 0 to 7, age plane, sine table
framing_error          in     one-cycle pulse from the projection
overflow               in     one-cycle pulse from the ingress
epoch[7:0]             in     current epoch from the age plane
=====================  =====  ===================================================================

``age_idle`` must not include the background scrubber, or STATUS.idle and
table access would depend on it.

3 Clear and quiesce sequence
============================

A sequence starts on a COMMAND write while none runs, and at the release of
every core reset. It drains the datapath with the port paused before it raises
``hold``, so that a projection that stops under ``hold`` is never caught with
words in the FIFO. Its steps are given in the following table.

====  =======================================================================  =====================================
Step  Action                                                                   Length (core cycles)
====  =======================================================================  =====================================
1     ``input_enable`` forced to 0 (port paused), ``hold`` still 0              64, then until drained
2     wait for ``fifo_empty``, ``projection_idle``, every ``bank_idle`` and     (part of step 1)
      ``age_idle``
3     ``hold`` = 1, wait for every ``bank_idle``, ``age_idle`` and              at least 8
      ``readout_idle`` together for 8 cycles in a row
4     BIST only: ``bist_start``, wait for ``bist_done``, latch BIST_RESULT,     13,327 + 1
      set STATUS.bist_done
5     ``clear_start``, ignore ``clear_busy`` for 4 cycles, then wait until      about 1,027
      every ``bank_clear_busy`` and ``age_clear_busy`` is 0
6     ``hold`` = 0, ``input_enable`` = CONTROL.input_enable                     1
====  =======================================================================  =====================================

The 64 cycles of step 1 cover the pause reaching the FPGA through the video
domain, the four words it may still send, and their FIFO pointer crossing back
into the core. The 8 quiet cycles of step 3 cover an update issued as ``hold``
rose, still in the distribution hop. ``clear_busy`` must rise within 3 cycles of
``clear_start`` and stay high until that unit's clear ends.

With the datapath idle, ``clear_start`` comes 72 cycles after the release of a
core reset and 73 cycles after a COMMAND write of clear. With a clear of 1024
cycles and a bank that registers ``clear_start`` once, ``hold`` falls 1027
cycles after ``clear_start``, so a clear takes about 1,100 core cycles (10.5 us
at 105 MHz) from its start. A BIST sequence takes about 73 + 13,328 + 1,027 =
14,428 core cycles (137 us at 105 MHz) from the COMMAND write to the release of
``hold``.

4 Memory BIST
=============

4.1 Sequence
------------

``gad_bist`` runs March C- on all ten memories at once, over addresses 0 to
1023. The two-port age plane is also read through port B, in the final element
and in one extra element that writes 1 and reads it back through port B, so
that port B's output is tested at both values. The elements are given in the
following table.

=======  =========  =======================  ===============
Element  Order      Accesses per address     Cycles
=======  =========  =======================  ===============
0        up         w0                       1,024
1        up         r0, w1                   2,048
2        up         r1, w0                   2,048
3        down       r0, w1                   2,048
4        down       r1, w0                   2,048
5        up         r0, r0 on port B         2,048
6        up         w1, r1 on port B         2,048
=======  =========  =======================  ===============

Every read is checked against the background. The 13,312 accesses are one a
cycle. The memories are left holding 1 in every bit, and the clear that follows
sets the banks and the age plane to 0. The sine table must then be loaded again.

4.2 Bus timing
--------------

The bus is registered at the sequencer, and each collar registers it again. The
sequencer's bus output is given in the following table, counted from the cycle
in which ``bist_start`` is 1.

====================  ==============================================================
Cycle                 Bus
====================  ==============================================================
0 and 1               all 0
2 and 3               enable (bit 0) = 1, memory enable (bit 1) = 0
4 to 13,315           one access a cycle
13,316 and 13,317     enable = 1, memory enable = 0
13,318 onwards        all 0
13,327                ``bist_done`` = 1 for one cycle
====================  ==============================================================

Each memory is thus idle for two cycles before and after every change of its
BIST enable, one more than the SRAM datasheet requires. Functional accesses are
already stopped, because the sequence has drained the datapath and raised
``hold`` before ``bist_start``. ``bist_done`` comes 12 cycles after the last
access leaves the sequencer, which leaves 8 cycles after a collar's compare for
the fail flags to reach the registers.

Each collar clears its ``bist_fail`` when its registered bit 0 rises, and
compares the data of a read two cycles after the read. A single-port collar
treats bit 16 as a plain read of its one port. ``bist_busy`` is a level from
``bist_start`` to ``bist_done``.

4.3 Ports
---------

The ports of ``gad_bist`` are listed in the following table.

===============  =====  ===================================================
Port             Dir    Function
===============  =====  ===================================================
clk_core         in     core clock
rst_core_n       in     core reset
bist_start       in     one-cycle start, ignored while BIST runs
bist_busy        out    BIST runs
bist_done        out    one-cycle end, after the fail flags have settled
bist_bus[16:0]   out    broadcast bus to the ten collars, registered
===============  =====  ===================================================
