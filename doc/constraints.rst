Constraints
===========

The block is timed in four modes, each with its own SDC file in ``constraints/``
(``func.sdc``, ``shift.sdc``, ``capture.sdc`` and ``mbist.sdc``). A mode file
only names its mode and reads ``nidd_topo.sdc``, which holds everything else,
arranged by clock and interface. Read on its own, ``nidd_topo.sdc`` gives the
functional mode. The same files serve synthesis, layout and sign-off, before and
after the clock tree is built.

Clocks
------

The three clocks are asynchronous to each other and are named after their ports.

======== ================ ============ ===============================
Clock    Functional (ns)  Shift (ns)   Domain
======== ================ ============ ===============================
core_clk 8.316            40           everything but the two below
hclk     20               40           AHB-Lite front end
tck      50               40           TAP
======== ================ ============ ===============================

Every clock gets 0.25 ns of setup uncertainty and 0.05 ns of hold uncertainty in
every mode. On-chip variation is a 5% derate, early and late, on cell and net
delays. Once ``clock_tree_built`` is set, the clocks are propagated.

Modes
-----

``test_mode`` and ``scan_en`` are static within a mode and are held by case
analysis. In memory BIST the output of the March controller's enable register
(``u_mbist.bist_enable_q``) is also held at 1, so the paths from the controller
into the BIST ports of the macros are the ones timed.

======= ========= ======= =========================================
Mode    test_mode scan_en Purpose
======= ========= ======= =========================================
func    0         0       normal operation
shift   1         1       scan shift, every clock at 25 MHz
capture 1         0       at-speed capture at the functional periods
mbist   0         0       March test of the 15 macros
======= ========= ======= =========================================

Ports
-----

Port delays are counted from the mean clock arrival at the port registers, so
they stay right once the tree is built. The constraints pick the register whose
clock arrives nearest that mean when they are read, and count every budget from
its clock pin. Sign-off reads them after its parasitics, so every timed stage
of the flow reads them again once its own parasitics or estimates are in. Read
before, they picked a register that the extracted tree clocks 65 ps later, and
the flow timed every port 64 ps kinder than sign-off (run r12). The flow's
finishing and ECO stages also extract as sign-off does, and ``make port-check``
holds each port group's slack in the flow to sign-off's at both corners. The block has no pads. We model every
input as driven by a ``sg13g2_buf_4`` at the chip level, every clock by a
``sg13g2_buf_8``, and every output as loaded with 15 fF (a register pin and
about 100 um of wire).

============================ ========= ========== ========== =====================================
Ports                        Clock     Max (ns)   Min (ns)   Reason
============================ ========= ========== ========== =====================================
twr_*                        core_clk  3.0        0.0        tower input budget
clu_*                        core_clk  4.2        0.0        cluster output budget
ahb_* in and out             hclk      9.0        0.0        AHB budget, each way
core_rst_n                   core_clk  3.0        0.0        released like the tower words
hresetn                      hclk      9.0        0.0        an AHB signal like the others
trst_n                       tck       10.0       0.0        released on the rising edge of TCK
jtag_tms, jtag_tdi           tck fall  10.0       0.0        host drives them on the falling edge
jtag_tdo                     tck       10.0       0.0        host samples on the rising edge
scan_in, scan_out            chain     40%        0.0        16 ns of a 40 ns shift cycle
============================ ========= ========== ========== =====================================

The release of ``core_rst_n`` is timed like the tower words, because the chip releases it from its own
synchronizer on ``core_clk``. The BIST controller takes the reset through ``reset_seen_q``, which the
reset clears, and two more flops, and clears its registers synchronously (control chapter, memory
BIST). The paths from those registers to the status word for the TAP are therefore ordinary
``core_clk`` paths, and no exception covers them.

The JTAG pins follow IEEE 1149.1. The host changes TMS and TDI after the falling
edge of TCK and the TAP samples them on the rising edge, while the TAP launches
TDO on the falling edge and the host samples it on the next rising edge. Each
side therefore has half a period of 25 ns, and we give the host and the chip
wiring 10 ns of it. For example, TDO leaves its register at 25 ns and must be at
the pin by 40 ns.

The resets are asserted asynchronously and released by the chip, synchronously
to their own clocks, from its own reset synchronizers. Each reset therefore has
an input delay against its clock, so recovery and removal are checked at every
register in every mode. We give each the window of the interface that it
belongs to.

Scan chains 0 to 7 shift on ``core_clk``, chain 8 on ``hclk`` and chain 9 on
``tck``. Their ports get 40% of their clock's period on each side, which is
16 ns in shift. The same share applies in the other modes, where the ports
still have paths but carry nothing.

Clock domain crossings
----------------------

Every crossing goes through a two-flop synchronizer or a request and
acknowledge handshake whose data is held from request to acknowledge. The
receiver reads the data at least one of its own periods after the first
synchronizer stage can see the request. We therefore bound every path of a
crossing to one period of the receiving clock with
``set_max_delay -ignore_clock_latency``, which keeps the data ahead of its
request, and cut hold with ``set_false_path -hold``. There is no blanket false
path and no clock group.

