.. ==========================================================================
.. interface.rst : ports, operations and registers of Scilla-VSU
.. ==========================================================================

=========================
Scilla-VSU interface
=========================

Scilla-VSU is the slide and segment-shift unit of a 64-lane vector core.
It takes decoded operations on its issue port, receives the source register
group from the lanes as a stream of beats, and returns the destination group
to the lanes as a stream of beats with byte enables. Completed destination
registers are reported on the credit port, and a 32-bit AHB-Lite slave gives
control, status, error and counter registers.

This document specifies what is seen at the ports and registers. The numbers
assume the planned size of 8 lanes per tile (``LANES_PER_TILE`` = 8), so
N = 64 lanes and W = 4 words per lane per register. Formulas are given for
other sizes.

1 Sizes and data layout
=======================

A vector register has VLEN = 16,384 bits. The following parameters and
derived values are used throughout this document.

============================  ==========================  ===========
Name                          Definition                  Planned
============================  ==========================  ===========
``LANES_PER_TILE`` (LPT)      lanes per tile, 4 or 8      8
N                             8 x LPT                     64
W                             VLEN / (64 x N)             4
SEW                           8, 16, 32 or 64 bits
m (LMUL)                      1, 2, 4 or 8 registers
VLMAX                         m x VLEN / SEW              256 to 16,384
E                             64 / SEW, elements a word   1 to 8
============================  ==========================  ===========

A build at 4 lanes a tile sets the Verilog define ``VSU_LANES_PER_TILE`` to 4
for every source file. The tiles take their lane count from it, and the
top's ``LANES_PER_TILE``, whose default follows it, must equal it.

Element i of a register group lives in lane i mod N at slot i div N. A
lane's stream is the concatenation of its slices of the group's registers,
8 x W bytes a register, in register order. Slot t lies at byte offset
t x SEW / 8 of the stream, and word j of the stream holds bytes 8j to
8j + 7. Beat j is word j of every lane, so a group has m x W beats.

2 Ports
=======

All ports except the clocks, resets, ``test_mode`` and the AHB-Lite group
are timed by ``clk``. A transfer on a valid/ready pair takes place at a
rising edge of its clock at which both are high. Lane l uses bits
[64l + 63 : 64l] of the data buses and bits [8l + 7 : 8l] of ``lane_out_be``.
Byte enable bit b covers data bits [8b + 7 : 8b].

The ports of the top level ``scilla_vsu`` are listed below.

=====================  =====  ==============  ========  ===============================================
Port                   Dir    Width           Clock     Function
=====================  =====  ==============  ========  ===============================================
``clk``                in     1                         core clock, 1.47 GHz
``rst_n``              in     1               clk       core reset, active low, synchronized inside
``hclk``               in     1                         AHB-Lite clock, 500 MHz, asynchronous to clk
``ahb_hresetn``        in     1               hclk      fabric reset, active low, synchronous to hclk
``shift_clk0`` to 3    in     1 each                    shift clocks, 200 MHz, one a tile pair
``test_mode``          in     1               static    1 in the shift and capture modes
``scan_en``            in     1               shift     scan enable and clock gate test enable
``scan_in``            in     92              shift     chain inputs (section 8)
``scan_out``           out    92              shift     chain outputs
``lane_in_valid``      in     N               clk       source word valid, one bit a lane
``lane_in_ready``      out    N               clk       source word taken, equal on every lane
``lane_in_data``       in     64N             clk       source words
``lane_out_valid``     out    N               clk       destination word valid, one bit a lane
``lane_out_data``      out    64N             clk       destination words
``lane_out_be``        out    8N              clk       byte enables of the destination words
``issue_valid``        in     1               clk       operation valid
``issue_ready``        out    1               clk       operation taken
``issue_op``           in     2               clk       operation (section 3)
``issue_sew``          in     2               clk       SEW = 8 << issue_sew
``issue_lmul``         in     2               clk       m = 1 << issue_lmul
``issue_seg``          in     3               clk       segment size G = 1 << issue_seg
``issue_offset``       in     16              clk       slide amount k in elements
``issue_vstart``       in     14              clk       first element written
``issue_vl``           in     15              clk       elements at or above vl are not written
``issue_vd``           in     5               clk       destination register, returned on credits
``credit_valid``       out    1               clk       one pulse a completed pass
``credit_vd``          out    5               clk       register completed by the pass
``credit_last``        out    1               clk       last pass of its operation
``credit_error``       out    1               clk       the operation was illegal and did nothing
``ahb_hsel``           in     1               hclk      slave select
``ahb_haddr``          in     12              hclk      byte address
``ahb_htrans``         in     2               hclk      transfer type
``ahb_hwrite``         in     1               hclk      write
``ahb_hsize``          in     3               hclk      transfer size
``ahb_hwdata``         in     32              hclk      write data
``ahb_hready``         in     1               hclk      bus ready
``ahb_hreadyout``      out    1               hclk      slave ready
``ahb_hrdata``         out    32              hclk      read data
``ahb_hresp``          out    1               hclk      0 OKAY, 1 ERROR
=====================  =====  ==============  ========  ===============================================

