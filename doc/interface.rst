Nidd-TOPO interface
===================

Nidd-TOPO takes one calorimeter event of 1,024 tower energies every 288 core cycles or more, finds its topological clusters and sends one 64-bit record per cluster, in seed rank order, starting exactly 560 core cycles after the event's first word. Software sets it up over a 32-bit AHB-Lite slave, and a JTAG TAP runs the memory BIST. This chapter gives what is seen at the ports and in the registers, fully enough to verify the block from. The growth pipeline behind it is described in the plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 120.24 MHz (8.316 ns)
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low
   * - ``tck``
     - in
     - 1
     -
     - JTAG clock, 20 MHz at most
   * - ``trst_n``
     - in
     - 1
     - ``tck``
     - JTAG reset, active low
   * - ``twr_valid``
     - in
     - 1
     - ``core_clk``
     - Tower word valid
   * - ``twr_sop``
     - in
     - 1
     - ``core_clk``
     - First word of an event
   * - ``twr_data``
     - in
     - 64
     - ``core_clk``
     - Four 16-bit tower energies
   * - ``clu_valid``
     - out
     - 1
     - ``core_clk``
     - Record valid
   * - ``clu_first``
     - out
     - 1
     - ``core_clk``
     - First record of an event
   * - ``clu_last``
     - out
     - 1
     - ``core_clk``
     - Last record of an event
   * - ``clu_data``
     - out
     - 64
     - ``core_clk``
     - Cluster record
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - ``tck``
     - TAP inputs, sampled on the rising edge
   * - ``jtag_tdo``
     - out
     - 1
     - ``tck``
     - TAP output, changes on the falling edge, 0 outside Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in scan shift
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - 10
     - per chain
     - Scan chains 0 to 7 on ``core_clk``, 8 on ``hclk``, 9 on ``tck``

Every functional input is taken by a register right behind its pin, and every functional output comes from a register. The AHB address-phase inputs are the exception: AHB-Lite decides the first data-phase cycle from the address phase, so ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``, ``ahb_hwrite``, ``ahb_hsize`` and ``ahb_haddr`` pass through a small decode in front of the ``ahb_hreadyout`` register (a low-half table write completes with no wait state). ``ahb_htrans[0]`` is not read, because SEQ and NONSEQ, and IDLE and BUSY, are treated alike. The three clocks are asynchronous to each other.

Towers and events
-----------------

Tower t (0 to 1023) sits at eta = t[9:5] and phi = t[4:0] on a 32 by 32 grid whose phi wraps around. Input word k (0 to 255) carries towers 4k to 4k+3, tower 4k+j in bits 16j+15 to 16j of ``twr_data``.

An event is 256 words on 256 consecutive cycles with ``twr_valid`` high, the first with ``twr_sop`` high and the rest with it low. We count the cycle in which the first word is on the pins as the event's cycle 0, and every time in this document is a cycle number in that count. The block takes a start only while CTRL.enable is 1 and only if 288 cycles or more have passed since the last start it accepted. An accepted event is always carried to the end, even if the enable is cleared meanwhile.

Malformed traffic never disturbs another event. Each of these cases adds one to DROPPED:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``twr_valid`` low in any cycle 1 to 255 of an event
     - The event is dropped, gives no records, and the words up to the next start are ignored.
   * - ``twr_sop`` high in cycles 1 to 255 of an event
     - The event is dropped, and the new start is refused as too close (DROPPED rises by two in all).
   * - A start less than 288 cycles after the last accepted start
     - The start and its words are ignored.

A dropped event keeps its 288-cycle slot, and the event parity still alternates. Words with ``twr_valid`` high outside an event, and every word while the enable is clear, are ignored and not counted. EVENTS counts the events that complete their 256 words without error.

Significance and classes
------------------------

Each tower's significance is sig = min(65535, (E x R) >> 8), where E is its energy and R its reciprocal noise from the noise table (unsigned, 8 integer and 8 fraction bits). A tower is a seed candidate if sig >= SEED_THR, otherwise a growth tower if sig >= GROW_THR, and otherwise it takes no part. Seeds are the 32 candidates with the highest significance, ties going to the lower tower address, ranked 0 (highest) to 31.

Clusters
--------

