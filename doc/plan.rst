========================
Mamore-FBC specification
========================

Mamore-FBC compresses a GPU's render output losslessly on its way to memory. A render back-end
streams 8x8 RGBA8888 blocks into the block, one 2x2 sub-block of 128 bits per cycle, and the
block writes each of them into a fixed 256-byte slot in memory as palette, delta or raw coding,
whichever takes the fewest 128-bit beats. A 64-bit metadata word per block tells a reader which
coding was used and how many beats to fetch. The GPU carries two instances, one per render
back-end.

The palette follows the dynamic color palette scheme of A. A. Gubran, F. Huang and T. M. Aamodt,
"Surface Compression Using Dynamic Color Palettes" (section 4.2 on the frequent values collector,
section 4.3 on the common colors dictionary and section 5.3 on variable palette widths). A
frequency collector samples the frame being written, and at frame end its entries, ranked by
count, become the palette for the next frame. The four width classes of section 5.3 are kept, so
a sub-block that uses only the most frequent colours costs fewer bits a pixel.

The block is built flat as one level, ``fbc``, in the ASAP7 PDK at 1.0 GHz. A faster speed grade
runs the same routed layout at 1.1 GHz (909 ps), and each grade has its own constraints and
sign-off configuration. Setup is closed at SS (0.63 V, 100 C) and hold at FF, under the automotive
grade derived below. Ports and registers are
specified in the Mamore-FBC interface specification, and the connection to the GPU in the
Mamore-FBC integration notes.

Data flow
=========

Each unit is one module, kept in one file.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Module
     - Work
   * - Input stage
     - ``fbc_input``
     - Stream handshake, sub-block count 0 to 15, block index and frame end from the sideband,
       frame control and stalls
   * - Frequency collector
     - ``fbc_collector``
     - Samples one pixel per cycle into a fully associative table with least-frequent
       replacement, and ranks the table into the palette at frame end
   * - Palette encoder
     - ``fbc_palette_encoder``
     - Holds the palette, compares all four pixels against all entries each cycle, and gives each
       pixel's index and each sub-block's class
   * - Delta encoder
     - ``fbc_delta_encoder``
     - Predicts each channel from a neighbour and tracks the widest residual per channel over the
       block
   * - Block buffer
     - ``fbc_block_buffer``
     - Writes raw sub-blocks and index words into their SRAMs and hands complete blocks on
   * - Mode select
     - ``fbc_mode_select``
     - Counts the beats of each coding at block end, picks the smallest and writes the metadata
       word
   * - Packer
     - ``fbc_packer``
     - Reads the buffered block once and packs the chosen coding into 128-bit beats in the
       staging SRAMs, through a one-beat output register
   * - Write master
     - ``fbc_axi_writer``
     - Issues the palette record, payload bursts and metadata writes on AXI4
   * - Registers
     - ``fbc_apb_regs``
     - APB3 slave in the APB clock domain, with a request and acknowledge handshake into the core
       domain
   * - Read-return pipe
     - ``fbc_read_return_pipe``
     - Two register stages of the display controller's read-return bus, west edge to east edge

The SRAMs, clock gates, synchronizers and reset synchronizers sit behind wrappers
(``fbc_sram_1r1w``, ``fbc_clock_gate``, ``fbc_sync`` and ``fbc_reset_sync``). The clock gate
wrapper holds a latch-based gate for simulation, which synthesis maps onto the PDK's ICG cell, and
its test enable is driven by ``scan_en``.

Pixels and blocks
=================

A pixel is 32 bits with R in bits [7:0], G in [15:8], B in [23:16] and A in [31:24]. Channel ``c``
is thus bits [8c+7:8c]. A beat of the pixel stream is one 2x2 sub-block, and pixel ``k`` of the
sub-block is ``tdata[32k+31:32k]``. A block is 16 sub-blocks sent in raster order, and the four
pixels of a sub-block are in raster order as well::

    sub-blocks in a block      pixels in a sub-block
       0   1   2   3                 0  1
       4   5   6   7                 2  3
       8   9  10  11
      12  13  14  15

So pixel ``k`` of sub-block ``s`` stands at column ``x = 2*(s mod 4) + (k mod 2)`` and row
``y = 2*(s div 4) + (k div 2)``. For example, pixel 3 of sub-block 6 is at x = 5, y = 3.

A frame starts with the first block accepted after a core reset, and with the first block
accepted after a block whose last-of-frame flag was set.

Pipeline
========

The pipeline is counted from the cycle in which a sub-block is accepted.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - C0
     - Input register (block index, sub-block number, raw buffer slot, frame-end flag, generation)
   * - C1
     - Palette compare, delta residuals, collector lookup-and-count, raw SRAM write
   * - C2
     - Index encode, sub-block class, channel width tracking
   * - C3
     - Index SRAM write, and at the sixteenth sub-block the cost sums of the block

The palette encoder's outputs are registered at the end of C2, two cycles after the sub-block left
C0. Mode select decides a few cycles after C3, and the packer then reads the block in 16 cycles.

Frequency collector
===================

The table holds ``PALETTE_ENTRIES`` entries of a valid bit, a 32-bit value and a 20-bit count.

Sampling
--------

Each accepted sub-block gives one sample. Samples are numbered ``n`` from 0 at each frame start,
and sample ``n`` takes pixel ``n mod 4`` of its sub-block. The sampled position thus rotates
through the sub-block. Within a block, sub-block ``s`` gives pixel ``s mod 4``, which samples the
positions (0,0), (3,0), (4,1), (7,1), (0,2) and so on.

Update rule
-----------

Each sample is looked up and counted in one cycle, in C1. We call ``T(n)`` the table as sample
``n`` sees it, before it updates the table.

* Hit. Some valid entry ``e`` holds the pixel. Its count becomes ``min(count + 1, 2^20 - 1)``,
  so counts saturate at 1,048,575.
* Miss. The victim entry ``V(n)`` is written with valid 1, the pixel and count 1.

Because the compare reads the table registers directly, a pixel equal to the value written by
sample ``n - 1`` hits that entry. This is what keeps the values in the table distinct. Each
entry's count plus one is formed from that entry's register. The loop is then only compare, hit
and write enable, with no adder on the shared path. Saturation is reachable. A 3840x2160 frame
gives 2,073,600 samples, and a uniform background can take most of them.

Victim choice
-------------

The victim comes from a pipelined search that advances only when a sample is taken. The search
of a table picks the invalid entry with the lowest index if there is one, and otherwise the entry
with the least count, the lowest index winning a tie. The victim of sample ``n`` is the search of
``T(n - 2)``, the table as it stood two samples earlier, however many idle cycles lie between the
samples. A stall therefore does not change the palette.

At start-up ``T(n - 2)`` is taken as the cleared table for ``n < 2``. Since ``T(0)`` is cleared as
well, the first three victims are all entry 0.

On back-to-back misses ``V(n)`` can equal ``V(n - 1)``, and sample ``n`` then overwrites the
value that sample ``n - 1`` wrote a cycle earlier, with its count restarting at 1. A frame that
starts with seven different colours A to G shows both effects:

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - n
     - Pixel
     - Victim
     - Valid entries after the sample
   * - 0
     - A
     - 0 (cleared table)
     - 0: A/1
   * - 1
     - B
     - 0 (cleared table)
     - 0: B/1
   * - 2
     - C
     - 0 (search of T(0), cleared)
     - 0: C/1
   * - 3
     - D
     - 1 (search of T(1))
     - 0: C/1, 1: D/1
   * - 4
     - E
     - 1 (search of T(2))
     - 0: C/1, 1: E/1
   * - 5
     - F
     - 1 (search of T(3))
     - 0: C/1, 1: F/1
   * - 6
     - G
     - 2 (search of T(4))
     - 0: C/1, 1: F/1, 2: G/1

A run of new colours thus keeps only one in three. The reference model follows this rule, stalls
included, and the testbench compares the palette record of each frame.

Ranking and clearing
--------------------

The ranker starts when the frame's last sample has updated the table, the frame's last block has
left the palette encoder, and the write master has taken the record of the current palette. It
orders the table with valid entries first, then by count from high to low, then by table index
from low to high. Palette entry ``j`` gets the table entry of rank ``j``, and it is valid only if
that table entry is valid. An invalid palette entry holds the value 0. The ranker writes the
palette registers directly, one entry per two cycles, while the input is stalled, and no block
sees a half-written palette.

The ranker then clears the table (all entries invalid with count 0), sets the sample number back
to 0 and restarts the search pipeline. From the start pulse to the end of the clear takes at most
``2*PALETTE_ENTRIES + 16`` cycles, which is 64 cycles at 24 entries.

