Interface
=========

This page gives what you see at the ports of ``prach``: the sample input,
the reports, the register ring, the resets and the test ports, with the
outcome wherever two requests meet on one resource. The processing itself is
in :doc:`specification`.

Ports
-----

==================  =====  ===  ==========  ==================================================
Port                Width  Dir  Clock       Function
==================  =====  ===  ==========  ==================================================
``core_clk``        1      in               1228.8 MHz core clock (south edge)
``core_rst_n``      1      in               Core reset, active low, asynchronous
``smp_i``           16     in   core_clk    Sample I, two's complement
``smp_q``           16     in   core_clk    Sample Q, two's complement
``smp_stream``      2      in   core_clk    Antenna stream of the sample
``smp_valid``       1      in   core_clk    A sample is present
``smp_occasion``    1      in   core_clk    Occasion strobe
``rpt_data``        64     out  core_clk    Report
``rpt_valid``       1      out  core_clk    ``rpt_data`` holds a report
``rpt_ready``       1      in   core_clk    The packetizer takes the report
``ring_clk``        1      in               100 MHz ring clock (north edge)
``ring_rst_n``      1      in               Ring reset, active low, asynchronous
``ring_in_data``    8      in   ring_clk    Ring byte from the previous node
``ring_in_frame``   1      in   ring_clk    ``ring_in_data`` is part of a frame
``ring_out_data``   8      out  ring_clk    Ring byte to the next node
``ring_out_frame``  1      out  ring_clk    ``ring_out_data`` is part of a frame
``scan_clk``        1      in               Tester clock, shift mode only
``test_mode``       1      in               0 in function, 1 in test
``scan_en``         1      in               Scan shift enable
``scan_in``         16     in   scan_clk    Scan chain inputs
``scan_out``        16     out  scan_clk    Scan chain outputs, 0 while ``scan_en`` is 0
==================  =====  ===  ==========  ==================================================

Every data input is registered next to its pin, except ``rpt_ready``, which
loads the report output stage directly. Every data output comes from a
register, except ``rpt_valid``, which is the output stage's valid register
gated by the core reset synchronizer's output, a ``core_clk`` register too
(see *Resets*). In function mode hold ``test_mode`` and ``scan_en`` at 0.

Samples
-------

A sample is taken in each ``core_clk`` cycle in which ``smp_valid`` is 1.
The block accepts one sample in every cycle, in any order and mix of
streams, including runs of one stream on consecutive cycles. In operation
each stream arrives at 245.76 Msps on average, four samples in five cycles
for all four. There is no backpressure.

``smp_occasion`` is sampled in every cycle, with or without a sample. A
cycle with ``smp_occasion`` at 1 is a strobe. The strobe belongs to the
sample presented in the same cycle, which is the first sample of the new
occasion for its stream.

A strobe is accepted when all of these hold:

* the core is out of reset and has received its configuration after the
  reset (see *Resets*);
* no capture is in progress;
* a capture buffer is free, that is, not being processed and not waiting for
  the engine.

A strobe during a capture, including a second strobe in the cycle after an
accepted one, is ignored: it counts in ``IGNORED_STROBES`` and sets report
flag 60. A strobe that finds no free buffer drops its occasion: it counts in
``DROPPED_OCCASIONS`` and sets report flag 61. A strobe before the first
configuration transfer after a core reset is ignored in the same way.
Accepted occasions count in ``OCCASIONS``, and the first accepted occasion
after a core reset has number 0 (report bits 57:52, modulo 64).

The capture ends when every enabled antenna holds its 1024 samples, at most
320 cycles after the last input sample that it needs (sample ``192 *
(START_OFFSET + 1024) - 1`` of each enabled stream, counted from the
strobe). A strobe before then is ignored. A stream that stops delivering
samples holds the capture open, and strobes are then ignored until it
resumes or the core is reset.

Reports
-------

A report is transferred in a cycle in which ``rpt_valid`` and ``rpt_ready``
are both 1. ``rpt_valid`` is 0 during a core reset (see *Resets* for the
edges) and until a report is ready. ``rpt_data`` and ``rpt_valid`` keep their values until the transfer,
and the next report, if one is queued, appears in the cycle after it. Each
report is delivered exactly once.

Detection report (bits 63:62 = 01):

=======  =============================================================
Bits     Field
=======  =============================================================
63:62    01
61       An occasion was dropped since the previous queued report
60       A strobe was ignored since the previous queued report
59       A report was lost since the previous queued report
58       A transform of this occasion has saturated, up to this root
57:52    Occasion number, modulo 64
51:48    Root slot
47:42    Preamble index (cyclic-shift window)
41:32    Delay, in samples at 1.28 Msps (781.25 ns)
31:0     Peak power P[b]
=======  =============================================================

