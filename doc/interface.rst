..
   ===========================================================================
   interface.rst          MPIC ports, registers and stream rules
   ===========================================================================

###########################################
MPIC Interface
###########################################

1 Design
========

``mpic_top`` has two clock domains. The core domain (``clk``, 1.125 GHz)
holds the pixel and prior inputs, the result output, the loader, the
interpolator, the sequencer and the sixteen tiles. The APB domain
(``apb_clk``, 200 MHz, asynchronous to ``clk``) holds the configuration
registers. Each domain has its own active-low reset. Either clock may run
below its nominal frequency. ``clk`` may stop while no batch is in the
block, and ``apb_clk`` between APB transfers while STATUS.BUSY is 0. A
configuration transfer waits for a stopped clock.

Pixels enter as one 128-bit beat per pixel and are grouped into batches of
16 consecutive beats. Pixel k of a batch is loaded into tile k. A side stream
brings one prior sample for every two pixels, from which the interpolator
makes the prior of each pixel. After a fixed latency the sixteen results of a
batch leave on the result port as 16 beats at consecutive advancing edges.
The arithmetic is given in the MPIC block specification, sections 2 to 5.

In this document B is the batch period of the specification (208 cycles at
the five lanes of the tile), W the configured row width in pixels and N = W/2 the number of
prior samples in a row. An edge is a rising edge of ``clk``. An advancing
edge is an edge at which the registered stall ``stall_q`` is low. Every
internal state of the core except the input queues and the ready registers
changes only at advancing edges.

2 Ports
=======

Every port of ``mpic_top`` is listed below. All inputs are sampled on the
rising edge of their clock, and every output except the scan outputs is
driven from a register of its clock domain.

=================  =====  ===  =========  =====================================
Port               Width  Dir  Clock      Function
=================  =====  ===  =========  =====================================
``clk``            1      in              core clock
``rst_n``          1      in   async      core reset, active low
``pix_valid``      1      in   clk        pixel beat offered
``pix_data``       128    in   clk        pixel beat (specification 2.2)
``pix_ready``      1      out  clk        pixel beat can be taken
``prior_valid``    1      in   clk        prior sample offered
``prior_data``     32     in   clk        prior sample (specification 2.3)
``prior_ready``    1      out  clk        prior sample can be taken
``res_valid``      1      out  clk        result beat present
``res_data``       64     out  clk        result beat (specification 2.5)
``res_ready``      1      in   clk        downstream can take results
``apb_clk``        1      in              APB clock
``apb_rst_n``      1      in   async      APB reset, active low
``apb_sel``        1      in   apb_clk    PSEL
``apb_enable``     1      in   apb_clk    PENABLE
``apb_write``      1      in   apb_clk    PWRITE
``apb_addr``       12     in   apb_clk    PADDR, byte address
``apb_wdata``      32     in   apb_clk    PWDATA
``apb_strb``       4      in   apb_clk    PSTRB
``apb_rdata``      32     out  apb_clk    PRDATA
``apb_ready``      1      out  apb_clk    PREADY
``apb_slverr``     1      out  apb_clk    PSLVERR
``test_mode``      1      in   static     holds both internal resets inactive
``scan_en``        1      in   static     scan shift enable
``scan_in``        68     in   both       scan chain inputs
``scan_out``       68     out  both       scan chain outputs
=================  =====  ===  =========  =====================================

``pix_ready``, ``prior_ready`` and ``res_valid`` are the outputs of their
registers gated by the core reset, and ``apb_ready`` is gated by the APB
reset, so that each is low from the moment its reset is asserted.

3 Pixel and prior input
=======================

3.1 Transfers
-------------

A pixel beat transfers at every edge at which ``pix_valid`` and
``pix_ready`` are both high, and a prior sample at every edge at which
``prior_valid`` and ``prior_ready`` are both high. This holds at stalled
edges as well. Both ready outputs are registers. ``pix_valid`` and
``prior_valid`` may fall, and their data may change, before the beat
transfers, and the block takes the beat that is present at the transferring
edge. ``pix_data`` and ``prior_data`` are don't care while their valid is
low. Neither stream's valid may wait for the other stream's ready, and
upstream must serve both streams independently.

3.2 Rows and batches
--------------------

Rows carry no marker. The block counts pixel beats from the first beat after
the core leaves reset. Beats 0 to W - 1 form row 0, the next W beats row 1,
and so on without limit, so that frames simply follow each other. Batch b of
a row holds pixel columns 16b to 16b + 15, so a batch never spans two rows.
The prior stream is counted the same way, N samples to a row, and sample n
of a row belongs to pixel columns 2n and 2n + 1 of the same row. The prior of
each pixel follows specification section 3 with the row edges replicated.