The palette has no valid entry until the first frame end after a core reset, and the first frame
therefore has no palette-coded block.

Palette coding
==============

A pixel hits when a valid palette entry equals it, and its index is that entry's number. The
class of a sub-block comes from the largest index ``m`` among its four pixels.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Class
     - Largest index
     - Meaning
     - Bits per pixel
   * - 0
     - 0
     - top 1 entry
     - 0
   * - 1
     - 1
     - top 2 entries
     - 1
   * - 2
     - 2 or 3
     - top 4 entries
     - 2
   * - 3
     - 4 or more
     - any entry
     - ``INDEX_BITS`` (5 at 24 entries)

A sub-block hits when all four pixels hit. A sub-block that misses gets class 3, and its missing
pixels get index 0. A block can be palette coded only if all 16 sub-blocks hit.

The payload is a bit string holding sub-blocks 0 to 15 in order, and within each sub-block pixels
0 to 3, each index at its class width with its least significant bit first. Bit ``b`` of the
string is bit ``b mod 128`` of payload beat ``b div 128``, and the unused high bits of the last
beat are 0. The payload takes ``4 * (sum of the 16 class widths)`` bits.

For example, at 24 entries a block of 12 sub-blocks in class 0, three in class 1 and one in class
3 takes 4 * (3*1 + 5) = 32 bits, which is one beat. A block whose sub-blocks are all class 0 has
no payload at all and is written as its metadata word alone.

Delta coding
============

Each channel is predicted from the pixel to the left, and in the block's first column from the
pixel above. Pixel (0,0) is sent as it is. Pixel 0 of sub-block 4 (x = 0, y = 2), for example, is
predicted from pixel 2 of sub-block 0. The residual of a channel is the difference to its
prediction modulo 256, read as a signed 8-bit number.

The width of channel ``c`` is the least ``w`` from 0 to 8 for which all residuals of the channel
over the other 63 pixels fit into ``w``-bit two's complement. A width of 0 means all of them
are 0. Note that a width of 1 holds only -1 and 0, so a residual of +1 needs 2 bits.

The payload is a bit string in the same bit order as the palette payload. It begins with pixel
(0,0) in 32 bits, and then holds the other 63 pixels in arrival order (pixels 1 to 3 of sub-block
0, then sub-blocks 1 to 15), each as its R, G, B and A residuals at the four channel widths, each
field the low ``w`` bits of the residual. It takes ``32 + 63*(wR + wG + wB + wA)`` bits.

For example, a block whose red channel rises by 1 from each pixel to the next along each row,
with G, B and A flat, has red residuals of 0 and +1. So wR = 2, the other widths are 0, and the
payload is 32 + 63*2 = 158 bits, or two beats.

Mode choice
===========

Raw coding always takes 16 beats, and beat ``s`` is sub-block ``s`` as received. The candidates
are palette, if the block is palette-codable, and delta. The one with fewer beats wins, and a tie
goes to palette. A compressed coding is used only if it takes fewer than 16 beats, and otherwise
the block is raw. A compressed payload is thus at most 15 beats. Delta with all four widths at 8
takes 32 + 63*32 = 2,048 bits, which is 16 beats, and such a block goes raw.

Index and metadata words
========================

Index word
----------

The palette encoder's result for a sub-block is stored as a field of ``4*IB + 2`` bits, where
``IB`` is ``INDEX_BITS``. The sub-block hit flags are not stored, because mode select sums them
over the block as they arrive in C3.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field bits
     - Content
   * - ``[IB*k + IB - 1 : IB*k]``
     - Index of pixel ``k`` (0 to 3)
   * - ``[4*IB + 1 : 4*IB]``
     - Class

Up to 32 entries a field takes at most 22 bits, and one 46-bit word of ``u_index`` holds two
sub-blocks. At 24 entries, as built, a field is 22 bits, sub-block ``2w`` is in word bits [21:0]
and sub-block ``2w + 1`` in bits [43:22]. A block thus takes 8 words and the 32 words hold four
blocks, like the raw buffer. The word address is the raw buffer slot (2 bits) followed by ``w`` (3
bits). Above 32 entries the indices take 6 bits, a field takes 26 bits, and one word holds one
sub-block in its low bits. A block then takes 16 words, and the buffer holds two blocks, addressed
by the low slot bit followed by the sub-block number. Unused word bits are 0.

The packer starts reading a block's index words in the cycle after its last word is written,
ahead of the mode decision. At 24 entries the four-block index buffer leaves ample time either
way. Above 32 entries the early read is what keeps the packer ahead of the input, which writes the
same addresses again two blocks later. The block buffer then also releases a raw buffer slot only
when the packer starts the block two after it, so the input never runs more than two blocks ahead
of the index buffer. No run has yet exercised a size above 32 entries.

Metadata word
-------------

The metadata word written to memory is 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [1:0]
     - Coding: 0 raw, 1 palette, 2 delta (3 is not used)
   * - [6:2]
     - Payload beats, 0 to 16
   * - [7]
     - Palette generation of the block's frame
   * - [39:8]
     - Palette coding: class of sub-block ``s`` in [8 + 2s + 1 : 8 + 2s]. Delta coding: wR in
       [11:8], wG in [15:12], wB in [19:16], wA in [23:20] and 0 in [39:24]. Raw coding: 0
   * - [63:40]
     - 0

The delta block of the example above, in generation 0, has the word ``0x000000000000020A``. A
block of all class 0 in generation 1 has ``0x0000000000000081``.

Each word of ``u_meta`` holds metadata bits [39:0] in its bits [39:0] and the block's 24-bit
index in bits [63:40]. The queue to the write master thus carries all it needs to address the
block. This fit is the reason the class takes 2 bits with no separate raw escape, and the block
index 24 bits.

Memory image
============

Writes
------

For each frame the write master issues, in this order:

1. The palette record of the palette that codes the frame, at the frame's palette base. It holds
   ``PALETTE_ENTRIES`` words of 32 bits, four to a beat (6 beats at 24 entries), with word ``j``
   in bits [32*(j mod 4) + 31 : 32*(j mod 4)] of beat ``j div 4``. An invalid entry's word is 0,
   and ranking puts valid entries first. Each frame has a record, including the first after a core
   reset, whose record is all zeros.
2. For each block ``i`` in arrival order, its payload as one burst at ``data_base + 256*i`` if it
   has any payload beats, and then its metadata word at ``meta_base + 8*i`` as a single-beat
   write.

Address arithmetic is modulo 2^40. The record is issued when the write master reaches the frame's
first block, and the palette is not replaced before the record has been taken, as described under
the collector. A reader does not need the valid bits of the record, since a palette-coded block
only refers to valid entries. Note that a valid entry can hold the value 0 (transparent black).

Memory holds one record at each palette base, and it belongs to the frame that wrote it last. A
frame that keeps the palette base of an earlier frame must therefore rewrite every block of the
surface before the surface is read, as the interface specification sets out under "A partial
redraw at kept bases".

Bases
-----

The three 40-bit bases (data, metadata and palette) are written over APB into a shadow set. A
commit copies the shadow set into a committed set and marks it pending. The core takes the
committed set at its next frame start and clears the pending mark. A frame therefore sees a whole
set, and no frame start can fall between the two halves of one base. A commit written while one
is pending is ignored, except while the core is held in reset. The interface specification gives
the full rule, including what a core reset does to the committed set. The low bits of the bases
are held at zero (8 bits of the data and palette bases, 3 bits of the metadata base). A payload
burst thus stays inside its 256-byte slot, and no burst crosses a 4 KB boundary.

Base sets by generation
-----------------------

Each frame has a generation bit, 0 for the first frame after a core reset, and it flips at each
later frame start. The core keeps two base sets, one per generation, and the writes of a block
use the set of its frame's generation. The tail of one frame is thus written with the bases it
started with while the next frame is already accepted. A raw frame with a stalled write channel can
leave about 40 beats queued at frame end, and these still land in the old surface.

At a frame start of generation ``g`` the core waits until no block of generation ``g`` (the frame
two back) is left in the write master. At most two frames are thus in flight. It then loads set
``g`` from the committed set if a commit is pending, and takes the commit, or else copies the set
of the previous frame.

Frame control
-------------

The input accepts a sub-block only when all of the following hold:

* The core is out of reset, the APB side has seen the reset end (see Resets), and the enable
  bit, as seen in the core domain, was set when the block's sub-block 0 was taken. A block once
  started is always completed.
* The raw buffer has a free slot, checked at sub-block 0.
* No frame-end stall is running. The stall lasts from the acceptance of a frame's last sub-block
  to the end of the ranker's clear.
* At a frame start, the base set of the new generation is free.

Throughput
==========

