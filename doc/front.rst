.. ============================================================================
.. front.rst
.. Ingress, projection and distribution: design, timing, ports
.. ============================================================================

===================================================
Gadolinite-RSC ingress, projection and distribution
===================================================

1 Ingress
=========

1.1 Design
----------

``vid_data``, ``vid_hdr`` and ``vid_valid`` are captured in flip-flops of
clk_video directly behind the input pads. The captured word and its header bit
are written into a FIFO of 16 words of 17 bits in the following cycle. The
FIFO storage is written in clk_video and read in clk_core. Each end keeps a
binary pointer of five bits and sends a Gray-coded copy to the other end
through ``gad_sync``. The read end offers the word at its read pointer on
``word_valid``, ``word_data`` and ``word_hdr`` and pops it in a cycle in which
``word_ready`` is 1. ``fifo_empty`` is 1 when the synchronized write pointer
equals the read pointer.

A word written at a video edge reaches ``word_valid`` after the Gray pointer
has passed both synchronizer stages, two to three core cycles later.

1.2 Pause
---------

``vid_pause`` is a register of clk_video that drives the pad. It is 1 when any
of the conditions in the following table held at the previous video edge.

======================================  ============================================================
Condition                               Source
======================================  ============================================================
write end in reset                      ``fifo_wr_rst_n`` low, which also sets the register
read end not running                    running flag of the read end, through ``gad_sync``
input disabled                          ``input_enable`` = 0, through ``gad_sync``
clear or BIST                           ``hold`` = 1, through ``gad_sync``
FIFO too full                           words held >= 10
======================================  ============================================================

The words held are the write pointer minus the synchronized read pointer, plus
one when the capture register holds a word. The synchronized read pointer
lags, so the count is never below the true occupancy.

The threshold of 10 follows from the FPGA's stop latency. When the register
rises at edge ``t``, the words held at ``t`` are counted. The word offered at
``t`` is not counted. The FPGA sees pause at edge ``t + 1``, and the words it
offers at that edge and at the four that follow are accepted, as the
interface specification requires (section 4.1). At most six words
therefore arrive beyond the count, and the count at the rising edge is at most
the threshold, because it grows by at most one word an edge. The threshold
``T`` must satisfy ``T + 4 + 2 <= 16``, so ``T = 10``. The protocol model of
section 4 checks this rule at a smaller size and finds a lost word with a
threshold one higher.

A counter of clk_video counts the consecutive edges at which the pause
register was 1, saturating at 5, and restarts at 5 after a reset. A word
captured at an edge before which the pause register is 1 and the count is 5
was offered after the FPGA's stop latency and is dropped. The pause register
is part of this test because the count still holds 5 at the first edge after
pause falls, and the FPGA may offer a word at that edge. A word is also dropped if the FIFO is full, which a compliant FPGA
never causes. Every dropped word toggles a register of clk_video. The toggle is
synchronized into clk_core, and each change gives a one-cycle ``overflow``
pulse.

1.3 Resets of the FIFO ends
---------------------------

The write end is reset by ``fifo_wr_rst_n`` and the read end by
``fifo_rd_rst_n``, both of which follow a reset of either domain. The two ends
therefore enter reset at different times, two to four cycles apart. The
following measures keep each end from acting on a pointer that the other end
has just cleared.

* Each end has a running flag, cleared by its reset and set in the first cycle
  after it. The flag is synchronized to the other end. The read end offers a
  word only while the write end's flag is seen set, and the write end holds
  pause high until it sees the read end's flag set.
* The Gray-coded pointer sent to the other end, and the overflow toggle, have
  no reset. They are cleared at the first edge after the running flag falls,
  one cycle after the binary pointer. At the write end that cycle is at least
  two core cycles, so the read end sees the running flag fall before it can
  see the cleared pointer, even when either synchronizer resolves late. In
  the other direction the write end may see the cleared read pointer first.
  It then miscounts the words held for a cycle or two, and every word it
  writes meanwhile is discarded by its own reset, which follows.
* The read end drives ``word_flush`` high while it is in reset and for one
  cycle after. The projection then clears its framing state, so a video reset
  alone also restarts the framing.

Words still in the FIFO when the write end is reset can be read in the two to
three core cycles before the read end sees the running flag fall. They are
read in order and belong to the sweep in progress, so they are placed
correctly. Every other word in the FIFO at a reset is discarded, and a word
written after the reset is read only after both ends have left reset.

1.4 Ports
---------

The ports of ``gad_ingress`` are listed in the following table.

