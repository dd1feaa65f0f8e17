Jember-FFA engine interface
===========================

The engine ``ffa_engine`` takes dedispersed samples on a 128-bit AXI4-Stream slave port and returns candidates, block summaries and configuration replies on a 64-bit AXI4-Stream master port. This manual defines every port, beat layout, command and register, and the outcome wherever two requests can meet on one resource. The testbench is written from it.

Ports
-----

All ports are synchronous to ``clk`` except ``rst_n``.

==================  =====  =====  =============================================================
Port                Dir    Width  Function
==================  =====  =====  =============================================================
clk                 in     1      core clock, 943 ps period; 10 ns in scan shift
rst_n               in     1      reset, active low, asynchronous to the neighbours (see Reset)
s_axis_tdata        in     128    sample beat or configuration beat
s_axis_tvalid       in     1      beat offered
s_axis_tready       out    1      beat taken on a rising edge with tvalid high; from a register
s_axis_tuser        in     1      1 marks a configuration beat
s_axis_tlast        in     1      last sample beat of a block (beat 511); ignored on configuration beats
m_axis_tdata        out    64     candidate, summary, reply or reset marker
m_axis_tvalid       out    1      beat offered; from a register
m_axis_tready       in     1      beat taken on a rising edge with tvalid high
m_axis_tuser        out    1      1 marks a reply or the reset marker
m_axis_tlast        out    1      last beat of a packet (the summary), and set on every reply
scan_en             in     1      scan shift enable; 0 in functional mode
scan_mode           in     1      test mode: the internal reset follows rst_n directly; 0 in functional mode
scan_in             in     16     scan chain inputs
scan_out            out    16     scan chain outputs
==================  =====  =====  =============================================================

Both streams follow AXI4-Stream: a beat is transferred on a rising edge of ``clk`` at which tvalid and tready are both high. Once m_axis_tvalid is high, the engine holds it and the beat unchanged until the beat is taken. The engine never waits for s_axis_tvalid before raising s_axis_tready.

Sample stream
-------------

A block is 64 rows of 128 bins. It arrives as 512 sample beats (s_axis_tuser = 0), row after row, eight beats a row. Sample beat b of a block (0 to 511) carries row ``b / 8``, bins ``16 * (b mod 8) + i`` for i = 0 to 15, with bin i of the beat in bits ``8i+7 : 8i`` as a signed 8-bit value. Beat 511 carries s_axis_tlast = 1.

Framing
~~~~~~~

The engine counts the sample beats of each block from 0. Configuration beats are not counted.

=========================================  ===============================================================================
Case                                       Outcome
=========================================  ===============================================================================
tlast = 1 on beat 511                      the block is complete; it is transformed, scored and reported
tlast = 1 on beat b < 511 (short block)    the block is dropped with a flagged summary; the next sample beat is beat 0 of a new block
beat 511 with tlast = 0 (long block)       the block is dropped with a flagged summary; every following sample beat up to and including the next one with tlast = 1 is discarded, and the beat after that is beat 0 of a new block
=========================================  ===============================================================================

A dropped block takes a block number like any other block. Discarded beats after a long block start no block.

Normalizer
~~~~~~~~~~

Each sample ``x`` (signed 8-bit) becomes a 10-bit signed value ``y`` with the offset ``o`` (signed 8-bit) and gain ``g`` (unsigned, 4 integer and 4 fraction bits) in force for the block::

    p = (x - o) * g
    q = floor((p + 8) / 16)
    y = min(max(q, -512), 511)

A sample is clipped when ``q`` lies outside -512 to 511. The clip count of a block is the number of its clipped samples. The block sum ``S`` is the sum of all 8,192 values ``y`` of the block.

Folded profiles
~~~~~~~~~~~~~~~

Let ``x_r[j]`` be the normalized value of row r (0 to 63) at bin j (0 to 127), and ``rot(v, s)[j] = v[(j + s) mod 128]``. The 64 profiles of a block are defined by the fast-folding recursion on a list of 2m rows, split into the first m rows ``A`` and the last m rows ``B``::

    F(one row v) = [v]
    a = F(A), b = F(B)
    F(A, B)[2k]   = a[k] + rot(b[k], k)       k = 0 .. m-1
    F(A, B)[2k+1] = a[k] + rot(b[k], k + 1)

Profile ``P_d = F(x_0 .. x_63)[d]`` is the fold at drift d (0 to 63). Every value lies in -32,768 to 32,704 and is exact.

Scoring
~~~~~~~

