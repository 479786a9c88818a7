==================================
Mamore-FBC interface specification
==================================

Mamore-FBC takes pixel blocks from a render back-end on an AXI4-Stream port at the south edge and
writes them, compressed, through an AXI4 write master at the north edge. Software sets it up
through an APB3 slave on its own clock, and the display controller's read-return bus passes
through it from west to east. The coding and the memory image are specified in the Mamore-FBC
specification.

Ports
=====

The budget of a port is its external delay, the input delay of an input or the output delay of an
output, counted from the mean clock arrival at the port registers. Minimum delays are zero. Each
input is driven by a ``BUFx4_ASAP7_75t_L`` and each output loaded with 4 fF. In ``shift`` mode all
ports have 40% of the 10 ns shift period.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 1.0 GHz, or 1.1 GHz in the faster speed grade
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low, asserts asynchronously, released through a synchronizer. It must
       stay low for at least five ``apb_clk`` cycles (50 ns at 100 MHz), so that the APB side sees
       every core reset.
   * - ``apb_clk``
     - in
     - 1
     -
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     -
     - APB reset, active low, like ``core_rst_n``
   * - ``s_axis_tdata``
     - in
     - 128
     - core
     - 0.40 ns
     - One 2x2 sub-block, pixel ``k`` in bits [32k+31:32k]
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - 0.40 ns
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - 0.40 ns
     - Beat accepted
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - 0.40 ns
     - Last sub-block of the block
   * - ``s_axis_tuser``
     - in
     - 25
     - core
     - 0.40 ns
     - Block index in [23:0], last block of the frame in [24]
   * - ``m_axi_awid``
     - out
     - 4
     -
     -
     - Constant 0
   * - ``m_axi_awaddr``
     - out
     - 40
     - core
     - 0.55 ns
     - Write address
   * - ``m_axi_awlen``
     - out
     - 8
     - core
     - 0.55 ns
     - Beats less one
   * - ``m_axi_awsize``
     - out
     - 3
     -
     -
     - Constant 3'b100 (16 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     -
     -
     - Constant 2'b01 (INCR)
   * - ``m_axi_awcache``
     - out
     - 4
     -
     -
     - Constant 4'b0011 (normal, non-cacheable, bufferable)
   * - ``m_axi_awprot``
     - out
     - 3
     -
     -
     - Constant 3'b000
   * - ``m_axi_awvalid``
     - out
     - 1
     - core
     - 0.55 ns
     - Address valid
   * - ``m_axi_awready``
     - in
     - 1
     - core
     - 0.55 ns
     - Address accepted
   * - ``m_axi_wdata``
     - out
     - 128
     - core
     - 0.55 ns
     - Write data, changing freely while ``m_axi_wvalid`` is low
   * - ``m_axi_wstrb``
     - out
     - 16
     - core
     - 0.55 ns
     - Byte strobes
   * - ``m_axi_wlast``
     - out
     - 1
     - core
     - 0.55 ns
     - Last beat of the burst
   * - ``m_axi_wvalid``
     - out
     - 1
     - core
     - 0.55 ns
     - Data valid
   * - ``m_axi_wready``
     - in
     - 1
     - core
     - 0.55 ns
     - Data accepted
   * - ``m_axi_bid``
     - in
     - 4
     - core
     - 0.55 ns
     - Ignored, since all writes use ID 0
   * - ``m_axi_bresp``
     - in
     - 2
     - core
     - 0.55 ns
     - Write response
   * - ``m_axi_bvalid``
     - in
     - 1
     - core
     - 0.55 ns
     - Response valid
   * - ``m_axi_bready``
     - out
     - 1
     - core
     - 0.55 ns
     - High whenever the core is out of reset
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - 4.0 ns
     - Register address
   * - ``apb_psel``
     - in
     - 1
     - apb
     - 4.0 ns
     - Select
   * - ``apb_penable``
     - in
     - 1
     - apb
     - 4.0 ns
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - apb
     - 4.0 ns
     - Write
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - 4.0 ns
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - 4.0 ns
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - apb
     - 4.0 ns
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - 4.0 ns
     - Error response
   * - ``rr_in_data``
     - in
     - 256
     - core
     - 0.50 ns
     - Read-return data from the west
   * - ``rr_in_tag``
     - in
     - 23
     - core
     - 0.50 ns
     - Read-return tag
   * - ``rr_in_valid``
     - in
     - 1
     - core
     - 0.50 ns
     - Read-return valid
   * - ``rr_out_data``
     - out
     - 256
     - core
     - 0.50 ns
     - ``rr_in_data`` two cycles later, to the east
   * - ``rr_out_tag``
     - out
     - 23
     - core
     - 0.50 ns
     - ``rr_in_tag`` two cycles later
   * - ``rr_out_valid``
     - out
     - 1
     - core
     - 0.50 ns
     - ``rr_in_valid`` two cycles later
   * - ``scan_en``
     - in
     - 1
     - shift
     - 4.0 ns
     - Scan shift enable, low in ``func``
   * - ``test_mode``
     - in
     - 1
     - shift
     - 4.0 ns
     - Test mode, low in ``func``, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - shift
     - 4.0 ns
     - Scan chain inputs, chain ``i`` on bit ``i``
   * - ``scan_out``
     - out
     - 16
     - shift
     - 4.0 ns
     - Scan chain outputs (tied low in the RTL, stitched after placement)

