=============================
Acrylic-XBAR interface
=============================

Both levels drive every output port from a register, and every input port goes straight to a
register, except ``eg_ready``, which feeds the next-state logic of the egress output registers,
the AXI4-Lite valids and readies (``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``,
``axi_bready``, ``axi_rready``), which feed the slave's next-state logic, and ``scan_en``, which
is a static mode pin. No path runs from an input port to an output port
at either level. The arithmetic behind the stamps, the resets and the timing of the pipelines
are derived in the specification. This document gives what is seen at the ports
and registers.

Conventions used below:

* Cycle n is the clock period that begins at rising edge n. A transfer happens at the edge that
  ends a cycle in which valid and ready are both 1.
* A reset ends at the first rising edge of its clock that samples it high at the port. The
  first cycle after the reset is the cycle that begins at that edge.
* The reset value of an output holds from the fourth cycle after the first cycle in which its
  reset is low at the port, until the logic behind it is ready. Data outputs marked "none" are
  not reset and are meaningful only while their valid is 1.
* Port p of a packed vector occupies the slice given in the table, for p = 0 to 7.
* ``QUEUE_DEPTH`` is 3 (legal 2 to 3, set from trial synthesis) and K = 8 x ``QUEUE_DEPTH`` + 11,
  which is 35.

The rules marked ING, EG, ROW, CR, CH and AXI are checked by assertions bound in from outside
the RTL, each counting the cycles in which its antecedent held (Assertions for interface rules,
section When the antecedent never holds).


xbar_top
========

.. list-table:: xbar_top ports
   :header-rows: 1
   :widths: 17 6 7 10 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.111 ns
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - Configuration clock, 2.222 ns, rising edges on every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     -
     - Core reset, active low, synchronous, at least 32 cycles
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     -
     - Configuration reset, active low, synchronous, at least 16 cycles
   * - ``in_valid``
     - in
     - 8
     - ``clk``
     -
     - Ingress beat valid, bit p for port p
   * - ``in_ready``
     - out
     - 8
     - ``clk``
     - 0
     - Ingress ready, from a register
   * - ``in_data``
     - in
     - 512
     - ``clk``
     -
     - Beat data, port p at [64p+63:64p]
   * - ``in_last``
     - in
     - 8
     - ``clk``
     -
     - 1 on the fourth beat of a cell
   * - ``in_tag``
     - in
     - 192
     - ``clk``
     -
     - Port p at [24p+23:24p], with the first beat: [15:0] deadline field (replaced by the
       shaper), [23:16] flow
   * - ``in_dest``
     - in
     - 24
     - ``clk``
     -
     - Port p at [3p+2:3p], output number, with the first beat
   * - ``eg_valid``
     - out
     - 8
     - ``clk``
     - 0
     - Egress beat valid, bit k from tile k
   * - ``eg_ready``
     - in
     - 8
     - ``clk``
     -
     - Egress ready
   * - ``eg_data``
     - out
     - 512
     - ``clk``
     - none
     - Beat data, output k at [64k+63:64k]
   * - ``eg_last``
     - out
     - 8
     - ``clk``
     - 0
     - 1 on the fourth beat of a cell
   * - ``eg_tag``
     - out
     - 192
     - ``clk``
     - none
     - Output k at [24k+23:24k]: stamped tag, [15:0] deadline D, [23:16] flow, held for the
       four beats
   * - ``axi_awvalid``
     - in
     - 1
     - ``cfg_clk``
     -
     - Write address valid
   * - ``axi_awready``
     - out
     - 1
     - ``cfg_clk``
     - 0
     - Write address ready
   * - ``axi_awaddr``
     - in
     - 16
     - ``cfg_clk``
     -
     - Byte address, [1:0] ignored
   * - ``axi_wvalid``
     - in
     - 1
     - ``cfg_clk``
     -
     - Write data valid
   * - ``axi_wready``
     - out
     - 1
     - ``cfg_clk``
     - 0
     - Write data ready
   * - ``axi_wdata``
     - in
     - 32
     - ``cfg_clk``
     -
     - Write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``cfg_clk``
     -
     - Byte strobes
   * - ``axi_bvalid``
     - out
     - 1
     - ``cfg_clk``
     - 0
     - Write response valid
   * - ``axi_bready``
     - in
     - 1
     - ``cfg_clk``
     -
     - Write response ready
   * - ``axi_bresp``
     - out
     - 2
     - ``cfg_clk``
     - none
     - OKAY 2'b00, SLVERR 2'b10, DECERR 2'b11
   * - ``axi_arvalid``
     - in
     - 1
     - ``cfg_clk``
     -
     - Read address valid
   * - ``axi_arready``
     - out
     - 1
     - ``cfg_clk``
     - 0
     - Read address ready
   * - ``axi_araddr``
     - in
     - 16
     - ``cfg_clk``
     -
     - Byte address, [1:0] ignored
   * - ``axi_rvalid``
     - out
     - 1
     - ``cfg_clk``
     - 0
     - Read data valid
   * - ``axi_rready``
     - in
     - 1
     - ``cfg_clk``
     -
     - Read data ready
   * - ``axi_rdata``
     - out
     - 32
     - ``cfg_clk``
     - none
     - Read data, 0 with SLVERR or DECERR
   * - ``axi_rresp``
     - out
     - 2
     - ``cfg_clk``
     - none
     - As ``axi_bresp``
   * - ``scan_en``
     - in
     - 1
     -
     -
     - 0 in func, 1 in shift, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - ``test_clk``
     -
     - Chain k runs through shaper group k and tile k
   * - ``scan_out``
     - out
     - 8
     - ``test_clk``
     - 0
     - Chain outputs, tied to 0 until scan insertion