3 Operations
============

3.1 Encoding
------------

An operation is taken on the issue port. Its fields are decoded as follows.

=========  ===========================  ==================================================
Field      Values                       Meaning
=========  ===========================  ==================================================
op         0                            slide up
op         1                            slide down
op         2                            segment shift up
op         3                            segment shift down
sew        0 to 3                       SEW of 8, 16, 32 or 64 bits
lmul       0 to 3                       group of 1, 2, 4 or 8 registers
seg        1 to 6                       segment of G = 2 to 64 elements (segment shifts)
offset     0 to 65,535                  k; values of VLMAX and above act as VLMAX
vstart     0 to 16,383                  first element written
vl         0 to VLMAX                   elements at or above vl are not written
vd         0 to 31, a multiple of m     destination register group
=========  ===========================  ==================================================

3.2 Element results
-------------------

Let k' = min(k, VLMAX). For 0 <= i < VLMAX, destination element i is written
only where vstart <= i < vl, and there as given below. An element that is not
written has its byte enables low, and its data are not defined.

==================  ===================================  ===============================
Operation           Condition                            Element i
==================  ===================================  ===============================
slide up            i >= k'                              source element i - k'
slide up            i < k'                               not written
slide down          i + k' < VLMAX                       source element i + k'
slide down          i + k' >= VLMAX                      zero, written
segment shift up    (i mod G) >= k                       source element i - k
segment shift up    (i mod G) < k                        not written
segment shift down  (i mod G) + k < G                    source element i + k
segment shift down  (i mod G) + k >= G                   zero, written
==================  ===================================  ===============================

With vl = 0 or vstart >= vl every beat is still taken and returned, with
all byte enables low.

3.3 Illegal operations
----------------------

An operation is illegal if vl > VLMAX, if a segment shift has seg of 0 or 7,
or if vd is not a multiple of m. An illegal operation is taken on the issue
port and does nothing else: it takes no source beat and returns no
destination beat. It sets ``ERROR.ILLEGAL`` and returns one credit with
``credit_error`` and ``credit_last`` high and ``credit_vd`` equal to its vd,
in order with the credits of the operations around it, at most 8 cycles
after the later of its take and the credit before it.

4 Lane streams
==============

4.1 Source and destination beats
--------------------------------

The lanes present the source beats of each legal operation in order, beat 0
first, m x W beats an operation, with the operations in issue order. Every
lane presents the same beat in the same cycle, so ``lane_in_valid`` is equal
on all lanes, and holds it until it is taken. The unit drives
``lane_in_ready`` equal on all lanes. A beat is taken only after its
operation has been issued, so ``lane_in_ready`` is low while no issued
operation waits for source beats.