A block takes 16 input cycles, which at 1.0 GHz is 64 pixels in 16 ns, or 4 Gpixel/s, and at
1.1 GHz 64 pixels in 14.5 ns, or 4.4 Gpixel/s. A
compressed block writes at most 15 payload beats and one metadata beat, so the write channel
keeps up at one block per 16 cycles while ``m_axi_wready`` is high. The write master streams W
beats with no gap between bursts.

In the last cycle of a block the packer can owe two beats, finishing one and holding a remainder.
Because the staging SRAMs have one write port, the output register takes the second beat into the
free staging write cycle that a compressed block always leaves, since it fills at most 15 of its
16 cycles.

A raw block needs 16 payload beats and one metadata beat, and incompressible surfaces therefore
run at one block per 17 cycles. The input then waits on the raw buffer slots.

Both rates are measured where blocks complete, at their metadata beats on the W channel, over
1,000 blocks after the first 100 of a frame, with compressible blocks of 15 payload beats. Timed
at the input instead, a write master that lost a cycle a block would still read 16 cycles for
more than a thousand blocks, because the staging SRAMs, the raw buffer and the metadata queue
take up the backlog.

The frame-end stall is counted apart from these figures. It takes the drain of the pipeline, any
wait for the palette record to be taken, and at most ``2*PALETTE_ENTRIES + 16`` cycles of ranking.
At 24 entries and 1920x1080 a frame has 32,400 blocks, or 518,400 cycles at 16 cycles a block,
against at most 64 cycles of ranking.

The size changes the width of the collector, the compare array and the ranker, and in cycles only
the frame-end stall, so the block rate is meant to be the same at each legal size. Above 32
entries this rests on the early index read described under the index word, which no run has
checked yet.

Memories
========

All six memories are the PDK's 1R1W register files, with separate read and write clocks both on
``core_clk``. Read data comes one cycle after the read enable and holds until the next read. A
read and a write of the same address in one cycle return the old data, and the design avoids
relying on either outcome.

.. list-table::
   :header-rows: 1
   :widths: 20 22 38 20

   * - Instance
     - Macro
     - Use
     - Depth
   * - ``u_raw0``, ``u_raw1``
     - ``fakeregfile_64x64``
     - Raw sub-blocks, ``u_raw0`` bits [63:0] and ``u_raw1`` bits [127:64], address slot (2
       bits) then sub-block (4 bits)
     - 4 blocks
   * - ``u_index``
     - ``fakeregfile_32x46``
     - Index words
     - 4 blocks, 2 above 32 entries
   * - ``u_stage0``, ``u_stage1``
     - ``fakeregfile_64x64``
     - Output beats, ``u_stage0`` bits [63:0] and ``u_stage1`` bits [127:64]
     - 64 beats
   * - ``u_meta``
     - ``fakeregfile_128x64``
     - Metadata words with block indices, waiting for the write master
     - 128 blocks

The PDK gives these macros a typical-only Liberty view. All SRAM figures are therefore estimates,
and the constraints derate the macros by a further 10% on top of the grade. Because the PDK has no
usable simulation model for them, the project carries behavioural models, which simulation uses
and synthesis treats as black boxes.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - Everything but the APB slave, including the read-return pipe
   * - ``apb_clk``
     - 10 ns
     - APB slave and its registers, asynchronous to ``core_clk``

Crossings use two-flop synchronizers. The enable bit crosses into the core domain on its own, from
a register that follows CTRL.enable but, while an accepted commit is pending, rises only once the
commit's request has been up for an ``apb_clk`` cycle. Either synchronizer can take its input a
core edge late, so the cycle keeps a frame from starting ahead of the set committed for it.
Core-side register accesses and commits each cross as a request and acknowledge handshake, and the
committed bases are data that stays unchanged while a commit request is up. The APB side sees the
core's reset, and whether the core has come up after it, through two more synchronizers, and it
tells the core through a third that it has seen the reset end.

Resets
------

``core_rst_n`` and ``apb_rst_n`` assert asynchronously and are released through a two-flop reset
synchronizer in their domain. All other flops have a synchronous active-low reset from the
synchronized reset. All flops outside the reset synchronizers thus have scan equivalents.