Occasion-end report (bits 63:62 = 10), after the occasion's last detection
report:

=======  =============================================================
Bits     Field
=======  =============================================================
63:62    10
61:59    Event flags, as above
58       A transform of this occasion has saturated
57:52    Occasion number, modulo 64
51:48    ``ANTENNA_MASK`` that the occasion was processed with (release
         1.4 and later; 0 in releases 1.0 to 1.3)
47:32    Detection reports of the occasion, queued or lost
31:0     0
=======  =============================================================

An occasion with no enabled antenna, or with ``ROOT_COUNT`` 0, sends only its
occasion-end report, with a count of 0. Its end report follows within 16
cycles of the later of its capture's end and the previous occasion's end
report, and with no enabled antenna the capture ends in the cycle after the
strobe.

From release 1.4 of the block, bits 51:48 of the occasion-end report give the
``ANTENNA_MASK`` bits 3:0 of the armed set that the occasion's accepted strobe
took, which is the mask that the engine processed the occasion with. ``P[b]``
in the occasion's detection reports sums the power of exactly these antennas,
so a packetizer can scale or compare the reports without knowing when the
ring wrote the register. The field follows the occasion, not the register:

* An occasion whose mask is 0 reports 0 here. An occasion with ``ROOT_COUNT``
  0 and a nonzero mask reports that mask, although no transform ran.
* A commit between two strobes reaches only the occasion whose strobe comes
  after it is armed (see *Configuration transfer*); each end report carries
  the mask of its own occasion, even when the commit landed while that
  occasion was still captured or processed.
* An end report can leave the block after the next occasion's strobe has been
  accepted, or after that occasion has been processed, when ``rpt_ready``
  holds the queue or the next occasion is short. It still carries the mask of
  the occasion that it ends, never the armed value or that of the occasion in
  process when it leaves.
* A core reset abandons the occasion in progress and empties the queue, so no
  end report of that occasion leaves.

Detection reports do not change: their bits 51:48 remain the root slot.
Releases 1.0 to 1.3 send 0 in bits 51:48 of the occasion-end report.

From release 1.1 of the block, a preamble whose main lobe is split between
the last bin of one cyclic-shift window and the first bin of the next gives
one detection report, not two. Of two such facing edge peaks only the
stronger is reported, and on equal power the one in the last bin of its
window, for ``CYCLIC_SHIFT`` 5 and above (see :doc:`specification`,
*Detector*). The report's fields keep
their meaning. Bits 47:42 give the window whose bin holds the peak, which
near the split can be the neighbour of the window that the UE used, and bits
41:32 give the delay in that window (0 in the upper window, its last delay in
the lower one). The peak that is not reported is not counted in bits 47:32
of the occasion-end report. Release 1.0 reports both peaks and counts both.

The report queue holds 8 reports, including the one presented on
``rpt_data``. A report that arrives while 8 are held is lost, whether or not a
transfer happens in the same cycle: it counts in ``LOST_REPORTS`` and sets
flag 59 in the next report that is queued. The engine never waits for the
queue. Flags 61 to 59 are set by events and cleared when a report that
carries them enters the queue, so each event is flagged in exactly one
report (an event in the same cycle as a report entering the queue is carried
by that report); its detection fields say nothing about which occasion the event hit.
An ignored or dropped strobe is an event in the cycle after it is on the
pins, and a report that enters an empty queue appears on ``rpt_data`` in the
next cycle.

Register ring
-------------

The ring carries frames of exactly 7 bytes, one byte a ``ring_clk`` cycle with
``ring_in_frame`` at 1, separated by at least one cycle with
``ring_in_frame`` at 0:

====  ==========================================================
Byte  Content
====  ==========================================================
0     Hop count
1     Command: bit 0 is 1 for a write, bit 7 is 1 in a response
2     Register address
3-6   Data, least significant byte first
====  ==========================================================

Each node forwards every byte to ``ring_out`` exactly 2 ``ring_clk`` cycles
after it arrives at ``ring_in``, so frames keep their shape. Outside frames
``ring_out_data`` is 0. A node forwards each frame with its hop count
decremented by one (modulo 256). The node that receives a frame with hop
count 0 and command bit 7 at 0 executes it and forwards it as a response with
bit 7 set:

