Jember-FFA engine specification
===============================

Jember-FFA (``ffa_engine``) is a fast-folding periodicity search engine for a pulsar survey processor. It takes blocks of 64 rows by 128 bins of dedispersed samples, folds each block into its 64 exact profiles with a six-stage butterfly transform, scores every profile with boxcars of six widths, and returns the 16 strongest candidates of the block. The engine is one flat block in ASAP7 at a 943 ps clock, with 16 ``fakeram_256x64`` macros and an estimated 50,000 cells. What is seen at the ports and registers is defined in the engine interface manual. This document covers the implementation behind it.

The transform follows the constant-geometry (Pease) stage ordering of "Discrete Fourier Transform IP Generator" (Nordin, Hoe and Püschel), section "Generation of Discrete Fourier Transform". Here the two-point butterfly is replaced by two additions and the twiddle factors by row rotations. All stages read the same row pairs and write through the same stride permutation.

Data flow
---------

A block arrives on ``s_axis`` as 512 sample beats, row after row, 8 beats a row. The normalizer turns each sample into a 10-bit signed value, counts clipped samples and accumulates the block sum. The loader writes the block into one of two ping-pong buffers in bit-reversed row order. Six butterfly stages then pass the block from one buffer to the other and back, and the finished block lies in the buffer it was loaded into. In each stage cycle the read rotator selects a top row segment and a rotated bottom row segment from one buffer, the butterfly array adds them for two output rows, and the write permutation steers the two results to the two banks of the other buffer.

While the next block is loaded into the other buffer, the scorer reads the finished block one segment per cycle and offers the best boxcar of every row to the candidate list. The list keeps the 16 strongest offers sorted by S/N and sends them, then a summary beat, through the output interface to ``m_axis``. Configuration beats travel in the sample stream and are answered with replies between packets.

With 10-bit samples any sum of up to 64 rows lies within -32,768 to 32,704. The transform is therefore exact in 16 bits, and the buffers store 16-bit values.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Module
     - Instance
     - Function
   * - ``ffa_axis_in``
     - ``u_in``
     - two-entry skid buffer on ``s_axis``, sends sample beats to the normalizer and configuration beats to ``u_cfg`` in stream order
   * - ``ffa_config``
     - ``u_cfg``
     - registers and replies (reply queue of 4 entries)
   * - ``ffa_normalizer``
     - ``u_norm``
     - offset, gain, rounding and clipping, block sum, clip count, framing by ``s_axis_tlast``
   * - ``ffa_buffer``
     - ``u_buf_a``, ``u_buf_b``
     - one block each, 8 ``ffa_sram`` wrappers (``u_sram_0`` to ``u_sram_7``, each around one ``fakeram_256x64`` named ``u_macro``), address and read-data registers
   * - ``ffa_rotator``
     - ``u_rot``
     - buffer and bank select, rotation of the bottom row by the pair shift, one-cycle delay of the top and bottom words
   * - ``ffa_butterfly``
     - ``u_bfly``
     - 2 x ``LANES`` adders of 16 bits
   * - ``ffa_permute``
     - ``u_perm``
     - output registers and the multiplexer from output rows to the banks of the destination buffer
   * - ``ffa_scorer``
     - ``u_score``
     - boxcars of widths 1 to 32 with wrap, best width and phase of each row
   * - ``ffa_candidates``
     - ``u_cand``
     - 16-entry list sorted by S/N, copy of the block record, packet beats
   * - ``ffa_axis_out``
     - ``u_out``
     - reset marker, packet framing, replies between packets, skid buffer on ``m_axis``
   * - ``ffa_control``
     - ``u_ctrl``
     - block, stage, pair and segment counters, buffer roles, block records, addresses, clock-gate enables, status counters
   * - ``ffa_clock_gate``
     - ``u_cg_norm``, ``u_cg_path``, ``u_cg_score``, ``u_cg_cand``, ``u_cg_sram_a``, ``u_cg_sram_b``
     - wrapper of ``ICGx1_ASAP7_75t_R``, test enable tied to ``scan_en``
   * - ``ffa_reset_sync``
     - ``u_rst_sync``
     - two-stage reset synchronizer and four-cycle stretch