===============  =====  =====  ===========  ======================================================
Port             Dir    Bits   Domain       Function
===============  =====  =====  ===========  ======================================================
clk_video        in     1      clk_video    video clock
rst_video_n      in     1      clk_video    video reset, for the control synchronizers
fifo_wr_rst_n    in     1      clk_video    write end reset
vid_data         in     16     clk_video    video word from the pad
vid_valid        in     1      clk_video    word valid from the pad
vid_hdr          in     1      clk_video    header bit from the pad
vid_pause        out    1      clk_video    pause register, to the pad
clk_core         in     1      clk_core     core clock
rst_core_n       in     1      clk_core     core reset, for the overflow pulse
fifo_rd_rst_n    in     1      clk_core     read end reset
word_valid       out    1      clk_core     a word is offered
word_data        out    16     clk_core     offered word
word_hdr         out    1      clk_core     offered word is a header word
word_ready       in     1      clk_core     pop the offered word
word_flush       out    1      clk_core     read end in reset or just out of it
fifo_empty       out    1      clk_core     no word written and unread
overflow         out    1      clk_core     one-cycle pulse for each dropped word
input_enable     in     1      clk_core     CONTROL.input_enable
hold             in     1      clk_core     clear or BIST in progress
===============  =====  =====  ===========  ======================================================

The parameter STOP_CYCLES (4) is the FPGA's stop latency. The threshold is
16 - STOP_CYCLES - 2.

2 Projection
============

2.1 Framing
-----------

The projection counts consecutive header words, up to three. A header word
closes any open sweep. The first word of a run goes to the header engine as
word 0 and the second as word 1. A data word after a run of exactly two opens
a sweep and is its first data word. A data word after a run of one, or a
third header word, is a framing error: ``framing_error`` pulses for one cycle,
the header engine is cleared, and data words are discarded until a run of two
is followed by a data word. Data words with no open sweep are discarded.
``word_flush`` and a core reset return the count to zero and close the sweep,
so a lone header word 1 seen first after a reset makes a run of one.

2.2 Header engine
-----------------

The header engine holds one header at a time and keeps its result until the
first data word takes it. It uses one multiply-add of 17 by 17 bits plus a
36-bit addend for both axes, in the cycles given in the following table. Cycle 0 is the
cycle in which word 0 is popped.

=====  ==============================================================================
Cycle  Work
=====  ==============================================================================
0      ``a = azimuth + north`` of the site: bits 9 to 0 load the SRAM address
       register, and the carry into bit 10, the high bits of both operands and
       the site fields are registered
1      the SRAM samples the address, quadrant ``a[11:10]`` added and registered
2      the SRAM output is captured at the macro pins
3      x product, magnitude times scale
4      y product, x step from the x product
5      y step, x start as ``origin_x * 256 + start_range * step_x`` (waits for word 1)
6      y start
7      first data word popped, stepper loaded with the start and steps
8      first sample stepped
=====  ==============================================================================

The latency from word 0 to the first sample is therefore 8 cycles, provided
that word 1 has been popped by cycle 4 and the first data word is waiting in
cycle 7. A negative step is formed as minus the ceiling of the magnitude
product shifted by 16, which equals the arithmetic shift of the negative
product. The start position needs this rounded step, so the start range is
multiplied by the step and not by the scale.

The multiplier's operand selects are registers of their own, loaded from
the stages' next state, so that the decode of the stage bits lies a cycle
ahead of the multiply-add. Taken from the stage bits directly, the selects
fanned out through seven buffers to some fifty mux inputs, and the header
missed the 120 MHz grade by 0.542 ns on the database of run r25
(runs/t27.rst). The selects have no reset, so that synthesis keeps them apart
from the stage bits. Nothing loads from the multiplier while they differ
from the stages, and in reset they follow the cleared stages a cycle later.
The latency stays 8 cycles.

2.3 Minimum sweep length for full rate
--------------------------------------

The stepper takes one sample a cycle, so a data word occupies it for 2 cycles.
When words wait in the FIFO, word 0 of the next sweep is popped in the cycle
after the last data word of the previous sweep, and the first sample follows
8 cycles later. The stepper is then idle for ``L - 2 = 6`` cycles between
sweeps. A sweep of ``N`` data words takes ``2N + 6`` core cycles, while the
port delivers it in ``(N + 2) r`` core cycles, where ``r = 20 / 9.523 = 2.100``
core cycles a video cycle. The port runs without pause when
``2N + 6 <= 2.100 (N + 2)``, that is for ``N >= 18``. Back-to-back sweeps of
18 data words run without pause in simulation, and sweeps of 17 pause. The
limit of 40 data words in the interface specification (section 4.2) therefore
holds with margin.

2.4 Stepping, decode and stamps
-------------------------------

The stepper holds the sweep's position, step, mode and weight, and one data
word. Each cycle it passes one sample with ``x = X >> 14`` and
``y = Y >> 14`` to an issue register and adds the step. A sample is in range
when bits 35 to 22 of both positions are 0. The bank is
``{y[2], x[3:2] + y[4:3]}`` and the entry is formed as in the integration
notes (section 3.2).

