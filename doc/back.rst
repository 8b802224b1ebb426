.. ============================================================================
.. back.rst
.. Age plane and readout: ports, latencies, sizing, ordering
.. ============================================================================

=====================================
Gadolinite-RSC age plane and readout
=====================================

1 Age plane
===========

1.1 Design
----------

The age plane holds one 8-bit stamp per tile in the two-port SRAM
``u_age_plane.u_sram.u_macro``, four stamps to a word. Word ``tile[11:2]``
holds the stamp of ``tile[1:0]`` in bits ``8 tile[1:0] + 7`` down to
``8 tile[1:0]``. Port A only writes, with the byte mask selecting the stamps
written. Port B only reads. The epoch counter starts at 1 after a core reset,
advances when its cycle count reaches AGE_TICK and steps from 255 to 1. A
smaller AGE_TICK written in the middle of a period ends that period at once.

Port A takes one write a cycle, in the following order of priority:

#. a stamp, in the cycle after ``stamp_valid`` (stamps have no back-pressure),
#. a clear write, 0 to every stamp of one word,
#. a scrub write, 0 to the expired stamps of one word.

Port B takes one read a cycle. A readout request has priority over a scrub
read. A read of the word that port A writes in the same cycle is held, because
the macro has no collision logic, and is issued in the first cycle in which
port A writes another word or nothing. Readout requests wait in a queue of two
entries and are answered in request order.

Both ports' memory enables are low while ``mem_disable`` is 1, and from the
cycle before the BIST enable pins rise to the cycle after they fall, as the
macro requires.

1.2 Ports
---------

The ports of ``gad_age_plane`` are listed in the following table. Every signal
is in the clk_core domain.

============  =====  =====  ==========================================================
Port          Dir    Bits   Function
============  =====  =====  ==========================================================
clk           in     1      clk_core
rst_n         in     1      core reset (rst_core_n)
mem_disable   in     1      forces both memory enables low
stamp_valid   in     1      stamp write
stamp_tile    in     12     tile of the stamp, {ty, tx}
age_request   in     1      readout read request
age_word      in     10     word of the request, tile[11:2]
age_valid     out    1      answer to the oldest request
age_stamps    out    32     the four stamps of the word, from the capture register
age_epoch     out    8      current epoch, for the stale compare
age_tick      in     24     AGE_TICK register
epoch         out    8      EPOCH register
clear_start   in     1      one-cycle pulse, starts a clear
clear_busy    out    1      a clear runs
idle          out    1      no stamp waits for port A
bist_bus      in     17     BIST bus
bist_fail     out    1      sticky fail flag, BIST_RESULT bit 8
============  =====  =====  ==========================================================

The stale compare is in the readout, so the age plane has no STALE_LIMIT input.
The readout keeps at most two requests outstanding, which is the depth of the
request queue.

1.3 Latencies
-------------

The latencies of the age plane are given in the following table. Cycle 0 is
the cycle in which the input is at the port.

====================================  =============================================
Event                                 Cycle
====================================  =============================================
stamp written to the SRAM             end of cycle 1
readout read issued                   cycle 1, one cycle later for each cycle held
age_valid with the word               cycle 3, plus the cycles held
clear_busy after clear_start          cycle 1 to cycle 1024, plus one per stamp
====================================  =============================================

Port B data is captured in registers at the macro pins with no logic in front,
because the clock to output of the macro is 7.35 ns at the slow corner. The
capture register drives ``age_stamps`` directly.

1.4 Scrubber
------------

The scrubber visits the words in address order, one at a time. It reads a word
on a free port B cycle, judges the four stamps two cycles later and, when a
stamp is not 0 and its age exceeds 128, writes 0 to those stamps on a free
port A cycle. The age is taken from the current epoch with the rule of the
stale flag, so a stamp that is 0 is never rewritten. Without a write a visit
takes three cycles, and four when the readout reads at full rate. A pass over
the 1024 words then takes 4096 cycles, which was measured with the readout
running.

A stamp written by the projection between the scrubber's read and its write is
newer than the value judged. Every port A stamp write to the word under
scrutiny sets a cancel bit for its stamp, and the scrub write leaves the
cancelled stamps out of its byte mask. A scrub write that is left with an empty
mask is dropped. A scrub write only ever writes 0, so a write that falls after
a clear is harmless.

1.5 Scrubber guarantee
----------------------

A stamp ``t`` becomes expired at age 129 and would read as age 0 at epoch
``t`` again, 255 epochs after it was written. It must therefore be set to 0 in
the 126 epochs in which its age is 129 to 254. With AGE_TICK of at least 4096
this window is at least 516,096 core cycles.