The parameter ``LANES`` sets the bins handled per cycle by the butterfly and the scorer. It is 16 in the planned build, and 8 must also elaborate.

Memory organization
-------------------

A buffer holds one block of 64 rows x 128 bins x 16 bits, which is 8 macros of 256 words x 64 bits. A row segment is 16 bins (256 bits) and spans 4 macros. The buffer is split into bank 0 (macros 0 to 3) and bank 1 (macros 4 to 7), and macro m of a bank holds bins 4m to 4m+3 of every segment stored in that bank, with bin 4m+i in bits 16i+15 to 16i.

Rows are stored by position ``pos`` (6 bits). The loader writes input row r at ``pos = bitreverse6(r)``, which is the bit reversal R of the Pease form. Every stage reads the pair (p, p+32) for p = 0 to 31 and writes its two output rows to positions 2p and 2p+1, which is the stride permutation L. After six stages position d holds the profile of drift d in natural order.

==========================  ==========================================================
Map                         Rule
==========================  ==========================================================
bank                        ``pos[5] ^ pos[0]``
word address in the bank    ``{pos[5:1], segment[2:0]}``
pair shift in stage t       ``k = p mod 2^(t-1)`` for t = 1 to 6
output 2p                   ``T + rot(B, k)``
output 2p+1                 ``T + rot(B, k+1)``
==========================  ==========================================================

Here T is row p and B is row p+32 of the source buffer. The positions 2a and 2a+1 differ only in ``pos[0]``. They fall in different banks and share the word address ``{a, segment}``. Each bank therefore holds 32 rows at distinct addresses.

Reads and writes never conflict within a stage. The read pair (p, p+32) differs only in ``pos[5]``, and the write pair (2p, 2p+1) differs only in ``pos[0]``. The bank rule splits each pair across the two banks. A stage cycle reads one segment from each bank of the source buffer and writes one segment to each bank of the destination buffer, 512 bits each way, and the two buffers are different. The loader writes one segment (one bank) a beat. Conflicts can arise only where one stage ends and the next begins on the same buffer, which is handled by the drain described below.

The loader, the stage order and the shift rule give the profiles defined in the interface manual (section Folded profiles). The workload run compares all 64 profiles of every block with the reference model.

Stage pipeline
--------------

A pair takes 8 read cycles, one per segment. With k = 16q + r, output segment h of both rows needs bins of B segments h+q and h+q+1 (modulo 8). T segments 0 to 7 are read in order together with B segments q to q+7, and the first B segment of the pair is held for the end of the pair. Every output segment is formed in a fixed slot (R2), so each bank of the destination buffer takes exactly one write a cycle.

=====================  ============  ================  ===================================
Read slot of pair p    T read        B read            Output formed
=====================  ============  ================  ===================================
0                      segment 0     segment q, held   segment 7 of pair p-1
h = 1 to 7             segment h     segment q+h       segment h-1 of pair p
=====================  ============  ================  ===================================

Segment 7 of pair p uses the T and B words of slot 7 and the held B segment. Pairs follow each other without a gap, and a stage has 256 read cycles at ``LANES`` = 16. At ``LANES`` = 8 each read cycle covers half a segment under the same slot rule, and a stage has 512 read cycles.

A stage takes at most 6 cycles from a T read address to the bank write of its output, registered read data included.

=======  ===========================================================  ============
Cycle    Step                                                         Unit
=======  ===========================================================  ============
1        address register at the source macros                        ``u_buf_*``
2        macro read                                                   ``u_buf_*``
3        read-data register beside the macros                         ``u_buf_*``
4        buffer and bank select, B rotation, one-cycle T and B delay  ``u_rot``
5        adders                                                       ``u_bfly``
6        output register, whose multiplexer drives the destination    ``u_perm``
         macros' data pins directly
=======  ===========================================================  ============