A sample out of range leaves the issue register at once. A sample in range
is issued when ``hold`` is 0 and its bank has a credit. Otherwise the stepper
and the header engine stall, the FIFO fills and pause rises. The update is
registered on ``upd_valid``, ``upd_bank`` and ``upd_entry``. A stamp of the
sample's tile is issued with the update when the sample is the first of its
sweep in range, or when its tile differs from the tile of the previous sample
in range of the same sweep. The tile tracking restarts while ``hold`` is 1,
because the clear or BIST behind it sets every stamp to 0, so the first sample
issued after it stamps its tile even inside an open sweep.

2.5 Credits, hold and idle
--------------------------

Each bank has a credit counter, loaded with QUEUE_DEPTH at reset, decremented
by an update to that bank and incremented by a ``credit`` pulse. A bank has a
credit when its counter is above 0 or its ``credit`` pulse is present, so a
returned credit is spent in the cycle it arrives (section 3.1). ``idle`` is 1
when the stepper holds no data word, no sample waits for issue and every
counter equals QUEUE_DEPTH. A header held by the header engine does not count,
because it issues nothing until its data arrives and input may be disabled
between the words of a header. While ``hold`` is 1 a sample in range waits,
so ``idle`` can stay 0 under hold.

2.6 Site table and sine table access
------------------------------------

The site table is held in registers and cleared by a core reset. A
``cfg_write`` pulse writes the field at ``cfg_addr`` (0x10 to 0x2F) from
``cfg_data``. ``cfg_rdata`` gives the field at ``cfg_addr`` in the register
layout of the interface specification (section 6.4), and 0 for any other
address. Read-back shares the lookup multiplexers of the header engine and is
valid while no word is offered, which holds whenever a table access is
allowed.

A ``sine_request`` pulse of one cycle, with ``sine_write``, ``sine_addr`` and
``sine_wdata``, loads the SRAM address, data and enable registers in that
cycle. ``sine_ack`` pulses three cycles later, with ``sine_rdata`` holding the
word read. A word 0 at the FIFO head waits for the cycle of a request. The
SRAM enable is 0 while ``mem_disable`` is 1 and while the BIST collar blocks
functional access, so the table keeps its contents through a core soft reset.

2.7 Ports
---------

The ports of ``gad_projection`` are listed in the following table. Every
signal is in the clk_core domain.

=============  =====  =====  ================================================================
Port           Dir    Bits   Function
=============  =====  =====  ================================================================
clk_core       in     1      core clock
rst_core_n     in     1      core reset
mem_disable    in     1      forces the sine table enable low
word_valid     in     1      FIFO head valid
word_data      in     16     FIFO head word
word_hdr       in     1      FIFO head is a header word
word_ready     out    1      pop the FIFO head
word_flush     in     1      clear the framing state
hold           in     1      stop issuing updates and stamps
idle           out    1      nothing to issue and every credit home
framing_error  out    1      one-cycle pulse for each framing error
cfg_write      in     1      site table write strobe
cfg_addr       in     7      register address
cfg_data       in     32     register write data
cfg_rdata      out    32     site table field at cfg_addr
sine_request   in     1      sine table access, one cycle
sine_write     in     1      the access is a write
sine_addr      in     10     sine table address
sine_wdata     in     32     sine table write data
sine_ack       out    1      access done, one cycle
sine_rdata     out    32     word read, valid with sine_ack
upd_valid      out    1      update issued
upd_bank       out    3      bank of the update
upd_entry      out    30     queue entry of the update
credit         in     8      one credit pulse a bank
stamp_valid    out    1      stamp issued
stamp_tile     out    12     tile of the stamp, {ty, tx}
bist_bus       in     17     BIST broadcast bus
bist_fail      out    1      sticky sine table BIST fail (BIST_RESULT bit 9)
=============  =====  =====  ================================================================

The top level passes the same QUEUE_DEPTH (8) to the projection and to every
bank.

3 Distribution
==============

3.1 Design
----------

``gad_distribution`` has one register stage each way. For each bank, the
valid bit and a copy of the 30-bit entry are registered next to that bank.
The entry register loads only when its bank is addressed. The credit pulse of
each bank is registered next to the projection. The credit loop is given in
the following table, for an update issued in cycle ``t`` to a bank whose head
pops at once.

=====  ===================================================================
Cycle  Event
=====  ===================================================================
t      update issued against a credit, counter decremented
t+1    ``upd_valid`` register of the projection
t+2    distribution register next to the bank, pushed into the queue
t+3    head pops, ``credit`` pulse leaves the bank
t+4    credit register next to the projection, credit spent by an issue
=====  ===================================================================

The loop is four cycles, so four credits sustain one update a cycle into a
bank whose head pops every cycle.

3.2 Ports
---------