For width code c (0 to 5) the width is ``w = 2^c``. The boxcar sum at phase φ (0 to 127) wraps around the period::

    box_w(φ) = P_d[φ] + P_d[(φ + 1) mod 128] + ... + P_d[(φ + w - 1) mod 128]

For each width, ``best_w`` is the largest box_w(φ) over the 128 phases, at the lowest phase φ_w that reaches it. Its signal-to-noise figure uses the block sum ``S``, which is 128 times the mean of every profile, and the width gain ``G_c`` (unsigned, 4 integer and 4 fraction bits) in force for the block::

    e = 128 * best_w - w * S
    sn_w = clamp(floor(e * G_c / 2048), -32768, 32767)

The row's result is the width with the largest sn_w, the smallest width on a tie, with its phase φ_w. It is offered to the candidate list when sn_w passes the block's threshold (signed 16-bit), by the rule of the engine's version, which the ID register gives:

=======  ==============  ===========================  =================================
Version  ID              Steppings                    A row is offered when
=======  ==============  ===========================  =================================
1        0x46464101      A0, B0, C0                   sn_w >= threshold
2        0x46464102      C1, D0                       sn_w > threshold
=======  ==============  ===========================  =================================

Version 2 reports only rows above the threshold, as the candidate search is defined. Version 1 also reports a row whose S/N equals the threshold. The rules differ only at that one value. Since best_w is at least the mean boxcar and the gains are unsigned, sn_w is never negative, so a negative threshold passes every row under either rule. A threshold of 0 passes every row under version 1 and only rows with a positive S/N under version 2. A threshold of 0x7FFF passes only rows clamped at 32,767 under version 1, and no row under version 2.

Candidate list
~~~~~~~~~~~~~~

The list holds at most 16 candidates of one block, sorted by S/N, largest first. Rows are offered in order of drift, 0 to 63. An offer goes behind every entry with an equal S/N. When the list is full, an offer enters only if its S/N is larger than that of the last entry, which then leaves the list. So the packet holds the 16 strongest rows that pass the threshold, and among equal S/N the lower drift first.

Output beats
------------

Packets
~~~~~~~

Every block, complete or dropped, produces one packet: its candidates, strongest first, then a summary beat with m_axis_tlast = 1. A block with no candidate, and every dropped block, produces the summary alone. Packets leave in block order.

Candidate beat (tuser = 0, tlast = 0):

========  =======================================
Bits      Field
========  =======================================
63:56     type, 0x01
55:48     0
47:32     block number
31:26     row (drift d)
25:19     phase φ
18:16     width code c (width 2^c)
15:0      S/N, signed
========  =======================================

Summary beat (tuser = 0, tlast = 1):

========  =============================================================
Bits      Field
========  =============================================================
63:56     type, 0x02
55:50     0
49        long block: beat 511 came without tlast (block dropped)
48        short block: tlast came before beat 511 (block dropped)
47:32     block number
31:21     0
20:16     number of candidate beats in the packet (0 to 16)
15:0      clip count of the block; 0 for a dropped block
========  =============================================================

Block numbers count the blocks started since the last reset, from 0, modulo 65,536. A block starts at its beat 0.

Replies and the reset marker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every configuration beat produces exactly one reply, unless a reset drops it. Replies leave in the order of their configuration beats.

Reply beat (tuser = 1, tlast = 1):

========  ==============================================================================
Bits      Field
========  ==============================================================================
63:56     type, 0x03
55:48     status: 0 done, 1 unknown opcode (at any address), 2 unknown address, 3 register is read-only
47:40     opcode of the command
39:32     address of the command
31:0      read: the register's value; write: the register's value after the write; 0 when status is not 0
========  ==============================================================================

Reset marker (tuser = 1, tlast = 1): type 0x04 in bits 63:56, every other bit 0. It is the first beat after every reset.

Order at the output
~~~~~~~~~~~~~~~~~~~

A reply never appears inside a packet: it goes out only between packets. Where a reply and a packet are both waiting at a packet boundary, their order is free; the bench accepts either. Packets keep block order and replies keep command order.

Configuration
-------------

A configuration beat has s_axis_tuser = 1:

========  ===================================================
Bits      Field
========  ===================================================
7:0       opcode: 0x01 read, 0x02 write
15:8      register address
31:16     ignored
63:32     write data
127:64    ignored
========  ===================================================

Configuration and sample beats are handled in stream order. A configuration beat that follows a sample beat waits while that sample beat waits, for instance while the transform runs.

Registers
~~~~~~~~~

Registers are 32 bits wide. Bits outside a field read 0 and ignore writes.