The macros are single-port. Stage t writes the rows of its last pair to both banks of its destination buffer for several cycles after its last read, and that buffer is the source of stage t+1. A stage therefore starts only after the last write of the stage before it (R1). The drain is about 7 cycles, and the exact count is set by the sequencer. Each stage writes the buffer that the stage before it read, and its first write comes after that buffer's last read. ``ffa_sram`` asserts in simulation that its macro never gets a read and a write in one cycle.

Block schedule and throughput
-----------------------------

Buffer roles alternate by block. Block n+1 is loaded into buffer X' while the scorer reads block n from buffer X. The six stages of block n+1 then run X' to X and back, ending in X'. The stages wait until the scorer has finished with X, because stage 1 writes X. Samples are refused (``s_axis_tready`` low) during the stages.

===============================  =================  ================  ==========================
Phase                            ``LANES`` = 16     ``LANES`` = 8     Buffers
===============================  =================  ================  ==========================
load block n+1, score block n    512 (scorer 520)   1,032 (scorer)    load writes X', scorer reads X
six stages of block n+1          6 x (256 + 7)      6 x (512 + 7)     X' to X and back
total per block                  about 2,100        about 4,140
===============================  =================  ================  ==========================

The scorer needs 8 cycles per row at 16 lanes (512 cycles and 8 of latency) and 16 cycles per row at 8 lanes, when it is no longer hidden under the 512-beat load. 16 lanes are planned because the specification's rate is one block per 2,650 cycles at most. At 8 lanes the rate would stand as a listed miss (R9).

The rate is measured by the workload run of the testbench (``+test=workload``), which prints ``FIGURE block_cycles N``. N is the mean number of cycles between the last accepted beats of consecutive blocks, over at least four back-to-back blocks from the second block on, with samples offered every cycle and ``m_axis_tready`` held high. The first interval is left out because the first block waits for no scorer. The testbench averages from the first block, which gives the same N at 16 lanes, where every interval is equal. The 8-lane rate comes from ``make lanes8-intervals``, which runs the workload at ``LANES`` = 8 and prints every interval.

Block records
~~~~~~~~~~~~~

Each block carries a record (R6), because the scorer works on block n while block n+1 loads, possibly under newer settings. ``u_ctrl`` keeps one record per buffer. The candidate list copies the fields it needs when it accepts the block and keeps them until the block's summary beat has been accepted by ``u_out``. A long output stall can let later blocks reuse the buffer while the list still sends an earlier block, and the copy keeps that block's number and summary fields intact.

==================  ======  ======================  ===============================
Field               Bits    Latched                 Used by
==================  ======  ======================  ===============================
block number        16      beat 0                  candidate list
offset, gain        8, 8    beat 0                  normalizer
threshold           16      beat 0                  scorer
width gains         6 x 8   beat 0                  scorer
block sum           24      last beat               scorer
clip count          14      last beat               candidate list
short, long flags   2       end of block            candidate list
==================  ======  ======================  ===============================

The block sum lies within -4,194,304 to 4,186,112 (8,192 values of -512 to 511), and the clip count within 0 to 8,192.

Scorer
------

The S/N of a row is defined in the interface manual (section Scoring). The scorer reads the finished buffer one segment per cycle, row after row, rows 0 to 63 and segments 0 to 7 in order, and never stalls its input.

Phase group g (phases 16g to 16g+15) needs bins up to 16g+46 and is scored when segment g+2 arrives. A window of three segments feeds a tree of boxcar sums for the 16 phases, in which each sum of width 2w is the sum of two sums of width w. Groups 6 and 7 need segments 0 and 1 of the same row again. The scorer keeps the first two segments of each row (2 x 256 = 512 bits). Groups 6 and 7 of row d are scored while segments 0 and 1 of row d+1 arrive (R7), so each wrap group copies its kept segment into its window no later than the edge at which the next row's segment overwrites it. This serves in place of the plan's ping-pong registers for two rows and saves 512 flops. No segment is read twice.