Each legal operation returns exactly m x W destination beats on every lane,
in order. Each lane presents its destination words in order, each with its
own ``lane_out_valid`` pulse. Lanes need not present a beat in the same
cycle. The port has no back-pressure, and the receiver must take every
word. Byte enables mark the bytes to be written (section 3.2).

If ``lane_in_valid`` differs between the lanes of one tile in a cycle in
which ``lane_in_ready`` is high, ``ERROR.LANE_SYNC`` is set. The results are
then not defined. A core reset returns the unit to defined operation.

4.2 Alignment and beat slots
----------------------------

A slide by k' elements is split as k' = aN + s with 0 <= s < N. Every word
moves s lanes, up to higher lanes for a slide up and down to lower lanes for
a slide down, modulo N. Within its lane stream each word moves by the byte
displacement B = a x SEW / 8 = 8q + r, with q whole words and a byte offset
r below 8. The carry lanes, whose lane index wraps past N - 1 or below 0,
move by B + SEW / 8. Since r is a multiple of SEW / 8, the carry lanes keep
the same word displacement q. For k >= VLMAX, q is m x W.

Every operation takes m x W + q beat slots. A slide up first returns q
destination beats with no source, with all byte enables low, and takes and
discards its last q source beats. A slide down takes and discards its first
q source beats and returns its last q destination beats as zeros, with byte
enables set by vstart and vl. A slide down funnels each source word with the
next word of its lane's stream, and with zero after the group's last word,
so it needs no extra slot. A segment shift at 64 lanes has q = 0. A segment
shift with k >= G moves no word and takes m x W slots at S = 1. Segment
shifts have no lead lanes. Discarded source beats take no launch and are
taken one a cycle.

In a slide up with H >= 2 (section 4.3) whose carry lanes have the byte
offset r + SEW / 8 = 8, each carry lane takes every byte of a destination
word from the source word before the one that the other lanes need. These
lead lanes present each destination word one beat slot earlier than the
other lanes of the same beat, so the operation takes m x W + q + 1 beat
slots. The first slot returns destination beat 0 on the lead lanes alone, and
the last returns the last beat on the other lanes alone.

4.3 Rate
--------

A word is routed east (towards higher lanes) or west on a ring of tiles,
whichever is shorter, over the lane distance d = min(s, N - s). Its largest
hop count is H = ceil(d / LPT). Beats of one operation are spaced S cycles
apart, with S = 1 for H <= 1 and S = H + 1 for H >= 2. The gap after a beat
is set by that beat's S, whatever the next operation. The rate with the lanes
keeping up is therefore as follows, for operations without lead lanes.

==================  ========  =================  ==========================
Lane distance d     H         Cycles a beat (S)  Cycles a register (W = 4)
==================  ========  =================  ==========================
0 to 8              0 or 1    1                  4
9 to 16             2         3                  12
17 to 24            3         4                  16
25 to 32            4         5                  20
==================  ========  =================  ==========================

An operation with lead lanes (section 4.2) takes one beat slot more, so a
one-register slide of that kind takes (W + 1) x S cycles, 15 to 25 cycles
at W = 4. Every single-element slide and every segment shift by less than 9
runs at one word a lane a cycle. Far distances run slower. The rate of four
cycles a register is not met for d > 8 (section 9).

4.4 Latency and order
---------------------

The latency of a destination word counts from the cycle in which the later
of the source words that supply its bytes is taken, counting every byte that
the operation maps from a source element, written or not, to the cycle in
which ``lane_out_valid`` presents it. A word that no source word supplies
(vacated, or zero past the group) has no latency. The latency is at most 14
cycles for every word when the lanes present each beat as soon as
``lane_in_ready`` allows and no earlier operation is still being paced (an
earlier operation is being paced while it has beat slots left and has
S > 1, q > 0 or lead lanes). Every word reaches its lane a fixed number of
cycles after its beat is launched into the ring, so words never overtake
each other at a lane. An operation taken at least 16 cycles before the
previous operation's last beat slot follows it with no wait beyond the
spacing of section 4.3, unless illegal operations hold the tracker's places
(section 5).

