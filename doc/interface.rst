Crete-DEI interface
===================

Crete-DEI has four functional interfaces: the DMA input and the scaler output
on vclk, the register port on cfg_clk, and the memory-return pass-through on
fclk. The processing behind them is given in the Crete-DEI specification. This
note gives what is seen at the ports and registers, with the outcome wherever
two requests can meet on one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``vclk``
     - in
     - 1
     - 
     - west
     - pixel clock, 909 ps
   * - ``fclk``
     - in
     - 1
     - 
     - south
     - pass-through clock, 1,000 ps
   * - ``cfg_clk``
     - in
     - 1
     - 
     - west
     - register clock, 5,000 ps
   * - ``vclk_rst_n``
     - in
     - 1
     - async
     - west
     - vclk domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - west
     - cfg_clk domain reset, active low
   * - ``dma_valid``
     - in
     - 1
     - vclk
     - west
     - transfer offered
   * - ``dma_ready``
     - out
     - 1
     - vclk
     - west
     - transfer accepted at this edge if valid
   * - ``dma_data``
     - in
     - 172
     - vclk
     - west
     - four field pairs and two histories, see below
   * - ``dma_sof``
     - in
     - 1
     - vclk
     - west
     - first transfer of a field
   * - ``dma_eol``
     - in
     - 1
     - vclk
     - west
     - last transfer of a line
   * - ``dma_eof``
     - in
     - 1
     - vclk
     - west
     - last transfer of a field, with ``dma_eol``
   * - ``dma_src``
     - in
     - 2
     - vclk
     - west
     - source of the field, read only with ``dma_sof``; ignored on other
       transfers
   * - ``dma_bottom``
     - in
     - 1
     - vclk
     - west
     - F(n) is a bottom field, read only with ``dma_sof``; ignored on other
       transfers
   * - ``scl_valid``
     - out
     - 1
     - vclk
     - east
     - output transfer offered
   * - ``scl_ready``
     - in
     - 1
     - vclk
     - east
     - scaler accepts at this edge
   * - ``scl_data``
     - out
     - 92
     - vclk
     - east
     - two frame-line pairs and the updated history
   * - ``scl_sof``, ``scl_eol``, ``scl_eof``
     - out
     - 1 each
     - vclk
     - east
     - first pair of the field, last pair of a line, last pair of the field
   * - ``scl_src``
     - out
     - 2
     - vclk
     - east
     - source of the field, on every pair
   * - ``pt_in_data``
     - in
     - 288
     - fclk
     - south
     - memory return, entering
   * - ``pt_out_data``
     - out
     - 288
     - fclk
     - north
     - memory return, two fclk cycles later
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - west
     - access request
   * - ``reg_we``
     - in
     - 1
     - cfg_clk
     - west
     - write when 1
   * - ``reg_addr``
     - in
     - 10
     - cfg_clk
     - west
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - west
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - west
     - read data while ``reg_ack`` is 1, else 0
   * - ``scan_en``
     - in
     - 1
     - all
     - west
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - chain's
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain's
     - west
     - chain outputs, 0 in the RTL

Data formats
------------

A pair is 40 bits: Y0 in [9:0], Cb in [19:10], Y1 in [29:20] and Cr in [39:30].

.. list-table::
   :header-rows: 1

   * - ``dma_data`` bits
     - Content
   * - [39:0]
     - F(n+1) pair, the missing line (backward field)
   * - [79:40]
     - F(n) pair, the line below the missing line
   * - [119:80]
     - F(n-1) pair, the missing line (forward field)
   * - [159:120]
     - F(n-2) pair, the line below the missing line
   * - [165:160]
     - input motion history of missing pixel 2p
   * - [171:166]
     - input motion history of missing pixel 2p + 1

.. list-table::
   :header-rows: 1

   * - ``scl_data`` bits
     - Content
   * - [39:0]
     - even frame line pair
   * - [79:40]
     - odd frame line pair
   * - [85:80]
     - updated history of missing pixel 2p
   * - [91:86]
     - updated history of missing pixel 2p + 1

