r17: release 1.7, the BIST controller on a synchronized core reset and the port buffers' sites
=================================================================================================

Release 1.7 mends one fault of release 1.6's RTL and one of its layout, and lays the block out
again from its RTL.

- The BIST status word (``status_word``) was loaded on a ``core_clk`` edge from ``busy_q``,
  ``done_q``, ``refused_q`` and ``fail_q``, which ``core_rst_n`` cleared asynchronously. A reset
  asserted within the spread of those clears before a load edge loaded a word of both, and the
  TAP took it whole. The controller now clears every register synchronously, from two flops that
  follow ``reset_seen_q``, a flop that the reset clears however short it is and that is set again
  only once the second flop shows the reset (commit f690589). The command synchronizer lost its
  reset, and a start now also needs the block's idle level synchronized over two edges, since
  that level rises between edges when the core reset clears the registers behind it.
- Legalization treats every partial placement blockage as closed. The buffers of the notch pins
  beside the notch corner's blockage were pushed into the rows behind their neighbours', up to
  38.26 um from the pin (``twr_data[34]``). Each port buffer is now fixed on the legal site
  nearest its pin, clear of blockages, fixed cells and the buffers already placed, before the
  first legalization (commit 6b59efe). The floorplan check holds every port buffer within 35 um
  on the placed layout (commit 523e476).

The RTL change moves 54 flops of the controller to a synchronous clear and adds five, so the
layout is a new run of the flow, not an ECO on release 1.6's database. No functional ECO or
metal change exists; the timing ECO is a stage of the flow and ran again.

The status word across a core reset
-----------------------------------

``tb_status_crossing`` gained ``core_reset_before_load``: 320 trials, each after a run that ends
with the word 0x2BA03. Every one of the word's 19 source bits reaches ``status_word`` through its
own delay, drawn from 0.2 to 0.8 ns for each bit and trial; on every load edge the bench forces
the word that those delayed copies hold, and checks it against the RTL's own word wherever no bit
changed within 0.8 ns of the edge (168,270 load edges matched in Verilator on the new RTL).
``core_rst_n`` falls 1 to 999 ps before a load edge, stays low for one to eight core cycles and
rises 1 ps to 3 ns after an edge, and MBIST_STATUS is read from the first ``tck`` cycles after
the release. A read must be 0x2BA03 or the cleared word, and the cleared word once it is captured
more than 10 ``tck`` cycles after the fall.

.. list-table::
   :header-rows: 1

   * - Controller
     - Simulator
     - Mixed loads / mixed reads
     - Checks passed / failed
   * - release 1.6 (46f9b2d)
     - Verilator
     - 146 / 92
     - 3,406 / 92
   * - release 1.6 (46f9b2d)
     - four-state
     - 155 / 102
     - 3,399 / 102
   * - f690589
     - Verilator
     - 0 / 0
     - 3,498 / 0
   * - f690589
     - four-state
     - 0 / 0
     - 3,500 / 0

Mixed reads on the old controller were words such as 0x2B002, 0x2A203 and 0x21A02, captured 3.5
to 4.5 ``tck`` cycles after the fall. On the new controller the old word was last read 5.66
``tck`` cycles after the fall in Verilator and 5.61 in the four-state simulator, against the
control chapter's bound of 7 cycles plus 158 ns. The bench does not model reset skew across the
word's own flops or the resolution of the new synchronizer.

Resets shorter than a core cycle and released between edges, which the bench's older part
``core_reset_during_run`` makes, were missed by a first version of the mend that sampled
``core_rst_n`` with two plain flops: five of its trials in Verilator and two in the four-state
simulator read a busy run after the reset. ``reset_seen_q`` catches them. The BIST_EN check of
``tb_tap_mbist`` skipped changes only while ``core_rst_n`` was low; it now skips only a fall of
BIST_EN up to the fourth core edge after a reset falls, where the controller now clears, and was
seen to fail on a copy of the RTL that clears BIST_EN with the macro enables at a normal run end.
The four control benches pass in both simulators (``tests/unit/control/run.sh``, 8 passed).

Port buffers
------------

In run r16's placed layout every partial blockage was empty, although global placement had put
3,729 cells in them (2,203 in the gap between the bank columns); the legalizer moved them all
out. The notch corner's blockage covers the rows beside the lowest pins of the notch's vertical
edge, so their buffers took the rows above, behind the buffers of the next pins. The new
placement of the port buffers gives:

.. list-table::
   :header-rows: 1

   * - Edge
     - Run r16, largest (um)
     - Run r17, median / largest (um)
   * - bottom
     - 
     - 8.7 / 13.0
   * - left
     - 
     - 10.4 / 13.8
   * - notch, horizontal edge
     - 
     - 7.1 / 10.1
   * - notch, vertical edge
     - 38.26
     - 10.3 / 13.6

The floorplan check's new ``port_buffers`` measures as the port table does; it fails on run
r16's placed DEF on ``twr_data[34]`` at 38.26 um and passes run r17's (farthest ``clu_data[9]``
at 13.77 um). Its planted case moves the buffer of ``ahb_haddr[0]`` 40 um away and must fail.

The layout
----------

Commit f690589 and 6b59efe's changes were applied to a clean clone of 46f9b2d with an empty
build folder and an empty home; ``make place THREADS=8`` and then ``make fill THREADS=8`` built
the layout. The constraints then differed from 6b59efe by one comment, which was put in with the
file's date kept, and the clone was set to 6b59efe with its files unchanged. Synthesis gave
100,742 logic cells (106,094 cells in all) and 53.8% at the floorplan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold, fast (ns)
   * - place
     - +0.416
     - 
   * - cts
     - +0.396
     - +0.087
   * - grt
     - +0.237
     - +0.039
   * - finish
     - +0.279
     - +0.072
   * - eco
     - +0.313
     - +0.105