For each width a running maximum over the 8 groups keeps the largest boxcar sum and the lowest phase that reaches it. At the end of the row the scorer forms ``e``, multiplies by the width gain, shifts and clamps to 16 bits, picks the width with the largest S/N (the smallest width on a tie) and offers the row to the candidate list when its S/N passes the block's threshold. Version 1 (A0, B0, C0) compares with ``>=`` and version 2 (C1) with ``>``, so that version 2 reports only rows above the threshold. Both rules are given in the interface manual (section Scoring).

==============================  ===========  ==================================
Quantity                        Bits         Range
==============================  ===========  ==================================
boxcar sum, width 32            21, signed   -2^20 to 32 x 32,704
128 x best                      28, signed
w x S                           28, signed   magnitude at most 2^27
e                               29, signed
e x G                           37, signed   G is 8 bits unsigned
e x G / 2048, before clamping   26, signed   clamped to -32,768 to 32,767
==============================  ===========  ==================================

Candidate list and output
-------------------------

The list holds 16 entries of row (6 bits), phase (7), width code (3) and S/N (16), sorted by S/N. It takes one offer a cycle, and rows arrive at most one per 8 cycles. The ordering rules, including ties and a full list, are those of the interface manual (section Candidate list). When scoring ends, the list sends its entries strongest first and then the summary beat, and is cleared once the summary has been accepted. Scoring of the next block waits until the list is empty.

A dropped block sends its flagged summary alone through the same list, in block order. After a drop, the engine loads no sample of a new block until the dropped block's summary has entered ``u_out`` behind every earlier packet. Dropped blocks therefore need no storage of their own.

``u_out`` starts with the reset marker after every reset, keeps packets whole, and places replies only between packets. All ``m_axis`` outputs come from its skid-buffer registers, and ``m_axis_tvalid`` is also gated by the internal reset.

Clocking
--------

The engine has one clock domain, ``clk``. Six root clock gates sit beside the clock root, at the centre of the south side of the band. When no block is in flight, every branch is closed, and only the input and output interfaces, the configuration registers, the sequencer and the reset synchronizer stay on the ungated root. Idle standard-cell power is to be held within the specification's 15% of full load in this way.

=================  ==================================================  ===============================
Gate               Branch                                              Open while
=================  ==================================================  ===============================
``u_cg_norm``      normalizer and loader                               a block is loading
``u_cg_path``      read-data registers, rotator, butterfly,            a buffer is read or written
                   permutation registers
``u_cg_score``     scorer                                              a block is scored
``u_cg_cand``      candidate list                                      the list holds a block
``u_cg_sram_a``    clock pins of the 8 macros of ``u_buf_a``           buffer A is read or written
``u_cg_sram_b``    clock pins of the 8 macros of ``u_buf_b``           buffer B is read or written
=================  ==================================================  ===============================

The enables are registers in ``u_ctrl`` placed beside the gates. The enable path to each gate is then short, which leaves room for hold repair on the neighbouring crossbar paths. An enable register is raised one cycle before its branch needs its first edge. The test enable of the gates is ``scan_en``, which makes them transparent in scan shift.

The internal reset sets the enable registers, which opens every gate during reset (R3). The gates pass edges from the second cycle of the reset on, and the minimum reset length of four cycles leaves the flops behind the gates at least three reset edges.

The macros' clock branch is built about 60 ps earlier than the register leaves. The macros' hold requirement of 50 ps on address, control and write data is then met by skew rather than by hold buffers on their 1,184 input pins (16 x 74). The early clock adds to the time of the read path (macro to read-data register) and takes the same from the short address and write paths. Hold is checked at the fast corner, where the tree delays shrink but the macro's hold figure does not, because the macro has a typical-only model. The offset is therefore needed at the fast corner, and the clock-tree run must report it there. Figures at the macro pins rest on that typical-only model and are estimates.

Reset
-----

``rst_n`` is sampled by two plain flops in ``u_rst_sync``, which assert and release the internal reset synchronously. A four-flop history of the synchronized reset holds the internal reset for four cycles from its first edge, however short the pulse, and otherwise releases it at the second edge after ``rst_n`` rises. A history is used rather than a counter, because a counter would stay unknown after power-up. The flops that need a reset have a synchronous one, because ASAP7 scan flops have no asynchronous reset.