The AXI4-Lite port has no PROT signals.

Ingress
-------

* ING-1. A beat transfers at the end of a cycle in which ``in_valid[p]`` and ``in_ready[p]``
  are both 1.
* ING-2. A cell is exactly four beats, and ``in_last[p]`` is 1 on the fourth beat and only on
  it. This is an obligation of the source, and the design may assume it.
* ING-3. ``in_tag`` and ``in_dest`` are sampled with the first beat of a cell and ignored on
  the other three.
* ING-4. ``in_valid`` may be 0 between cells and inside a cell. Once a source raises
  ``in_valid`` it must hold it, with the beat unchanged, until the beat transfers. The shaper
  counts only beats that transfer.
* ING-5. ``in_ready[p]`` is 0 while the core is in reset and until shaper p has finished its
  initialization, which is 512 to 540 cycles after ``rst_n`` ends.
* ING-6. With credits available, the port accepts one beat every cycle, which is one cell every
  four cycles. Without a credit for its destination, a stamped cell waits in the launch register,
  and ``in_ready[p]`` falls once the receive buffer is full as well.

Egress
------

* EG-1. A beat transfers at the end of a cycle in which ``eg_valid[k]`` and ``eg_ready[k]`` are
  both 1.
* EG-2. Once ``eg_valid[k]`` is 1 it stays 1 until the handshake. A core reset is the only
  exception, and it cuts the cell.
* EG-3. While ``eg_valid[k]`` is 1 and ``eg_ready[k]`` is 0, ``eg_data``, ``eg_last`` and
  ``eg_tag`` of output k do not change.
* EG-4. A cell is four beats with ``eg_last`` on the fourth, and ``eg_tag`` is the same on all
  four. ``eg_tag`` is {flow, D}, with D the deadline computed by the shaper.
* EG-5. While ``eg_ready[k]`` stays 1, the four beats of a cell go out in consecutive cycles. No
  cycle with ``eg_valid[k]`` at 0 falls inside a cell.

A cell whose beats are accepted back to back from cycle a, whose flow has a token (or with
``shape_en`` 0), whose destination has a credit and whose tile made no grant in the four cycles
before, has beat 0 on ``eg_data`` with ``eg_valid`` high no later than cycle a + 13. This holds at
each of the four phases of the time base.

AXI4-Lite
---------

* AXI-1. The slave serves one access at a time. It accepts a write when ``axi_awvalid`` and
  ``axi_wvalid`` are both 1, raising ``axi_awready`` and ``axi_wready`` together for exactly one
  cycle. It accepts a read when ``axi_arvalid`` is 1, raising ``axi_arready`` for one cycle.
* AXI-2. The ready signals come from registers, so they rise at the earliest in the second
  cycle after the valid signals are first 1.