5 Credits
=========

An operation of m registers has m passes, one for each destination
register. Each pass returns one credit, in pass order, with ``credit_vd``
equal to vd plus the pass index and ``credit_last`` high on the last pass.
``credit_valid`` is a one-cycle pulse. It rises no earlier than the cycle
after the pass's last word has been presented on every lane. It rises at
most 8 cycles after that cycle, plus one cycle for each other credit given in
that time. An illegal operation returns one credit (section 3.3).

An operation is taken only while fewer than 8 legal operations have been
taken without their last credit. Each pass, and each illegal operation,
holds one of the hazard tracker's 8 places until its credit, and an
operation starts once its first pass has a place, so illegal operations can
hold back the legal operation behind them. The further passes of an
operation enter the tracker as earlier passes are credited, so more than 8
passes can be waiting for credit while the operations stream.

6 Registers
===========

6.1 Register map
----------------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Its registers are listed
below.

=======  ==============  ======  ===============  ==========================================
Offset   Name            Access  Reset            Fields
=======  ==============  ======  ===============  ==========================================
0x000    ID              RO      0x5653_0840      [31:16] 0x5653, [15:8] LPT, [7:0] N
0x004    CTRL            RW      0x0000_0001      [0] ISSUE_EN
0x008    STATUS          RO      0x0001_0000      [0] BUSY, [11:8] PASSES, [16] ISSUE_EN seen
0x00C    ERROR           RW1C    0x0000_0000      [0] ILLEGAL, [1] LANE_SYNC
0x010    OP_COUNT        RO, WC  0x0000_0000      operations taken on the issue port
0x014    CREDIT_COUNT    RO, WC  0x0000_0000      credits given
=======  ==============  ======  ===============  ==========================================

The fields have the following meaning.

- ``CTRL.ISSUE_EN``: while it is 0, ``issue_ready`` is low. Operations
  already taken finish normally.
- ``STATUS.PASSES``: the passes held in the hazard tracker, illegal
  operations included, 0 to 8. ``STATUS.BUSY`` is set while it is not 0.
  ``STATUS[16]``: the value of ``ISSUE_EN`` that the core applies.
- ``ERROR``: sticky flags, cleared by writing 1. ``ILLEGAL`` is set by an
  illegal operation, ``LANE_SYNC`` by unequal ``lane_in_valid`` (section
  4.1).
- ``OP_COUNT`` counts every operation taken, illegal ones included.
  ``CREDIT_COUNT`` counts credits. Both wrap at 2\ :sup:`32`, and any write
  clears them.

Unmapped offsets read as zero and ignore writes. Bits not listed read as
zero and ignore writes.

6.2 Transfers
-------------

Only aligned 32-bit transfers (``ahb_hsize`` = 2) are served. Any other size
gets a two-cycle ERROR response and has no effect. IDLE and BUSY transfers
get a zero-wait OKAY response. ID and unmapped offsets answer with no wait
state.

The registers other than ID are held in the core clock domain. An access to
them is passed to the core by a request and acknowledge handshake, with wait
states on ``ahb_hreadyout`` until the core has applied the write or sampled
the read value. A write that clears ``CTRL.ISSUE_EN`` therefore completes
only after the core has stopped taking new operations.

6.3 Accesses that meet on one resource
--------------------------------------

The outcome is defined wherever two requests can meet, as follows.

============================================  ====================================================
Case                                          Outcome
============================================  ====================================================
CTRL write while operations are in flight     in-flight operations finish; operations are taken
                                              again only once ISSUE_EN is 1
ERROR write 1 in the cycle a flag is set      the new event wins and the flag stays set
Counter write in the cycle it counts          the clear acts first, the event is counted, so
                                              the counter reads 1
Core register access during core reset        ERROR response, no effect (section 7)
Core reset while an access waits              ERROR response and no effect, or OKAY within 7
                                              ``hclk`` cycles of the fall of ``rst_n`` if the
                                              core applied the access before its reset took
                                              hold; the reset then returns the register to
                                              its reset value