The row width is taken from the ROW_WIDTH register (section 7.3) when a
batch's first beat transfers. A change of row width should be applied between
frames. Applied in the middle of a row, the new width counts the batches
already loaded in that row, and a row ends at the first batch whose position
is at or beyond the new W/16 - 1. A row that a width change ends early has
eight prior samples for each of its batches, and its last sample is its
right edge.

3.3 Pixel ready
---------------

The input queue holds three beats: the input register at the pins and a
two-entry skid behind it. A beat leaves the queue for the tiles at an
advancing edge. ``pix_ready`` is computed at each edge for the next edge
from the queue occupancy and the rules below. A beat that transfers at a
stalled edge waits in the queue.

The beat that will transfer next is one of three kinds.

* A batch's first beat. ``pix_ready`` is high only when the core holds a
  configuration (section 8.2), the previous batch has started its
  computation, and every prior sample that the batch needs has transferred
  on the prior port. Batch b of a row needs the samples up to index
  min(8b + 10, N - 1) of that row, which is the look-ahead M = 3 and two
  samples of history around the batch's own eight samples. With the other
  conditions met, ``pix_ready`` is high from the third edge after the last
  of these samples transfers.
* A batch's sixteenth beat. ``pix_ready`` is high only when the queue is
  empty and the tiles will be free exactly D = 2 advancing edges after the
  edge at which this beat transfers. This is the only point at which a
  batch waits for the tiles. The rule takes ``res_ready`` into account, so
  that the wait is exact with or without a stall.
* Any other beat. ``pix_ready`` is high while the queue holds at most two
  beats.

For a first beat, ``pix_ready`` is also low in the cycle after the core
receives a new configuration, so that a first beat never transfers at the
edge at which the pending copy changes.

3.4 Prior ready
---------------

The prior buffer holds F = 16 samples behind the prior input register, and
the interpolator holds a window of six samples. F covers the 13 samples that
one batch can need (its own eight, the look-ahead M = 3 and two samples of
history) with room to spare. ``prior_ready`` is high while
the buffer and the input register together hold at most 15 samples, and the
core holds a configuration. One sample moves from the buffer into the window
when the loader moves to the next pixel pair, and four samples at the start
of each row.

The prior stream may run up to 16 samples ahead of the pixel stream without
being throttled. Both streams are counted in sample positions from the first
beat after reset, pixel c of the stream sitting at position floor(c/2). When
the latest pixel beat that has transferred sits at position s (s = -1 before
the first), ``prior_ready`` stays high at least until the sample at position
s + 16 has transferred. A prior stream further ahead may find
``prior_ready`` low until pixels follow. A prior stream that falls behind
holds ``pix_ready`` low at the next batch's first beat.

4 Result output
===============

A result beat is taken by downstream at every edge at which ``res_valid`` is
high. There is no handshake on the result port itself. The sixteen beats of
a batch leave in tile order, tile 0 first, at consecutive advancing edges,
so without a stall they are 16 consecutive cycles. ``res_data`` holds its
last beat when ``res_valid`` is low, except that a core reset can change it.

The fields of a result beat are given in the MPIC block specification,
section 2.5 (Result beat). From release 1.1 each beat gives the nearer return
first, by the rule stated there.

5 Stall
=======

``res_ready`` is registered at the pin into ``stall_q``. At every edge at
which ``stall_q`` is high the loader, the interpolator, the sequencer, the
tiles and the collector hold their state, with two exceptions. The
interpolator's sample window keeps refilling from the prior buffer after a
row end or a late sample, since no pixel is loaded meanwhile. The output
register ``res_valid`` is loaded at every edge and is cleared at every edge
at which ``stall_q`` is high, while ``res_data`` and the collector's
position hold. A result beat is therefore never repeated or lost.

When ``res_ready`` is sampled low at edge t, edge t + 1 is stalled. The beat
loaded at edge t is the last one before the stall, so at most one beat
follows the cycle in which ``res_ready`` falls. Results resume at the first
advancing edge after ``res_ready`` is sampled high again.

``stall_q`` does not stop the input ports. The input registers, the skid,
the prior buffer and both ready registers work at every edge.

6 Latency and throughput
========================

6.1 Load path
-------------

The load path has p = 2 register stages between the pins and a tile's
shadow register. The input register takes a beat at edge a. At the first
advancing edge after a at which the beat is at the head of the queue and the
interpolator's window is ready, the load register takes the beat and its
interpolated prior and raises the load enable of its tile. The tile's
shadow register captures it at the next advancing edge.

6.2 Start delay and latency
---------------------------

Let a16 be the edge at which a batch's sixteenth beat transfers. Advancing
edges after a16 are numbered from 1. The events of the batch are listed
below.