============ ============ ========== ==================================================
From         To           Bound (ns) Carries
============ ============ ========== ==================================================
core_clk     hclk         20.0       acknowledge, read data, core reset state
hclk         core_clk     8.316      request, address and write data
core_clk     tck          50.0       BIST status word, its request, command acknowledge
tck          core_clk     8.316      BIST command, its request, status acknowledge
``trst_n``   core_clk     25.0       TAP reset of the BIST status sender
============ ============ ========== ==================================================

The bounds stay at the functional periods in shift, where they are easily met.
The TAP reset's bound is taken from the tck edge that releases it, input delay
included. It keeps the sender's reset within half a ``tck`` period of the TAP's
own flops, so both ends of the status handshake are in reset together (control
chapter, status through the TAP). Removal is cut, because at the release every
sender flop already holds what its input gives but the first stage of its settle
chain, which synchronizes the release.

Transition limits
-----------------

Every mode sets a maximum transition of 1.0 ns on data nets and 0.3 ns on
clock nets, and the flow's repair works to them after placement, after the
clock trees, at global routing and in the timing ECO. Without a limit in the
constraints, repair works to the library's default of 2.507 ns, the last point
of its slew tables. On release 1.1's layout (run r10) the slowest data edge was
1.79 ns at the slow corner, and 3,968 pins were over 1.0 ns.

The data limit comes from three figures. The core period is 8.316 ns, and we
keep an edge to about 12% of it, because a slower edge adds its own delay and
noise sensitivity to every stage it drives. The library's delay tables have
points at 0.641, 1.263 and 2.507 ns, so an edge under 1.263 ns is read from the
finely spaced part of the tables rather than from their last, wide step. The
SRAM inputs have a limit of 0.595 ns in their own views, which stays in force
on top of the constraints, so the nets into the macros are held to that.

The clock limit follows from sign-off's bar of 150 ps at the clock pins at the
typical corner. Release 1.2's first layout (run r11) measured the ratio of the
two corners on one clock net: 0.37 ns at the slow corner was 214.6 ps at the
typical one, a ratio of 0.58, so 0.3 ns at the slow corner is about 174 ps at
the typical one and does not by itself hold the bar. The constraints keep
0.3 ns on every pin of the clock nets at every corner, and the tree builder
holds the registers' clock pins to 0.26 ns at the slow corner, which is 150 ps
by that ratio.

Sign-off's electrical check does not report the clock path limit. It passed
release 1.7's layout (run r17) with 32 pins of the trees over 0.3 ns at the
slow corner, worst 0.3775 ns at the input of ``clkbuf_3_5__f__001117_``. The
clock report (``make clock-report``, a step of ``make signoff``) therefore
times every pin of the nets that the layout marks as clock nets at both
corners, with the flow's extraction, and fails where one is over the limit
that the mode's constraints set.

Constant nets
^^^^^^^^^^^^^

The router's timing gives a net that is constant in the timed mode no edge at
all, while sign-off's timer computes the edge of every net from its driver and
load. In run r11 every one of the 287 data pins over 1.0 ns lay on such a net:

- The tie-high of the 20,924 reset pins of registers without a reset (every
  register of the kit has a reset pin), which synthesis gives one tie cell and
  which repair had grown into chains of one-times buffers for the fanout limit.
- The scan enable tree, which every mode holds constant by case analysis
  (0 in the functional and capture modes, 1 in shift).

The flow now gives each constant pin a tie cell of its own beside it, after the
first placement and ahead of the timed one, and repair joins ties that stand
close, up to the fanout limit. Every slew repair runs with ``scan_en`` and
``test_mode`` free of their case analysis, so that their trees are repaired to
the limits, and puts the functional mode's values back after it.

Clock gates are one-times cells that stay beside their enable logic, and where
the tree builder put a branch's first buffer far away, the gate's output edge
was 0.37 ns at the slow corner. After the trees are built, the flow moves that
buffer beside the gate, or adds one there, wherever a gate's loads see more
than 0.2 ns on estimated wires.

Those 32 pins of run r17 lay on the root nets of the large gated trees, where
one sg13g2_buf_8 drives four to six buffers up to 600 um apart, and on one
trunk net of ``core_clk``. The tree builder held them to the limit on its
placement estimate, and the routed wires gave up to 1.4 times that (0.271 ns
estimated and 0.378 ns routed on the worst net). So once the trees are evened,
every tree buffer whose loads see more than 0.19 ns on estimated wires takes
sg13g2_buf_16. In run r18 that took 30 buffers, and the worst clock net pin
read 0.287 ns at the slow corner, on a net whose driver was a sg13g2_buf_16
already and whose routed edge was 1.6 times its estimate.

The timing ECO repairs with a 20% margin below these limits, to 0.8 ns on data
nets, because the nets it reroutes and the metal fill, which the extraction
does not see, add load after its own timing. Sign-off's electrical check reads
the limits from the constraints, and its configuration names the data limit as
``max_slew_ns`` too.