Speed grades
------------

The block comes in two speed grades from one layout, with ``core_clk`` at 1.0 GHz (1,000 ps) or
at 1.1 GHz (909 ps). Every port marked "core" in the table is sampled and driven on the block's
``core_clk``, so in the 1.1 GHz part the render back-end's pixel stream, the fabric's write port
and the display controller's read-return bus must all run on that same 909 ps clock, as they share
the 1,000 ps clock in the 1.0 GHz part. The budgets stay the same absolute figures in both grades,
so at 909 ps the block keeps 509 ps of a pixel stream cycle, 359 ps of an AXI cycle and 409 ps of
a read-return cycle. The read-return pipe has exactly two register stages and no room for a
synchronizer. A display controller on another clock, for example one left at 1,000 ps while the
block runs at 909 ps, presents 10 returns in 10 ns while the two stages see 11 edges, so one return
is delivered twice and the bits are sampled at a drifting phase. A fabric port or a back-end on
another clock fails in the same way. Cycle counts, throughput in cycles and every register are the
same in both grades.

The constant outputs are tied in the RTL and carry no timing. They stay ports so that the fabric
port connects to a complete AXI4 address channel. The master has no read channel and no AWLOCK,
AWQOS, AWREGION or user signals. The fabric port ties those.

Pixel stream
============

A beat is accepted at a rising edge of ``core_clk`` with ``s_axis_tvalid`` and ``s_axis_tready``
both high. As AXI4-Stream requires, once ``s_axis_tvalid`` is high the sender holds the beat
until it is accepted. Each beat is a full sub-block, and there is no TKEEP or TSTRB.

The core counts sub-blocks 0 to 15 itself. It samples ``s_axis_tuser`` with sub-block 0 of each
block and ignores it on the other beats. The sender only needs to hold it valid with
sub-block 0. ``s_axis_tlast`` is expected high on sub-block 15 and only there.

``s_axis_tready`` is high only when the core is out of reset and the APB side has seen the reset
end, enable is set (sampled at sub-block 0, which lets a started block complete), the raw buffer
has a free slot at sub-block 0, no frame-end stall is running and, at a frame start, the new
frame's base set is free. Gaps in
``s_axis_tvalid`` and low ``s_axis_tready`` cycles change no output. Memory contents, metadata and
palettes are the same for a given pixel stream whatever its timing.

Sustained, the port takes one block per 16 cycles while the output compresses and one block per
17 cycles for incompressible blocks. Each frame end adds a stall of the pipeline drain, any wait
for the frame's palette record to be taken, and at most ``2*PALETTE_ENTRIES + 16`` cycles of
ranking (64 at 24 entries). Once the frame's palette record has been taken, the stall, drain
included, ends at most ``2*PALETTE_ENTRIES + 16`` cycles after the frame's last sub-block is
accepted (64 at 24 entries).

Write master
============

Order of writes
---------------

All writes have ID 0, 16-byte beats and INCR bursts. For each frame the master issues:

1. The palette record, ``PALETTE_ENTRIES/4`` beats (6 beats, AWLEN 5, at 24 entries) at the
   frame's palette base, with WSTRB ``16'hFFFF``.
2. For each block ``i`` in arrival order, its payload burst at ``data_base + 256*i`` with AWLEN one
   less than the payload beats and WSTRB ``16'hFFFF``, if it has any payload beats. A block with
   no payload has no burst.
3. Then its metadata write at ``meta_base + 8*i``, AWLEN 0, one beat. Bit 3 of that address
   selects the byte lanes. With bit 3 clear the word is in ``wdata[63:0]`` with WSTRB
   ``16'h00FF``, and with bit 3 set in ``wdata[127:64]`` with WSTRB ``16'hFF00``. For a metadata
   base with bit 3 clear this is the parity of ``i``. The other half of ``wdata`` is 0.

