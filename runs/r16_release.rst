r16: release 1.6, the BIST status across a core reset, the cell count and the utilization band
================================================================================================

Release 1.6 mends one fault of the RTL of release 1.5, tries three ways to bring the cluster
table's correction ports under the cell limit, and holds the floorplan check to its band again.

- A core reset cleared the BIST controller's status request while the TAP's synchronizer could
  already hold it. Two core cycles after the release the controller loaded the cleared word and
  requested again, and the TAP copied ``status_word`` while its bits were changing. The status
  sender (request, acknowledge synchronizer, settle chain) now takes ``trst_n`` as its reset
  (commit 3d3e4c0), so a core reset only clears the bits of the next word.
- Synthesis of release 1.5 gave 99,331 logic cells against at most 96,000. None of the three
  attempts below reached the limit with the layout routable, and the miss stays listed.
- The floorplan check's utilization band had been widened to 50.5-55%. It is 50.5-53.5% again,
  and the netlist's 53.9% is listed as a miss (commit 19a39ed).

The new layout is a new run of the flow, not an ECO on release 1.5's database. No functional ECO
or metal change exists; the timing ECO is a stage of the flow and ran again.

The status word across a core reset
-----------------------------------

``tb_status_crossing`` gained 640 trials: a run that ends with fail bits 0xBA03, a core reset of
one to eight core cycles at a swept point of the status handshake (half of them one to three
``tck`` periods after a rising request, where the TAP's synchronizer can hold a request it has
not answered), released on a core clock edge, and reads of MBIST_STATUS from the first ``tck``
cycles after the release. Every crossing bit keeps its random delay of up to one period of the
receiving clock, and some trials run ``tck`` at 50 to 100 ns. Each read must be the whole word
0x2BA03 or the cleared word, and the cleared word once it is captured more than 10 ``tck``
cycles after the fall.

.. list-table::
   :header-rows: 1

   * - Controller
     - Simulator
     - Checks passed / failed
     - Old word read, latest capture after the fall
   * - release 1.5 (new port unused)
     - Verilator
     - 2,181 / 37
     - 7.22 ``tck``
   * - release 1.5 (new port unused)
     - four-state
     - 2,185 / 34
     - 7.27 ``tck``
   * - 3d3e4c0
     - Verilator
     - 2,220 / 0
     - 7.15 ``tck`` (357.5 ns)
   * - 3d3e4c0
     - four-state
     - 2,220 / 0
     - 6.98 ``tck`` (349.2 ns)

Every failure on the old controller was a mixed word on the first read, captured 2.5 to 3.5
``tck`` cycles after the release, for example::

   core reset after run 15 (tck 50.00 ns, ..., 77.051 ns after a status_req toggle, 3 core edges, ...):
     read 1 captured ... (3.05 tck after the fall, 2.58 after the release) reads 28a01

The bound of 10 ``tck`` cycles in the interface comes from the control chapter's derivation
(7 cycles plus 133 ns); the bench's latest old-word read is a simulation figure, not a proof.
The check was seen to fail with the expected word changed to 0x2BA02 and with the bound cut to
5 cycles.

Cells: three attempts
---------------------

One rank parity can get a send and two corrections for three different ranks in one cycle, so
every working-copy entry needs three write sources and the table three read ports a parity,
whichever way the ports are arranged. The attempts therefore kept the structure and worked on
its build. Each figure is the logic cell count of a full synthesis of the block (buffers and
ties aside, as sign-off counts them).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Default effort
     - High effort
   * - RTL of 3d3e4c0 before the reset constraint, as it stands
     - 99,503
     - 
   * - 1a. Flags and lost bit outside the correction ports
     - 100,203
     - 98,290
   * - 1b. 1a and rank registers in place of the ports' one-hot selects
     - 100,327
     - 98,377
   * - 1c. AND-OR write select in place of the priority multiplexer
     - 
     - 97,773
   * - RTL of 3d3e4c0 with the reset constraint (commit c12ce04), as it stands
     - 100,455
     - 97,454
   * - 2. Synthesis at high effort (maximum effort keeps the same netlist)
     - 
     - 97,454
   * - 3. Synthesis for area (goal area, before the reset constraint)
     - 99,677
     - 

