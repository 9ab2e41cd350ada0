Control interface
=================

The control side of Nidd-TOPO is a 32-bit AHB-Lite slave on ``hclk``, a register
file on ``core_clk``, an IEEE 1149.1 TAP on ``tck`` and a March controller that
tests every SRAM of the block from the TAP. The three clocks are asynchronous to
each other. Every AHB access crosses into the core domain through one
request and acknowledge handshake, and every BIST command crosses from the TAP
through a second one of the same kind.

The register map, the table words, the collision rules, the reset behaviour and the TAP instructions are given in the interface chapter. This chapter describes how the control units implement them.

AHB access
----------

The slave takes 32-bit accesses (``ahb_hsize`` = 2) to word-aligned addresses.
IDLE and BUSY transfers get a zero-wait OKAY. A low-half table write only loads
the staging register, which sits on the ``hclk`` side, so we decode it straight
from the address phase and complete it with a zero-wait OKAY. The data is taken
at the end of the data phase, and the next address phase may already sit beside
it. Every other NONSEQ or SEQ access that is taken holds ``ahb_hreadyout`` low
until the core domain has answered, then ends with OKAY or with the usual
two-cycle ERROR. An access that is not 32 bits wide, is misaligned, hits no
register or table, or finds the core in reset ends with ERROR without reaching
the core.

The handshake costs a few ``hclk`` cycles per access. The core raises
``host_ack`` on the same edge that loads the answer, so each access spends one
core cycle less than it used to. In the unit testbench a register write took 5
wait states, a register read 6, a high-half table write 6 and a table read 7
with a table unit that answers in 3 core cycles. An access refused on the AHB
side ends after 2 wait states. Most of what is left is the return to zero of the
four-phase handshake: the next request can only rise once the front end has seen
the previous acknowledge fall.

.. list-table:: Table load in the top-level testbench (2,560 table writes, ``+test=basic``)
   :header-rows: 1

   * - Design
     - Load time
     - Per table write
     - Whole run
   * - Every half through the handshake
     - 404.1 us (48,588 core cycles)
     - 7.9 ``hclk`` cycles
     - 51,314 core cycles
   * - Zero-wait low half, acknowledge with the answer
     - 213.6 us (25,690 core cycles)
     - 4.2 ``hclk`` cycles
     - 28,385 core cycles

Core reset
----------

A core reset can be far shorter than an ``hclk`` period, and the two-flop
synchronizer of ``core_rst_n`` on the ``hclk`` side may never see it. So the
core keeps its own record: ``reset_pending_q`` in ``topo_regs`` is set by the
reset (its reset value is 1) and stays set until the front end has answered.
While it is set the core performs no request. The answer is a four-phase
exchange:

#. The reset sets ``host_reset_pending``.
#. The front end sees it through its synchronizer, ends the access in flight with
   ERROR, drops ``host_req`` and raises ``host_reset_answer``.
#. The core sees the answer with the request low and clears the flag.
#. The front end sees the flag fall and drops the answer.

Accesses taken while the exchange runs wait with ``ahb_hreadyout`` low and are
sent when it is over. Both synchronizers lag by two ``hclk`` cycles, so a reset
that the front end sees less than two cycles after an address phase may have come
before it. Such an access is not cut, and if its request is already up, the
request is dropped and sent again after the exchange. The core cannot have
performed it, because the flag was already set. In the same way an access that
sees the core held in reset is refused only from its third cycle, which lets an
access in the first cycle after the release go on.

The front end cannot see a reset that comes after it has taken the
acknowledge. A reset in the last two wait cycles of an access, or in its final
cycle, therefore leaves it with OKAY, and the register it wrote is restored by
the reset. This is inherent to any synchronized answer.