``s_axis_tready`` and ``m_axis_tvalid`` are each the AND of their interface register and the inverted internal reset, which is itself decoded from registers. Both fall at the edge at which the internal reset asserts, and change only at clock edges. An asynchronous assertion of the synchronizer was rejected because it would change these two outputs inside the neighbours' setup window (case c of the design review). A beat can still be transferred at the first two edges after ``rst_n`` falls, or three when the fall comes inside the setup window of the first flop. Such a sample beat belongs to the block that the reset drops.

A reset drops the block being loaded, transformed or scored and every unsent candidate and reply, clears block numbers and counters, and returns every register to its reset value. The first ``m_axis`` beat after it is the reset marker, which closes any packet that the reset cut short (R5). A sample stream cut by the reset is seen as a short block, which is dropped at the upstream's next ``s_axis_tlast``.

In ``scan_mode`` the internal reset follows ``rst_n`` directly, without the synchronizer. The two synchronizer flops are the only flops outside the scan chains.

Scan
----

Scan flops are swapped in after the floorplan. After the first global placement the flops are stitched by location into 16 chains, balanced so that chain lengths differ by at most one flop. The chain length is set by the flop count of the first synthesis. A chain keeps to one clock-gate branch where it can. Where it passes from one branch to another, a lockup latch transparent while the clock is low (``DLLx1_ASAP7_75t_R``), clocked from the branch it leaves, holds the last bit for half a cycle. ``scan_en`` drives every scan flop and the six gates through a buffer tree, which must meet the data-net transition limit. Shift runs at 10 ns with ``scan_en`` = 1 and ``scan_mode`` = 1.

The macros stay clocked in shift, because their gates are transparent, and they see the shifting address and enable values. Their contents are not part of the scan state, and their read data reaches only read-data registers that are shifting at the time.

Implementation targets
----------------------

These are the specification's targets. The port budgets are given in the integration notes.

=================================  ================================================================
Target                             Value
=================================  ================================================================
clock                              943 ps (1.06 GHz) at SS, 0.63 V, 100 C, 5% OCV, with hold also at FF
scan shift clock                   10 ns
setup uncertainty                  28 ps
hold uncertainty                   5 ps (A0), 10 ps (B0)
data-net transition                120 ps (A0), 90 ps (B0)
clock-net transition               60 ps
static IR drop                     3% per rail, with 3 mW per macro
signal layers                      M1 to M7
SLVT share                         at most 32% of cells
hold buffers                       under 10% of cell area
idle standard-cell power           at most 15% of full load
rate                               at most 2,650 cycles a block
outline                            about 1.5 : 1, 47% starting utilization
scan                               16 balanced chains
=================================  ================================================================

Floorplan
---------

The core is landscape, about 1.5 : 1. Its area is set by 47% starting utilization, counted as the synthesized standard-cell area plus the 16 macros over the core area. A macro is 16.72 x 42.0 um (702.24 um2), and the 16 macros take 11,236 um2.

=====================================  =================================================  ==================
Quantity                               Rule                                               Value
=====================================  =================================================  ==================
standard-cell area A\ :sub:`c`         synthesis at RTL freeze (commit aab88f2)           7,097 um2
planning estimate of A\ :sub:`c`                                                          7,100 um2
macro area A\ :sub:`m`                 16 x 16.72 x 42.0                                  11,236 um2
core area                              (A\ :sub:`c` + A\ :sub:`m`) / 0.47                 39,013 um2
core width W                           sqrt(1.5 x core area)                              242 um
core height H                          W / 1.5                                            161 um
macro row                              8 x 16.72 + 4 x 18                                 205.8 um
margin at each end of a row            (W - 205.8) / 2                                    18.1 um
band between the macro rows            H - 2 x 42                                         77 um
channel rows inside 2 um halos         18 - 2 x 2                                         14 um
=====================================  =================================================  ==================