Global routing ended its iterations 34 tracks over the adjusted capacity on 34 edges (run r16:
710 on 571), and the congestion report lists 95 tracks on 82 edges: 40 around the notch corner,
39 where the gap between the bank pairs meets the column gap and 3 just outside the notch box.
The netlist differs from run r16's in many places, since synthesis redraws it with any RTL
change, so this run does not show how much of the gain comes from the port buffers.

The record's figures were written from this layout at 2fef3f3 (``signoff run --only
size,placement,routing,power,slack,exceptions,constrained --record``, 17 minutes), since the wire
length and slacks differ from run r16's.

Sign-off
--------

One ``make signoff THREADS=8`` at 2fef3f3 on that build folder ran the sign-off command, then the
project's clock report, port check, port table, netlist simulations, notch pin check, density
check and hand-off views (54 minutes)::

   OPEN  size         1 of 2 items passed, 19 s
           fail cells: 1.0074e+05 cells (at most 96000), buffers and ties aside; 64000 planned [open: ...]
   PASS  crossings    14 of 14 items passed, 288 s
   PASS  slack        84 of 84 items passed, 783 s
   PASS  ir           2 of 2 items passed, 1373 s
   PASS  clocks       44 of 44 items passed, 1657 s
   PASS  mutants      2 of 2 items passed, 1763 s
   PASS  routing      6 of 6 items passed, 1834 s
   OPEN  drc          3 of 10 items passed, 1961 s
           fail rule/AFil.g2: 6 ..., M1Fil.h: 6, M2Fil.h: 6, M3Fil.h: 6, M4Fil.h: 5, M5Fil.h: 4 [open: tool: ...]
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN nidd_topo (not signed off): 27 passed; open: size, drc; not applicable: lock, frozen, rebuilt, levels, faults

The clone had no lock folder beside it, so ``lock`` had nothing to compare; with the lock folder
linked beside the clone, ``signoff run --only lock`` on the same build passed (2 of 2). Every
density window marker lies at x 1600 um or more and y 800 um or more, so each reaches into the
notch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r16
     - Run r17
   * - Logic cells in synthesis
     - 100,455 (limit 96,000)
     - 100,742 (limit 96,000)
   * - Utilization at the floorplan
     - 53.9%
     - 53.8%
   * - Setup, worst over modes and corners
     - +0.146 ns
     - +0.314 ns (u_cluster_table.corr_rank_q[5] to g_lane[0].entry_q[21])
   * - Setup with every filler grounded (flow's timing)
     - not measured
     - +0.221 ns, against +0.313 ns without fill
   * - Hold, worst
     - +0.108 ns
     - +0.105 ns
   * - Worst register clock pin, typical corner
     - 112.4 ps
     - 107.5 ps
   * - Drop, VDD and VSS
     - 1.13%, 1.20%
     - 1.16%, 1.38%
   * - Power, virus workload
     - 147.2 mW
     - 146.7 mW
   * - Wire length
     - 12.04 m
     - 11.84 m
   * - Placed cells (sign-off's count)
     - 148,351
     - 144,201
   * - Core clock, mean insertion and spread (slow)
     - 2.784 ns, 0.636 ns
     - 2.359 ns, 0.368 ns
   * - Global route, router's count at the end of its iterations
     - 710 tracks on 571 edges
     - 34 tracks on 34 edges
   * - Density markers of the notch windows
     - 33
     - 33
   * - Hand-off views, worst arc
     - 13.1 ps
     - 18.5 ps (slow corner, inputs, within 15 ps plus the report's rounding)

The worst ``VSS`` pin is the ``core_clk`` tree buffer ``clkbuf_3_0_0_core_clk`` at (1133.2, 616.4)
um, in the gap between the bank pairs near the column gap, 16.5 mV. It meets the 1.6% limit but
leaves the chip about 0.28% at 1.25 times the virus power; its cause was not taken apart.

The project's steps: the clock report, the port table (every port within 13.8 um of its pin) and
its planted cases, the netlist simulations (scan, reset, BIST, BIST with a fault, capture and its
planted faults), the notch pin check, the density check (lowest window Metal2 at 27.13%) and the
hand-off views (8 of 8) passed. The port check failed::

   func   ahb      hold   fast     +0.128    +0.119     +8.5     +8.5     +0.0     +0.0  FAIL

The flow, with both corners in one session, counts the ``hclk`` budgets from
``u_ahb_slave.host_addr[11]``, while sign-off, one corner a session, takes ``access_addr_q[4]``
at the fast corner, whose clock arrives 9 ps earlier. It is listed (``port_check_ahb``).

Afterwards, on the same build: ``make fill-coupling`` (above), ``make spare-table`` (passed),
``make unit-map`` (engines 17 to 52% inside their planned regions), ``make ir-maps``, ``make
integration-tables`` and ``make picture``. ``make drc-extra`` then ran 862 rules of the kit's deck
with its extra rules on the filled GDS in 60 minutes, after the whole sign-off had ended:
its only markers are the same 33 density windows and TopMetal2's minimum.

The release run
---------------

``signoff run --release -j 8`` at 2fef3f3 on the same build, with the lock folder linked beside
the clone, ran after ``make drc-extra`` had ended (34 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  size         1 of 2 items passed, 26 s
   FAIL  drc          3 of 10 items passed, 2042 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL nidd_topo (not signed off): 28 passed; failed: size, drc; not applicable: frozen, rebuilt, levels, faults

It fails on the same rows as the whole sign-off run, which a release may not leave open.