A cluster grows from its seed through the neighbour table to every classed tower that it can reach. A tower belongs to at most one cluster, and a higher rank always takes a tower from a lower one. When a lower cluster loses a tower it stops growing, so in an event that finishes within the growth window every connected group of classed towers ends in the cluster of its highest seed and the other seeds in it give no record. Growth is limited to a window of 256 cycles (cycles 264 to 519). Clusters still growing at the window's end are closed and flagged truncated, and seeds not yet issued then give no record and are counted in UNISSUED.

Record output
-------------

The records of an event leave on ``clu_*`` in cycles 560, 561 and so on, back to back, one for each rank whose cluster holds at least one tower, in rank order. A rank whose seed tower already belonged to a higher rank when its seed was claimed gives no record. ``clu_first`` is high with the first record and ``clu_last`` with the last (both with a single record). An event without clusters sends nothing. While ``clu_valid`` is low, ``clu_first``, ``clu_last`` and ``clu_data`` are 0. The output timing never depends on the data.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 63:42
     - Energy sum S, saturated at 2^22 - 1
   * - 41:33
     - Energy-weighted eta, unsigned 5.4 fixed point: floor((16 x Seta + floor(S/2)) / S), where Seta is the sum of E x eta
   * - 32:24
     - Energy-weighted phi, unsigned 5.4 fixed point modulo 32: (16 x seed_phi + floor((16 x (Sdphi + 16 x S) + floor(S/2)) / S) - 256) mod 512, where Sdphi is the sum of E x dphi and dphi = ((phi - seed_phi + 16) mod 32) - 16
   * - 23:14
     - Seed tower address
   * - 13:4
     - Tower count, saturated at 1023
   * - 3
     - Truncated: the cluster was still growing, or had claims in flight, when the window ended, or its FIFO overflowed
   * - 2
     - Energy saturated (S > 2^22 - 1)
   * - 1
     - Lost towers to a higher rank
   * - 0
     - 0

The sums are exact (26, 31 and 31 bits inside). If S is 0, which can only happen when towers of zero energy are classed because a threshold is 0, eta gives 16 x seed_eta and phi gives 16 x seed_phi. Summing phi relative to the seed keeps clusters across the phi seam right: a cluster of equal energies at phi 31 and phi 0 with its seed at 31 gives phi 31.5 (field 504).

Registers
---------

The AHB map uses byte addresses and 32-bit registers. Only 32-bit accesses (``ahb_hsize`` = 2) to word-aligned addresses are taken. Any other size, and any address not listed, ends with a two-cycle ERROR response. IDLE and BUSY transfers get a zero-wait OKAY, and so does a low-half table write. Every other accepted access waits for the core side. With the clocks at the rates in the port table, the wait states before the response are these:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Access
     - Wait states
   * - Other size, misaligned or unlisted address
     - 1, then ERROR (2 or 3 if the address phase ends on the second or first ``hclk`` edge after ``hresetn`` is released)
   * - Any access but a low-half table write while the core is held in reset
     - 3, then ERROR
   * - Register read or write, high-half table read
     - 4 to 7
   * - High-half table write
     - 5 to 8
   * - Low-half table read
     - 6 to 8
   * - An access that the core answers with ERROR
     - 4 to 7, then ERROR

The first two rows hold also right after a core access. The larger figures of the other rows come when the access closely follows another one that waited for the core.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ID
     - RO
     - 0x4E540001
     - Block identifier and version
   * - 0x0004
     - CTRL
     - RW
     - 0
     - Bit 0 enable. Bit 1 clear_counters (write 1, reads 0). Bit 2 tables_loaded (write 1 to set STATUS.tables_valid, reads 0)
   * - 0x0008
     - STATUS
     - RO
     - 0x00000001
     - Bit 0 idle, bit 1 tables_valid, bit 2 bist_busy, bit 3 bist_done, bit 4 bist_fail, bit 5 core_busy
   * - 0x000C
     - SEED_THR
     - RW
     - 0xFFFF
     - Seed threshold (bits 15:0)
   * - 0x0010
     - GROW_THR
     - RW
     - 0xFFFF
     - Growth threshold (bits 15:0)
   * - 0x0014
     - CONFIG
     - RO
     - ENGINES
     - Bits 2:0 number of growth engines
   * - 0x0020
     - EVENTS
     - RO
     - 0
     - Events completed without error
   * - 0x0024
     - DROPPED
     - RO
     - 0
     - Events and starts dropped
   * - 0x0028
     - RECORDS
     - RO
     - 0
     - Records sent
   * - 0x002C
     - TRUNCATED
     - RO
     - 0
     - Records sent with the truncated bit
   * - 0x0030
     - EXPANDED
     - RO
     - 0
     - Towers expanded in the last growth window, updated when the window ends (readable from cycle 530)
   * - 0x0034
     - UNISSUED
     - RO
     - 0
     - Seeds not issued before their window ended, accumulated
   * - 0x1000 to 0x17FF
     - Noise table
     - RW
     -
     - Word i (0 to 255) at 0x1000 + 8i (bits 31:0) and 0x1004 + 8i (bits 63:32). Reciprocal of tower 4i+j in bits 16j+15 to 16j
   * - 0x2000 to 0x3FFF
     - Adjacency table
     - RW
     -
     - Word t (0 to 1023) at 0x2000 + 8t and 0x2004 + 8t. Neighbour n (0 to 5) of tower t in bits 10n+9 to 10n, bits 63:60 zero