The values in the last column follow from the planning estimate, which the synthesis at RTL freeze matches within 0.1%. The floorplan script computes the core from the synthesized area, and gave a core of 243.43 x 162.54 um and a die of 247.75 x 166.86 um (``make floorplan`` at commit d31769a). The core is rounded up to whole rows (0.27 um) and sites (0.054 um). The utilization uses the synthesized area before the scan swap, which adds about 0.073 um2 per flop (``SDFHx1`` against ``DFFHQNx1``).

Buffer A is a row of 8 macros along the north edge of the core, and buffer B a row along the south edge. The crossbars lie in the band between them. Each row holds 4 facing pairs. Bank 0 macro m is mirrored (MY) with its pins facing east, and bank 1 macro m is unrotated (R0) with its pins facing west, across a channel at least 18 um wide. Inside 2 um halos that leaves rows of 14 um, the shortest that get tap cells, and every cell in a channel must lie within 30 um of a tap (R8). Neighbouring pairs abut at their pinless backs, with a placement blockage over any sliver left between them.

At the planning estimate the rows open to standard cells are the band (242 x 73 um inside the halos), the 8 channels (14 x 42 um each) and the 4 row ends (about 16 x 42 um each), about 25,000 um2 in all. The cells then fill about 28% of it. That whitespace is spread through the band so that the B0 repair buffers can land beside their nets.

Pair m carries bins 4m to 4m+3 in both buffers. The same x range in both macro rows and in the band below and above them forms lane slice m, with the read-data registers of the pair in its channel and the bank select, adders and permutation for lanes 4m to 4m+3 in the band. Only the rotator and the scorer cross slices. The input interface and normalizer sit at the west end of the band, the scorer and candidate list at the east end, and the sequencer, configuration and clock gates at the centre of the south side of the band.

=======  ================================================  ======  ======
Edge     Pins                                              Count   Layer
=======  ================================================  ======  ======
west     ``s_axis_*``                                      132     M4
east     ``m_axis_*``                                      68      M4
south    ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``,    36      M5
         ``scan_in``, ``scan_out``
=======  ================================================  ======  ======

The west and east pins are spread over the band's span of their edge. The south edge is covered by the macros of buffer B except at the row ends and the channels. The south pins are on M5, above the macros' pins and obstructions, so a south pin can stand at the foot of a macro and its net reaches the band over the macro on M5 to M7. The floorplan script fixes ``clk`` at the middle of the edge, beside the root clock gates, and ``rst_n`` 2 um east of it. It gives the other south pins the whole edge, and the pin placer places them for least wire length on a pitch of 0.48 um.

The south pins of release 1.0 (floorplan of commit 5b6855f, kept by A0 and B0) are placed as in the table, with x in um from the die's lower left corner. The pins of a group are listed from west to east, and ``scan_out`` runs from west to east in the order 3, 0, 15, 11, 5, 10, 4, 12, 7, 14, 1, 2, 9, 13, 6, 8. A rebuild must place every south pin within 0.02 um of its place in the table.

=================================  =====  =================  =================================================
Pins                               Count  x                  Place
=================================  =====  =================  =================================================
``scan_in`` 0, 10 to 15, 1 to 5    12     0.73 to 6.01       west corner, at the foot of the west row end
``scan_en``                        1      84.25              foot of ``u_buf_b.u_sram_1``
``scan_out``                       16     106.81 to 114.01   foot of the channel of pair 1 (``scan_out[3]``)
                                                             and of ``u_buf_b.u_sram_5``
``scan_mode``                      1      118.81             foot of ``u_buf_b.u_sram_5``
``clk``                            1      123.90             foot of ``u_buf_b.u_sram_2``, 0.05 um from its
                                                             west side
``rst_n``                          1      125.87             foot of ``u_buf_b.u_sram_2``
``scan_in`` 6 to 9                 4      245.53 to 246.97   east corner, at the core's edge and beyond it
=================================  =====  =================  =================================================

The scan inputs stand at the corners because they have no load when the pins are placed. The chains are stitched only after the first global placement, so the pin placer finds 16 pins without a sink, and it puts them on free slots at the two ends of the edge, in the sort order of their names. Each scan input then reaches the first flop of its chain through the buffers of the placement's repair. That flop lies wherever the stitching cut the chain, up to about 300 um of Manhattan distance from the pin in the released placement.