* AXI-3. When a write and a read are both waiting and neither is held off, the write goes
  first. An access that is held off does not block an access to an address that is not.
* AXI-4. ``axi_bvalid`` or ``axi_rvalid`` rises after the access completes and stays 1 until
  ``axi_bready`` or ``axi_rready``. The next access is accepted only after that handshake.
* AXI-5. An access that is not held off gets its response within 64 ``cfg_clk`` cycles of its
  address handshake.
* AXI-6. Core addresses (tile registers and RATE) are held off, with ``axi_awready`` or
  ``axi_arready`` kept at 0 for them, while the core is in reset and until every shaper has
  finished its initialization (STATUS[8] = 1). Global registers stay accessible.
* AXI-7. While ``cfg_rst_n`` is in effect, all ready and response valid signals are 0.

.. list-table:: AXI4-Lite map (byte addresses, 32-bit data)
   :header-rows: 1
   :widths: 20 14 8 16 42

   * - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x0000
     - VERSION
     - RO
     - 0x5842_0001
     -
   * - 0x0004
     - CTRL
     - RW
     - 0x0000_0021
     - [0] ``shape_en``, [6:4] token bucket ``depth``, other bits read 0. WSTRB is honoured
       per byte, so both fields need WSTRB[0].
   * - 0x0008
     - STATUS
     - RO
     - 0x0000_0000
     - [7:0] shaper p initialization done, [8] core ready (core out of reset and all eight
       shapers initialized), other bits 0
   * - 0x0100 + 0x10 t + 4 r
     - TILE[t][r]
     - see below
     - see below
     - Register r (0 to 3) of tile t (0 to 7) over the register chain, 0x0100 to 0x017C.
       WSTRB is ignored and all 32 bits are sent.
   * - 0x2000 + 0x400 p + 4 f
     - RATE[p][f]
     - RW
     - 0x0000_0010 at power-up
     - [15:0] ``incr`` of flow f at shaper p, reads give {16'b0, ``incr``}. 0x2000 to 0x3FFC.
   * - any other
     -
     -
     -
     - DECERR

.. list-table:: AXI4-Lite responses
   :header-rows: 1
   :widths: 46 14 40

   * - Access
     - Response
     - Effect
   * - Read of VERSION, CTRL or STATUS, write of CTRL
     - OKAY
     -
   * - Write of VERSION or STATUS
     - OKAY
     - Ignored
   * - Read or write of a tile register
     - OKAY
     - Writes to RO tile registers are ignored. Read data is the chain response's data.
   * - Read of RATE
     - OKAY
     - {16'b0, ``incr``}
   * - Write of RATE with WSTRB[1:0] = 2'b11 and K x ``incr`` < 2^19
     - OKAY
     - ``incr`` written, [31:16] and WSTRB[3:2] ignored
   * - Write of RATE with WSTRB[1:0] other than 2'b11
     - SLVERR
     - Nothing changes
   * - Write of RATE with K x ``incr`` >= 2^19 (``incr`` > 14,979 at depth 3)
     - SLVERR
     - Nothing changes
   * - Core access whose response was not yet sent when the configuration domain sees a core
       reset
     - SLVERR, read data 0
     - A write may or may not have taken effect
   * - Any address outside the map
     - DECERR, read data 0
     - Nothing changes

A write of CTRL is used by every cell whose shaper cycle 0 falls after the write's B handshake.
A cell whose shaper cycle 0 falls before the B handshake may use the old or the new value. A
RATE write is used by every cell of that flow whose read-modify-write starts after the OKAY, and
a RATE read returns the value of the last RATE write that completed with OKAY, or the rate left
by the last initialization.


xbar_tile
=========

.. list-table:: xbar_tile ports
   :header-rows: 1
   :widths: 17 6 7 10 8 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - south, west end
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     -
     - south, west end
     - The top's registered copy of the core reset, registered again in the tile
   * - ``tile_id``
     - in
     - 3
     - ``clk``
     -
     - south, west end
     - Static, tile k tied to k at the top, registered in the tile
   * - ``time_now``
     - in
     - 16
     - ``clk``
     -
     - south, west end
     - Time base, registered in the tile, which then sees the same value as the shapers
   * - ``row_valid``
     - in
     - 8
     - ``clk``
     -
     - S, N
     - Row bus p valid
   * - ``row_first``
     - in
     - 8
     - ``clk``
     -
     - S, N
     - 1 on beat 0 of a cell
   * - ``row_data``
     - in
     - 512
     - ``clk``
     -
     - S, N
     - Input p at [64p+63:64p]
   * - ``row_side``
     - in
     - 192
     - ``clk``
     -
     - S, N
     - Input p at [24p+23:24p], see the row bus format
   * - ``credit_out``
     - out
     - 8
     - ``clk``
     - 0
     - S, N
     - One-cycle credit pulse to shaper p
   * - ``eg_valid``
     - out
     - 1
     - ``clk``
     - 0
     - north
     - Egress beat valid
   * - ``eg_ready``
     - in
     - 1
     - ``clk``
     -
     - north
     - Egress ready
   * - ``eg_data``
     - out
     - 64
     - ``clk``
     - none
     - north
     - Beat data
   * - ``eg_last``
     - out
     - 1
     - ``clk``
     - 0
     - north
     - 1 on the fourth beat
   * - ``eg_tag``
     - out
     - 24
     - ``clk``
     - none
     - north
     - {flow, D}, held for the four beats
   * - ``chain_in_valid``
     - in
     - 1
     - ``clk``
     -
     - west
     - Register chain valid
   * - ``chain_in_data``
     - in
     - 8
     - ``clk``
     -
     - west
     - Register chain byte
   * - ``chain_out_valid``
     - out
     - 1
     - ``clk``
     - 0
     - east
     - Register chain valid
   * - ``chain_out_data``
     - out
     - 8
     - ``clk``
     - none
     - east
     - Register chain byte
   * - ``scan_en``
     - in
     - 1
     -
     -
     - south, west end
     - Scan enable and clock gate test enable
   * - ``scan_in``
     - in
     - 1
     - ``test_clk``
     -
     - south, west end
     - Chain input
   * - ``scan_out``
     - out
     - 1
     - ``test_clk``
     - 0
     - south, west end
     - Chain output, tied to 0 until scan insertion

Row-bus and credit pins of inputs 0 to 3 are on the south edge (S) and those of inputs 4 to 7
on the north edge (N). ``clk``, ``rst_n``, ``tile_id``, ``time_now`` and the scan ports stand
within 4 um of the west end of the south edge, facing the top's south band. The tile's egress ports
connect straight to the top's ``eg_*`` ports of output k.

Row bus
-------

.. list-table:: Row bus frame of input p
   :header-rows: 1
   :widths: 10 12 12 66

   * - Beat
     - ``row_first``
     - ``row_data``
     - ``row_side``
   * - 0
     - 1
     - Beat 0
     - [2:0] destination, [18:3] eligibility time E, [19] eligible (sticky), [20] overdue
       (sticky), [23:21] zero
   * - 1
     - 0
     - Beat 1
     - [15:0] deadline D, [23:16] flow
   * - 2
     - 0
     - Beat 2
     - zero
   * - 3
     - 0
     - Beat 3
     - zero

* ROW-1. A cell is driven in four consecutive cycles with ``row_valid[p]`` = 1, and
  ``row_first[p]`` is 1 on beat 0 only. A row bus never pauses inside a cell.
* ROW-2. Cells may follow back to back, with ``row_first[p]`` again in the cycle after beat 3.
* ROW-3. While ``row_valid[p]`` is 0, ``row_first``, ``row_data`` and ``row_side`` of input p
  are ignored.
* ROW-4. Every tile sees every row bus. Only the tile whose ``tile_id`` equals the destination
  stores the cell, and the others ignore it. A tile stores a cell whose beat 0 is on the row
  pins in the first cycle after ``rst_n`` ends, or later.
* ROW-5. A shaper launches a cell to output k only with a credit for k, so input p never has
  more than ``QUEUE_DEPTH`` cells for one tile on the row bus and in that tile's queue together.

``time_now`` increments by one, modulo 2^16, once every four cycles, and restarts at 0 after a
core reset.

Credits
-------

* CR-1. ``credit_out[p]`` is a one-cycle pulse, one for each cell of input p that the tile
  grants, in the cycle after the grant is registered.
* CR-2. Two pulses of one tile, on any of its outputs, are at least four cycles apart, because
  the tile grants at most once every four cycles.
* CR-3. Shaper p keeps one counter per output k. It is ``QUEUE_DEPTH`` after reset, goes down
  by one when a cell to k is launched and up by one on ``credit_out[p]`` of tile k, and it stays
  within 0 to ``QUEUE_DEPTH``. A launch and a pulse in the same cycle leave it unchanged.

Register chain
--------------

The chain runs on ``clk`` from ``xbar_cfg`` into tile 0's ``chain_in``, from each tile's
``chain_out`` to the next tile's ``chain_in``, and from tile 7's ``chain_out`` back to
``xbar_cfg``. ``xbar_cfg`` is the master and has at most one request outstanding.

.. list-table:: Chain frame
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Byte
   * - 0
     - Header: [7] response, [6] write, [5] sequence, [4:2] tile, [1:0] register
   * - 1 to 4
     - Data bytes 0 to 3, least significant first. In a read request they are 0 and ignored.

* CH-1. A frame is five consecutive cycles with valid = 1. Frames are separated by at least one
  cycle with valid = 0.
* CH-2. A node forwards every frame with two cycles of delay (its input register and its output
  register), except a request (header [7] = 0) whose tile field equals its ``tile_id``. That
  node performs the access and sends a response frame in the request's place, two cycles after
  the request, with header [7] = 1, the same
  write, sequence, tile and register bits, and the register's value after the access as data.
  For a write that is the value as stored. Counters are sampled in the cycle in which the header
  is on ``chain_in``, so a read counts the events of earlier cycles.
* CH-3. The master inverts the sequence bit for each new request. The bit is 0 after a core
  reset.
* CH-4. The master accepts only a response whose sequence, tile and register bits match its
  outstanding request, and drops any other frame that reaches it.

.. list-table:: Tile registers (32 bits, reset by ``rst_n``)
   :header-rows: 1
   :widths: 8 14 10 14 54

   * - r
     - Name
     - Access
     - Reset value
     - Contents
   * - 0
     - TILE_ID
     - RO
     - tile number
     - [2:0] ``tile_id``, other bits 0
   * - 1
     - CTRL
     - RW
     - 0x0000_0001
     - [0] grant enable, other bits read 0
   * - 2
     - CELLS
     - RO
     - 0
     - Cells sent, counted at the handshake of each cell's last beat, wraps at 2^32
   * - 3
     - OVERDUE
     - RO
     - 0
     - Grants of heads that were overdue, wraps at 2^32

Writes to the RO registers are ignored and answered like any write. A CTRL write acts at the
end of the cycle after its first data byte is on ``chain_in``. When it clears the grant enable
and its header is on ``chain_in`` in cycle h, no grant registers at the end of cycle h + 3 or
later. A grant already registered is completed and its cell is sent.


Requests that meet
==================

Flow state
----------

.. list-table:: Flow state in a shaper's SRAM
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - RATE write to flow f while a cell of f is in its read-modify-write, or a cell of f starts
       one before the write lands
     - The new ``incr`` is merged into that cell's write-back. The cell uses the old rate and
       the next cell of f the new one. OKAY is sent once the word holding the new ``incr`` is
       written.
   * - RATE write or read and cells of other flows
     - Independent. The access uses SRAM cycles that no cell uses.
   * - RATE read of flow f while a cell of f is in flight
     - Order free. A cell never changes ``incr``, so the read returns the last written value
       either way.
   * - Sweep visit of flow f and a cell of f
     - A visit skips f while f is in flight. If a cell writes f between the visit's read and
       write, the visit's write is dropped and the cell's word stands.
   * - Sweep visit and a RATE access in the same shaper
     - Serialized. A waiting sweep visit goes first, and each operation sees the word the
       previous one left.
   * - Cell read or write-back and a background access in the same cycle
     - The cell's access goes first, and the background access waits for a free cycle.
   * - Write-back of one cell and the read of the next cell of the port
     - Never in the same cycle, because successive cells start at least four cycles apart. A
       cell of the same flow four cycles later reads the word just written.
   * - Background read while a cell still needs the word it read
     - No effect. The cell registered the whole word at the end of its cycle 1.
   * - Two cells of one flow in one port, four cycles apart
     - The second reads the first's write-back. No bypass is involved.

Configuration and chain
-----------------------

.. list-table:: Configuration accesses
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AXI write and read waiting in the same cycle
     - The write goes first unless it is held off, in which case the read goes first unless it
       is held off too.
   * - CTRL write and cells in flight
     - Cells whose cycle 0 falls after the B handshake use the new value, and earlier cells may
       use either.
   * - Tile CTRL write and a grant in the same tile
     - A grant registered before the write is completed. No grant follows the write while the
       enable is 0.
   * - Read of CELLS or OVERDUE and a count in the same cycle
     - The count of the header's cycle is not included.
   * - A chain response with a stale sequence bit
     - Dropped by the master. The outstanding request waits for its own response.

Tile
----

.. list-table:: Requests in a tile
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Cells from several row buses in the same cycle
     - Each input has its own queue, so all are stored.
   * - Several eligible heads
     - Overdue heads first, in round-robin order starting after the input of the last overdue
       grant. Otherwise the smallest ``D - now`` (unsigned), ties to the lowest input.
   * - A head that is granted and still being read
     - Not a candidate again. The next head of that queue can be granted four cycles after the
       grant.
   * - Egress buffer full
     - No grant until there is room for a whole cell. The queues fill, credits stop and the
       shapers block.

Resets
------

.. list-table:: Resets against transfers and accesses
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - ``rst_n`` during a RATE or tile register access
     - SLVERR (read data 0) if the response was not yet sent, and the access is lost from the
       core. A RATE write that had already landed is kept by the initialization (unless
       ``defaults_pending`` is set). Tile registers return to their reset values anyway.
   * - ``rst_n`` during a chain frame
     - The master and every node are reset, so the frame is lost and no late response can
       reach the master. The access ends as above.
   * - Core address presented while the core is in reset or before every shaper is
       initialized
     - Held off until STATUS[8] is 1, then served normally. Global registers are served
       meanwhile.
   * - ``cfg_rst_n`` alone during a RATE or tile register access
     - No response is given for the interrupted access. The core may still complete it (a
       RATE or tile CTRL write may land), and its response is discarded, so it can never answer
       a later access. A new access waits until the core side is free and gets its own
       response.
   * - ``cfg_rst_n`` alone during traffic
     - Traffic continues. ``shape_en`` and ``depth`` return to 1 and 2 for cells whose shaper
       cycle 0 is five or more ``clk`` cycles after ``cfg_rst_n`` is first low at the pin. Rates
       and tile registers are kept, and ``defaults_pending`` is set.
   * - RATE write after ``cfg_rst_n`` alone and before the next ``rst_n``
     - The write lands and is used, but the next core reset's initialization replaces it by
       the default rate, because ``defaults_pending`` is set.
   * - ``rst_n`` during an initialization
     - The initialization restarts after the reset. ``defaults_pending`` is unchanged, so a
       second core reset during the first initialization still writes the default rates.
   * - ``cfg_rst_n`` during an initialization
     - That initialization keeps the choice it sampled when it started. ``defaults_pending``
       stays set because a configuration reset began during the initialization, and the next
       core reset writes the default rates.
   * - Partly accepted ingress cell at ``rst_n``
     - Dropped. The next beat accepted after the reset is beat 0 of a new cell.
   * - Partly sent egress cell at ``rst_n``
     - Cut. ``eg_valid`` falls without a handshake and the rest of the cell is lost.
   * - Ingress beat in the first cycle after ``rst_n`` ends
     - Not accepted. ``in_ready[p]`` rises when shaper p is initialized, 512 to 540 cycles
       after the reset ends.
   * - Core address access in the first cycle after ``rst_n`` ends
     - Held off as above. An access presented in the first cycle after STATUS[8] rises is
       served normally.
   * - AXI access in the first cycle after ``cfg_rst_n`` ends
     - Accepted when the ready signals rise, within four cycles, and served normally.
   * - ``rst_n`` and ``cfg_rst_n`` together
     - At power-up every register and every rate takes its default, and ``cfg_rst_n`` must be
       released no later than ``rst_n``. At other times the two may overlap in any order, with
       the outcome that the ``defaults_pending`` rule gives.