The slave drives ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` straight
from flops. The address-phase signals go into flops at the end of the address
phase, and ``ahb_hwdata`` into the held request register or the staging
register. ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` pass through a
small decode in front of the ``ahb_hreadyout`` flop, because AHB-Lite asks for
the first data-phase cycle to be decided from the address phase. The same decode
also reads ``ahb_hwrite``, ``ahb_hsize`` and the upper and lowest bits of
``ahb_haddr`` to spot a low-half table write. The 9 ns input budget leaves about
10 ns for it.

JTAG TAP
--------

The TAP follows IEEE 1149.1. Data registers shift least significant bit first.

The instruction and the MBIST_CTRL command are taken on the rising edge that
leaves Update-IR or Update-DR, half a cycle after the falling edge that 1149.1
names. Nothing outside the block can tell the difference, because the next
Capture is at least two edges later. A command written while the previous one is
still crossing to the core waits and is sent after it. A command with both bits
set aborts a running test, and is refused when no test is running.

Memory BIST
-----------

The controller runs March C- over every SRAM at once, first with an all-zero
and then with an all-one background:

.. code-block:: text

   up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; down r0

The sequence walks 512 addresses. Each wrapper ignores the addresses beyond its
own depth, so the 256-word macros run the same elements over their own range.
Single-port macros read and write on port A, and two-port macros write on port A
and read on port B. Reads and writes of one element take separate cycles, so a
run takes 10,240 operation cycles plus 10 cycles for entry and exit, about
85 us at 120.24 MHz (87 us measured over JTAG in the unit testbench, polling
included).

BIST_EN comes from one register (``bist_enable_q`` in ``topo_mbist``), on which
the ``mbist`` mode's case analysis is set. It changes only with two cycles on
either side in which no macro operation takes place, one more than the
datasheet asks.

Each wrapper compares its registered read data with the expected value when the
controller marks a read for comparison and keeps a sticky fail bit. The bit is
cleared as BIST_EN rises at the start of a run.

.. list-table:: Fail bits
   :header-rows: 1

   * - Bits
     - Memory
   * - 7 to 0
     - claim bank 0 to 7
   * - 12 to 8
     - growth FIFO of engine 0 to 4 (0 when the engine is not built)
   * - 14 and 13
     - the two adjacency macros
   * - 15
     - noise table

A start is refused, and refused is set in MBIST_STATUS, when the block is not
idle (enable set, an event in flight or a table access going on) or a run is
already busy. An accepted start clears refused and done. done is set when a run
completes, and an aborted run ends without done. A core reset aborts the run.

Every register of the controller is cleared synchronously, so each changes only
on a ``core_clk`` edge. The core reset clears one flop (``reset_seen_q``)
asynchronously, however short the reset, and two more flops pass it on to the
synchronous clears. That flop is set again only once the second flop shows the
reset, so no reset is lost. The controller is therefore cleared on the third or
fourth ``core_clk`` edge after ``core_rst_n`` falls, and runs again from the
fourth edge after the release. A reset clears BIST_EN and the macro enables on
that same edge, without the idle cycles of a normal exit, since the run is
abandoned and the tables must be reloaded anyway. The command synchronizer
has no reset, because the settle chain ignores it for two edges after the
reset. The block's idle level comes from registers that the core reset clears
between edges, so a start is accepted only when that level has also been high
for two edges (``u_idle_sync``). A start that comes within two cycles of the
block going idle is therefore refused.

A BIST session from software runs as follows. Clear CTRL.enable and wait for
STATUS.idle. Load MBIST_CTRL with start, then read MBIST_STATUS until busy is
clear and check done, refused and fail. Reload both tables and write
CTRL.tables_loaded before enabling the block again.

Status through the TAP
----------------------

MBIST_STATUS is read from a copy in the TAP (``status_q`` in ``topo_tap``),
which the controller sends as one word by a two-phase handshake. The controller
loads ``status_word`` with {refused, done, busy, fail} from its live registers
and toggles ``status_req`` on the same edge, and does so only when the
synchronized ``status_ack`` equals ``status_req``, so the word holds still until
the TAP has answered. The TAP copies the word on the edge after its synchronized
``status_req`` differs from ``status_ack`` and toggles ``status_ack``. A new word
arrives every three to four ``tck`` cycles.