* A read replaces the four data bytes with the register's value.
* A write forwards its data unchanged and takes effect in the cycle after the
  seventh byte, once ``ring_in_frame`` has returned to 0.

Nodes are therefore addressed by position: a frame for the ``k``-th node
after the controller starts with hop count ``k - 1``. A response keeps
travelling with its hop count counting down from 255, and no node executes it.
A node cannot know a frame's length before its bytes leave, so a frame that
is shorter or longer than 7 bytes is forwarded like any other (hop count
decremented and, at the addressed node, command bit 7 set and read data
replaced), but a write in it does not take effect. Bits 6 to 1 of the command
are forwarded unchanged.

Registers
~~~~~~~~~

Registers are 32 bits; unused bits read 0. Configuration registers are
written into a staging copy and read back from it. Writing 1 to bit 0 of
``CONTROL`` commits: the staging copy becomes the pending set as a whole, and
the core fetches it (see *Configuration transfer*). Unlisted addresses read 0
and ignore writes; so do writes to read-only registers.

=========  ======================  ======  ===============  ===========================================
Address    Name                    Access  Reset            Content
=========  ======================  ======  ===============  ===========================================
0x00       ``ID``                  RO      0x50524143       Block identifier
0x01       ``CONTROL``             WO                       Bit 0: commit (reads 0)
0x02       ``STATUS``              RO      0                Bit 0: a committed set awaits the core
0x03       ``CAPABILITY``          RO      P                Bits 2:0: transform points per cycle
0x04-0x07  ``NCO_WORD0``-``3``     RW      0                NCO phase step of stream 0 to 3
0x08       ``ANTENNA_MASK``        RW      0xF              Bits 3:0, 1 enables the antenna
0x09       ``START_OFFSET``        RW      132              Bits 15:0, first captured decimated sample
0x0A       ``ROOT_COUNT``          RW      1                Bits 4:0, roots used; values over 16 mean 16
0x0B       ``CYCLIC_SHIFT``        RW      13               Bits 9:0, N_cs in samples of 839
0x0C       ``THRESHOLD``           RW      0x0A00           Bits 15:0, unsigned Q8.8 power ratio
0x0D       ``SCALE``               RW      0                Bits 4:0 FFT passes, 9:5 IFFT passes
0x10-0x1F  ``ROOT0``-``15``        RW      1, then 0        Bits 9:0, Zadoff-Chu root of slot 0 to 15
0x20       ``OCCASIONS``           RO      0                Bits 15:0, accepted occasions
0x21       ``DROPPED_OCCASIONS``   RO      0                Bits 15:0
0x22       ``IGNORED_STROBES``     RO      0                Bits 15:0
0x23       ``LOST_REPORTS``        RO      0                Bits 15:0
=========  ======================  ======  ===============  ===========================================

The four counters are kept in the core domain, wrap at 65536 and are cleared
by a core reset. They reach the ring as Gray code through synchronizers, so a
read returns a value that the counter held at most 4 ``ring_clk`` cycles
before byte 2 of the read frame arrives at ``ring_in``. For 4 ``ring_clk``
cycles after ``core_rst_n`` falls, and for 4 after it rises, a read may
return any value.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The core holds an armed copy of the configuration, and each accepted strobe
takes the armed copy. After each commit, and after each core reset, the core
fetches the pending set through a four-phase request and acknowledge pair:

1. The core raises its request, once it sees the acknowledge low.
2. The ring node copies the pending set into a hold register and raises the
   acknowledge.
3. The core loads the armed copy from the hold register in one cycle and
   drops its request.
4. The ring node drops the acknowledge.

A commit is therefore armed no later than 20 ``ring_clk`` cycles after the
seventh byte of the commit frame arrives at ``ring_in``, allowing for a
transfer that was already under way. A strobe that comes
later uses the new set; one that comes earlier uses the old set or the new
one, always whole. Until the transfer after a core reset has ended, strobes
are ignored. With ``ring_rst_n`` high, it ends at most 8 ``ring_clk`` cycles
after ``core_rst_n`` rises.

The order in which requests meet is as follows:

* A ring write to the staging copy during a capture or during processing
  changes nothing in the core until it is committed and fetched.
* A commit during a transfer is fetched by the next transfer, which follows at
  once. Two commits before one fetch deliver the later set.
* A strobe during a transfer takes the armed copy as it was before the load.
* Capture fields of the set apply to the capture of the occasion that the
  strobe starts; engine fields stay with the captured buffer until its last
  report, so a new set never reaches the roots of an occasion in progress.

Buffers
~~~~~~~

