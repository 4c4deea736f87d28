=====================================
R14: the revision 2 ECO and its trial
=====================================

Run R14 built revision 2 on the filled database of release 1.1 (run R12's layout) and ran its first full sign-off.
The change itself was placed at once: spare group 08, 3 um from the BIST hold register and the running synchronizer, leaves every cell within reach of a full group (its loss takes the worst cell to 1.8 um inside its bound).
Its flops are clocked by ``clknet_leaf_39_clk`` and join chain 4 ahead of ``u_select_in.u_fifo_even.bist_fail``.
The work of the run went into holding the upper masks and into two faults that the first sign-off found.

Holding the masks
=================

The router was tried four ways, each judged by a layer-by-layer comparison of the DEF wiring and then by the sign-off's frozen check.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Routing
     - Layers changed
   * - A
     - every touched net held to M1 to M4
     - M2 to M7 and V1 to V6, with 21 nets rewired, the moved neighbours ``scan_en_0_15`` (M5, M6) and ``net5240`` (M5) among them
   * - B
     - only the five new nets held to M1 to M4, the others on their own layers
     - M2 to M4 and V1 to V3, and the branch of ``net204`` (the old ``running`` net) from its M7 trunk down to the synchronizer, 2 shapes each on M5 to M7 and 6 vias on V4 to V6
   * - C1
     - B, with that branch put back as a stub from M5 up
     - frozen check: ``layer/M5: net204 (VIA45 gone from 93.948 101.964)``, since a via counts on both its metals
   * - C2
     - C1 with the foot via, and a patch that gives its M4 pad the minimum area
     - M1 to M4 and V1 to V3 (GDS); the sign-off's frozen check holds M5 to M9 and V4 to V8

The incremental session of the global router removes every wire of a net whose pins change, so a net that loses one pin is routed again whole.
Holding such a net to M1 to M4 (attempt A) moved its trunk off M5 to M7, and the detailed router then moved neighbours on the upper layers to make room.
With the old nets on their own layers (attempt B), only the pruned branch remained above M4.
Restoring 1.1's pad patch alone left one router marker, ``Min Area`` on M4 (0.072 x 0.024 um against 0.002 um2), so the patch is sized from the layer's minimum area and width (86 nm).
C2 is kept, in ``eco/rev2/held_wires.py``.
The stub adds no load that release 1.1 did not have, and the router's own check lists its 11 dead ends on ``net204``, which the sign-off's routing check does not count.

First sign-off
==============

The first full sign-off of revision 2 (with the testbench of release 1.1, before its patch) failed these checks, and passed frozen, routing, placement, slack, electrical, drc and lvs::

    fail registers: 1 of 6893 registers' next states differ from the synthesised netlist: u_tap.dr_shift[29]
    fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_08_1 (clk) to u_tap.g_status_sync[0].u_sync.first_stage (tck)
    BENCH FAIL workload: IDCODE read 0bafa001 after trst_n, expected 1bafa001

* ``dr_shift[29]``: timing repair in release 1.1 had given pin A2 of ``u_tap._355_``, a load of version bit 29, a tie cell of its own (``u_tap._355__4451``), so moving the bit's net left that pin at 0 and the IDCODE read 0x0BAF_A001 (review F-3).
  The ECO now reads every load of each version bit from the synthesized netlist and moves the split one back to the bit's net.
* The running register is a spare flop, outside ``u_mbist.*``, so its crossing needed an entry of its own in the revision 2 configuration.
* The bench failures were the release 1.1 bench reading the new IDCODE, and went with the bench patch.

Figures of that trial, for the layout only: setup +69.1 ps at SS, hold +5.9 ps at FF, 0 cells added, removed, resized or moved, 13 nets rerouted.
The release run R15 gives the figures of the final ECO.