The ports of ``gad_distribution`` are listed in the following table. Every
signal is in the clk_core domain.

===============  =====  ======  =====================================================
Port             Dir    Bits    Function
===============  =====  ======  =====================================================
clk_core         in     1       core clock
rst_core_n       in     1       core reset
upd_valid        in     1       update from the projection
upd_bank         in     3       bank of the update
upd_entry        in     30      entry of the update
credit           out    8       registered credit pulses, to the projection
bank_upd_valid   out    8       registered update valid, one a bank
bank_upd_entry   out    8 x 30  registered entry, one copy a bank
bank_credit      in     8       credit pulses from the bank queues
===============  =====  ======  =====================================================

4 Ingress protocol model
========================

4.1 Model
---------

The Murphi model of the ingress covers the FPGA, the capture register, the
FIFO, the pause register, the reset synchronizers and the framing of the
projection. The clocks are interleaved steps with two or three core edges
between video edges. Every bit that crosses a synchronizer in a cycle where it
changes is captured either before or after its change, chosen freely per bit.
The FPGA sends sweeps of one or two data words and stops within its stop
latency. Up to two resets occur in a run: a video soft reset, a core soft
reset or a chip reset, in any overlap. A soft reset ends only once both FIFO
ends are in reset and the FPGA has seen pause for longer than its stop
latency, which the 200 ns minimum guarantees. The sizes are scaled as in the
following table.

===========================  ==========  ==========
Quantity                     Chip        Model
===========================  ==========  ==========
FIFO depth                   16          4
FPGA stop latency            4           1
pause threshold              10          1
data words in a sweep        1 or more   1 or 2
===========================  ==========  ==========

A word or state that the receiving side does not expect is an error. The
model checks that no word written before a reset is read after it, that no
data word is attributed to the wrong header or sample index, that no word
accepted while pause allowed it is dropped or lost, that the FIFO never holds
more than its depth, and, as a liveness property, that sweeps keep starting
from every reachable state.

4.2 Results
-----------

``make model`` runs the model and three variants, each of which must fail
with the error given. The results are given in the following table (rumur,
four threads).

=====================================================  ==========  ============================================
Run                                                    States      Result
=====================================================  ==========  ============================================
model as designed                                      2,589,327   no error, 99 s
pause threshold one word higher                        17,029      accepted word dropped
crossing pointers cleared at once, no running flag     9,571       word read that was never written
no framing flush on a video reset alone                404,805     data word attributed to the wrong header
=====================================================  ==========  ============================================

4.3 Findings
------------

The model found three faults in the plan, all fixed in the design.

* Resetting both FIFO ends is not enough on its own. After a video reset the
  write pointer jumps to zero, and the read end, which sees the reset two to
  four cycles later, reads the jump as new words and reads entries that were
  never written. The same happens with the crossing pointer cleared at once
  even when reads wait for the running flag, because both cross in the same
  number of stages. The running flags and the crossing pointers cleared one
  cycle late (section 1.3) remove both cases.
* A video reset alone leaves the projection's framing state as it was, so a
  header word 0 read before the reset pairs with a header word after it, and
  data words after the reset continue a sweep with samples missing. The flush
  of section 1.3 clears it.
* The first header word seen after a reset cannot be taken as word 0: when
  word 0 of a sweep was lost, its word 1 would take the azimuth's place. The
  framing rule of section 2.1 counts the run instead.

The model's FPGA offers no word at the first edge after pause falls, one edge
later than the interface specification allows (section 4.1). The model
therefore does not cover the first word after a pause. The late-word test of
section 1.2 once dropped exactly that word, which the bench found and which a
copy of the model with that edge allowed also finds as an accepted word
dropped.

5 Synthesis
===========

Each unit was read with Yosys (read_slang) and synthesized alone to the
SG13G2 cells of the slow corner, with the flow's Kogge-Stone adder map, and
counted without buffers and ties as in the plan. The counts are given in the
following table.

==================  ============  ======  ===========
Unit                Plan          Cells   Flip-flops
==================  ============  ======  ===========
gad_ingress         1,200         866     351
gad_projection      5,500         5,753   1,134
gad_distribution    800           516     256
==================  ============  ======  ===========

The projection count excludes the sine table macro and includes its BIST
collar. The header engine uses one shared multiplier, which keeps it near the
plan. Its longest path is the multiply-add of stages 3 to 6, about 7.9 ns
after buffering at the slow corner, without wires or uncertainty.

Placed with the chip flow (slow corner, ideal clocks, wires estimated from the
placement), the path from the FIFO read pointer through the site table and
the azimuth adder reached the quadrant register at 9.08 ns, a slack of
-0.20 ns, while the quadrant was formed in cycle 0. Formed in cycle 1 from the
registered carry into bit 10 (section 2.2), that carry arrives at 8.66 ns, a
slack of 0.21 ns.