Because a synchronous reset acts only at the next clock edge, a handshake output would still be high
for an edge after the reset asserts, or for good with a stopped clock. ``s_axis_tready``,
``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` are therefore gated with the core reset,
and ``apb_pready`` with the synchronized APB reset. They fall as soon as the reset asserts, with or
without a running clock. The core's gate comes from a second reset synchronizer of the core domain
(``u_core_port_reset_sync``), which asserts asynchronously and releases like the first. The ports
have a synchronizer of their own because the domain reset reaches every register, and its buffer
tree would otherwise sit in the port budget. The two can release one cycle apart. This is harmless,
since the handshake registers behind the gates are still clear then and no response is owed after a
core reset.

A core reset alone returns the whole core to its reset state. This covers the collector and
palette, the buffers and queues, the counters, both base sets and the generation. The APB
registers, that is the enable bit, the shadow and committed bases and the pending mark, are kept.
While the core is in reset, APB accesses to core-side registers end at once with an error
response. After the reset the core accepts no block until the APB side has seen the reset end and
has offered the committed set again, if a commit has been made since the last APB reset. The
first block after the reset then starts a frame of generation 0 with an empty palette, at the
bases committed last, or at zero bases if there was no commit.

An APB reset alone returns the APB registers to their reset values, with enable 0, all bases 0
and no commit pending. The core sees enable fall and stops accepting at the next block boundary.
Blocks already accepted are completed and written with the bases they already have.

The render back-end and the fabric port share the core reset, and a core reset in the middle of a
burst resets both ends of it. To reset the core alone, software first stops it cleanly by clearing
the enable bit and waiting for STATUS.idle, which the interface specification defines.

Read-return pipe
----------------

The display controller's read-return bus (256 data bits, a 23-bit tag and a valid bit) crosses
the block in two register stages on ``core_clk``, which is its fixed latency. The pipe has no
functional reset. A core reset does not drop a return, and the output is known two cycles after
its input is.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Mode
     - Clocks
     - Static inputs
   * - ``func``
     - ``core_clk`` 1.0 ns, ``apb_clk`` 10 ns
     - ``scan_en`` and ``test_mode`` low
   * - ``shift``
     - Both clocks 10 ns
     - ``scan_en`` and ``test_mode`` high

The layout flow times the functional mode with both static inputs left free. The shift paths then
get hold repair, and the repairs see the slew and load of the ``test_mode`` net, which case
analysis would hide from them while sign-off still judges it. No path starts from ``test_mode`` in
the flow. Held at 0 in the first routed trial of the present flow, its net was driven by a BUFx2
over 69 um of wire and had 114 ps of slew at SS (runs/skew_closed).

Scan
====

The design has full scan with clock gating. There are 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. Chain 15 holds the APB domain and chains 0 to 14 the core domain, balanced to
within 10% of each other. No chain mixes clocks, and none ends on the first stage of a
synchronizer. In ``test_mode`` the reset synchronizers are bypassed and the reset ports drive the
resets directly. The clock gates are transparent while ``scan_en`` is high.

The scan ports stand in the RTL with their outputs tied low. The flops are replaced by scan flops
after floorplanning, and the chains are stitched by location after a first global placement.
Chain lengths come from the stitched netlist (see runs/).

Grade and timing budget
=======================

Grade
-----

One set-up script applies the automotive grade on top of the installed PDK at build time, and it
only tightens the PDK's figures.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Late cell derate at SS
     - 1.092 (5% OCV times 4% aging, 1.05 * 1.04)
   * - Late net derate at SS
     - 1.05
   * - Early derate at SS
     - 0.95
   * - Hold at FF
     - plus and minus 5%, with no aging credit
   * - SRAM macros
     - a further 10% for their typical-only view
   * - Maximum transition at SS
     - 80 ps on data nets, 50 ps on clock nets
   * - Uncertainty
     - 30 ps setup, 8 ps hold
   * - Threshold voltage
     - clock buffers LVT but for the largest drivers where LVT misses the clock slew limit,
       SLVT at most 32% of cells
   * - Hold buffers
     - under 8% of cell area

Cycle budget
------------

A one-cycle path at SS gets the period less the uncertainty, the skew, the derate on the part of
the clock tree that launch and capture do not share, and the derated clock-to-output and setup of
the launching and capturing scan flops. We take about 200 ps of the 300 ps insertion as unshared,
since the common trunk is removed by path pessimism removal, and the late and early derates
differ by 0.142 on it.

Synthesis maps every flop to LVT. Setup repair then changes each cell's threshold voltage by its
slack, so a flop on a path with slack to spare ends in RVT, for its lower leakage. In final_24b
5,716 of the 6,522 flops were RVT. The budget is therefore taken with an RVT scan flop, whose
clock-to-output at SS is about 90 ps (SDFHx1 at 2 fF, against about 69 ps in LVT) and whose setup
is about 22 ps. Where a path needs it, repair keeps the flop in LVT or returns it there.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 1,000
   * - Setup uncertainty
     - -30
   * - Skew target
     - -40
   * - Clock derate on about 200 ps unshared (1.092 - 0.95)
     - -28
   * - Clock-to-output, RVT scan flop, 90 ps * 1.092
     - -98
   * - Setup, 22 ps * 1.092
     - -24
   * - Left for logic and wire, derated
     - 780
   * - Left for logic and wire, underated (780 / 1.092)
     - 714

We size the collector loop and the other one-cycle paths against 715 ps of underated logic and
wire. Dividing by the cell derate is slightly pessimistic for wire, whose derate is 1.05. Placed
timing at SS, with scan flops, clock gates, derates and uncertainty, must come within 50 ps of the
period before the first full pass (see runs/).

At the 1.1 GHz speed grade the period is 909 ps and every other item stays. The paths that set
the grade's clock keep their flops in LVT, whose scan flop has about 85 ps of clock-to-output and
23 ps of setup at SS, so the budget is taken with an LVT flop:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 909
   * - Setup uncertainty
     - -30
   * - Skew target
     - -40
   * - Clock derate on about 200 ps unshared (1.092 - 0.95)
     - -28
   * - Clock-to-output, LVT scan flop, 85 ps * 1.092
     - -93
   * - Setup, 23 ps * 1.092
     - -25
   * - Left for logic and wire, derated
     - 693
   * - Left for logic and wire, underated (693 / 1.092)
     - 635
   * - The same at the grade's aim of +20 ps ((693 - 20) / 1.092)
     - 616

A path sized to the 715 ps of the 1.0 GHz grade is thus about 88 ps short at 909 ps, which is
what setup repair and placement must find on the collector loop and the compare array. The port
budgets keep their absolute figures in both grades, so a port path loses the whole 91 ps of the
period.

Setup repair stops where it reaches its aim, so a path that the repair left at zero on its own
estimate ends wherever the routed wires put it. The collector's compare and search paths, about
30 gates deep, lost 66 ps between two runs of the same netlist in this way. Sign-off at SS must
keep at least 50 ps, 5% of the period, and each stage's repair aims at that figure plus what its
own estimate has been seen to lose by sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst setup at SS, func (ps)
     - release_1.0
     - collector in one piece
     - margin taken
   * - After the tree, placement estimate
     - +80.5
     - +79.6
     - 50
   * - Global routes
     - +87.9
     - +88.3
     - 60
   * - Extracted wires before the ECO round
     - +47.6
     - +86.3
     - 50
   * - Sign-off
     - +80.3
     - +88.6
     -

The placement estimate after the tree read 7 to 9 ps below the global routes, so the tree stage
aims at 50 ps. The routed wires took up to 40 ps from the global routes while the collector lay
in two parts, and nothing once it lay together, so the route stage aims at 60 ps. The ECO round's
extraction read 2 to 20 ps below sign-off, so it aims at 50 ps. After its repairs the route stage
gives the slack above 50 ps back for power, by smaller drives and higher Vt (runs/power_recovery).
The figures of the second column are from trial 8 of runs/collector_placement.

Since release 3.0 the layout is built for 909 ps, where the sign-off aim is +20 ps (2% of the
period) and at 1,000 ps the same layout must keep +50 ps. The stage margins stay as the table
gives them, so at 909 ps each stage aims 30 to 40 ps above the grade's aim, and a path that meets
it keeps 91 ps more at 1,000 ps, well above +50 ps. The port paths gain the same 91 ps, since
their budgets are absolute.

The repairs of slew and load keep a fifth of the 80 ps data limit in hand, so they aim at 64 ps on
the placement and on the global routes. On the global routes the setup repair takes buffers out of
long nets that have slack to spare, and the hold repair adds buffers, after the design repair has
run, so the design repair runs once more before detailed routing. Without that second pass the ECO
round buffered the read-return bus with no margin, and one pin ended at 79.9 ps in final_24b.

The port budgets are given in the interface specification. They count from the mean clock
arrival at the port registers, with minimum delays of zero.

Floorplan
=========

Outline
-------

The core outline is 1.6:1, width to height, at 46% starting utilization, where utilization counts
standard cells and macros against the core area. With a cell and macro area ``A``, the core area
is ``A / 0.46``, its width ``sqrt(1.6 * A / 0.46)`` and its height ``sqrt(A / (0.46 * 1.6))``,
rounded to whole rows and sites. The macros take 1,319 um2 of ``A`` (four outlines of 8.36 x 28.0
um, one of 6.08 x 16.8 um and one of 8.36 x 33.6 um, from the PDK's macro views).

The plan's estimate of 46,000 placed instances gave a core of about 150 x 94 um (0.014 mm2). The
floorplan step computes the outline from the synthesized area by the formula above, and the
outline is fixed at RTL freeze. At 24 entries the synthesized netlist has 4,702 um2 of standard
cells, so ``A`` is 6,021 um2. The core then takes 13,089.9 um2 at 46.0% starting utilization, and
with its margin the die measures 148.176 x 92.610 um, which is 1.600:1. The cell counts are given
under Size, and the areas of each run are in its record in runs/.

Placement
---------

::

                 north: m_axi_* (middle)                  apb_* (east)
   +-------------------------------------------------------------------------+
   |[raw0]>ch<[raw1] [index]> packer [stage0]>ch<[stage1] [meta]> writer APB |
   |                                                                         |
   |== rr stage 1 ========== read-return channel ============== rr stage 2 ==|
   |                                                                         |
   | delta encoder     collector, ranker     compare array     mode select   |
   |                             input stage                                 |
   +-------------------------------------------------------------------------+
                 south: s_axis_*, core_clk (middle)

The six register files stand in a row flush with the north edge (``>`` and ``<`` mark their pin
sides, ``ch`` a shared channel). Each macro has all its pins on one side, on M4, which is the west
side in R0. M1 to M4 are blocked over the macros, and each has a 2 um halo. Each pin side faces a
channel of placeable rows at least 6 um wide beyond the halo, which holds the macro's interface
logic and hold buffers, and no pin side faces the back of a neighbour. The raw pair and the
staging pair are mirrored to face one shared channel each (``u_raw0`` and ``u_stage0`` in MY,
their partners in R0), ``u_index`` faces east to the packer, and ``u_meta`` faces east to the
write master. A shared channel is 12 um wide, 6 um for each macro that faces it. With 48 um of
macros, their halos, the two shared channels and at least 6 um beyond the halo where a macro faces
logic, the row needs at least 108 um of the width. The tallest macro, ``u_meta``, takes 34 um of
the height.

The compare array is a placement region directly above the pixel pins. It holds the palette
encoder alone, that is its registers and the logic that feeds only them, so that each palette
entry's flops sit beside its comparators. The four pixels fan out to 96 comparators at 24 entries,
and the array is wire-bound. The region is sized for a cell density of 0.55, twice as wide as it
is high, and centred on the south edge unless the collector needs the room. The collector has a
region of its own west of the array: its registers and the logic that feeds only them, from the
read-return input strip to the array and from the south edge to 6 um below the halo of the lowest
register file west of the middle, as wide as that logic needs at a cell density of 0.65 (40.8 um
at 24 entries). The array then moves east, 8.1 um at 24 entries. The collector's region holds it
together in global placement only and is removed before scan stitching, since a region keeps out
every cell outside its group, and the scan enable, clock tree and repair buffers of the
collector's registers would stand outside it. Left free, the collector came out in two parts in
final_24b and release 1.0, its table in the west and its counts and search about 70 um east, and a
region kept through the flow overflowed global routing next to the array (runs/closure_margins,
runs/collector_placement). In the first routed run the array's region also held the collector,
about 22,500 cells or half the design, which pushed the other units into the strip under the
macros and left global routing 2,370 tracks over capacity (runs/first_route). The collector keeps one copy of its sampled pixel register for each
quarter of its table.

The read-return bus crosses the full width in a horizontal channel between the register files and
the array, on M4 and M6. Its first stage stands within 20 um of the west edge and its second
within 20 um of the east edge, and its pins are in the same bit order on both edges to keep bits
from crossing. Each stage is a narrow region along its edge, beside the bus pins. The output stage
is as wide as its registers need at half density. The input stage is twice as wide, because hold
repair puts about three buffers a bit into its region, since the input delay counts from the mean
clock arrival, and at half density the region filled to 97% and hold repair ran out of room
(runs/skew_closed).

Pins on the north and south edges are on M5, and pins on the west and east edges on M4 and M6.
The clock pins are on M7, so the clock trunk has no wire below M6 from its first segment on. The
pin order is given in the integration notes.

Clock tree
==========

Layers and targets
------------------

Signals route on M2 to M7. The clock trunk, meaning all clock nets that drive buffers or clock
gates, is routed on M6 and M7 only, from the ``core_clk`` pin to the centre of the block and on
to the leaf buffers. Below M6 a trunk net has only the via stacks at the pins of the cells it
drives. Leaf nets may use M2 to M7. The targets at SS are a skew within 40 ps, an insertion delay
within 300 ps and a clock transition within 50 ps. The ``apb_clk`` tree is small and local to the
APB slave at the north-east, and follows the same layer rule. For the measured skew and insertion,
see runs/routed_24.

The trunk is routed at double spacing but at the least width. The PDK has no rule for a wire of
double width on M6 and M7, whose width tables run from 0.032 to 0.16 um, and the router tapers
such a wire back to the least width and drops the extra spacing with it. The trunk rule is
therefore a spacing rule alone. It is given to the trunk nets, with their layer range, once the
tree is built and again before global routing.

Pieces below M6
---------------

A trunk net reaches each cell pin, which is on M1, through a stack of single-cut vias from V1 to
V5. The stack cannot stand straight, because every layer keeps its own grid: the pins follow the
0.054 um site pitch, the M3 tracks 0.036 um, M4 and M5 0.048 um and M6 0.064 um. On each of M2 to
M5 the router therefore runs a short step along the layer from the via below to a track of the
layer above, and where the metal of a layer is under the least area it adds a patch.

``make check-trunk`` joins the pieces of each trunk net below M6 into stacks where they touch. A
stack must land on a pin shape of a cell that the net connects and reach M6 through V5, and it
may hold only these pieces:

- via pads, the metal of a single-cut via on each side of its cut;
- access steps, which run along the layer from the via below to the via above and pass no track
  of the layer above;
- patches no longer along the layer than the least area needs at the least width, and no wider
  than that width.

Every other piece below M6 is a wire and fails the check, whatever its length, and so does any
trunk wire or via above M7. The tolerances come from the PDK as follows (lengths in um).

.. list-table::
   :header-rows: 1
   :widths: 10 13 15 13 17 17 15

   * - Layer
     - Least width
     - Least area (um2)
     - Longest patch
     - Longest via pad
     - Tracks above, pitch
     - Longest step
   * - M1
     - 0.018
     - 0.000666
     - 0.037
     - 0.022 (V1)
     - none
     - no step, the pin
   * - M2
     - 0.018
     - 0.000666
     - 0.037
     - 0.028 (V1, V2)
     - M3, 0.036
     - 0.036
   * - M3
     - 0.018
     - 0.000666
     - 0.037
     - 0.034 (V3)
     - M4, 0.048
     - 0.048
   * - M4
     - 0.024
     - 0.002
     - 0.084
     - 0.046 (V4)
     - M5, 0.048
     - 0.048
   * - M5
     - 0.024
     - 0.002
     - 0.084
     - 0.054 (V5)
     - M6, 0.064
     - 0.064

A patch that meets the least area is longest when it carries the whole area alone at the least
width, so its limit is the area divided by the width, rounded up to the 1 nm grid (0.002 / 0.024
= 0.0834, so 0.084 um on M4 and M5). The widths and areas are the WIDTH and AREA of each layer in
the PDK's technology LEF, which the router obeys. They are stricter than the ASAP7 Design Rule
Manual, whose rule M1.A.1 asks for 504 nm2 on M1 to M3 and whose M4 and M5 rules give only a
least length of 44 nm (M4.W.5), so the LEF figures bound the patches.

A via pad is the cut with its enclosure at both ends, as the fixed vias of the technology LEF
draw them. The cuts of V1 and V2 are 0.018 um square with 5 nm of M2 or M3 at each end (rules
V1.M2.EN.2 and V2.M2.EN.1 of the manual's section 3.13). V3 is 0.018 by 0.024 um, with 5 nm of M3
(V3.M3.EN.1) and 11 nm of M4 (V3.M4.EN.2). V4 and V5 are 0.024 um wide, V5 0.032 um long, with
11 nm on both metals (V4.M4.EN.1 and V4.M5.EN.2 in section 3.15, which the manual applies to V5
as well). The check takes the pads as the via defines them and refuses a via with more than one
cut.

An access step ends at a via that stands on a track of the layer above, and those tracks cross
the layer on which the step runs. The nearest such track is at most half a pitch from the via
below. The router takes the one on the other side when the nearer one is in use, so a step is at
most one pitch long. To keep the nearer track free, the trunk is routed before the signal nets:
the router first routes the trunk nets alone, the trunk check judges them, and the tree cells at
any piece that it finds are moved or mirrored before the nets at the pieces are routed alone again.
Since release 2.0.1 a round routes again only the failing nets, the trunk nets that hold the
layer above within 0.2 um of a piece, and the nets of the cells that moved; the other trunk nets
keep their wires, a round that leaves more pieces than it found is taken back, and a mirror that
would put a trunk pin under an M5 strap pair becomes a slide along the row. What the rounds leave
is routed again one net at a time with a widening reach. The trunk's wires are then held as fixed
shapes, with blockages for its double spacing and the pads' end-of-line rules, while the router
takes the rest (runs/trunk_first). The ECO round on the routed block mends any piece left in the
same way, with signal nets on the layer above taken up first and routed after the trunk net, and
keeps a try only if it leaves fewer pieces and no router violation (runs/trunk_release_2.0.1). A piece that passes a track of the layer above runs along its own track
beyond a place where the stack could have gone up, so it counts as a wire. The check reads the
tracks from the DEF: M3 every 0.036 um from 0.009 um, M4 and M5 every 0.048 um from 0.012 um, and
M6 every 0.064 um from 0.016 um. For example, a stack whose V3 lands at x = 56.133 um has M5
tracks at 56.124 and 56.172 um. A step on M4 to either of them is accepted, but the 0.249 um run
to 55.884 um passes five M5 tracks and fails. The pieces found on the final layout are counted in
runs/trunk_pieces.

Building the tree
-----------------

The tree is built from LVT buffers, without inverters, with a 16x buffer at the root. Only the
sizing and the balance below change a buffer's Vt. Its slew aim
of 30 ps is well under the 50 ps limit, because the builder leaves some leaf nets over its aim.
Several kinds of load are then placed or sized by hand:

1. The register groups' clock gates. Release 2.0 has 121 gates (see Clock gating), and the tree
   builder balances the subtree behind each gate against the rest of the tree itself. In releases
   1.x each of the six gates was moved to the net on the path above its nearest leaf buffer that
   brought its registers' arrival closest to the leaf's. Done for all 109 register gates, that
   piled up to 13 gates on one leaf net and spread the registers' arrivals over 102 ps at the
   placement estimate, against 48 ps as the builder left them (runs/clock_gating), so the register
   groups' gates stay about where the builder puts them. The builder puts one buffer right behind
   each gate, and that buffer's input net is a trunk net between two cells side by side, whose
   pins the router joins below M6. That buffer is taken out, its loads go to the gate, and the
   gate, its subtree now a buffer shorter, moves one level down the tree, onto the output of the
   nearest buffer that its clock net drives. Each gate comes from synthesis as the smallest cell
   and is sized up through the kit's gate sizes until the slew at its loads is under 25 ps on the
   placement estimate and 35 ps on global routes. A gate's output net that drives buffers is a
   trunk net on M6 and M7, and its via stacks made one gate 26 ps slower once routed than on the
   placement estimate, which is why the gates keep a tighter aim than the buffers. A gate that
   is already ``ICGx8DC`` and whose loads are still over the buffers' 45 ps aim on global routes
   gets a twin, a second gate on the same clock, enable and test enable, which takes the half of
   its loads furthest along the net. The twin gates exactly the cycles of its gate, and equivalence
   treats both as the one enable. In release 3.0.1 the packer's constants gate, which drives ten
   leaf buffers, is the only one (runs/release_3.0.1).
2. The twelve register-file clock gates (``wclk`` and ``rclk`` of each macro, about 25 fF each).
   They are held off the clock while the tree is built, since the builder would give them a tree
   of their own, clocked well ahead of the flops. Each becomes ``ICGx8DC``, the kit's largest gate,
   placed at its macro pin, which it drives at about 42 ps at SS with about the delay of a leaf
   buffer. A gate of the smallest size with a ``BUFx16f`` after it put the macro pins 20 ps later
   than the registers nearby. Each gate then goes to the net on the path above its nearest leaf
   buffer whose arrival, plus the gate's delay, comes closest to the leaf's arrival.
3. Tree cells under an M6 strap. Such a cell cannot take its trunk net's via stack straight up
   from its pin, and the router would step aside on M5. These cells move to the nearest free rows
   beside the strap, once after the tree and again after setup and hold repair.
4. Trunk pins under an M5 strap pair. The M5 straps run upright every 5.4 um, and a pin beneath
   a pair cannot take V4, so the router runs along M4 to the next free M5 track, which is a trunk
   wire below M6. After setup and hold repair each tree cell with such a pin slides along its row
   by the fewest sites that clear every trunk pin of it by 0.1 um.
5. Pins of one trunk net closer than 2 um. The routing guides of two such pins overlap on the
   lower layers, and the router joins them there, on M2 or M3, instead of through M6. The second
   cell moves to the nearest spot that keeps every pin of its trunk nets 2 um from the others,
   clear of both kinds of strap.
6. Clock gates whose loads lie past their clock pin. The gate's output pin is beside its clock
   pin, so its M6 wire would run over the clock pin and take the track that the clock pin's via
   stack needs. Such a gate is mirrored, which keeps its footprint.

Items 3 to 6 are done again on the global routes once the drivers are final, because sizing and
splitting move tree cells.

Clock drivers whose loads see more than 35 ps of slew are then sized up, which keeps 15 ps of the
limit for the routed wires. The sizes run from BUFx4 to BUFx24 in LVT, then BUFx24 in SLVT. A
driver that is already the largest gets a twin on its own input net, which takes the half of the
loads that lies furthest along the net's longer side, so that both halves keep their depth in the
tree. The root buffer is never split, because its twin would double the load on the clock pin's
net. The placement estimate takes a trunk net's Steiner length, and on M6 and M7 around the
straps the routed trunk nets came out up to half as long again. In final_24b three trunk buffer
inputs were over the 50 ps limit at SS once routed (62.3 ps at most), while the placement
estimate had put them at 45 ps. The drivers are therefore judged again on the global routes,
after that stage's repairs, against 45 ps. On global routes the estimate came within a few ps of
the routed slew on the longest trunk nets (runs/closure_margins).

The drivers that are sized, made SLVT or split on global routes change after the builder has
balanced the tree, so their subtrees arrive early, and in release 1.0 this left 43.8 ps of skew.
The tree is therefore balanced again with the final drivers, on global routes and once more on
extracted wires in the ECO round. Starting from the earliest and the latest registers, the leaf
buffer, or the buffer or gate above it where the leaf has no Vt left, goes one Vt slower or
faster, as long as its subtree stays inside the spread and its clock slew under the aim. A gate
that clocks its registers directly has no leaf buffer, so gates take part like buffers; with
them the spread on global routes fell from 74.1 to 19.0 ps in release 2.0 (runs/clock_gating). A Vt swap keeps
the footprint and pins, so the trunk and its routing stay as they are (runs/skew_rebalance).

Sign-off's electrical check reads the SDC's clock-path limit, but the timer applies a clock-path
limit only to an ideal clock, so with the tree propagated it holds the tree's pins to the 80 ps
data limit. ``make check-clock-slew`` holds every pin of the clock networks to 50 ps at SS on
sign-off's own layout and parasitics.

Power grid
==========

Layers
------

The grid has M1 and M2 rails along the cell rows, straps on M5, M6 and M7, and the main mesh on
M8 and M9. The M9 straps are the block's power pins.

.. list-table::
   :header-rows: 1
   :widths: 20 15 25 40

   * - Layer
     - Width (um)
     - Pitch, VDD and VSS pair (um)
     - Connected to
   * - M1, M2
     - 0.018
     - Every row
     - Each other, and M2 to M5 through a via stack
   * - M5
     - 0.12
     - 5.4
     - M6
   * - M6
     - 0.288
     - 5.4
     - M7
   * - M7
     - 0.288
     - 10.8
     - M8
   * - M8
     - 1.6
     - 5.4
     - M9
   * - M9
     - 1.6
     - 10.8
     - SoC grid
   * - M5 over the register files
     - 0.408
     - 2.16
     - Macro pins on M4, M6, and M8 through a via stack of at most seven cut rows

The mesh steps down one layer at a time, M8 to M7 and M7 to M6. In the first routed run it went
from M8 to M5 through via stacks, which left pads on M6 and M7 across each M8 strap, and trunk
nets that meet such a pad had to dip to M4 and M5 (runs/first_route). The M7 straps, at the pitch
of the M8 straps, take that step instead, and the M6 and M7 tracks between the straps stay free
for the trunk.

The macros have their power pins on M4 stripes across their outlines. Each register file has a
grid of its own inside a 1 um halo, whose wide M5 straps connect to those stripes, to the M6
straps of the block grid and to the M8 mesh. The halo stays inside that of the rows, so the block
straps still reach the rails next to a macro.

Because the SoC grid lands on the M9 straps, the block's limit of 2% static drop per rail is judged
from its pins, as the sign-off check feeds them, and the SoC carries its share of the
drop above them.

Pitch derivation
----------------

The limit is 2% of 0.63 V, which is 12.6 mV on each of VDD and VSS. The specification counts 4 mW
per macro, which puts 24 mW (38 mA) from the six macros into the north strip. Spread over their
1,319 um2 that is about 18 W/mm2, an order of magnitude above the SRAM power averaged over the
core (about 1.7 W/mm2). The straps and macro connections in the north strip are sized from the
macro density, and the rest of the grid from the average of the logic.

The method is as follows:

1. Take the logic power at SS from a power run, with the activity of the testbench's workload
   run, and add the macros' 24 mW.
2. Share the 12.6 mV between the M8 and M9 mesh, the M5 to M7 straps and the M1 and M2 rails.
3. Size each layer's pitch from its share. A strap of width ``w`` and pitch ``p`` on a layer of
   sheet resistance ``Rs`` collects a current of ``D * p / V`` per unit length from a region of
   power density ``D``. Fed from both ends over a span ``L`` it drops
   ``D * p * Rs * L^2 / (8 * V * w)``, and the pitch follows from the share of the drop.
4. Use the macro density for the M5 straps over the north strip and the logic density elsewhere.

The first choice had M8 every 10.8 um and M9 every 21.6 um, sized for 4 W/mm2 of logic and
17 W/mm2 inside the register files. Sign-off, however, counts each register file at its Liberty
power plus the specification's 4 mW, about 5.5 mW, and with M9 every 21.6 um no pin lay over
``u_index``: its current ran some 10 um along a single M8 strap at 0.4 ohm a square, and VDD
dropped 3.64% (runs/routed_24). Halving both pitches puts an M9 pin of each net over or beside
every register file and crosses each macro three to six times per net on M8, and the macro M5
straps went from 0.312 to 0.408 um. The full-crossing M5-to-M8 stacks under a 1.6 um M8 strap
left M6 fillers 1.536 um tall, over the 0.64 um that horizontal M6 allows, so the stacks are
capped at seven cut rows. For the measured power and IR drop of the final block, see
runs/final_24b. Since the SRAM views are typical only, these figures are estimates.

Size
====

The sizing parameter is ``PALETTE_ENTRIES`` in ``fbc_pkg``, the count of both palette and
collector entries. It is set to 24, which gives 768 palette value flops (24 x 32 bits) and 96
comparators (4 pixels x 24 entries). Sizes from 16 to 48 are legal in steps of 4. The palette
record fills whole beats of four words, and the RTL rounds the beat count down, so the record of
any other size would lose its last entries.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Derived figure
     - 16 entries
     - 24 entries
     - 48 entries
   * - ``INDEX_BITS``
     - 4
     - 5
     - 6
   * - Palette value flops
     - 512
     - 768
     - 1,536
   * - Comparators
     - 64
     - 96
     - 192
   * - Index field bits
     - 18
     - 22
     - 26
   * - Sub-blocks per index word
     - 2
     - 2
     - 1
   * - Blocks in the index buffer
     - 4
     - 4
     - 2
   * - Palette record beats (AWLEN)
     - 4 (3)
     - 6 (5)
     - 12 (11)
   * - Palette record bytes
     - 64
     - 96
     - 192
   * - Ranking bound, cycles
     - 48
     - 64
     - 112

The plan put the size at 32 entries and left the final choice to the trial runs, which are
recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Entries
     - Synthesized cells
     - Placed standard cells, before clock tree and hold repair
   * - 32
     - 40,663
     - 48,387
   * - 28
     - 37,690
     - 45,058
   * - 24
     - 34,077
     - see runs/routed_24

At 32 entries the placed count was already above the specification's 48,000 before the clock
tree and hold repair, which both add cells. At 28 entries setup was met at placement with about
3,000 cells to spare (runs/palette_size). One entry costs about 740 synthesized cells, against
the plan's estimate of 450.

The spare was far too small. The first routed run at 28 entries (runs/first_route) counted 52,774
placed cells by sign-off's count, 10% over the specification's 48,000, because placement repair,
the clock tree and hold repair added nearly 16,000 cells to the 36,860 of its synthesized netlist.
We therefore cut the palette to 24 entries. The index width stays at 5 bits, so the index word
layout and the four-block index buffer are unchanged. Synthesis at 24 entries gives 34,077 cells,
6,522 of them registers, and 5,977 um2, of which the six macros take 1,275 um2 by their Liberty
view. For the routed count at 24 entries, see runs/routed_24.

RTL freeze
----------

The RTL was frozen at 24 palette entries, with the outline that its synthesis set (see Outline).
From then on an RTL change needs a reason from a report, a review or a failing test. Two changes
have been made since. The coding restriction came as a new function (see Coding restriction).
Release 2.0's clock gates (see Clock gating) come from the power split of release 1.2 (runs/
power_split and runs/release_1.2): of 79.0 mW at TT on the workload, the six register files'
clock pins take 32.3 mW, charged by the kit's Liberty on every edge whatever the enables do, the
registers' clock pins 6.7 mW and the tree 3.7 mW. Only the six gates of the AXI writer existed,
for about 6,500 registers, and 3,184 of the 4,051 registers that have an enable change in under
1% of the workload's cycles. Placement-only recovery reached 0.34% after three attempts
(runs/power_recovery), so the clocks are gated in the RTL. The outline, macro places, pin order
and M8 and M9 grid stay as frozen.

Coding restriction
==================

Software can bar codings frame by frame, because some readers of a surface decode only some of
them. Release 1.3 made this restriction as a functional ECO on release 1.2's routed database
(runs/eco1); from release 2.0 it is part of the RTL and the bench like every other function.

Function
--------

CODING (0x034) is an APB-side register of the shadow set. Bit 0 is ``palette_off`` and bit 1
``delta_off``, both reset 0 by the APB reset, and a read returns the shadow value. CTRL.commit copies
it into the committed set together with the three bases, under the same rules, and the core takes it
with them at a frame start. Every block of a frame is coded under the value of the set that its
frame took.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - CODING
     - Candidates of the mode choice
   * - 0
     - Palette, delta and raw
   * - 1 (``palette_off``)
     - Delta if it takes fewer than 16 beats, otherwise raw
   * - 2 (``delta_off``)
     - Palette if the block is palette-codable, otherwise raw
   * - 3
     - Raw

With ``delta_off`` a palette-codable block always goes palette, since its payload is at most 3
beats (64 indices of 5 bits are 320 bits). The metadata word, the collector, the ranking and the palette record are unchanged: the
collector samples every block whatever its coding, and the palette record is written at every
frame start as before. Throughput is unchanged, 16 cycles a block where an allowed coding
compresses and 17 where the block is written raw.

Resets and meeting requests follow the bases. A core reset returns the core's two copies to 0.
After it the APB side offers the committed set again whenever a commit has been made since the last
APB reset, also one that a frame had already taken, and the core accepts no block until the offer
stands. The first frame after a core reset is therefore coded under the value committed last, and
under 0 only if nothing has been committed since the last APB reset. An APB reset returns the shadow
CODING to 0 and leaves the committed copy and the core's copies alone. A commit still pending when
the APB reset asserts is dropped with its request. The request is a register of the APB side,
cleared at the first ``apb_clk`` edge of the reset, and the core sees it through two flops, so a
frame whose first beat is taken before the third ``core_clk`` edge after that ``apb_clk`` edge may
still take the commit, and one taken at that edge or later keeps the set of the frame before it.
Either way a frame takes bases and CODING together as one set. Until the next commit the core goes
on with the value that its running set holds, and the shadow reads 0. A commit while one is pending is ignored, and CODING's shadow
keeps the new value. Two frames in flight each keep the value that they took, so the tail of a
frame with ``palette_off`` is written without palette blocks while the next frame already codes
palette blocks.

Logic
-----

In ``fbc_apb_regs``, two shadow flops and two committed flops on ``apb_clk``. The committed pair has
no reset, like the committed bases, and is loaded by the same ``commit_accept``. It crosses into the
core as data held stable while the commit request is up, so it needs no synchronizer, and the
crossings table gets its two bits beside the bases.

In ``fbc_mode_select``, one pair of flops for each generation (four flops on ``core_clk``). At a
frame start of generation ``g`` the pair of ``g`` takes the committed value if a commit is offered,
and otherwise the value of the other generation, which is how the writer loads its base sets. Each
pair is reset to 0 by the core reset. At the block's last class the pair of the block's generation
(``block_generation``, held from the block's last input beat) bars candidates in the choice:

* palette wins if it is allowed, the block is palette-codable, and it takes no more beats than
  delta or delta is barred;
* otherwise delta wins if it is allowed and takes fewer than 16 beats;
* otherwise the block is raw.

The barring bits come from flops through one two-way multiplexer, so they reach the choice long
before the beat sums and add at most one gate level to that path. The flops load with an enable
on the free-running ``core_clk``: synthesis infers no clock gate, and the only gates in the core
are the ones instantiated in the RTL. A frame start of generation ``g`` can only follow the last
block of the earlier frame of generation ``g`` out of the choice, since the input waits until no
block of that generation is in flight, so a pair never changes under a block that uses it.

Clock gating
============

Most registers of the block load far less often than the clock runs, and the register files'
clock pins cost the same on every edge whatever their enables do. We therefore gate the clock of
every register file pin and of every group of at least 8 registers that share a load enable, where
that enable is true in under half of the workload's cycles. Every gate is an ``fbc_clock_gate``
with ``test_enable`` on ``scan_en``, which synthesis maps onto the PDK's ``ICGx1`` cell, so scan
shift clocks every register. A gated register has no enable multiplexer. It is written as
``if (reset) q <= RESET; else q <= d;`` on the gated clock.

Because every register outside the reset synchronizers has a synchronous reset, a gate's enable is
the group's load enable OR its domain's synchronized reset (``~rst_n`` on ``core_clk``,
``~apb_rst_n`` on ``apb_clk``), OR any clear of the group. A reset thus clocks every gated register
that has a reset, and a reset of one domain alone clears what it cleared before, even while the
group's own enable is low. For example, an APB reset alone opens the six shadow-word gates, so a
base written before the reset reads back as 0 afterwards. A group with no reset (values, queue
entries, block constants) has no reset term, since loading it in reset would change a value that
the ungated design kept.

The duty below is the share of cycles of the locked bench's workload test (``+test=workload``,
44,809 ``core_clk`` and 4,481 ``apb_clk`` cycles, reset cycles included) in which the gate's
enable is true at the rising edge. ``make duty`` measures it on the RTL (run rtl-gating). The
saving is (1 - duty) times the group's clock pin power at TT and 1 GHz. A scan flop's clock pin
(``SDFHx1``, data held) costs 1.150 uW, and a register file clock pin 1.345 pJ on every edge, so
2.69 mW. Each ``ICGx1`` costs about 0.93 uW itself, which is left out of the savings.

Register gates
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 8 24 8 8

   * - Gate
     - Group
     - Registers
     - Enable
     - Duty (%)
     - Saving (mW)
   * - ``u_palette_encoder.g_quarter[q].g_entry[m].g_used.u_value_gate`` (24)
     - Palette value of the entry
     - 32 each
     - ``load`` (``palette_load_valid`` and the entry's index)
     - 0.01
     - 0.883
   * - ``u_collector.g_entry[e].g_gated.u_value_gate``, entries 1 to 23
     - Collector value of the entry
     - 32 each
     - ``victim_ready & ~sample_hit``
     - 0.02 to 0.04
     - 0.846
   * - ``u_collector.g_entry[e].g_gated.u_count_gate``, entries 1 to 23
     - Collector count of the entry
     - 20 each
     - ``remove | (sample_hit ? entry_match : victim_ready) | ~rst_n``
     - 0.87 to 1.33
     - 0.523
   * - ``u_collector.u_load_gate``
     - Palette load register (entry, value, valid)
     - 38
     - ``load_pending``
     - 0.32
     - 0.044
   * - ``u_input.u_block_gate``
     - C0 block fields (slot, block index, frame end, generation)
     - 28
     - ``block_begin | ~rst_n``
     - 6.70
     - 0.030
   * - ``u_input.g_in_flight[g].u_gate`` (2)
     - Blocks in flight of the generation
     - 8 each
     - ``(increment ^ decrement) | ~rst_n``
     - 1.35, 6.20
     - 0.018
   * - ``u_delta_encoder.u_predictor.u_above_gate``
     - Pixel above, for the first column
     - 32
     - ``valid & first_column``
     - 23.43
     - 0.028
   * - ``u_delta_encoder.u_widths_gate``
     - Channel widths of the block
     - 16
     - ``c1_valid & c1_last``
     - 5.86
     - 0.017
   * - ``u_block_buffer.g_pairs.u_even_gate``
     - Index field of the even sub-block
     - 22
     - ``enc_valid & ~enc_subblock[0]``
     - 46.87
     - 0.013
   * - ``u_mode_select.u_block_gate``
     - Block index and generation
     - 25
     - ``c0_valid & (c0_subblock == 15)``
     - 5.86
     - 0.027
   * - ``u_mode_select.g_queue[i].u_gate`` (4)
     - Descriptor queue entry
     - 64 each
     - ``block_end & (queue_write == i)``
     - 1.46 to 1.47
     - 0.290
   * - ``u_packer.u_reserve_gate``
     - Metadata reserve pointer
     - 8
     - ``pass_start | ~rst_n``
     - 6.70
     - 0.009
   * - ``u_packer.u_constants_gate``
     - Block constants (coding, widths, offsets, sums, metadata word)
     - 130
     - ``descriptor_take``
     - 5.86
     - 0.141
   * - ``u_packer.u_predictor.u_above_gate``
     - Pixel above, for the first column
     - 32
     - ``valid & first_column`` (``valid`` is ``b_valid``)
     - 23.43
     - 0.028
   * - ``u_packer.u_done_gate``
     - Metadata word of the finished block
     - 64
     - ``b_valid & b_last``
     - 5.86
     - 0.069
   * - ``u_packer.u_meta_data_gate``
     - Metadata write data
     - 64
     - ``e_meta``
     - 5.86
     - 0.069
   * - ``u_packer.u_meta_pointer_gate``
     - Metadata write pointer
     - 8
     - ``meta_write_enable | ~rst_n``
     - 6.70
     - 0.009
   * - ``u_axi_writer.u_fetch_gate``
     - Metadata read pointer
     - 8
     - ``fetch | ~rst_n``
     - 6.70
     - 0.009
   * - ``u_axi_writer.u_address_gate``
     - ``m_axi_awaddr`` and ``m_axi_awlen``
     - 48
     - ``aw_load | ~rst_n``
     - 12.57
     - 0.048
   * - ``u_axi_writer.u_writes_gate``
     - Writes open
     - 8
     - ``writes_load | ~rst_n``
     - 24.19
     - 0.007
   * - ``u_axi_writer.g_base_set[g].u_gate`` (2)
     - Base set of the generation
     - 101 each
     - ``(frame_start & generation == g) | ~rst_n``
     - 0.85
     - 0.230
   * - ``u_axi_writer.g_descriptor[e].u_gate`` (2)
     - Descriptor ring entry
     - 65 each
     - ``fetch_pending & (descriptor_write[0] == e)``
     - 2.93
     - 0.145
   * - ``u_axi_writer.g_w_entry[e].u_gate`` (2)
     - W buffer entry
     - 131 each
     - ``w_store & (w_write_slot == e)``
     - 0.00
     - 0.301
   * - ``u_apb_regs.u_error_count_gate``
     - ERROR_COUNT
     - 16
     - ``(axi_error & error_count != 0xFFFF) | ~rst_n``
     - 0.84
     - 0.018
   * - ``u_apb_regs.u_block_count_gate``
     - BLOCK_COUNT
     - 32
     - ``block_start | ~rst_n``
     - 6.70
     - 0.034
   * - ``u_apb_regs.u_frame_count_gate``
     - FRAME_COUNT
     - 32
     - ``frame_start | ~rst_n``
     - 0.86
     - 0.036
   * - ``u_apb_regs.u_serve_gate``
     - Core-side read data
     - 32
     - ``serve``
     - 0.01
     - 0.037
   * - ``u_apb_regs.g_word[w].u_gate`` (6, ``apb_clk``)
     - Shadow base words: data, metadata and palette base, low and high
     - 24, 8, 29, 8, 24, 8
     - ``(register_write & apb_paddr == word) | ~apb_rst_n``
     - 0.20
     - 0.116
   * - ``u_apb_regs.u_commit_gate`` (``apb_clk``)
     - Committed set (three bases and CODING)
     - 103
     - ``commit_accept``
     - 0.09
     - 0.118
   * - ``u_apb_regs.u_read_data_gate`` (``apb_clk``)
     - APB-side read data of a core-side access
     - 32
     - ``(core_up_sync & access_request & access_ack_sync) | ~apb_rst_n``
     - 0.20
     - 0.037

The table holds 109 register gates over 3,709 registers, 103 of them new in this release over
3,115 registers, whose enable multiplexers are gone. Those 103 save an expected 3.50 mW of the
3.58 mW that the same registers' clock pins draw ungated. The six gates of the write master were
already in place and save 0.68 mW. The count of the collector is loaded only on its own hit, as the
victim of a miss, or when the ranking takes the entry out, and in the last case alone it clears,
so its next value is ``sample_hit ? (entry_match ? count + 1 : 0) : victim_ready``.

Register file gates
-------------------

Each register file wrapper gates ``wclk`` on the write enable and ``rclk`` on the read enable.
A macro clock pin is about 25 fF, too heavy for ``ICGx1``, so the layout swaps each of these 12
gates for the kit's largest, ``ICGx8DC``, which drives the pin at about 42 ps at SS, and places it
at the pin. Its clock pin is then joined to the tree where the gate's arrival at the macro comes
closest to that of the registers nearby, as for the other gates. The wrapper asserts that a gated
clock never rises while its enable and ``scan_en`` are low, because a gate left open would change
no output that the bench sees.

================================  ==========  ===============
Instances                         Duty (%)    Saving (mW)
================================  ==========  ===============
``u_meta``, both pins             5.86        5.06
``u_index``, both pins            46.87       2.86
``u_stage0``, ``u_stage1``        89.77       1.10
``u_raw0``, ``u_raw1``            93.73       0.68
Total, 12 gates                               9.70
================================  ==========  ===============

With the register gates, the expected saving on the workload is 13.2 mW at TT, against the 7.9 mW
needed to reach 70.9 mW.

Groups left on an enable
------------------------

No group is held back by timing. Synthesis at SS with ideal clocks gives every gate enable at
least +310 ps of setup slack at the ``ICGx1`` enable pin, against the +110 ps needed to keep +50 ps
once the gate's clock pin arrives up to 55 ps early in layout. The tightest enables come from the
ports, and the collector's lookup-and-count loop is not among them:

=================================================  ==============  ===========================
Gates                                              Slack (ps)      Path from
=================================================  ==============  ===========================
``u_axi_writer.g_w_entry[e].u_gate``               310.0           ``m_axi_wready``
``u_axi_writer.u_writes_gate``                     325.7           ``m_axi_bvalid``
``u_input.g_in_flight[g].u_gate``                  417.7           ``s_axis_tvalid``
``u_input.u_block_gate``                           450.9           ``s_axis_tvalid``
``u_collector.g_entry[e].g_gated.u_count_gate``    557.0 to 580.1  the search stage and the
                                                                   table compare
``u_collector.g_entry[e].g_gated.u_value_gate``    583.7 to 605.2  the table compare
=================================================  ==============  ===========================

The groups of 8 registers or more that keep their enable do so because it is true in half of the
cycles or more:

============================================  =========  ========  ===================================
Group                                         Registers  Duty (%)  Enable
============================================  =========  ========  ===================================
``u_input.c0_data``                           128        93.73     ``accept``
``u_collector`` entry 0 value                 32         86.69     ``victim_ready & ~sample_hit``
``u_collector`` entry 0 count                 20         87.17     hit, victim or removal
``u_collector`` search stage 1                132        94.39     ``search_advance | search_restart``
``u_collector.selected``, ``selected_found``  25         94.39     ``search_advance | search_restart``
Left neighbours of each predictor             64 each    93.73     ``valid``
``u_delta_encoder`` block magnitudes          32         93.73     ``c1_valid``
``u_mode_select.classes``                     30         93.73     ``enc_valid``
``u_mode_select`` palette sums                8          93.73     ``enc_valid``
``u_packer.stage_write_data``                 128        89.77     ``e_emit``
``m_axi_wdata``                               128        100.00    ``w_output_load``
============================================  =========  ========  ===================================

Entry 0 of the collector is the victim of nearly every miss, because an invalid or least-counted
entry with the lowest index wins, so on the workload its clock would run almost as often gated as
free.