W beats follow the order of the AW requests, and WLAST marks the last beat of each burst. The
master does not wait for AWREADY before raising WVALID, and W beats can lead their address by up to
the master's buffering. The fabric may hold WREADY low until it has the address. The master
streams W beats with no gap between bursts while ``m_axi_wready`` is high, and it issues up to 255
writes without waiting for their responses. At 16 cycles a block of two writes, the rate holds
while responses come within about 2,000 ``core_clk`` cycles.

The address and data outputs hold steady while their valid is high and the beat has not been
taken. While ``m_axi_wvalid`` is low, ``m_axi_wdata`` carries no meaning and changes from cycle to
cycle, because its register loads in every cycle in which the port may move.

For example, take a frame after the first with palette base ``0x0080000000``, data base
``0x0090000000`` and metadata base ``0x00A0000000``, whose blocks 6, 7 and 8 are delta coded in
two beats, palette coded with no payload, and raw. The master issues:

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - AWADDR
     - AWLEN
     - WSTRB
     - Content
   * - ``0x0080000000``
     - 5
     - ``FFFF``
     - Palette record, 6 beats
   * - ``0x0090000600``
     - 1
     - ``FFFF``
     - Block 6 payload, 2 beats
   * - ``0x00A0000030``
     - 0
     - ``00FF``
     - Block 6 metadata in ``wdata[63:0]``
   * - ``0x00A0000038``
     - 0
     - ``FF00``
     - Block 7 metadata in ``wdata[127:64]``
   * - ``0x0090000800``
     - 15
     - ``FFFF``
     - Block 8 payload, 16 beats
   * - ``0x00A0000040``
     - 0
     - ``00FF``
     - Block 8 metadata

Addresses
---------

Address arithmetic is modulo 2^40. The data and palette bases have their low 8 bits at zero and
the metadata base its low 3 bits, so a payload burst stays in its 256-byte slot, the palette
record (96 bytes at 24 entries, 192 at 48) stays in its 256-byte block, and no burst crosses a
4 KB boundary. A metadata write with address bit 3 set starts 8 bytes into a 16-byte beat, which
AXI4 allows for an unaligned transfer with the lower strobes low.

Responses
---------

``m_axi_bready`` is high whenever the core is out of reset. Each response counts one write off,
and ``m_axi_bid`` is not looked at. Any response other than OKAY sets ``axi_error`` in STATUS and
adds one to ERROR_COUNT. This covers SLVERR and DECERR, and also EXOKAY, which a normal write does
not expect. No write is repeated, and the failed write is
not identified.

Registers
=========

APB protocol
------------

The slave follows APB3 on ``apb_clk``. Registers are 32 bits wide at the word addresses of the
map, decoded on all 12 address bits, so an address with ``apb_paddr[1:0]`` not zero is unmapped. A
write always writes all 32 bits.

APB-side registers (CTRL, the six base registers, PARAMS and CODING) and unmapped addresses
complete in the first cycle of the access phase, with no wait state, also while the core is in
reset. Core-side registers (STATUS, ERROR, ERROR_COUNT, BLOCK_COUNT and
FRAME_COUNT) cross into the core domain by a request and acknowledge handshake. The core samples
the register at the third ``core_clk`` edge after the first edge of the access phase, and a read
returns the value that the register held in the cycle before that edge. The answer crosses back,
and the access completes at the fourth ``apb_clk`` edge after the sampling edge, which is four
wait states at the functional periods (see `Crossing times`_).

While the core is in reset, as the APB side sees it through its synchronizer, an access to a
core-side register completes at once with ``apb_pslverr`` high and read data 0. If ``core_rst_n``
falls while such an access waits, the access ends with ``apb_pslverr`` high when the fall comes
before the second edge of its access phase. A later fall finds the core's answer already on its
way, and the access completes normally with the value read. No other access gives an error. An
unmapped address reads 0 and ignores writes, and a write to a read-only register is ignored.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Address
     - Register
     - Side
     - Function
   * - 0x000
     - CTRL
     - APB
     - Enable and commit
   * - 0x004
     - STATUS
     - core
     - Idle, commit, generation and error flags
   * - 0x008
     - ERROR
     - core
     - Clears the sticky error flags
   * - 0x00C
     - ERROR_COUNT
     - core
     - Error responses
   * - 0x010
     - DATA_BASE_LO
     - APB
     - Shadow data base, bits [31:8]
   * - 0x014
     - DATA_BASE_HI
     - APB
     - Shadow data base, bits [39:32]
   * - 0x018
     - META_BASE_LO
     - APB
     - Shadow metadata base, bits [31:3]
   * - 0x01C
     - META_BASE_HI
     - APB
     - Shadow metadata base, bits [39:32]
   * - 0x020
     - PALETTE_BASE_LO
     - APB
     - Shadow palette base, bits [31:8]
   * - 0x024
     - PALETTE_BASE_HI
     - APB
     - Shadow palette base, bits [39:32]
   * - 0x028
     - BLOCK_COUNT
     - core
     - Blocks accepted
   * - 0x02C
     - FRAME_COUNT
     - core
     - Frames started
   * - 0x030
     - PARAMS
     - APB
     - Palette size
   * - 0x034
     - CODING
     - APB
     - Shadow coding restriction (from release 1.3)

