d08: the router's markers at the tower input pins
=================================================

The router's own rule check counts 66 shorts on the routed, finished and ECO layouts in
``build/`` (32 on Metal2, 34 on Metal3), and sign-off's routing and DRC checks find none
of them. Every marker is a tower input pin against an obstruction, as a sliver two database units
wide centred on an inner edge of the notch (``build/route/drc.rpt``)::

  violation type: Short
      srcs: net:twr_data[32] obstruction:
      bbox = (1898.8790, 1196.8200) - (1898.8810, 1197.0200) on Layer Metal3
  violation type: Short
      srcs: net:twr_data[0] obstruction:
      bbox = (1983.1800, 1186.9190) - (1983.3800, 1186.9210) on Layer Metal2

Cause
-----

We loaded the routed database of run r06 (``build/route``) and ran the router's check on it
(``detailed_route -check_only`` and ``drt::check_drc``, two threads, a few seconds each). Both
gave the same 66 markers. The pin shapes are what the floorplan asks for. ``twr_data[32]`` spans
x = 1897.68 to 1898.88 um, so it lies inside the L and ends exactly on the notch edge, and the
Metal2 pins end exactly on y = 1186.92 um. The router's wires enter each pin about 1 um from the
edge. The cluster pins end on the left edge of the die in the same way and give no marker.

We then moved the outer edge of all 66 pins in a copy held in memory and checked again. The
router's die is the bounding rectangle, and it treats the notch as an obstruction with the full
metal spacing. A pin that touches it is a short, and one that ends less than 0.21 um from it is a
spacing fault. With the die set to the bounding rectangle and the pins unchanged, no marker was
left.

.. list-table::
   :header-rows: 1

   * - Copy of the r06 routed database
     - Markers
     - Kind
   * - as routed, pins ending on the notch edge
     - 66
     - Short
   * - pins 5 nm into the notch
     - 66
     - Short
   * - pins 1 nm into or short of the notch, off the 5 nm grid
     - 199
     - 66 Short or Metal Spacing, 133 Off Grid
   * - pins 5 to 205 nm short of the edge
     - 66
     - Metal Spacing
   * - pins 210 to 500 nm short of the edge
     - 8
     - Metal Spacing, at Metal2 via landings of the old wires 55 nm from the notch floor
   * - die as the bounding rectangle
     - 0
     -

The markers therefore come from the router's model of the notch, not from the layout. A pin of a
hard block must end on the block's edge so that the chip's wire can reach it from the notch, so
we keep the pins where they are. Pulling them 0.21 um in would leave the chip a gap to bridge into
the block, and a rectangular die was ruled out in the floorplan.

Check
-----

``make notch-pins`` (``flow/scripts/check_notch_pins.py``) reads a routed stage's DEF and the
router's report of the same stage. It passes when every tower pin lies inside the L and ends on an
inner edge of the notch, and every marker of the report is one of these pins touching that edge.
Any other marker fails it, including a spacing fault or a wire at the notch.
``make notch-pins-faults`` plants four faults from ``tests/cases/notch_pin_faults`` and each one
fails. Two copies of the routed database written during this run also fail the check. With the
pins 0.1 um short of the edge, ``tower_pins_on_edge`` and ``router_markers`` fail. With the pins
5 nm into the notch, ``tower_pins_inside`` fails as well. On the ECO layout in ``build/eco`` the check gives::

  PASS tower_pins_on_edge: every shape ends exactly on an inner edge of the notch
  PASS router_markers: 66 markers, each a tower pin touching the notch edge
  5 passed, 0 failed

Not done
--------

No routing was run again, and the floorplan and pin scripts are unchanged. The next flow run
must show the same 66 markers of this kind and no other marker in the router's check of the
finishing and ECO stages, with ``make notch-pins`` passing and sign-off's routing and DRC checks
still clean. The block's abstract for the chip was not looked at. It must leave the notch free and
show the tower pins on its edge.