A small change of the RTL text redraws the whole netlist by about 1% either way, and none of
the trims gave fewer cells than the same RTL without them, so none is used. High effort saved
3,001 cells and 9,623 um2 of cell area, but its layout could not be routed at this outline:

.. list-table::
   :header-rows: 1

   * - Trial (RTL of c12ce04)
     - Setup after placement / clock tree / global route
     - Global route, end of the router's iterations
     - Congestion report
   * - high effort, 97,454 cells, 53.7% at the floorplan
     - +0.597 / +0.564 / -1.031 ns
     - 4,643 tracks on 2,378 edges
     - 4,979 tracks on 2,486 edges
   * - default effort, 100,455 cells, 53.9% at the floorplan
     - +0.575 / +0.525 / +0.217 ns
     - 710 tracks on 571 edges
     - 204 tracks on 156 edges

The high-effort netlist placed with a higher routing estimate (top 1% of gcells at 1.27 of the
target against 1.16 in run r15), and 4,352 of its 4,979 tracks lie in the 400 um square around
the notch corner, in the passage that the engines' sends cross to the cluster table's send buffers. We
stopped that trial before detailed routing. The release keeps the default effort (commit
ba3287e), at 100,455 logic cells.

The default-effort trial went on to the timing ECO: setup +0.150 ns and hold +0.098 ns, with the
router's 66 notch-pin markers and no other.

Utilization
-----------

The floorplan counts the synthesized cells with every flop as its scan twin: 2,219,779 um2 of
cells and 1,393,601 um2 of macros in a core of 6,710,029 um2, 53.9%, over the 53.5% that the
band allows. ``make floorplan-check`` prints the failure and stands it as the listed miss
``floorplan_utilization``; it fails if that row is missing, and also if it lists a check that
passes or names none (each seen on run r15's layout).

First sign-off and the clock pin
--------------------------------

Commit c12ce04 was cloned into an empty folder with an empty build folder and an empty home, and
``make signoff THREADS=8`` built the layout (the same figures as the default-effort trial, stage
by stage) and ran the sign-off command. Its crossings check failed on the new reset path::

   FAIL  crossings    13 of 14 items passed, 428 s
           fail reset/trst_n: trst_n to u_mbist.status_req: stage 1 of 2 (u_mbist.status_req) must
           feed one flip-flop of its own clock and nothing else, and feeds clockgate$_51.GATE, ...

A "reset" crossing names the first stage of a reset synchronizer, which the status sender is not.
Commit 3c2082a lists it as an "other" crossing with its reason, and ``signoff run --only
crossings`` then passed on the same layout (14 of 14). That run was stopped, and ``make
signoff`` at 3c2082a on the same build folder ran the whole sign-off command again. It ended
SIGNOFF FAIL on ``clocks`` and ``record``, with ``size`` and ``drc`` open and 26 checks passed::

   FAIL  clocks       40 of 44 items passed, 2148 s
           fail slew/func/typ_1p20V_25C: 162.35 ps (at most 150), u_ingest.u_noise.rdata[54]$_DFF_P_/CLK; 1 of 22088 pins over
   FAIL  record       16 of 20 items passed, 0 s
           fail exceptions: 19, recorded as 17 (within 0.02)
           fail wire_length_um: 1.2017e+07, recorded as 1.1756e+07 (within 2.35e+05)

Setup was +0.153 ns and hold +0.098 ns in that run. The register ``u_ingest.u_noise.rdata[54]``
is held at the noise table's pins, and the tree had given it a leaf buffer 170 um away, shared
with a register beside the buffer; the leaf wire, routed round the notch corner's congestion,
carried 0.163 pF, and the register's clock edge was 163 ps at the typical corner and 216 ps at
the slow one. No other register clock pin was over 0.18 ns at the slow corner. Commit 1b2a020
adds a step to the timing ECO: after the slew repair on the routed wires, every register clock
pin over 0.19 ns at the slow corner gets a ``sg13g2_buf_8`` beside it, hold is repaired again to
0.105 ns, and the changes are legalized and routed. On this layout it buffered that one pin, and
the new hold repair padded the paths that the routes had left between 0.098 and 0.105 ns, for
23,790 um2 of cells: setup +0.146 ns and hold +0.108 ns in the stage's own timing.

The record's figures were then written from the new ECO layout (``signoff run --only
size,placement,routing,power,slack,exceptions,constrained --record``, commit fe25c1f), since the
two new exceptions of the TAP reset and the new wire length differ from run r15's.