Issue during core reset                       not taken, since ``issue_ready`` is low
Illegal operation between legal ones          one error credit in order, no lane beats
Source beat before its operation is issued    not taken until the operation arrives
============================================  ====================================================

7 Resets
========

Each clock domain has its own reset, and each can be applied alone.

The core reset (``rst_n`` held low for at least 8 ``clk`` cycles) returns
the pass sequencer, the hazard tracker, the tiles, the ring and the core
registers (CTRL, ERROR and the counters) to their reset values. Counting
from the first rising edge of ``clk`` that samples ``rst_n`` low, the ports
take no transfer from the seventh edge on, and ``issue_ready``,
``lane_in_ready``, ``lane_out_valid`` and ``credit_valid`` are low from that
edge. Operations and source beats taken before then are discarded with the
operations in flight, with no further credit and no further lane word. The
outputs stay low during the reset and until the synchronized reset has been
released in every tile, which takes at most 8 ``clk`` cycles after ``rst_n``
rises. ``issue_ready`` rises at most 8 ``clk`` cycles after ``rst_n`` rises,
and an operation held on the issue port from the first cycle after ``rst_n``
rises is taken then. The fabric keeps working. An access to a core register
ends with an ERROR response while the core is in reset and until the end of
the reset has been seen in the fabric domain, which takes at most 8 ``hclk``
cycles after ``rst_n`` rises. An access that waits when ``rst_n`` falls ends
as given in section 6.3, since the core applies an access until its
synchronized reset takes hold, at most 7 ``clk`` cycles after the fall, and
the acknowledge then takes up to 3 ``hclk`` cycles to end the transfer. The
handshake relies on ``clk`` running at least twice as fast as ``hclk``.

The fabric reset (``ahb_hresetn`` low for at least one ``hclk`` cycle) resets only the AHB-Lite slave. A
transfer in progress is dropped; a write to a core register that was
already passed to the core may or may not have taken effect, and its effect
can be read back. Core traffic continues unaffected, and the core registers
keep their values. A transfer whose address phase falls in
the first ``hclk`` cycle after ``ahb_hresetn`` rises is served normally.

8 Test
======

The unit uses full scan with muxed-scan flip-flops. In the shift mode
(``test_mode`` = 1, ``scan_en`` = 1) the tiles 2g and 2g + 1 shift on
``shift_clk<g>``, and the top's registers on ``shift_clk0``. The tester
drives the four shift clocks 1.25 ns apart, so that the package's peak shift
current is spread over four edges. In the capture mode (``test_mode`` = 1,
``scan_en`` = 0) the tester pulses the four shift clocks together.

The timing of both modes assumes that the tester places the clock edges at
the pins as follows.

==========  ==============================  ==========================================
Mode        Rising edges in the 5 ns cycle  Largest skew between two shift clocks
==========  ==============================  ==========================================
shift       0, 1.25, 2.5 and 3.75 ns        20 ps, about the stated 1.25 ns steps
capture     one edge for all four clocks    20 ps
==========  ==============================  ==========================================

The lane inputs are not sampled in the shift mode and may take any value
while the chains shift. In both modes the lane ports of each pair are timed
against that pair's clock: the tester changes the lane inputs of pairs 1 to
3 midway between their pair's rising edges, and those of pair 0 within 35%
of the period after ``shift_clk0``'s rising edge. ``scan_en`` is
timed against ``shift_clk0`` in the capture mode.

The chains stay inside their level. Each tile has 11 chains, on
``scan_in[11t + 10 : 11t]`` for tile t, and the top's own logic has 4
chains on ``scan_in[91:88]``, so the ports are 92 bits wide. Every chain
holds 953 to 955 flops. The chain definitions are delivered
with the scan netlists.

9 Known limits
==============

- The rate of one word a lane a cycle holds for lane distances up to 8. A
  register slid by a distance of 9 to 32 lanes takes 12 to 20 cycles
  (section 4.3).