The field line that each of the four fields contributes to a transfer depends
on the parity of F(n). For a top field F(n) and F(n-2) are one line ahead of
F(n+1) and F(n-1), and the DMA sends one line more. The addressing table,
which of the two output lines is interpolated and the priming line of a top
field are given under field and line framing in the specification.

Transfers
---------

DMA and scaler ports follow the same rules. A transfer happens at a rising
edge of vclk where valid and ready are both 1. The sender keeps valid high and
the data and framing bits unchanged until the transfer. Ready may be high
without valid.

- ``dma_ready`` is a register output. It is 0 while the vclk reset is in force
  and whenever the pipeline does not advance. Transfers go on being accepted
  for two cycles after ``dma_eol`` and after ``dma_eof``, and are kept in the
  input register and a holding register while the line's flush beats run.
- ``scl_valid`` is a register output. While it is 0, ``scl_data`` and the
  framing outputs keep their last values (0 after reset).
- ``scl_ready`` may change in any cycle. A pair that is refused stays on the
  port, and no pair is lost, repeated or reordered, whatever the pattern of
  ``scl_ready`` and ``dma_valid``.
- At full rate (``dma_valid`` and ``scl_ready`` always 1) the pair of a
  transfer captured at edge t is loaded into the output register at edge
  t + 18. The exception is pairs 0 and 1 of each line that follows another:
  they wait in the input and holding registers for the flush beats, so they
  are loaded at t + 18 + W + 2, and after a field end they also wait for the
  walk. A line of N pairs takes N + W + 2 cycles, and at most 1,024 cycles
  for N = 960 including a field end.

Register port
-------------

The register port is a four-phase handshake on cfg_clk. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and keeps them
until ``reg_ack`` is 1. The block raises ``reg_ack`` at the second cfg_clk
edge that finds ``reg_req`` high (a write has then taken effect), with read
data on ``reg_rdata``. The master then lowers ``reg_req``, and the block
lowers ``reg_ack`` at the second cfg_clk edge that finds ``reg_req`` low. No
access waits for vclk, so a stopped or reset vclk never hangs the port. ``reg_ack`` and ``reg_rdata`` are 0 during the cfg_clk reset, and a
request raised in the first cycle after the reset ends is served normally
(its acknowledge comes when the reset synchronizer has released, up to two
edges later). During the acknowledge of a write ``reg_rdata`` has no defined
value.