Each word comes from a single core cycle. busy clears on the edge that sets
done, and ``fail_q`` takes its last value on that edge and then holds, so every
read that shows busy clear also shows the run's done, refused and final fail
bits.

Right after a start the copy still holds the previous word, with busy clear.
With the fastest host, the Capture-DR of the first read comes 11 ``tck``
cycles after the Update-DR of the start, with an IR scan between, and reads the
copy as it stands after 10 cycles. The table gives the latest time at which
busy (or refused) of the new run can reach the copy, from the Update-DR edge u,
with the crossing bounds of the constraints (8.316 ns into ``core_clk``, 50 ns
into ``tck``) and a ``tck`` period T from 50 ns to 83 ns. With a slower
``tck`` the second word is taken by u + 7T.

.. list-table:: Start to busy in the TAP's copy
   :header-rows: 1

   * - Step
     - Latest
   * - The TAP raises ``cmd_req``
     - u + T
   * - The controller takes the command and sets busy or refused (path, then three core edges)
     - u + T + 33.3 ns
   * - A word loaded on that same edge still has busy clear. Its request reaches the first stage by u + T + 83.3 ns, and the TAP takes it
     - u + 5T
   * - The controller sees the acknowledge and loads the next word
     - u + 5T + 33.3 ns
   * - The TAP takes that word, with busy set
     - u + 9T

So the margin is one ``tck`` cycle, and it rests on 16.7 ns of slack at each of
the two samplings of ``status_req``. A start also waits in the TAP while the
core is in reset, and a read meanwhile would find the last run's result. The TAP
therefore shows busy from the launch of a start (``start_hold_q``) until it has
seen the command's acknowledge and then taken two more words. The first of them
may have been loaded before the command was taken, but the second was loaded
after the controller saw the TAP's answer to the first, and so after the
command. Until then a read shows busy with the previous done, refused and fail
bits.

Each side acts on a comparison of the two levels, never on an edge of one. The
sender on the core side (``status_req``, its acknowledge synchronizer and a
two-flop settle chain) is reset by ``trst_n``, not by ``core_rst_n``. A core reset
therefore never withdraws a request that the TAP's synchronizer may already
hold, and the word changes only on the edge that toggles the request, as in
normal operation. The reset clears busy, done, refused and fail together on one
edge, so every word is loaded either before that edge, whole, or after it,
cleared. Because the four registers and the word change only on ``core_clk``
edges, the paths between them are ordinary register-to-register paths, which
the constraints time at the core period with no exception. At worst the TAP
has just been sent the old word when the controller clears, 25 ns (three core
cycles) after the reset falls. It takes that word, answers, and then takes the
cleared word. Each round of the handshake takes at most 50 ns plus three
``tck`` edges to the TAP and 33.3 ns back, and a capture on the edge after the
take shows the new word, so the cleared word is readable at most 7 ``tck``
cycles plus 158 ns after the reset is asserted (10.2 cycles at 20 MHz). A
read therefore shows either the whole word from before the reset or the
cleared word, and the cleared word from about 10 ``tck`` cycles after the
reset is asserted.

A TAP reset clears ``status_req`` and ``status_ack`` together, along with the
TAP's synchronizer and copy. The constraints hold the reset's path to the
sender within half a ``tck`` period, so both ends are in reset together. At the
release every sender flop already holds what its input gives, except the first
settle stage, which synchronizes the release. The sender waits for the second
stage before it sends, and the next word arrives well before a read can follow
the IR scan that the reset makes necessary.

SRAM wrappers
-------------