=======  ==========  ======  ===========  =============================================================
Address  Name        Access  Reset        Field
=======  ==========  ======  ===========  =============================================================
0x00     ID          RO      see below    engine identifier and version
0x01     STATUS      RO      0            15:0 blocks started since reset; 31:16 blocks dropped since reset
0x02     OFFSET      RW      0x00         7:0 offset o, signed
0x03     GAIN        RW      0x10         7:0 gain g, unsigned 4.4 (0x10 is 1.0)
0x04     THRESHOLD   RW      0x0400       15:0 S/N threshold, signed
0x08     WGAIN0      RW      0x10         7:0 gain G_0 for width 1, unsigned 4.4
0x09     WGAIN1      RW      0x0B         7:0 G_1, width 2
0x0A     WGAIN2      RW      0x08         7:0 G_2, width 4
0x0B     WGAIN3      RW      0x06         7:0 G_3, width 8
0x0C     WGAIN4      RW      0x04         7:0 G_4, width 16
0x0D     WGAIN5      RW      0x03         7:0 G_5, width 32
=======  ==========  ======  ===========  =============================================================

ID reads 0x46464101 on version 1 (A0, B0, C0) and 0x46464102 on version 2 (C1, D0). Bits 31:8 identify the engine and bits 7:0 give the version, which software reads to know the threshold rule (section Scoring).

Every other address gives status 2. A write to ID or STATUS gives status 3 and changes nothing.

OFFSET, GAIN, THRESHOLD and WGAIN0 to WGAIN5 are datapath settings. A block uses the values in force at its beat 0, so a write that comes in the middle of a block takes effect from the next block. STATUS counts in stream order: a read that follows a block's beat 0 counts that block, and a read that follows the beat that ends a dropped block (beat 511 for a long block) counts the drop.

Flow control and rate
---------------------

A block is loaded while the block before it is scored, then transformed in six stages during which s_axis_tready is low. With samples offered on every cycle and m_axis_tready high, a block takes about 2,100 cycles. Back-pressure on m_axis stalls the candidate list; the engine then keeps at most three blocks: one in the list, one finished and waiting to be scored, and one loading. Loading stops when the next block would need a buffer that still holds an unscored block. While m_axis stalls, the engine holds at least four replies. A configuration beat beyond those waits, and so does every beat behind it.

After a dropped block the engine loads no sample of a new block until the dropped block's summary has entered the output interface behind every earlier packet. Up to two beats of the new block may be taken meanwhile, and they wait in the two-entry input buffer. The same holds while three blocks are held. Configuration beats ahead of those samples are still handled.

Speed grades
------------

D0 is the 1.2 GHz speed grade of C1, clocked at 833 ps. Its ports, their pins and order, its function, registers, ID (0x46464102) and threshold rule are C1's, and nothing that this manual states changes at the ports. Software tells the two apart only by their rate. The cycle counts that this manual leaves free differ as follows:

==============================================  ==========  ==========
Cycles                                          C1          D0
==============================================  ==========  ==========
block, workload run (``FIGURE block_cycles``)   2,088       2,094
s_axis_tready after the internal reset ends     1           2
s_axis_tready after the engine can take a beat  0           1
sample beat after a configuration beat          0           1
==============================================  ==========  ==========

In D0 s_axis_tready follows the engine's readiness one cycle later, and a beat taken in that cycle waits in the input buffer.

Reset
-----

``rst_n`` is sampled by a two-stage synchronizer. It must stay low for at least three cycles of a running ``clk``. The internal reset asserts at the second rising edge after rst_n falls (the third if the fall comes inside the setup window) and lasts four cycles from that edge or until the second edge after rst_n rises, whichever is later. s_axis_tready and m_axis_tvalid are driven from registers and fall at the same edge at which the internal reset asserts, and stay low while it is asserted, so the neighbours see no asynchronous change and no beat is transferred while the engine is in reset. A beat transferred at or before that edge counts as transferred. A sample beat so taken belongs to the block that the reset drops.

A reset drops the block being loaded, transformed or scored and every unsent candidate and reply, clears block numbers and counters, and returns every register to its reset value. The first m_axis beat after the reset is the reset marker; it closes any packet that the reset cut short. s_axis_tready rises within four cycles after the internal reset ends, and a beat offered in that first cycle is taken as beat 0 of block 0 or as a configuration beat.

A sample stream cut by a reset continues, at the engine, as a short block: it ends at the upstream's next tlast, and is dropped with a flagged summary. The next block is then taken whole.

In scan_mode the internal reset follows rst_n directly, without the synchronizer.
