====
Runs
====

Each run that decided something has a record here.
Slack is at SS for setup and FF for hold; before the clock tree the clocks are ideal.
Area is that of cells, taps and macros, with the utilization of the core where it was measured.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - R01 trial synthesis
     - ``c52e7c5``
     - synthesis
     - -46.2 (before repair)
     - -286.1
     -
     -
     -
     - 16,773.6
   * - R02 placement
     - ``fb35194``
     - detailed placement
     - -4.2
     - -4.2
     - +10.1
     -
     -
     - 18,029 (50%)
   * - R03a SRAM clocks on the nearest leaf
     -
     - clock tree
     - +28
     - 0
     - +10
     -
     -
     - 18,338 (51%)
   * - R03b stacked macros abutted
     -
     - detailed route
     - +58.8
     - 0
     - +10.6
     - 0
     - 9 router markers
     - 18,324
   * - R03c gap on the chunk stacks only
     -
     - detailed route
     - +65.9
     - 0
     - +10.5
     - 0
     - 1 router marker
     -
   * - R03d BIST bus held in the flow
     -
     - fill, sign-off slack
     - -189 (``mbist``)
     -
     - -26 (``shift``, ``mbist``)
     - 0
     - 0
     - 18,506 (52%)
   * - R04 first full sign-off
     - ``7c40839``
     - GDS, full sign-off
     - +57.8
     - 0
     - +12.9
     - 0
     - 0
     - 18,488 (51.7%)

   * - R05 full sign-off, grid widened
     - ``b125498``
     - GDS, full sign-off (PASS)
     - +67.1
     - 0
     - +12.0
     - 0
     - 0
     - 18,473 (51.6%)
   * - R06 hold repair before the closure changes
     - ``89a6cce``
     - GDS, sign-off power
     - +30.2 (flow)
     - 0
     - +14.1 (flow)
     - 0
     -
     - 18,521 (52%)
   * - R07 hold repaired to each stage's margin
     - ``bb2e110``
     - GDS, full sign-off (record failed)
     - +29.4
     - 0
     - +5.4
     - 0
     - 0
     - 18,215 (50.9%)
   * - R08 setup margin for the repairs
     - ``43fc2c2`` (copy)
     - GDS, sign-off slack
     - +79.0
     - 0
     - +4.7
     - 0
     -
     - 18,233
   * - R09 closure sign-off, record written
     - ``aa20960``
     - GDS, full sign-off (PASS, lock applied)
     - +39.2
     - 0
     - +3.2
     - 0
     - 0
     - 18,232 (51.0%)
   * - R10 release 1.0
     - ``aebed8f``
     - GDS, full sign-off (PASS, lock and record applied), hand-off views
     - +39.2
     - 0
     - +3.2
     - 0
     - 0
     - 18,232 (51.0%)
   * - R11 spare cells and SRAM hold margin, record written
     - ``991a205``
     - GDS, full sign-off (record renewed)
     - +69.1
     - 0
     - +6.0
     - 0
     - 0
     - 18,421 (51.5%)
   * - R12 release 1.1
     - ``3dc26c8``
     - GDS, full sign-off (PASS, lock and record applied), hand-off views
     - +69.1
     - 0
     - +6.0
     - 0
     - 0
     - 18,421 (51.5%)
   * - R13 status poll on release 1.1
     - ``1b05a3e``
     - simulation of RTL and final netlist (fails as it must)
     -
     -
     -
     -
     -
     -
   * - R14 revision 2 ECO and trial
     - ``933ad3a``
     - ECO, full sign-off of revision 2 (FAIL: IDCODE bit 29, unlisted crossing, old bench)
     - +69.1
     - 0
     - +5.9
     - 0
     - 0 (11 dead ends of the stub)
     - 18,421 (51.5%)
   * - R15 release 1.2
     - ``a36b3fe``
     - GDS, ECO, full sign-off of both releases (PASS, lock and record applied), hand-off views
     - +69.1
     - 0
     - +5.9
     - 0
     - 0
     - 18,421 (51.5%)
   * - R16 trial layouts at 833 ps
     - ``04edf3a``, ``c3212f0``
     - filled layouts of four trials at 833 ps, the flow's own reading
     - +52.6 (A3; +0.6 in A1)
     - 0
     - +7.4
     - 0
     - 0
     - 18,648 (52.1%)
   * - R17 the 1.2 GHz grade's layout
     - ``c3212f0``
     - GDS, full sign-off at 833 ps (FAIL: the locked testbench's status poll, record row missing),
       own checks, hand-off (FAIL: pins moved)
     - +67.6 at 833 ps
     - 0
     - +4.5
     - 0
     - 0
     - 18,544 (52.1%)
   * - R18 the drop-in layout
     - ``1c01228``
     - GDS, full sign-off at both grades with ``--record`` (FAIL: hold at FF -2.4 ps on one port
       path; the testbench's status poll open at 833 ps), own checks, hand-off
     - +53.2 at 833 ps
     - 0
     - -2.4
     - 0
     - 0
     - 18,547 (52.1%)
   * - R19 release 2.0
     - ``7d6fb34``
     - GDS, ECO, full sign-off at both grades (1.0 GHz PASS, 1.2 GHz OPEN on the locked testbench's
       five pending items; lock and record applied), own checks and self-tests, hand-off views
     - +53.2 at 833 ps, +131.7 at 1,000 ps
     - 0
     - +2.5
     - 0
     - 0
     - 18,547 (52.1%)
   * - R20 release 2.1
     - ``d0044f4``
     - trace of the flow's hold gap on R19's layout, the corrected flow's layout with a full sign-off
       at both grades and ``--record``, then the release run on a clean checkout: GDS, full sign-off
       at both grades (PASS at both, lock and record applied, no pending item), own checks and
       self-tests, hand-off views, hold cells
     - +48.3 at 833 ps, +136.1 at 1,000 ps
     - 0
     - +7.3
     - 0
     - 0
     - 18,612 (52.3%)
   * - R21 compact derivative trials
     - ``9b8932d`` (trials 3 and 4 before it, trials 1 and 2 on an earlier machine)
     - four trials of the compact derivative to the filled layout: trial global route, congestion map,
       hold cells by stage and endpoint class, hold margins against the sign-off's extraction
     - +57.4 at 1,000 ps (trial 3, final)
     - 0
     - +7.1
     - 0
     - 0
     - 18,398 (59.5%)
   * - R22 release 3.0
     - ``45e3349``
     - record run of the compact derivative in both bump phases with ``--record``, then the release
       run on a clean checkout: both layouts' GDS, full sign-off of release 2.1 at both grades and of
       the derivative in both phases (PASS at all four, lock and record applied, no pending item), own
       checks and self-tests of both layouts, hand-off views of both
     - +57.4 at 1,000 ps (derivative)
     - 0
     - +6.4
     - 0
     - 0
     - 18,398 (59.5%)
   * - R23 recovered main layout, trials and development sign-off
     - ``6e5c7b4`` (trials 1 to 16 before it)
     - sixteen trials of the main layout to the filled layout with hold cells by stage and class,
       setup at 833 ps by path class, the sign-off's power check on ten of them, then the full
       sign-off of trial 16 at both grades with ``--record``
     - +40.5 at 833 ps in the flow; +46.7 in the sign-off
     - 0
     - +6.9
     - 0
     - 0
     - 18,297 (51.4%)
   * - R24 release 3.1
     - ``fbfef1f``
     - release run on a clean checkout: both layouts' GDS, full sign-off of release 3.1 at both grades
       and of the derivative in both phases (PASS at all four, lock and record applied, no pending
       item), own checks of both layouts, and the hand-off views of both on a second clean checkout
     - +46.4 at 833 ps (sign-off)
     - 0
     - +7.6
     - 0
     - 0
     - 18,297 (51.4%)
   * - R25 revision 3 on both layouts
     - ``99c3c23``
     - both layouts laid out again from revision 3's netlist (the derivative in three trials), then the
       full sign-off at both grades and in both phases with ``--record`` and the own checks of both
     - +24.2 at 833 ps (sign-off); derivative +67.5
     - 0
     - +9.8; derivative +7.6
     - 0
     - 0
     - 18,306 (51.5%)
   * - R26 release 3.2
     - ``99c3c23``
     - release run on a clean checkout: both layouts to GDS, full sign-off at both grades and in both
       phases (PASS at all four, lock and record applied, no pending item), own checks (the
       derivative's hold correlation fails), self-tests and hand-off views
     - +24.2 at 833 ps (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 18,306 (51.5%)

Records: R01 ``r01_trial_synthesis.rst``, R02 ``r02_placement.rst``, R03 ``r03_clock_tree_and_routing.rst``,
R04 ``r04_first_signoff.rst``, R05 ``r05_signoff_pass.rst``, R06 ``r06_hold_baseline.rst``,
R07 ``r07_hold_by_margin.rst``, R08 ``r08_setup_margin.rst``, R09 ``r09_closure_signoff.rst``,
R10 ``r10_release.rst`` with ``r10_worst_paths.txt`` and ``r10_bump_current.txt``, R11
``r11_spares_and_sram_hold.rst``, R12 ``r12_release.rst`` with ``r12_worst_paths.txt``,
``r12_bump_current.txt`` and the drop maps ``ir_vdd.png`` and ``ir_vss.png``, R13 ``r13_status_poll_on_1_1.rst``, R14 ``r14_rev2_eco.rst``, R15 ``r15_release.rst`` with
``r15_worst_paths.txt``, ``r15_masks.txt``, ``r15_bump_current.txt`` and the drop maps, R16
``r16_grade_trials.rst``, R17 ``r17_grade_layout.rst`` with ``r17_bump_current.txt``, R18
``r18_dropin_layout.rst``, R19 ``r19_release.rst`` with ``r19_worst_paths.txt``,
``r19_bump_current.txt``, ``r19_1g0_bump_current.txt`` and the drop maps, R20 ``r20_release.rst`` with
``r20_worst_paths.txt``, ``r20_hold_correlation.txt``, ``r20_bump_current.txt``,
``r20_1g0_bump_current.txt``, the drop maps and the unit map ``layout_units.png``, R21
``r21_compact_trials.rst`` with the congestion map ``r21_compact_congestion.png``, R22
``r22_release.rst`` with ``r22_compact_worst_paths.txt``, ``r22_even_bump_current.txt``,
``r22_odd_bump_current.txt``, the drop maps of both phases (``r22_even_ir_vdd.png`` and its
siblings) and the derivative's unit map ``r22_compact_units.png``, R23 ``r23_recovery_trials.rst``
with the unit map ``r23_layout_units.png``, the drop maps ``r23_ir_vdd.png`` and ``r23_ir_vss.png``
and the bump currents ``r23_bump_current.txt`` and ``r23_1g0_bump_current.txt``, R24
``r24_release.rst`` with ``r24_worst_paths.txt``, R25 ``r25_revision3.rst`` with the unit maps
``r25_layout_units.png`` and ``r25_compact_units.png``, the drop maps ``r25_ir_vdd.png``,
``r25_ir_vss.png``, ``r25_even_ir_vdd.png`` and siblings, and the bump currents
``r25_bump_current.txt``, ``r25_1g0_bump_current.txt``, ``r25_even_bump_current.txt`` and
``r25_odd_bump_current.txt``, R26 ``r26_release.rst``, R27 ``r27_port_references.rst`` with its probe
``r27_reference_probe.tcl``, R28 ``r28_release.rst``.