The capture fills the lowest-numbered free buffer and owns its macros from
the accepted strobe until the capture ends; at all other times the engine
owns them. A full buffer waits for
the engine, which processes buffers in the order that they filled. The
engine releases a buffer after the occasion-end report has entered the queue
(or been lost). A strobe from the cycle after that finds the buffer free. Profile words are reused by root ``r+2`` only after the
detector has finished with root ``r``.

Resets
------

Each reset pin can fall and rise at any time. The first stage of a two-stage
synchronizer in the pin's own domain samples it at every clock edge, and
every other register of the domain takes the synchronizer's output as a
synchronous reset, so the whole domain enters and leaves the reset at one
edge. Hold ``core_rst_n`` low for at least 4 ``core_clk`` cycles and
``ring_rst_n`` low for at least 4 ``ring_clk`` cycles, with both clocks
running. The length is set by the synchronizer and by the clock-gate enables,
which must pass one clock edge to the registers behind them. The transfer
handshake does not add to it, because the core waits for the acknowledge to
fall before it requests again.

Count the edges of a domain's clock from the first one at which its pin is
seen low. That is the first edge after the fall, or the next one when the
fall comes within the first stage's setup time of it.

* At the first two edges the domain works as if the pin were high. A report
  that ``rpt_valid`` offers at them is transferred when ``rpt_ready`` is 1,
  and ``ring_out_*`` go on sending.
* Just after the second ``core_clk`` edge ``rpt_valid`` goes to 0, within the
  output budget of ``core_clk``.
* At the third edge every register of the domain takes its reset together.
  ``ring_out_frame`` and ``ring_out_data`` go to 0 in the same edge.
  Samples and strobes of the first two edges are lost with the rest of the
  domain's state. A ring byte that arrives at the first edge is still
  forwarded at the second, and one that arrives at the second is lost.

At power-up the domain starts from an unknown state and runs on it up to the
second edge of its first reset, so ``rpt_valid``, ``rpt_data`` and
``ring_out_*`` are unknown until then. Keep the packetizer and the next ring
node from taking them until the third edge, for example by holding them in
reset as long.

From the third edge that sees ``core_rst_n`` low, and at the first two
``core_clk`` edges after it rises, samples and strobes are not taken and
``rpt_valid`` is 0 (from just after the second edge of the reset, as above);
a sample or strobe at the third edge after the rise is taken. From the third
edge that sees ``ring_rst_n`` low, and at the first three ``ring_clk`` edges
after it rises, ring bytes are not taken; a frame whose
first byte arrives at the fourth edge is taken. The extra ring edge is the
node's input register, which leaves reset with the node.

These edges hold from release 1.5 of the block. In releases 1.0 to 1.4.1 the
pin clears the synchronizer directly, so that ``rpt_valid`` goes to 0 as
soon as ``core_rst_n`` falls and each register takes its reset at the first
or the second edge after the fall (see :doc:`integration`, *Changes in
release 1.5*). The edges after the pin rises are the same in every release.

A core reset alone:

* abandons the occasion in progress, frees both buffers and empties the report
  queue (the reports in it are lost and not counted);
* clears the NCO phases, the decimation counters, the event flags and the
  four counters, and sets the armed copy to the reset values;
* then fetches the pending set from the ring node, so the next accepted
  occasion uses the set that was last committed.

The CIC integrators are cleared, so that a four-state simulation leaves no
unknown state behind. The filter histories and the memories are not cleared.
The first occasion after reset depends on neither (see ``START_OFFSET``).

A ring reset alone:

* stops the ring output (``ring_out_frame`` 0) from the reset's third edge; a
  frame in flight is lost, and so is the rest of a frame that is under way on
  ``ring_in`` when the reset ends;
* returns the staging copy, the pending set and the hold register to their
  reset values;
* leaves the core's armed copy, its occasions and its reports as they were. A
  transfer whose acknowledge rose before the reset's third edge delivers the
  set that it holds, and one that is in flight when the ring reset ends
  delivers the reset values. Either way the armed copy is one set, whole.

With both resets, the block starts with the reset values everywhere.

Test ports
----------

In shift mode (``test_mode`` and ``scan_en`` at 1) ``scan_clk`` clocks every
flip-flop and each of the 16 chains shifts from ``scan_in[i]`` to
``scan_out[i]``; 15 chains hold ``core_clk`` flip-flops and one holds the
``ring_clk`` flip-flops. The reset synchronizers are off the chains, and in
test mode each reset pin also asserts its domain's reset directly. Each
``scan_out`` is gated by ``scan_en``, so it is 0 in function mode.