The counters are 32 bits wide and wrap. A write to ID, STATUS, CONFIG or a counter ends with ERROR and changes nothing. STATUS.idle is 1 when the enable is clear, no accepted event is still being ingested, grown or sent, and no BIST runs. STATUS.core_busy is 1 from cycle 0 of an accepted event through its cycle 592. A dropped event was accepted too, so it holds core_busy at 1 and idle at 0 just as long.

A 64-bit table word is written as two halves. A write to the low half only loads a staging register in the AHB front end, so it completes with OKAY and no wait state whatever the state of the block, even while the core is in reset or a BIST run is busy. A write to the high half then commits the whole word to the memory, and only this commit is checked against STATUS.idle. A refused commit leaves the staged half in place, and the next commit uses it. Reading the low half reads the word from the memory, returns bits 31:0 and keeps bits 63:32 in a holding register, which a read of the high half then returns without touching the memory. The staging and holding registers are shared by both tables, and ``hresetn`` clears them. A high-half write commits with the last low-half write, and a high-half read returns the upper half of the last low-half read that ended with OKAY, whatever lies between. A low half staged and never committed does nothing. For example, to write noise word 5 with 0x0000_0123_0000_0456, software writes 0x00000456 to 0x1028 and then 0x00000123 to 0x102C.

Software brings the block up as follows: write SEED_THR and GROW_THR, write both tables, write CTRL.tables_loaded, then CTRL.enable. A CTRL write is judged on the state before it, so enable and tables_loaded cannot be set by the same write.

A neighbour slot that holds the tower's own address is unused. The default lattice used by the test cases lists, for tower (eta, phi), the neighbours (eta, phi+1), (eta+1, phi), (eta+1, phi+1), (eta, phi-1), (eta-1, phi) and (eta-1, phi-1), with phi modulo 32 and the slot unused where eta leaves 0 to 31. The order of the slots sets the order of the claims and so matters only for truncated clusters.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Table read, high-half table write, threshold write or CTRL.tables_loaded while STATUS.idle is 0
     - ERROR response, nothing changes
   * - Low-half table write while STATUS.idle is 0, while a BIST run is busy or while the core is in reset
     - OKAY with no wait state. Only the staging register is loaded, and a later commit uses it
   * - CTRL.enable set to 1 while tables_valid is 0 or a BIST run is busy
     - ERROR response, the enable stays 0
   * - CTRL.enable cleared while an event runs
     - Taken. The running event finishes and sends its records, and no new start is taken
   * - Counter increment or EXPANDED update in the same cycle as clear_counters
     - The clear wins and the increment is lost
   * - A CTRL write that ends with ERROR
     - Changes nothing, so a clear_counters in it does not clear
   * - BIST start while STATUS.idle is 0, in the two core cycles after it rises, or while a run is busy
     - Refused: MBIST_STATUS.refused is set and no run starts
   * - BIST start and a table access or CTRL write decided in the same core cycle
     - The AHB access is performed and the start is refused
   * - Table read, high-half table write, threshold write or enable while a BIST run is busy
     - ERROR
   * - Two claims on one tower
     - Decided in the order they reach the tower's bank. The higher rank ends as the owner in either order
   * - Claim write and ingest write on one bank's write port in one cycle
     - The claim write goes first. The ingest write waits in the bank's buffer, and the two never address the same word because they belong to events of opposite parity