==================  ==========================================================
Advancing edge      Event
==================  ==========================================================
1                   16th beat into the load register, batch start requested
2                   tile 15 shadow captures, sequencer launches step 0
4                   tiles copy shadow into working registers (step 0)
B + 3               tiles load their result registers (step B - 1)
B + 4               tile 0 result into the output register, ``res_valid`` high
B + 19              tile 15 result into the output register
==================  ==========================================================

The sequencer starts D = 2 advancing edges after the sixteenth beat
transfers. The tiles perform each step two advancing edges after its launch,
and the output register takes tile 0's result one edge after the tiles
perform step B - 1. The latency from the edge that transfers a batch's
sixteenth beat to the edge that loads the batch's first result beat into the
output register is therefore D + 2 + (B - 1) + 1 = B + 4 advancing edges. At five lanes this is 212 cycles. It is the same for every
batch, with or without stalls, because every stage after the input queue
moves only at advancing edges and the sixteenth beat is held at the port
until the tiles are free.

6.3 Throughput
--------------

A batch starts at most once every B advancing edges. With ``pix_valid``,
``prior_valid`` and ``res_ready`` always high, batches start exactly B
cycles apart and the block returns 16 results every B cycles. The next
batch's first beat is accepted from the second edge after the previous
batch's start, which lets its first fifteen beats load long before its
sixteenth beat is due.

The batch time and latency of each release are listed below. Both follow
from the lane count, and the port behaviour is the same.

===========  =====  ============  ==============  =========
Release      Lanes  Batch time B  Pixel rate      Latency
===========  =====  ============  ==============  =========
1.0 to 1.3   5      208 cycles    86.5 Mpixel/s   212 edges
2.0          6      192 cycles    93.75 Mpixel/s  196 edges
===========  =====  ============  ==============  =========

7 Configuration registers
=========================

7.1 APB transfers
-----------------

The APB slave follows the AMBA APB protocol with PSTRB and PSLVERR.
Addresses are byte addresses of 32-bit registers. Every
transfer has its setup phase and one access cycle, in which ``apb_ready``
is high, so a transfer without wait states takes two ``apb_clk`` cycles. A
write takes effect at the edge that ends the access cycle. Read data is
taken at the edge that ends the setup phase and is held through the access
cycle. A transfer that meets an APB reset is answered after the release
(section 9).

A transfer completes with ``apb_slverr`` high, and without effect, when it
reads or writes an address not in the map or not a multiple of four, writes
a read-only register, or writes ROW_WIDTH so that W/16 would be 0 after the
write strobes are applied. Reserved bits read 0 and ignore writes. Write
strobes apply to every writable register.

7.2 Register map
----------------

The registers are listed below. Offsets are byte addresses.

=======  ===========  ====  ===================  ===============================
Offset   Name         Type  Reset                Function
=======  ===========  ====  ===================  ===============================
0x000    ID           RO    0x4D50_4943          block identifier, "MPIC" in
                                                 ASCII
0x004    CTRL         WO    0x0000_0000          bit 0 APPLY
0x008    STATUS       RO    0x0000_0000 while    bit 0 BUSY, bit 1 CORE_WAIT
                            the core holds its
                            configuration
                            (section 7.3)
0x00C    ROW_WIDTH    RW    0x0000_0500          bits 15:4 hold W/16
0x010    DAMP         RW    0x0000_0000          bits 15:0 lambda
0x020    CAL0         RW    0x0000_0000          bits 15:0 G_0, bits 31:16 O_0
0x024    CAL1         RW    0x0000_0000          bits 15:0 G_1, bits 31:16 O_1
0x028    CAL2         RW    0x0000_0000          bits 15:0 G_2, bits 31:16 O_2
0x02C    CAL3         RW    0x0000_0000          bits 15:0 G_3, bits 31:16 O_3
=======  ===========  ====  ===================  ===============================

7.3 Fields
----------

The fields are described below. The formats of lambda, G_f and O_f are
those of specification section 2.6.

=================  ============================================================
Field              Meaning
=================  ============================================================
CTRL.APPLY         Writing 1 (with ``apb_strb[0]``) applies the registers.
                   Writing 0 has no effect. Reads as 0.
STATUS.BUSY        1 while a transfer to the core is open or an apply is
                   remembered. A core reset opens a transfer of the applied
                   set, which stays open until the core has left reset and
                   taken it.
STATUS.CORE_WAIT   1 while the core is in reset and until it holds its first
                   configuration after the reset.
ROW_WIDTH          W/16, 1 to 4095. The reset value gives W = 1280. Bits 3:0
                   read 0, so the register reads as W.
DAMP               Damping factor lambda.
CAL0 to CAL3       Phase gain G_f and phase offset O_f of frequency f.
=================  ============================================================

8 Configuration transfer
========================

8.1 Apply
---------