Every macro sits in a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1 and every bit
mask to all ones, and puts the BIST clocks on the functional clock net. Read
data comes from a register that takes the macro output with no logic in between.
An address taken at the end of cycle c gives its data on ``rdata`` in cycle
c + 2. The register loads every cycle, and because the macro holds its output
between reads, ``rdata`` keeps the last word read while the port does not read.
A write on the same port does not change it.

.. list-table::
   :header-rows: 1

   * - Module
     - Macro
     - Ports
   * - ``topo_sram_2p_256x32``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - ``clk``, ``a_en``, ``a_write``, ``a_addr[7:0]``, ``a_wdata[31:0]``, ``a_rdata[31:0]``, the same for port b, ``bist``, ``bist_fail``
   * - ``topo_sram_2p_256x16``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - as above with 16-bit data
   * - ``topo_sram_1p_512x64``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``clk``, ``en``, ``write``, ``addr[8:0]``, ``wdata[63:0]``, ``rdata[63:0]``, ``bist``, ``bist_fail``
   * - ``topo_sram_1p_256x64``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - as above with ``addr[7:0]``

The macros have no conflict handling. A read and a write of one word on the same
edge return undefined data, and the unit that owns the macro has to avoid or
bypass that case.

Clock gates and crossings
-------------------------

The threshold registers, the counters, the table request and answer registers,
the AHB address, request, staging and holding registers, and the TAP data
register are clocked through ``topo_clock_gate`` (``sg13g2_slgcp_1`` with
``scan_en`` on its test enable). The gates of registers with a reset are also
opened while that reset is asserted, so that a simulation that starts in reset
still loads the reset values.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - ``hclk``
     - ``core_clk``
     - ``host_req``
     - two-flop synchronizer
   * - ``hclk``
     - ``core_clk``
     - ``host_addr``, ``host_write``, ``host_wdata``, ``host_stage``
     - held while ``host_req`` is high
   * - ``core_clk``
     - ``hclk``
     - ``host_ack``, ``host_busy``, ``core_rst_n``, ``host_reset_pending``
     - two-flop synchronizer
   * - ``hclk``
     - ``core_clk``
     - ``host_reset_answer``
     - two-flop synchronizer
   * - ``core_clk``
     - ``hclk``
     - ``host_error``, ``host_rdata``
     - held from a cycle before ``host_ack`` rises until the request falls
   * - ``tck``
     - ``core_clk``
     - ``cmd_req``
     - two-flop synchronizer
   * - ``tck``
     - ``core_clk``
     - ``cmd_start``, ``cmd_abort``
     - held while ``cmd_req`` is high
   * - ``core_clk``
     - ``tck``
     - ``cmd_ack``, ``status_req``
     - two-flop synchronizer, one for each
   * - ``core_clk``
     - ``tck``
     - ``status_word``
     - held from a change of ``status_req`` until ``status_ack`` answers it
   * - ``tck``
     - ``core_clk``
     - ``status_ack``
     - two-flop synchronizer

The held signals need a ``set_max_delay`` no longer than one period of the
receiving clock (8.316 ns into ``core_clk``, 50 ns into ``tck``), so they settle
before the receiving side sees the synchronized qualifier. The TAP takes
``status_word`` on the edge after its synchronized ``status_req`` has changed,
two or more ``tck`` cycles after the first synchronizer stage could see the
change, so the word has long settled.

Verification
------------