A visit needs three cycles of its own, at most one cycle lost to a readout
read, and for a word with an expired stamp one free port A cycle. The chip
accepts at most 100 million samples a second into a 105 MHz core, and each
stamp comes from a sample, so over any long interval at least one core cycle
in 21 has no stamp (one in 6 at 120 MHz). The slowest pass, with every word needing a write and
stamps at the full port rate, is therefore about 1024 x (4 + 21) = 25,600
cycles, which is 6.3 epochs at the smallest AGE_TICK. Two visits of one word
are at most two passes apart, about 12.5 epochs, against a window of 126
epochs. At the smallest AGE_TICK a pass without stamps fits in one epoch, so an
expired stamp is normally set to 0 within two epochs of expiring.

Because STALE_LIMIT is at most 127, a stamp that the scrubber sets to 0 was
already stale, and the scrub never changes a stale flag.

1.6 Clear
---------

``clear_start`` sets ``clear_busy`` and starts a clear at word 0. Each cycle in
which port A has no stamp writes 0 to one whole word, so the clear takes 1024
cycles when no stamp arrives, and ``clear_busy`` falls after word 1023. The
registers hold the projection during a clear, so no stamp is expected. One
that does arrive is still written, and survives only when the clear has passed
its word.

1.7 BIST collar
---------------

``gad_bist_collar_2p`` registers the BIST bus once, drives both ports' BIST
pins from that register, and uses the bus fields as follows:

* writes go to port A, with the data background on every data bit and a full
  mask,
* a read goes to port B when bit 16 is set and to port A otherwise,
* port A read data is captured in the collar at the macro pins, and port B data
  comes from the age plane's capture register,
* the data of a read with the check bit set is compared with the background two
  cycles after the read, and any difference sets ``bist_fail``,
* ``bist_fail`` is cleared when the registered enable rises, at the start of
  every BIST run.

2 Readout
=========

2.1 Design
----------

The readout walks the mosaic in raster order, one bank read for four cells of
one line. Read ``k`` of a frame covers line ``y = k / 64`` and tile column
``tx = k mod 64``, so each bank word is read once for each of its two lines.
The read goes to bank ``{ty[0], (tx[1:0] + ty[2:1]) mod 4}`` at word
``{ty[5:1], tx[5:2], y[1]}``, with ``ty = y / 4``. Lines with ``ty[0]`` = 0
return on corridor A and the others on corridor B. Its cells are bits 31:0 of
the returned word for an even line and bits 63:32 for an odd one. The first
transfer of a read carries cells ``4 tx`` and ``4 tx + 1``, the second cells
``4 tx + 2`` and ``4 tx + 3``.

A read is announced at most once every four core cycles, and only when the
output FIFO has a free entry, which is reserved at that moment for the read's
two transfers. An announced read cannot be stopped, so the reservation is what
guarantees that its data has a place when it returns. With each announcement
the readout also requests the stamp word ``{ty, tx[5:2]}`` from the age plane,
and the read's stale flag is judged when the answer arrives. An entry leaves
the FIFO when both its data and its stale flag are in and its second transfer
moves to the output registers.

Reads are announced while CONTROL.readout_enable is 1 and ``hold`` is 0. While
readout_enable is 0 the position returns to line 0, so the next enable starts a
new frame, and the reads already announced are still delivered. ``hold`` stops
new announcements and keeps the position, so readout continues from where it
stopped after a clear or BIST.

2.2 Ports
---------

The ports of ``gad_readout`` are listed in the following table. Every signal is
in the clk_core domain.

===============  =====  =====  ==============================================================
Port             Dir    Bits   Function
===============  =====  =====  ==============================================================
clk              in     1      clk_core
rst_n            in     1      core reset (rst_core_n)
rst_por_n        in     1      chip reset only, for the rd_clk_o divider and the output stage
readout_enable   in     1      CONTROL.readout_enable
hold             in     1      stop new reads for a clear or BIST
stale_limit      in     7      STALE_LIMIT register
idle             out    1      no bank read or stamp request outstanding
rd_request       out    8      bank read announcement, one bit a bank, registered
rd_address       out    10     word of the announced read, registered
ret_a_valid      in     1      corridor A return chain
ret_a_data       in     64     corridor A return chain
ret_b_valid      in     1      corridor B return chain
ret_b_data       in     64     corridor B return chain
age_request      out    1      stamp word request, registered
age_word         out    10     stamp word, tile[11:2]
age_valid        in     1      stamp word answer
age_stamps       in     32     stamp word answer
age_epoch        in     8      epoch of the answer
rd_clk           out    1      to the rd_clk_o pad, from the divider register
rd_data          out    16     to the rd_data_o pads, from registers
rd_valid         out    1      to the rd_valid_o pad, from a register
rd_sof           out    1      to the rd_sof_o pad, from a register
rd_stale         out    1      to the rd_stale_o pad, from a register
rd_ready         in     1      from the rd_ready_i pad, registered here
===============  =====  =====  ==============================================================

