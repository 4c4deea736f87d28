=====================
R15: release 1.2 run
=====================

Run R15 is the release run of release 1.2 on commit ``a36b3fe``.
It used a clean checkout beside the locked limits, with an empty build folder, and the commands of the README as they stand, at the default eight threads and jobs::

    make signoff
    make handoff handoff-1.1
    make rev2-picture
    make own-checks-selftest check-selftest bumps-selftest figures-selftest sram-hold-selftest \
      bump-current-selftest handoff-lef-selftest handoff-lef-compare-selftest \
      rev2-status-selftest rev2-masks-selftest rev2-spares-selftest
    make paths FINAL_DIR=build/rev2/flow OWN_DIR=build/rev2/own
    make ir-maps RUN=R15 SIGNOFF_FULL=build/signoff/rev2 FINAL_DIR=build/rev2/flow

``make signoff`` took 75 minutes and passed::

    SIGNOFF PASS bafa_rld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bafa_rld_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of both releases passed, and so did every self-test.
The release flow rebuilt release 1.1's filled DEF byte for byte equal to run R12's (sha256 ``e3ddb0a8...``), and the ECO gave the same DEF as its trial in run R14.
The status poll failed on release 1.1 as it must (run R13), and passed on revision 2's RTL and final netlist.

Revision 2 against release 1.1
==============================

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (release 1.1)
     - R15 (release 1.2)
   * - standard cells, cell area
     - 35,525, 5,449.1 um2
     - the same (0 added, removed, resized or moved)
   * - nets rerouted
     -
     - 14
   * - masks changed
     -
     - M1, M2, M3, M4, V1, V2, V3 (``r15_masks.txt``)
   * - spare groups
     - 61 full
     - 1 used (08), 60 full, 22 the only cover of some cell
   * - largest distance to a full group
     - 23.8 um, 18.2 um weighted
     - the same, and 15.9 um for the 639 cells whose nearest group was 08
   * - setup at SS, ``func`` and ``mbist``
     - +69.1 ps
     - +69.1 ps
   * - setup at SS, ``shift``
     - +618.3 ps
     - +323.0 ps, the fail bits' new 500 ps bound
   * - setup at FF, ``func`` and ``mbist`` / ``shift``
     - +199.5 ps / +780.6 ps
     - +199.2 ps / +420.7 ps
   * - hold at SS, every mode
     - +25.2 ps
     - +25.2 ps
   * - hold at FF, every mode
     - +6.0 ps
     - +5.9 ps
   * - power at the workload
     - 90.94 mW
     - 90.94 mW
   * - static drop, VDD / VSS
     - 1.72% / 1.69%
     - 1.72% / 1.69%
   * - scan chains
     - 6,804 registers, 850 and 851
     - 6,806, chain 4 of 852
   * - IDCODE
     - 32'h1BAF_A001
     - 32'h2BAF_A001

The change is small against the block, and most figures did not move.
The new setup figure in shift is the fail bits' crossing, 148 ps of arrival at SS against the 500 ps bound less the 30 ps uncertainty, so the fail bits settle at least 820 ps before ``done`` can arrive at the synchronizers (review F-2).
Hold at FF lost 0.1 ps on its worst path, a scan input in shift.

The flow's own reading of the new paths, at SS and FF with the flow's constraints and ``scan_en`` free, gives hold slacks of +24.5 ps (into the scan input of ``u_select_in.u_fifo_even.bist_fail``), +25.1 ps (the scan path between the two spare flops) and +36.4 ps (into the first spare flop), so no spare buffer was needed.
The worst paths of the three modes are in ``r15_worst_paths.txt``.

The LEF abstract of release 1.2 equals release 1.1's::

    LEF PASS build/handoff/bafa_rld.lef equals build/handoff_1.1/bafa_rld.lef: macro bafa_rld size 235.170 BY 156.600,
    962 signal pins with 962 shapes, VDD 65 shapes, VSS 63 shapes, 1061 obstruction shapes

All 21 hand-off files of release 1.2 and the 19 of release 1.1 were built and passed their LEF and timing checks.
The drop maps ``ir_vdd.png`` and ``ir_vss.png`` and the bump currents ``r15_bump_current.txt`` come from revision 2's sign-off run.
The unit map ``layout_units.png`` was drawn by ``make rev2-picture`` and reduced to 64 colours.

Seen and left alone
===================

* The hold register's output net gained two gate inputs, so its path to ``sel_ready`` lost about 10 ps in the flow's reading (+72.7 ps at SS), still above the walker loop's +56.1 ps there.
* The stub of ``net204`` shows as 11 dead ends in the router's own check, which the sign-off's routing check does not count.
* 22 spare groups are now the only cover of some cell, one more than in release 1.1.

Not checked
===========

* The deck ran on part of the die's windows, as in every sign-off run.
* The SRAMs' timing, power and drop are estimates from their typical-only views.
* The status model resolves changes only within the crossing's bound, with no resolution time beyond it, and no ``refused`` change fell inside the bound.