APB-side registers are reset by ``apb_rst_n`` and core-side registers by ``core_rst_n``. Bits not
listed read 0 and ignore writes.

CTRL (0x000)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Bits
     - Field
     - Access
     - Function and reset value
   * - [0]
     - enable
     - RW
     - Lets the input accept blocks. Reset 0. The input follows a change 2 to 3 ``core_clk``
       cycles after the write (see `Crossing times`_), and looks at it only when it takes a
       block's sub-block 0.
   * - [1]
     - commit
     - W1, reads pending
     - Writing 1 copies the shadow bases and CODING into the committed set and marks it pending. The write
       is ignored while a commit is pending, except while the core is in reset. Reads 1 while the
       commit is pending, until the core takes the set at a frame start. Reset 0. See "Commits
       and a core reset" for what a core reset does.

STATUS (0x004)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Bits
     - Field
     - Access
     - Function and reset value
   * - [0]
     - idle
     - RO
     - The whole core is quiet, as listed below. Reset 1.
   * - [1]
     - commit
     - RO
     - Same as CTRL.commit, taken at the ``apb_clk`` edge that completes the read
   * - [2]
     - generation
     - RO
     - Generation of the latest frame start. It changes at the edge that accepts the frame's
       first beat. Reset 0.
   * - [3]
     - axi_error
     - RO
     - An error response was received. Set at the ``core_clk`` edge after the one that takes the
       response. Sticky, cleared through ERROR. Reset 0.
   * - [4]
     - tlast_error
     - RO
     - ``s_axis_tlast`` was not high exactly on sub-block 15 of some block. Set at the
       ``core_clk`` edge after the one that takes the sub-block. Sticky, cleared through ERROR.
       Reset 0.
   * - [5]
     - in_reset
     - RO
     - Core in reset. Reads 0, since a read during a core reset ends with an error response.

STATUS.idle is 1 when all of the following hold in the cycle in which the read is served in the
core:

* The input is between blocks, its register holds no sub-block, and no frame-end wait or ranking
  is running. After a frame's last block, idle thus stays 0 until the ranker has built the next
  palette and cleared the table, and the ranker in turn waits for the write master to take the
  frame's palette record.
* The palette encoder holds no sub-block in its two stages.
* No block is between the input register and its metadata word in ``u_meta``.
* The write master has an empty metadata queue, no descriptor or W beat left to issue or send,
  and a response for every address it has issued.

A stop in the middle of a frame (enable cleared) does not wait for ranking, since no frame has
ended. Idle does not look at ``s_axis_tvalid`` or at the enable bit.

ERROR (0x008)
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Bits
     - Field
     - Access
     - Function and reset value
   * - [0]
     - axi_error
     - W1C
     - Reads STATUS.axi_error, and writing 1 clears it. Reset 0.
   * - [1]
     - tlast_error
     - W1C
     - Reads STATUS.tlast_error, and writing 1 clears it. Reset 0.

An error that arrives in the cycle in which the clear takes effect is kept.

ERROR_COUNT (0x00C)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Bits
     - Field
     - Access
     - Function and reset value
   * - [15:0]
     - count
     - RO
     - Error responses since the core reset, each counted at the ``core_clk`` edge after the one
       that takes the response, saturating at 0xFFFF. Reset 0.

DATA_BASE_LO (0x010) and DATA_BASE_HI (0x014)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 48

   * - Bits
     - Field
     - Access
     - Function and reset value
   * - LO [31:8]
     - data_base[31:8]
     - RW
     - Shadow data base. Reset 0.
   * - LO [7:0]
     - data_base[7:0]
     - RO
     - Held at 0, writes ignored
   * - HI [7:0]
     - data_base[39:32]
     - RW
     - Shadow data base. Reset 0.