Signals route on M1 to M7, and M5 to M7 pass over the macros, whose own pins and obstructions are on M4 and below.

======  ============================================================
Layer   Power grid
======  ============================================================
M1, M2  rails along the standard-cell rows
M4      the macros' supply stripes
M5, M6  straps over the core and the macros, with M5 joined to the macros' M4 stripes
M8, M9  mesh, with the block's supply pins on M9
======  ============================================================

Static IR drop is held within 3% per rail, with 3 mW for each macro. At 0.7 V a macro draws about 4.3 mA, and the 16 macros about 69 mA through the straps above them. The standard-cell current comes from the activity of the workload run, and the drop from the static IR analysis of the routed database.

B0 hold and slew ECO
--------------------

A0 is built and signed off on the base limits. B0 is a script run on A0's routed database that tightens the hold uncertainty to 10 ps and the data-net transition to 90 ps. It repairs hold at the fast corner and transition on every data net, including the ``scan_en`` tree, under these rules:

* The clock tree, the macros and every flop are frozen. A flop that drives a slow net gets a buffer rather than a larger size.
* At most 3% of A0's instances are added or resized, which is about 1,500 at 50,000 cells.
* A cell that is moved stays within 2 um of its A0 location.
* Setup stays met, and the SLVT, hold-buffer and idle-power limits still hold.

The macro pins need no new hold buffers if the clock offset at the fast corner covers 50 ps plus the 10 ps uncertainty. B0 is proved equivalent to the frozen A0 netlist and signed off again with its own configuration, which has the same limits, a frozen table and its own targets. The A0 RTL and scripts stay as they are, for the build to make A0's database again, and any RTL or test change for B0 is a patch applied to a copy.

Speed grade D0
--------------

D0 is C1's function, registers and interface closed at 833 ps (1.2 GHz) at SS, in C1's outline with C1's pins. Its clock, uncertainty, transition and layer targets are C1's but for the period, and its port budgets stay in picoseconds: 380 ps outside the block on the sample interface and 425 ps on the candidate interface, which leave 425 ps and 380 ps inside it after the 28 ps setup uncertainty. D0 reads C1's ID and threshold rule (version 2). Its RTL is C1's with the units of ``rtl_d0/`` in place of C1's (``make d0-source``, which prints each unit's difference from C1's copy). The changes answer the paths that miss 833 ps on C1's netlist, counted by family before any change.

=====================  ===============================================================================
Unit                   D0's change
=====================  ===============================================================================
``ffa_prefix_adder``   new: an adder with a Brent-Kung carry tree, whose propagate and carry nets are kept
                       through synthesis, because synthesis otherwise folds any carry tree back into a
                       ripple that just meets its estimate
``ffa_butterfly``      each of the 32 adders is a prefix adder
``ffa_permute``        the sums are registered behind the adders, and the bank select moves to the next
                       cycle, into the output register; a load beat shares the sum register; each group of
                       bins has its own copy of the bank swap
``ffa_control``        stage and load writes a cycle later; the beat strobes enable the block and drop
                       counters instead of adding to them
``ffa_normalizer``     gain product in carry-save form; offset and gain copied while no block is open; block
                       sum and clip count in carry-save form, resolved over the last two cycles
``ffa_scorer``         every boxcar sum and the three end-of-row sums are prefix adders, in C1's register
                       stages; the end-of-row chain holds the negated sum in a register of its own and
                       forms e x G as eight gated rows reduced by 3:2 counters, its final carry over two
                       stages
``ffa_boxcar_peak``    each compare of the tree takes its carry from a kept prefix tree
``ffa_axis_in``        s_axis_tready from a register behind the reset's port gate; the buffer's data
                       registers load whenever their entry is free, so s_axis_tvalid reaches only the
                       valid flags; a sample beat waits one cycle after a configuration beat
``ffa_axis_out``       m_axis_tdata, tuser and tlast straight from registers, tvalid from its register
                       behind the reset's port gate; the skid register loads on every beat