Four unit testbenches and two fault simulations cover these units. Each runs in
Verilator and in the four-state simulator, and ``tests/mbist_fault/run.sh`` runs
both fault simulations. ``tb_status_crossing`` also runs in the sign-off bench.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Covers
   * - ``tb_ahb_regs``
     - register map, bad size, alignment and address, IDLE and BUSY transfers, pipelined transfers, table halves, zero-wait low halves (pipelined, while enabled and during core reset), idle rules, counters with clear, core reset pulses swept over table and register writes, a one-core-cycle reset swept over register and table writes and reads, core reset held and released, ``hresetn`` during an access and swept, an access in the first cycle after each reset
   * - ``tb_sram_wrappers``
     - read latency and hold of every wrapper, both ports of the two-port macros
   * - ``tb_tap_mbist``
     - IDCODE from the first edge after ``trst_n``, IR capture, BYPASS and unused codes, TDO edge and drive, a full run on one wrapper of each kind with the compare count, refusals, abort, core reset during a run, a command across core reset, ``trst_n`` during a shift and during a command
   * - ``tb_status_crossing``
     - ``topo_tap`` and ``topo_mbist`` with every crossing bit delayed by its own random 0 to one period of the receiving clock, drawn afresh at each change. 64 runs are started and polled by the interface's procedure with the fastest host, the TAP clock's phase swept against the run's end and reads aimed at each ``tck`` edge from 0 to 9 after it, some at a slower ``tck`` or with ``trst_n`` before the end. Every read that shows busy clear or done must show done with the run's final fail bits, and the first read after a start must show busy. Then 24 core resets at swept points of the handshake, each followed by reads of the reset status, a start while the core is held in reset, and 640 runs ending with fail bits 0xBA03, each followed by a core reset of one to eight core cycles at a swept point of the status handshake and by reads from the first ``tck`` cycles after the release. Every such read must show the whole word 0x2BA03 or the cleared word, and the cleared word once it is captured more than 10 ``tck`` cycles after the reset is asserted
   * - ``tb_mbist_fault``
     - a run against a 256x64 model with one stuck bit cell (stuck at one, then at zero) and a good 256x32 bank, and a clean run in between
   * - ``tb_bist_stuck_bits``
     - the whole block, started and read through the TAP, with stand-in two-port models that can hold one stuck bit cell: a clean run, then one fault in each claim bank and each FIFO in turn, then a clean run. Each run must set exactly the fail bit of the faulty memory and STATUS.bist_fail

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Verilator
     - Four-state simulator
   * - ``tb_ahb_regs``
     - pass
     - pass
   * - ``tb_sram_wrappers``
     - pass
     - pass
   * - ``tb_tap_mbist``
     - pass
     - pass
   * - ``tb_status_crossing``
     - pass
     - pass
   * - ``tb_mbist_fault``
     - pass, fail bit 15 set with the fault and clear without
     - pass, the same
   * - ``tb_bist_stuck_bits``
     - pass, 14 runs, each fault found in its own memory alone
     - pass, the same

In the sweep of a 3 ns core reset pulse over a table write, 111 of 300 positions
ended with ERROR and 189 with OKAY, every OKAY write was performed exactly once
and no access was performed twice.

The second sweep moves a reset pulse of one core cycle (8.316 ns) in steps of
0.9 ns from the end of the address phase to the end of the access. At every
position the access must end with ERROR, or with OKAY only when the pulse starts
less than two ``hclk`` cycles (41 ns) before ``ahb_hreadyout`` rises. Nothing
may be performed after the pulse, nothing twice, and the next accesses must
complete normally.

.. list-table:: One-cycle core reset sweep
   :header-rows: 1

   * - Access
     - Positions in flight
     - ERROR
     - OKAY in the last two cycles
   * - register write
     - 112
     - 67
     - 45
   * - register read
     - 112
     - 63
     - 49
   * - table high-half write
     - 178
     - 110
     - 68
   * - table low-half read
     - 165
     - 105
     - 60

The benches were also seen to fail on deliberately broken copies of the RTL (a
core that performs requests while its reset flag
is set, no wait for the core after ``hresetn``, compare one cycle early, no depth
mask on a 256-word macro, TDO on the rising edge, counter clear losing to an
event). ``tb_bist_stuck_bits`` fails on a copy whose claim bank collar ignores its
read pipeline in the compare, and on one whose FIFO collar reads its enable
register inverted, so it clears the fail flag in every cycle of the run. The
top-level testbench cannot show either, because its memories have no fault.