Resets
------

Each reset is asserted asynchronously and released by the chip synchronously to its own clock, so each is used directly in its own domain and an access in the first cycle after release is taken. The outputs of a domain take their reset values as soon as its reset is asserted, without a clock edge. While ``core_rst_n`` is low, ``clu_valid``, ``clu_first``, ``clu_last`` and ``clu_data`` are 0. While ``hresetn`` is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, and while ``trst_n`` is low, ``jtag_tdo`` is 0. The release must reach the pin within the window given in the integration notes. A reset of one domain alone does this:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every event in flight is lost without records, tower words are ignored, counters clear, the enable and tables_valid clear, so both tables must be reloaded. A BIST run is aborted. A low-half table write still completes, because the staging register is on the ``hclk`` side. Every other access that finds the reset still asserted in its third ``hclk`` cycle ends with ERROR. However short the reset, it leaves a flag set in the core until the ``hclk`` side has answered it, and no access is performed while the flag is set. An access in flight when the ``hclk`` side sees the flag, two to three ``hclk`` cycles after the reset is asserted, ends with ERROR and is never performed after the reset. It may have been performed before the reset, which for a register makes no difference (the reset restores it) and for a table word is covered by the reload. Because of that delay, a reset asserted less than two ``hclk`` cycles before ``ahb_hreadyout`` rises, or in the last cycle of the access, can leave an access with OKAY although it was performed before the reset and the reset has undone it. An access whose address phase ends within two ``hclk`` cycles after the reset is asserted may also end with ERROR. Accesses taken after the ``hclk`` side has seen the flag wait, with ``ahb_hreadyout`` low, until the answer is complete (about 60 to 110 ns after the release) and then proceed normally, so an access in the first cycle after the release is taken. A second reset that falls inside this answer is treated as part of the first, so an access waiting for it is performed after both
   * - ``hresetn``
     - The AHB front end returns to idle with ``ahb_hreadyout`` high. Core registers, counters, tables and events are untouched. An access cut by the reset may or may not have been performed in the core. Before it raises the next request, the front end waits until the core has answered the old one, holding ``ahb_hreadyout`` low meanwhile. An access in the first cycle after release is taken
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected and follows TMS from the first rising edge after release. A BIST run in the core continues, and its result stays readable. A BIST command that has already reached the core runs, and one still waiting in the TAP is lost

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that resets to IDCODE and captures 0001. Data registers shift least significant bit first. An MBIST_CTRL command of 00 does nothing. The abort bit, alone or with start, aborts a running test. When no test runs, abort alone does nothing and both bits together are refused.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Instruction
     - Code
     - DR length
     - Function
   * - IDCODE
     - 0001
     - 32
     - 0x00000001, a placeholder value that chip integration replaces
   * - MBIST_CTRL
     - 1000
     - 2
     - Bit 0 start, bit 1 abort, taken on Update-DR
   * - MBIST_STATUS
     - 1001
     - 19
     - {refused, done, busy, fail[15:0]}
   * - BYPASS
     - 1111 and every unused code
     - 1
     -

The BIST runs March C- with all-zero and all-one backgrounds on every memory at once on ``core_clk``. It makes 10 accesses to each of 512 addresses for each background, so a run stays busy for at least 10,240 core cycles (about 85 us) before done is set. Software clears CTRL.enable and waits for STATUS.idle, loads MBIST_CTRL with start, reads MBIST_STATUS until busy is clear, checks done, refused and fail, and reloads both tables before it enables the block again. An accepted start clears refused and done, an abort leaves refused as it was, and an aborted run ends without done. After a start, MBIST_STATUS shows busy, for up to about ten ``tck`` cycles with the previous run's done, refused and fail bits, and it shows busy clear only together with the run's final done, refused and fail bits. A core reset clears busy, done, refused and fail. For up to about ten ``tck`` cycles after the reset is asserted, MBIST_STATUS can still show the whole word from before it, and after that the cleared word. A fail bit belongs to each memory: claim bank b at bit b, the FIFO of engine e at bit 8+e, the adjacency memories at bits 13 and 14, the noise table at bit 15. A run overwrites the tables, so it clears STATUS.tables_valid.