``ffa_reset_sync``     the four-cycle stretch is a register, so that the internal reset is the OR of two
                       registers; a copy of its inverse gates the two port registers
``ffa_engine``         wiring of the port gate and of the normalizer's ungated clock
=====================  ===============================================================================

Stage pipeline
~~~~~~~~~~~~~~

A stage of D0 takes 7 cycles from a T read address to its bank write, where C1 takes 6.

=======  ===========================================  ===============================================
Cycle    C1                                           D0
=======  ===========================================  ===============================================
1        address register at the source macros        the same
2        macro read                                   the same
3        read-data register                           the same
4        select, B rotation, T and B delay            the same
5        adders (ripple)                              adders (Brent-Kung), into the sum registers
6        output register and write                    bank select, into the output register
7                                                     output register and write
=======  ===========================================  ===============================================

The drain after a stage's last read is 6 cycles in D0 and 5 in C1, so a stage takes 262 cycles at ``LANES`` = 16 (518 at 8) and a block 36 cycles of drain in place of 30. Rule R1 holds: stage t's last write request is at its final count, and stage t+1's first read request follows in the next cycle. A copy with a stage one cycle shorter fires the single-port assertion of ``ffa_sram``. The shortest distance from a write to a read of the same row within a stage is 128 cycles. A load beat is written a cycle later than in C1, because it passes the sum register.

======================================  ===========  ===========
Quantity                                C1           D0
======================================  ===========  ===========
stage, read address to bank write       6 cycles     7 cycles
drain a stage                           5 cycles     6 cycles
block, workload run                     2,088        2,094
block, LANES = 8                        4,129        4,135
block time                              1,969 ns     1,744 ns
======================================  ===========  ===========

Scorer, normalizer and interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scorer's offer comes 20 cycles after the row's last segment is presented, in C1 and D0 (21 at ``LANES`` = 8), and ``score_done`` one cycle after row 63's offer. The boxcar chain keeps C1's register stages, two additions a stage, with a prefix carry in each addition in place of the plan's register after every addition: on a trial the registers timed worse after routing than C1's ripples and took 558 um2 more, because synthesis builds each sum of one addition a stage as a ripple that just meets the clock (runs/d0_trials.rst). The kept segments of R7 are C1's. The normalizer's latency is C1's: the load outputs are valid 4 edges after a beat is taken, and the block's end, sum and clip count are registered at the 7th. It leaves one cycle free after a beat with tlast that ends a block, which the sequencer leaves anyway. Its offset and gain copies run on the ungated clock (72 flops), because the normalizer's branch opens only at the edge that takes beat 0 and would miss a configuration write made while it was shut.

Every ``m_axis`` output comes from a register. tdata, tuser and tlast have no logic after their registers, and tvalid and s_axis_tready each pass one gate, the reset's port gate, which is the inverted OR of the synchronizer's second stage and the stretch register. The plan had tvalid's register take the next cycle's reset at its input, but that reset is known only from the synchronizer's first stage, which must feed nothing but the second stage, so the gate stays behind the register. m_axis_tready steers the enables of the output registers through a pin buffer and a buffer tree, and the skid register loads independently of it.

Registers and area
~~~~~~~~~~~~~~~~~~

D0 has 701 registers more than C1: the permutation's 512 sum registers and 16 bank-swap copies, 20 more in the sequencer for the seventh stage cycle and the delayed load write, and 194 in the interfaces and the normalizer's carry-save words and settings copies, net of the bits that synthesis drops as constant. The scorer's rebuilt end-of-row chain holds 41 fewer than C1's. Figures of D0 are from its RTL freeze (commit 634ec59) and its whole sign-off run, C1's from release 1.2.

========================================  ==============  ==============
Quantity                                  C1              D0
========================================  ==============  ==============
registers                                 11,063          11,764
synthesized cells                         50,056          65,088
synthesized standard-cell area            7,326 um2       8,756 um2
starting utilization in C1's outline      46.9%           50.5%
routed standard-cell area                 10,711 um2      11,653 um2
standard-cell area goal                   10,900 um2      12,500 um2
========================================  ==============  ==============
