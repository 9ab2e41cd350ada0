r09: sign-off from a clean checkout, and release 1.0
====================================================

Commit f8d85ec was cloned into an empty folder with an empty build folder and an empty home, and
``make signoff`` ran at eight threads. It synthesized the RTL, built the layout through the
timing ECO, ran the sign-off command, and then the project's clock report, netlist simulations,
notch pin check and hand-off views. The whole run took 33 minutes and exited with 0.

::

   SIGNOFF PASS nidd_topo: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 5 points of power.sources; VSS at the 5 points of power.sources
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed
   PASS scan-sim: 10 chains, 2749 bits each, 5499 shift cycles
   PASS reset-sim: 10 outputs known after each reset, 718 core cycles
   PASS bist-sim: done after 10642 core cycles, fail bits 0x0000 as expected
   PASS bist-fault-sim: done after 10642 core cycles, fail bits 0x8420 as expected
   PASS router_markers: 66 markers, each a tower pin touching the notch edge
   PASS timing_slow: 542 setup and hold arcs and 448 clock-to-output arcs within 15 ps of flat timing

Figures
-------

================================== ===================== =====================
Figure                             Run r07 (a5f8987)     Run r09 (f8d85ec)
================================== ===================== =====================
setup slack, worst mode and corner +0.119 ns             +0.138 ns
hold slack, worst mode and corner  +0.073 ns             +0.074 ns
static drop, VDD                   20.7 mV (1.73%)       13.2 mV (1.10%)
static drop, VSS                   25.7 mV (2.14%)       15.2 mV (1.27%)
power, virus workload              147.7 mW              147.9 mW
core tree, slow corner             2.618 ns, 0.460 ns    2.317 ns, 0.291 ns
global-route overflow              2,225 tracks          23 tracks
sign-off verdict                   FAIL (ir)             PASS
================================== ===================== =====================

The core tree's figures are mean insertion and spread at the registers. The margins of run r07
are kept. The tree's spread fell with the new placement, not from any change to the tree's
settings. VDD's worst pin is at (1177.5, 567.5) um and VSS's at (1200.9, 616.4) um, both in the
gap between the bank pairs beside the right column, where the straps are left out for routing.

The flow's own figures at each stage were: placement +0.538 ns, clock trees +0.536 ns, global
route +0.133 ns, detailed route +0.157 ns after its repair, finishing -0.170 ns on the scaled
extraction, and +0.005 ns after the timing ECO, which sign-off read as +0.138 ns. The same
figures came out of the build in the working checkout at the same thread count, so the flow
repeats exactly.

Release run
-----------

``signoff run signoff/nidd_topo.toml --release`` ran on the same build folder, with its own
output folder, after the whole run had ended. It took 30 minutes at eight threads, beside the
extra DRC run below, and gave the same figures: setup +0.137713 ns, hold +0.074317 ns and a drop
of 1.270% on the worse rail.

::

   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS nidd_topo: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release. Release 1.0 is the RTL and layout of commit f8d85ec.

The kit's extra DRC rules
-------------------------

``make drc-extra`` runs the kit's deck with its extra rules on run r09's GDS, in a folder of its
own (``build/signoff_drc_extra``), from a copy of the configuration with ``extra_rules = true``.
It was started on run r09's build folder at two threads while the release run went on. The main
rules' front-end, back-end and well passes ran first, and the extra deck then ran on one core.

It had not ended when the session that started it stopped, but the run went on and ended
2 hours 32 minutes after its start. Its report was read at the start of the next session. The
GDS it judged has the same checksum as the one that the whole run r09 read.

::

   PASS  drc  3 of 3 items passed   (report of build/signoff_drc_extra, 9,108.7 s)
   deck: ran 862 KLayout rules
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 8739.32 seconds (12.7 GB)

So release 1.0's GDS passes the kit's extra rules with no marker. Density was still not checked
in that run.