META_BASE_LO (0x018) and META_BASE_HI (0x01C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 48

   * - Bits
     - Field
     - Access
     - Function and reset value
   * - LO [31:3]
     - meta_base[31:3]
     - RW
     - Shadow metadata base. Reset 0.
   * - LO [2:0]
     - meta_base[2:0]
     - RO
     - Held at 0, writes ignored
   * - HI [7:0]
     - meta_base[39:32]
     - RW
     - Shadow metadata base. Reset 0.

PALETTE_BASE_LO (0x020) and PALETTE_BASE_HI (0x024)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 48

   * - Bits
     - Field
     - Access
     - Function and reset value
   * - LO [31:8]
     - palette_base[31:8]
     - RW
     - Shadow palette base. Reset 0.
   * - LO [7:0]
     - palette_base[7:0]
     - RO
     - Held at 0, writes ignored
   * - HI [7:0]
     - palette_base[39:32]
     - RW
     - Shadow palette base. Reset 0.

The base registers read back the shadow set, not the set in use.

BLOCK_COUNT (0x028)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Bits
     - Field
     - Access
     - Function and reset value
   * - [31:0]
     - blocks
     - RO
     - Blocks accepted since the core reset, counted at the ``core_clk`` edge after the one that
       accepts their sub-block 0. Wraps. Reset 0.

FRAME_COUNT (0x02C)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Bits
     - Field
     - Access
     - Function and reset value
   * - [31:0]
     - frames
     - RO
     - Frames started since the core reset, counted at the ``core_clk`` edge after the one that
       accepts the frame's first beat. Wraps. Reset 0.

PARAMS (0x030)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Bits
     - Field
     - Access
     - Function and reset value
   * - [7:0]
     - entries
     - RO
     - ``PALETTE_ENTRIES``, 0x18 as built

CODING (0x034)
~~~~~~~~~~~~~~

Present from release 1.3. CODING belongs to the shadow set with the bases: a commit copies it into
the committed set, and the core takes it at a frame start, so every block of a frame is coded under
the value that its frame took. A block is written in the allowed coding that takes the fewest
beats, palette first on a tie, and raw when no allowed coding takes fewer than 16 beats.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Bits
     - Field
     - Access
     - Function and reset value
   * - [0]
     - palette_off
     - RW
     - No block is written as palette. Reset 0.
   * - [1]
     - delta_off
     - RW
     - No block is written as delta. Reset 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - CODING
     - Codings a block of the frame can take
   * - 0
     - Palette, delta or raw, as before release 1.3
   * - 1
     - Delta if it takes fewer than 16 beats, otherwise raw
   * - 2
     - Palette if every pixel of the block is in the palette, otherwise raw
   * - 3
     - Raw

A read returns the shadow value, also before any commit. The metadata word names each block's
coding as before, so a reader needs nothing new. The collector samples every block and the palette
record is written at every frame start whatever CODING holds, so the palette of the next frame does
not depend on it. Throughput stays 16 cycles a block where an allowed coding compresses and 17 where
the block is written raw.

Resets at the ports
===================

``core_rst_n`` must stay low for at least five ``apb_clk`` cycles (50 ns at 100 MHz), so that the
APB side sees every core reset. A core reset pulls ``s_axis_tready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` low
as soon as ``core_rst_n`` falls, with or without a running clock, so no stream beat, address, data
or response is transferred while the core is in reset. The gate has a reset synchronizer of its own,
which asserts asynchronously like the core's and releases within a cycle of it. The other AXI
outputs have no meaning while their valid is low. The read-return pipe goes on unchanged. The APB
registers keep their values, and core-side accesses end with an error response.

An APB reset pulls ``apb_pready`` low as soon as ``apb_rst_n`` falls. The bridge, which shares
``apb_rst_n``, abandons its access. A held APB-side access completes at the first ``apb_clk`` edge
at which an access can complete, with the reset values, and a held core-side access starts a
fresh handshake at that edge. The core goes on with the block it is taking and stops at the next block
boundary, because enable falls.

After either reset ends, the port behind it comes back in a defined way.

* A stream beat offered in the first cycle after ``core_rst_n`` rises waits. ``s_axis_tready``
  rises once the APB side has seen the reset end and, if a commit has been made since the last
  APB reset, offered the committed set again, with the enable bit set. The beat is then taken as
  sub-block 0 of a block that starts a frame of generation 0.
* ``m_axi_bready`` rises at the second ``core_clk`` edge after ``core_rst_n`` rises, when the
  reset has been synchronized out. No write is outstanding then, and the fabric, which shares the
  core reset, has no response to give.
* An APB access that starts in the first cycle after ``apb_rst_n`` rises waits until the
  synchronized APB reset has ended, and then completes normally with the reset values.
* An access to a core-side register ends with an error response until the APB side sees the
  core up again, and completes normally after that.

`Crossing times`_ gives when each of these happens.

Crossing times
==============

The enable bit, commits, core-side register accesses and each side's view of the other's reset
cross between ``apb_clk`` and ``core_clk`` through two-flop synchronizers. The table gives the
delay of each crossing, from an event at the ports to the clock edge at which its effect shows at
the ports. Because the two clocks are asynchronous, the event can fall at any phase of the
receiving clock, and the delay spreads over one cycle of that clock. The first edge of an access
phase is the first ``apb_clk`` edge at which ``apb_psel`` and ``apb_penable`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 11 11 12

   * - Crossing
     - From
     - To
     - At least
     - At most
     - At 1.0 and 10 ns
   * - Enable
     - ``apb_clk`` edge that completes a CTRL write
     - ``core_clk`` edge at which ``s_axis_tready`` follows the new enable between blocks
     - 2 core
     - 3 core
     - 2 to 3 ns
   * - Commit
     - ``apb_clk`` edge that completes a CTRL write with commit set
     - Earliest ``core_clk`` edge at which a frame's first beat takes the new set
     - 1 core
     - 2 core
     - 1 to 2 ns
   * - Commit taken
     - ``core_clk`` edge at which a frame's first beat takes the committed set
     - First ``apb_clk`` edge at which CTRL.commit reads 0 and a commit is accepted
     - 3 APB + 1 core
     - 4 APB + 1 core (5 APB + 1 core for the first frame after a core reset)
     - 31 to 41 ns (51 ns)
   * - Core-side access sampled
     - First edge of the access phase
     - ``core_clk`` edge at which the core samples the register
     - 2 core
     - 3 core
     - 2 to 3 ns
   * - Core-side access completed
     - First edge of the access phase
     - ``apb_clk`` edge at which the access completes
     - 4 APB
     - 4 APB
     - 40 ns
   * - Core reset seen
     - ``core_rst_n`` falls
     - ``apb_clk`` edge at which the core is seen in reset, and ``apb_pslverr`` rises for a
       waiting core-side access
     - 1 APB
     - 2 APB
     - 10 to 20 ns
   * - Reset end seen
     - ``core_rst_n`` rises
     - Last ``apb_clk`` edge at which a commit is accepted as in reset
     - 1 APB + 1 core
     - 2 APB + 2 core
     - 11 to 22 ns
   * - Core up seen
     - Edge at which the reset end is seen
     - Last ``apb_clk`` edge at which an access phase that starts there is refused
     - 4 APB (3)
     - 4 APB (3)
     - 40 ns (30)
   * - Stream port up
     - Edge at which the reset end is seen
     - ``core_clk`` edge at which ``s_axis_tready`` rises, with enable set
     - 2 APB + 3 core (1 APB + 3 core)
     - 2 APB + 4 core (1 APB + 4 core)
     - 23 to 24 ns (13 to 14)
   * - Write port up
     - ``core_rst_n`` rises
     - ``core_clk`` edge at which ``m_axi_bready`` rises
     - 1 core
     - 2 core
     - 1 to 2 ns
   * - APB port up
     - ``apb_rst_n`` rises
     - First ``apb_clk`` edge at which an access can complete
     - 2 APB
     - 3 APB
     - 20 to 30 ns

"Core" and "APB" are cycles of ``core_clk`` and ``apb_clk``. In the Commit taken row the value in
parentheses holds for the first frame after a core reset. In the Core up seen and Stream port up
rows the values in parentheses hold when no commit has been accepted since the last APB reset,
since the APB side then offers no set and tells the core one ``apb_clk`` cycle earlier that it has
seen the reset end. The two rows that start at the reset end, and both rows of a core-side access,
hold while three ``core_clk`` cycles are shorter than one ``apb_clk`` cycle, as at the functional
periods. With a slower ``core_clk`` a core-side access that starts soon after another first waits
for that access's handshake to end, so the core can sample it later than the row gives. The access
completes at the fourth ``apb_clk`` edge after the core samples the register.

A CTRL write that sets enable while it was clear, while an accepted commit is pending (including
one that the write makes), sends the enable one ``apb_clk`` cycle after that commit's request
rises, or at once if the request rose before the write's edge, because the two cross through
separate synchronizers and the enable must not reach the input first. ``s_axis_tready`` then
follows 1 APB + 2 to 3 core after the edge at which the request rises (12 to 13 ns after the write
at the functional periods). A commit that completes at the first or second ``apb_clk`` edge after
the one at which CTRL.commit falls is accepted, but its request waits until the APB side sees the
core's acknowledge of the set taken before fall, which is at the third edge at the functional
periods. The Commit row then counts from that edge.

Rows add up along a reset. For example, after ``core_rst_n`` rises the APB side sees the reset end
11 to 22 ns later at the functional periods, so with a commit made since the last APB reset
``s_axis_tready`` rises 34 to 46 ns after ``core_rst_n``, and a core-side access is refused if
its access phase starts up to 51 to 62 ns after it.

Both ends assume that a synchronizer takes its input at the clock edge. In silicon an input that
changes within the setup and hold window of the first flop can be taken one edge early or late,
which moves the effect past either end by at most that window.

Where requests meet
===================

Two metadata halves in one 16-byte beat
---------------------------------------

Blocks ``i`` and ``i + 1`` share one 16-byte beat of the metadata area when ``meta_base + 8*i``
has bit 3 clear (``i`` even, for a metadata base with bit 3 clear). Each is written by a separate
single-beat write with disjoint strobes. Both words land in whichever order the fabric
completes them. The fabric must honour the byte strobes and leave the other half untouched.
Between the two instances of a GPU the same holds, as long as each has separate bases.

The same block index twice
--------------------------

Because blocks are written in arrival order with one ID, a later block with the same index
overwrites the earlier one's payload and metadata. Beats of the earlier payload beyond the later
block's payload stay in memory, but the metadata word no longer refers to them. The same holds
across two frames in flight when both use the same bases.

A commit during a frame
-----------------------

The committed set is taken at the next frame start. The frame that is running, and any tail of the
frame before it, keep their bases. A commit made while the input is stopped (enable low, or no block
offered) is taken by the next frame start. A commit made while blocks are flowing is taken by the
first frame start after the commit request has crossed into the core. A frame whose first beat is
taken at the second ``core_clk`` edge after the APB edge that completes the write, or later, takes
the commit, and one whose first beat is taken earlier keeps the set it would have had. Right after
a set has been taken, the edge to count from is the later one that `Crossing times`_ gives.
CTRL.commit reading 0 shows that the set has been taken.

A commit while one is pending
-----------------------------

The second commit is ignored, unless the APB side sees the core in reset (see below). Neither the
committed set nor the pending mark changes, and the shadow registers keep the new values.
Software waits for CTRL.commit to read 0 and commits again.

Commits and a core reset
------------------------

The APB side sees the core's reset through a synchronizer. It sees the core in reset at the
second ``apb_clk`` edge after ``core_rst_n`` falls, and sees the reset end at the second
``apb_clk`` edge after the core has released its own reset (see `Crossing times`_).

* From the edge after the one at which the APB side sees the core in reset, up to and including
  the edge at which it sees the reset end, a commit is always accepted, also when one is pending.
  It copies the shadow set into the committed set and marks it pending. The pending mark is
  otherwise left as it was when the reset asserted.
* At the next ``apb_clk`` edge the APB side looks at whether any commit has been accepted since
  the last APB reset. If one has, it marks the committed set pending and offers it to the core
  again, whether or not an earlier frame has already taken it. The core accepts no block until the
  offer stands, so the first frame after the reset takes that set. If none has, nothing is
  offered, and the first frame is written at zero bases, which are the core's reset values.
* A commit that completes at that same edge is accepted only if no commit is pending, and its set
  is then the one offered. From the edge after it, a commit is ignored while the offer is pending,
  like any commit while one is pending.

So the first frame after a core reset uses the bases committed last, before, during or right at the
end of the reset, and after an APB reset with no commit since, zero bases. A commit written around
the end of the reset is either accepted and offered, or ignored, and the frame is written at one
whole set either way. Software that wants new bases for that frame writes them and commits while
the reset is held, after a core-side read has ended with an error response. That response shows
that the APB side sees the core down.

The coding restriction and requests that meet
---------------------------------------------

Present from release 1.3. CODING travels with the bases in every rule above, so the cases below
follow from them.

* A commit while one is pending is ignored. The committed CODING stays, CODING reads back the new
  shadow value, and the frames go on with the value committed before until software commits again.
* A commit that changes CODING while a frame runs is taken at the next frame start, by the same
  rule as the bases. The running frame and any tail of the frame before it keep their values. The
  first frame whose first beat is taken at the second ``core_clk`` edge after the APB edge that
  completes the commit, or later, codes every block under the new value.
* Two frames in flight keep a value each. The core holds one copy for each generation, loaded at
  the frame start with the bases. The tail of the earlier frame is coded under its own value while
  the later frame uses the new one, and the metadata words show the coding of each block.
* A core reset alone returns both of the core's copies to 0 with the bases. The committed CODING
  and the shadow CODING are kept. The first frame after the reset takes the committed set that the
  APB side offers again, so it is coded under the CODING committed last. If no commit has been
  made since the last APB reset, nothing is offered, and the first frame is coded under 0.
* A commit still pending when an APB reset asserts is dropped, with bases and CODING together. The
  APB side clears its commit request at the first ``apb_clk`` edge at which the reset is applied,
  up to one ``apb_clk`` period after ``apb_rst_n`` falls, and the core sees the request fall two
  ``core_clk`` edges later. A frame whose first beat is taken at the third ``core_clk`` edge after
  that ``apb_clk`` edge, or later, keeps the set of the frame before it, since the synchronizer
  can take one edge more to see the request fall. One whose first beat is
  taken earlier may take the dropped commit, as one whole set.
* An APB reset alone returns the shadow CODING to 0, and reads of CODING return 0 from the first
  access after it. The committed copy is not reset and no commit is pending, so the core's copies
  are kept: every frame that starts without a new commit copies the value of the frame before it,
  as it copies the bases. Software commits after an APB reset to set the value of later frames.
* Writes to CODING without a commit change only the shadow value, like base writes.

Base writes without a commit
----------------------------

A write to a base register changes only the shadow set and reads back at once. The core does not
see it until a commit copies it, and a commit copies whatever the shadow set holds then, whichever
halves have been written.

APB access while the core is in reset
-------------------------------------

APB-side registers work normally, with no wait state. Core-side registers end at once with
``apb_pslverr`` high and read data 0, and a write to ERROR has no effect.

A reset during a handshake
--------------------------

* Core reset during a stream transfer. ``s_axis_tready`` falls at once, so no beat is taken at or
  after the edge on which the reset is seen. The back-end shares the reset, and the partial block
  is dropped.
* Core reset during an AXI burst. ``m_axi_awvalid`` and ``m_axi_wvalid`` fall at once, and the
  fabric port, which shares the reset, abandons the burst. The slots and metadata words of blocks
  not fully written are undefined. Software avoids this with the clean stop.
* Core reset during a core-side APB access. The access ends with ``apb_pslverr`` high and read data
  0. A write to ERROR is moot, since the reset clears the flags.
* APB reset during a core-side access. The APB side returns to idle, the core side finishes the
  request it holds, and its late acknowledge is dropped. The first access after the reset starts a
  fresh handshake. A write to ERROR that was waiting may or may not have cleared the flags.
* APB reset during an APB-side access. The access is abandoned and the register returns to its
  reset value.

Enable cleared mid-block
------------------------

The block that has started is completed, its sub-blocks 1 to 15 are taken normally, and
``s_axis_tready`` stays low at the next sub-block 0. A block whose sub-block 0 is taken at or
before the third ``core_clk`` edge after the APB edge that completes the write may still start, and
then completes. The frame does not
end, and when enable is set again the next block continues the same frame.

tlast in the wrong place
------------------------

The core ends a block after sub-block 15 by its count of sub-blocks. A ``s_axis_tlast`` on an
earlier sub-block is ignored, and a missing one on sub-block 15 changes nothing. Either sets
STATUS.tlast_error. The block is coded and written as usual.

Error responses
---------------

An error response counts the write off like any other, sets STATUS.axi_error and adds to
ERROR_COUNT. Nothing is repeated, and idle is still reached. The memory content of the failed write
is whatever the fabric left.

The palette record and the frame's blocks
-----------------------------------------

The record of a frame is issued after all writes of the frame before and before the first write
of the frame's first block, on the same ID. It holds the palette that codes the frame, and the
palette is not replaced until the record has been taken. A reader can tell the blocks of two
consecutive frames apart by the generation bit in their metadata words. If the palette base stays
the same across frames, the record of a frame overwrites the previous one, and a reader still
fetching the previous frame sees the new record.

A partial redraw at kept bases
------------------------------

Memory holds one palette record at each palette base, and that record belongs to the frame that
wrote it last. A surface can be read only when every palette-coded block of it was written by
that same frame. A frame that keeps the palette base of an earlier frame must therefore rewrite
every block of the surface before the surface is read. The block index sideband lets a frame send
any set of blocks, and the core does not check this rule. The render back-end must expand a
partial redraw to the full surface, or write it as a surface of its own, with new data, metadata
and palette bases. A new palette base alone is not enough, because the surface then holds
palette-coded blocks of two frames and no single record decodes both.

For example, frame 1 writes blocks 0 to 999 with palette P1. Frame 2 keeps the bases and redraws
only blocks 0 to 99, and before block 0 it writes its record P2 at the palette base, over P1.
Block 500 still holds the indices and metadata word of frame 1, but a reader now decodes it with
P2 and gets the wrong colours. Delta and raw blocks do not use the record and read back correctly.

The generation bit does not detect such a stale block. It repeats every two frames, so a block
left from frame 1 carries the same bit as the blocks of frame 3.