Sign-off
--------

``make fill`` at 1b2a020 rebuilt the timing ECO and the fill on the same build folder (the ECO
stage's figures equal the trial's above), the record was written at fe25c1f, and one ``make
signoff THREADS=8`` at fe25c1f on that build folder ran the sign-off command, then the project's
clock report, port check, port table, netlist simulations, notch pin check, density check and
hand-off views (61 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 24 s
           fail cells: 1.0046e+05 cells (at most 96000), buffers and ties aside; 64000 planned [open: ...]
   PASS  crossings    14 of 14 items passed, 400 s
   PASS  electrical   37 of 37 items passed, 854 s
   PASS  slack        84 of 84 items passed, 925 s
   PASS  ir           2 of 2 items passed, 1331 s
   PASS  clocks       44 of 44 items passed, 1662 s
   PASS  mutants      2 of 2 items passed, 1913 s
   PASS  routing      6 of 6 items passed, 2155 s
   PASS  lvs          13 of 13 items passed, 2164 s
   OPEN  drc          3 of 10 items passed, 2344 s
           fail rule/AFil.g2: 6 ..., M1Fil.h: 6, M2Fil.h: 6, M3Fil.h: 6, M4Fil.h: 5, M5Fil.h: 4 [open: tool: ...]
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN nidd_topo (not signed off): 28 passed; open: size, drc; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r15
     - Run r16
   * - Logic cells in synthesis
     - 99,331 (limit 96,000)
     - 100,455 (limit 96,000)
   * - Utilization at the floorplan
     - 53.9% (band then 50.5 to 55%)
     - 53.9% (band 50.5 to 53.5%, listed miss)
   * - Setup, worst over modes and corners
     - +0.220 ns
     - +0.146 ns (u_growth.phase[0] to engine 1's ready list)
   * - Hold, worst
     - +0.116 ns
     - +0.108 ns
   * - Worst register clock pin, typical corner
     - 117.0 ps
     - 112.4 ps
   * - Drop, VDD and VSS
     - 1.15%, 1.24%
     - 1.13%, 1.20%
   * - Power, virus workload
     - 146.4 mW
     - 147.2 mW
   * - Placed cells (sign-off's count)
     - 143,212
     - 148,351
   * - Core clock, mean insertion and spread (slow)
     - 2.422 ns, 0.503 ns
     - 2.784 ns, 0.636 ns
   * - Density markers of the notch windows
     - 32
     - 33
   * - Hand-off views, worst arc
     - 14.0 ps
     - 13.1 ps

The project's steps: the clock report, the netlist simulations (scan, reset, BIST, BIST with a
fault, capture and its planted faults), the notch pin check, the density check (lowest window
Metal2 at 26.95%) and the hand-off views passed. Two failed:

- ``make port-check`` stopped in three of its timing sessions: its script read a register's
  clock arrival with the port's clock, and ``trst_n`` now reaches ``u_mbist.status_settle_q[0]``
  on ``core_clk`` ("no rising arrival of tck"). Commit bbf19da reads the register with its own
  clock; on the same build ``make port-check`` then passed (every group within 5 ps of sign-off)
  and ``make port-check-faults`` saw its planted old reading order fail.
- ``make port-table`` found the buffer of ``twr_data[34]`` 38.26 um from its pin against 35 um.
  It is fixed from placement on, beside the notch corner's crowded rows. This stays a listed miss
  (``port_buffer_distance``).

Not run for this release: ``signoff run --release``, ``make drc-extra``, ``make fill-coupling``
and ``make unit-map``. The wider clock spread and the lower setup slack were not taken apart.