Register writes do not reach the core by themselves. A write of 1 to
CTRL.APPLY copies ROW_WIDTH, DAMP and CAL0 to CAL3 into the applied set in
the APB domain and opens a transfer, which a request and acknowledge
handshake carries into the core's pending copy. The applied set does not
change while a transfer is open, except at an APB reset (section 9).
STATUS.BUSY rises at the edge of the apply and falls when the transfer has
closed and no apply is remembered. With the core out of reset, a transfer
closes six to eight ``apb_clk`` cycles after it opens, at the nominal clock
frequencies.

8.2 Use in the core
-------------------

The pending copy moves into the loader's active copy at the edge at which a
batch's first beat transfers. The loader and interpolator use the row width
of the active copy for that batch, and the sequencer takes damping and
calibration from the loader's active copy when the batch starts. A batch
therefore uses exactly one configuration, the one pending when its first beat
transferred. Every batch whose first beat transfers after STATUS.BUSY has
been read as 0 following an apply uses the applied values.

A core reset makes the core ask for the applied set without an apply
(section 7.3). ``pix_ready`` and ``prior_ready`` stay low until the core
holds that copy and STATUS.BUSY has fallen, so an apply remembered meanwhile
is also delivered before the first batch.

8.3 Requests that meet
----------------------

The table below gives the outcome wherever two requests meet on the
configuration path.

================================  ============================================
Case                              Outcome
================================  ============================================
Apply while a transfer is open    The apply is remembered and BUSY stays 1.
                                  When the transfer closes, the registers
                                  as they are at that edge are copied and a
                                  new transfer opens.
Several applies in one transfer   One further transfer, carrying the
                                  registers at the close.
Apply at the edge at which a      The registers are copied at that edge, and
transfer closes                   one new transfer carries them, together
                                  with any remembered apply.
Register write and the copy of    The copy takes the value before the write.
a remembered apply at one edge    The new value waits for the next apply.
Register write and apply          CTRL holds no configuration, so an apply
                                  copies every write completed before it.
New pending copy and a first      Cannot meet. ``pix_ready`` is low at the
beat at one edge                  edge after a new copy arrives, so the
                                  batch takes the new copy one edge later.
Copy arrives during a batch       The batch keeps its active copy. The next
                                  batch takes the new one.
Apply while the core is in reset  The transfer waits for the core. The core
                                  takes it after reset, unless ``apb_rst_n``
                                  is asserted first (section 9).
================================  ============================================

9 Resets
========

Each reset is asserted asynchronously and released synchronously by its
domain's synchroniser, two edges of its own clock after the pin rises.
``test_mode`` high holds both internal resets inactive. The effect of each
reset alone is given below.

==============  ==============================================================
Reset           Effect
==============  ==============================================================
``rst_n``       From assertion ``pix_ready``, ``prior_ready`` and
                ``res_valid`` are low. While it lasts, ``stall_q`` is held
                low, every clock gate is open, and the queues, the prior
                buffer, the interpolator, the sequencer, the tiles' control
                and the collector are cleared. The stream position is
                discarded. The APB registers, the applied set and an open
                transfer are not affected. After release the core takes
                the applied set (section 8.2).
``apb_rst_n``   From assertion ``apb_ready`` is low and no transfer is
                accepted. The registers and the applied set return to their
                reset values, except that the applied set may keep the set
                of a transfer that was open. A remembered apply is
                discarded. A transfer that is open runs to its end, and the
                core takes the set that it carries. The core's copies and
                all traffic continue unchanged.
==============  ==============================================================

An APB transfer started while the APB domain is still in reset is held in
its access phase with ``apb_ready`` low, and completes once the reset has
been released. A transfer that ``apb_rst_n`` meets in its access phase is
held the same way and is answered after the release. A read then returns
the register as it is after the reset, and a write takes effect after the
reset.

When the two resets overlap, the core receives the reset values of section
7.2, or the set of a transfer that was open when ``apb_rst_n`` was asserted,
once both domains have left reset. ``apb_rst_n`` may be asserted while a
transfer is open only while ``clk`` runs at least twice as fast as
``apb_clk``.

After a core reset, upstream restarts both streams at a frame start. The
first pixel beat and the first prior sample that transfer after the reset
are taken as column 0 and sample 0 of row 0. Results of batches that were in
the block when the reset was asserted are lost.

10 Test
=======

``scan_in[4t + c]`` and ``scan_out[4t + c]`` are chain c of tile t, for t
from 0 to 15 and c from 0 to 3. Indices 64 to 67 are the top level's own
chains, 64 to 66 on ``clk`` and 67 on ``apb_clk``. They are stitched in
layout. ``scan_en`` drives the test enable of every clock gate. The four
flip-flops of the two reset synchronisers are the only registers off the
chains.