The parameter FIFO_DEPTH gives the number of FIFO entries and is 5.

2.3 Latencies
-------------

The latencies of a bank read are given in the following table. Cycle ``d`` is
the cycle in which the readout decides to announce the read. The announcement
register adds one cycle, so the announcement is at the banks in cycle
``a = d + 1``.

==============================================  ==========================
Event                                           Cycle
==============================================  ==========================
rd_request and rd_address at the banks          a
age_request at the age plane                    a
age answer, stale flag judged                   a + 3 (later when held)
word at the end of its return chain             a + 10
word in the chain-end register                  a + 11
entry complete in the output FIFO               a + 12
first transfer launched on rd_data_o            end of a + 12 or a + 13
second transfer launched                        two cycles after the first
==============================================  ==========================

From the announcement register to the chain-end register the read takes 11
cycles, and 12 from the decision. The first transfer is launched on the first
core edge that raises rd_clk_o after the entry is complete, which is one of two
edges depending on the phase of the divider.

2.4 Output FIFO size
--------------------

An entry is reserved at the end of cycle ``d`` and freed when its second
transfer is launched, at the end of cycle ``d + 15`` or ``d + 16``. It is
therefore held for at most 16 cycles. Reads are announced at most once every
four cycles and the port takes one read every four cycles, so 16 / 4 = 4
entries keep ``rd_valid_o`` high without a gap while ``rd_ready_i`` stays
high. This was confirmed in simulation in both divider phases, and three
entries leave gaps.

A fifth entry is added as margin. It absorbs four more cycles of return
latency, and a stamp read held for up to 12 cycles, against 8 cycles without
it, since the stamp answer normally arrives eight cycles before the data. When
the receiver stops, the FIFO fills and announcements stop, and every read
already announced still has its entry.

2.5 Output stage
----------------

``rd_clk`` comes from a divider register that toggles every core cycle and is
reset only by ``rst_por_n``, so a core soft reset puts no short pulse on
rd_clk_o. A copy of that register gives the launch phase, so the divider drives
the pad alone.

The output registers and the ready register change only on the core edge that
raises rd_clk_o. At that edge the ready register samples ``rd_ready``, and the
value it held since the previous such edge decides the transfer. A transfer
takes place when ``rd_valid`` and that sampled ready are both 1, and the
output registers then load the next transfer from the FIFO, or drop
``rd_valid`` when the FIFO has none. Otherwise they hold. ``rd_ready`` thus
gates only the output registers and the FIFO read pointer.

The output stage is reset by ``rst_por_n``, so ``rst_n_i`` clears it at once.
A core soft reset clears it synchronously at the next core edge that raises
rd_clk_o, so the readout pins change only after a rising edge of rd_clk_o, at
a core soft reset as well.
``rd_valid`` is 0 from that edge while the core is in reset, and goes to 0 when
the FIFO runs empty, which happens when readout is disabled or held and every announced read
has been delivered. ``rd_sof`` is 1 on the first transfer of read 0 of a frame.

2.6 Timing of the readout pins
------------------------------

The output registers and the ready register load only in core cycles that end
with rd_clk_o rising, so the paths between them and the readout pins have two
core cycles. They must be constrained as two-cycle multicycle paths, counted on
the launch clock for the outputs and on the capture clock for ``rd_ready_i``,
each with the matching hold adjustment. The ready input then has
the 3.6 ns of the budget to its register at the pad, with no logic in front.

The return chains and the announcements are long wires with a register at each
end: the chain-end registers and the announcement registers in the readout, and
the chain and announcement registers in the banks.

3 Ordering rules
================

The outcome where two requests meet on one address is given in the following
table.

=============================================  ==================================================
Requests                                       Outcome
=============================================  ==================================================
stamp write and readout read of one word       free order, the read returns the word before or
                                               after the stamp, never a mixture of the two
stamp write and scrub read of one word         the read waits for the write
stamp write after a scrub read, same stamp     the stamp is kept, the scrub write leaves it out
stamp write and scrub write in one cycle       the stamp takes port A, the scrub write waits
stamp write and clear write in one cycle       the stamp takes port A, the clear waits a cycle
readout requests to the age plane              answered in request order
bank reads                                     returned and delivered in announcement order
readout read and merge write of one cell       free order, given by the bank
=============================================  ==================================================