Registers are 32 bits at word addresses. Fields not listed read 0. Reads of
unused addresses return 0, and writes to them or to read-only registers are
acknowledged and ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0xDE10, [15:8] version, [7:0] ``DIRECTIONS``
     - 0xDE100107 (version 1), 0xDE100207 (version 2), 0xDE100307
       (version 3)
   * - 0x001
     - ``CTRL``
     - RW, set
     - [0] ``film_enable``, [7:4] ``film_disable`` (version 2), bit 4 + s
       for source s
     - 0x00000001
   * - 0x002
     - ``COMMIT``
     - W, R
     - write with [0] = 1 commits the set; read [0] = commit pending
     - 0x00000000
   * - 0x003
     - ``STATUS``
     - R, W1C
     - [0] ``write_refused``, sticky, cleared by writing 1
     - 0x00000000
   * - 0x004
     - ``MOTION``
     - RW, set
     - [7:0] ``texture_threshold``, [13:8] ``history_threshold``,
       [21:16] ``history_decay``, [29:24] ``history_spread``
     - 0x10082010
   * - 0x008 to 0x00B
     - ``LUMA_THR0`` to ``3``
     - RW, set
     - entry 4i + j of ``luma_threshold`` in [8j + 7 : 8j] of register i
     - 0x40454B50, 0x2B30353B, 0x3B35302B, 0x504B4540
   * - 0x00C to 0x00F
     - ``MA_COEF0`` to ``3``
     - RW, set
     - entry 4i + j of ``motion_coefficient`` in [8j + 4 : 8j]
     - 0x06040200, 0x0E0C0A08, 0x10101010, 0x10101010
   * - 0x010 to 0x013
     - ``FILM_BLEND0`` to ``3``
     - RW, set
     - entry 4i + j of ``film_blend`` in [8j + 4 : 8j]
     - 0x0C0E1010, 0x0406080A, 0x00000002, 0x00000000
   * - 0x014 to 0x017
     - ``COL_BOUND0`` to ``3``
     - RW, set
     - ``column_bound`` 2i in [9:0] and 2i + 1 in [25:16] (in pairs; 7 bounds)
     - 0x00F00078, 0x01E00168, 0x02D00258, 0x00000348
   * - 0x018 to 0x019
     - ``ROW_BOUND0`` to ``1``
     - RW, set
     - ``row_bound`` 2i in [10:0] and 2i + 1 in [26:16] (in output lines; 3 bounds)
     - 0x010E0087, 0x00000195
   * - 0x01A
     - ``CAD_FD``
     - RW, set
     - [31:0] ``cadence_fd_threshold``
     - 0x00000400
   * - 0x01B
     - ``CAD_CTRL``
     - RW, set
     - [7:0] ``comb_threshold``, [11:8] ``lock_threshold``
     - 0x00000318
   * - 0x01C
     - ``CAD_MARGIN``
     - RW, set
     - [19:0] ``comb_margin``
     - 0x00000040
   * - 0x01D
     - ``CAD_REGION``
     - RW, set
     - [19:0] ``region_comb_threshold``
     - 0x00000010
   * - 0x020
     - ``FIELD``
     - RO, status
     - [1:0] source, [2] cut, [3] padded, [15:8] walks since the vclk reset,
       modulo 256
     - 0
   * - 0x021
     - ``FIELD_FD``
     - RO, status
     - [28:0] ``FD`` of the last field
     - 0
   * - 0x022
     - ``FIELD_CP``
     - RO, status
     - [24:0] ``CP``
     - 0
   * - 0x023
     - ``FIELD_CN``
     - RO, status
     - [24:0] ``CN``
     - 0
   * - 0x024 to 0x027
     - ``SOURCE0`` to ``3``
     - RO, status
     - [1:0] mode (0 video, 1 film32, 2 film22), [2] partner (0 previous,
       1 next), [3] mixed, [6:4] ``since``, [11:8] ``lock32``,
       [15:12] ``lock22``, [16] ``pb_last``
     - 0
   * - 0x028 to 0x02B
     - ``FLAGS0`` to ``3``
     - RO, status
     - [31:0] region flags of the source
     - 0

"Set" registers form the configuration set. A write changes the register file
at once, and vclk uses the new value only after the next ``COMMIT`` and the
field start that follows it. "Status" registers change only by a status
transfer at the end of a field's cadence walk. The reset values of the set
are also vclk's values after power-up, when both resets are asserted
together. A reset of one domain alone leaves vclk's sets as they were.

A source whose ``film_disable`` bit is set takes the motion-adaptive result
for every pair of its fields (``alpha`` = 0), as ``film_enable`` = 0 gives for
all sources. Its cadence statistics, state machine and status registers
(``SOURCEn``, ``FLAGSn`` and ``FIELD*``) run on unchanged, so software can
still read what the source would lock to. The bits are part of the
configuration set and take effect like ``film_enable``.

Revisions
---------

The version field of ``ID`` tells the revisions apart.

.. list-table::
   :header-rows: 1

   * - Version
     - Release
     - Change
   * - 1
     - 1.0, 1.1
     - First version. ``CTRL`` [7:4] read 0, and writes to them are ignored.
   * - 2
     - 1.2 (ECO 1), 2.0 (1.3 GHz grade)
     - ``CTRL`` [7:4] ``film_disable`` turns film detection off per source.
   * - 3
     - 2.1 (ECO 2 on the 1.3 GHz grade), 3.0 (``dei_top_m128``)
     - A cut or padded field clears its source's film state at its walk.
       ``SOURCEn`` then reads video, partner previous, ``since`` 7 and both
       locks 0.

