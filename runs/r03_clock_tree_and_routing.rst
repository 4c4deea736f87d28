==========================================
R03: clock tree, routing and the ECO round
==========================================

The placed design of R02 was taken through the clock tree, global and detailed routing, an ECO round
on extracted wires, fill and the GDS merge (stages added in commits ``9bd11f3`` to ``9bdd4c8``).
Four runs decided the scripts as they stand.
Timing here is the flow's own, at SS for setup and FF for hold, on SS and FF Liberty with one set of
extraction rules.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - hold (ps)
     - overflow
     - router markers
     - area (um2, utilization)
   * - a: SRAM clocks on the nearest register leaf
     - clock tree
     - +28 (estimate)
     - +10
     -
     -
     - 18,338 (51%)
   * - b: stacked macros abutted
     - detailed route
     - +58.8
     - +10.6
     - 0
     - 9
     - 18,324
   * - c: gap between the chunk stacks only
     - detailed route
     - +65.9
     - +10.5
     - 0
     - 1
     -
   * - d: BIST bus held constant in the flow
     - fill
     - +37.7 (flow), -189 (sign-off, ``mbist`` at SS)
     - +13 (flow), -26 (sign-off, ``shift`` and ``mbist`` at FF)
     - 0
     - 0
     - 18,506 (52%)

Causes and fixes
================

a. One SRAM clock pin hung on a leaf 82 um away and arrived at 403 ps with a 263 ps edge.
   Each SRAM clock pin now gets its own buffer beside its pins, fed from the register tree, as the
   architecture asks (SRAM clocks on the register tree, not on a macro tree).

b. The nine markers were M4 spacing faults and shorts at pins on the edges where two macros touch.
   Stacked macros now stand four rows (1.08 um) apart (commit ``084837a``).

c. The last marker lay between the two selection FIFO macros, which still touched.
   The gap now covers that pair as well.

d. The flow held the wrappers' BIST select at 0, as the ``func`` mode does, so the BIST bus into
   the SRAMs got neither setup nor hold repair, and sign-off found ``mbist`` setup at -189 ps.
   The flow now leaves the BIST select and ``scan_en`` free, so that the BIST and shift paths are
   repaired with the functional ones (commit ``41d9e56``).

Result
======

The layout that went to the full sign-off run (R04) routed with no overflow and no router marker,
+49.2 ps of setup slack and +12.95 ps of hold slack in the flow, and 18,488 um2 of cells and macros
(52%).
The ``clk`` tree has 242 to 262 ps of insertion delay and 20 ps of skew.

Weaknesses
==========

* About 4,800 hold buffers are added: 2,247 at the clock tree, 1,060 at global route and 1,473 in
  the ECO round, most of those to endpoints that already met hold with the 10 ps margin.
* The ECO round reroutes 2,941 nets although nothing violates.
* The SRAM of buffer 2, odd half, is clocked 35 to 50 ps after the registers, since no ungated leaf
  lies near it; timing is met.
* Signals route from M2 upwards: M1 holds the cells' pins and its global routing capacity is set to
  zero, while the routing-layer setting stays M1 to M7.