The derivative ``dei_top_m128`` of release 3.0 differs from version 3 only in
its memories: each line store is two 256x128 macros in place of four 256x64
macros. Its ports, pin order, registers, timing budgets and behaviour at the
ports are version 3's.

Outcomes where requests meet
----------------------------

The rows on resets and on a stopped or reset clock hold under the reset rules
of the Crete-DEI integration notes (Resets); outside them a set that no
commit asked for may become active.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to the set while a commit is pending
     - Acknowledged, not stored, ``write_refused`` set. Software polls
       ``COMMIT`` [0] before writing the next set.
   * - Write to ``COMMIT`` while a commit is pending
     - Acknowledged and ignored, ``write_refused`` set.
   * - Write completed before the ``COMMIT`` write
     - Part of the committed set.
   * - Commit against ``dma_sof``
     - The set applies from a field start, to whole fields only. A field
       whose first transfer is offered after ``COMMIT`` [0] has read 0 uses
       the new set. A field starting while the commit is pending uses the old
       set or the new one, never a mix.
   * - Several commits before a field start
     - The field uses the last one that vclk loaded.
   * - Status read against a field end
     - The read returns the whole status of the older or of the newer field,
       never a mix of the two.
   * - Status of two fields ending before cfg_clk answers
     - The newer status is sent once the older transfer is answered. An
       intermediate one may never be seen; ``FIELD`` [15:8] shows the gap.
   * - ``scl_ready`` falling during flush beats or the cadence walk
     - Flush beats and the back end stop with ``advance``, the walk goes on.
       No pair is lost, repeated or reordered.
   * - Transfer offered while the walk runs
     - Held in the input unit's holding register, or refused by
       ``dma_ready``, until the walk ends.
   * - ``vclk_rst_n`` alone, mid-line, between fields or during a stall,
       within the reset rules
     - Pairs in flight are lost; ``scl_valid`` and ``dma_ready`` are 0 until
       the reset ends. Afterwards transfers are accepted and dropped until one
       with ``dma_sof``. vclk keeps its active and pending sets, and the
       register file keeps its contents. A status transfer in flight is
       lost; the status registers keep their values until the next walk.
   * - ``COMMIT`` pending when ``vclk_rst_n`` is asserted, or written
       while it is asserted
     - The commit stays pending through the reset: ``COMMIT`` [0] reads 1 and
       writes to the set and to ``COMMIT`` are refused as above, without
       waiting. vclk loads the set once the reset ends, and ``COMMIT`` [0]
       then reads 0.
   * - ``cfg_rst_n`` alone, mid-traffic, within the reset rules
     - The register file and status copy return to reset values. The picture
       goes on with vclk's active set. A commit in flight is dropped, or
       loaded whole if vclk had taken it. No transfer is created by the
       reset, whatever the number of commits before it.
   * - ``vclk_rst_n`` and ``cfg_rst_n`` low together for at least 4
       ``cfg_clk`` cycles with both clocks running, in either order
     - As at power-up: the crossing phases clear, a pending commit is
       dropped, vclk takes the reset set and the register file its reset
       values.
   * - DMA pause of any length within a line or between lines
     - The line continues with the next transfer, with or without
       ``dma_sof``; the root clock gate may close during the pause and
       reopens for the transfer.
   * - Access in the first cycle after a reset ends
     - A DMA transfer offered then waits for ``dma_ready``. A register
       request then is served normally.
   * - Line shorter than 64 pixels or than the field's first line
     - Padded to the field's length by repeating its last transfer; ``FIELD``
       [3] set for the field.
   * - Line longer than 2,048 pixels or than the field's first line
     - Transfers past the field's length are accepted and dropped; ``FIELD``
       [2] set for the field.

Pass-through
------------

``pt_out_data`` is ``pt_in_data`` delayed by two fclk edges. It has no reset
and is never gated, so its value is unknown for the first two edges.
