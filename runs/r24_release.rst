=================================
R24 Release run of release 3.1
=================================

Release 3.1 is the main layout laid out again (run R23, trial 16): release 2.1's RTL, constraints,
testbench, outline, pins, bumps and straps with a quarter of its hold cells and less standard-cell
power, signed off at 1.0 GHz and 1.2 GHz. The compact derivative stays as released in 3.0.

Release run
===========

A clean checkout of commit ``fbfef1f`` beside the locked limits and testbench ran the README's
commands at the default eight threads and seven sign-off jobs, each make after the one before, in a
build folder of its own. A second clean checkout of the same commit built the hand-off views of both
layouts (``make handoff``) in a build folder of its own beside it, and CI ran on a third.

* ``signoff lock`` gave LOCK PASS, with ``tb/`` equal to the locked testbench; the locked pending
  list's row ``*`` was not needed, and ``signoff/pending`` is empty.
* ``make signoff`` built both layouts from synthesis, the main layout's runs and the derivative's
  side by side:

  * ``signoff/bafa_rld.toml``: SIGNOFF PASS bafa_rld, 29 passed.
  * ``signoff/bafa_rld_1g2.toml``: SIGNOFF PASS bafa_rld_1g2, 29 passed.
  * ``signoff/bafa_rld_compact.toml -D phase=even``: SIGNOFF PASS bafa_rld_compact-even, 29 passed.
  * ``signoff/bafa_rld_compact.toml -D phase=odd``: SIGNOFF PASS bafa_rld_compact-odd, 29 passed.

  Each applied the lock and record checks (record: 21 of 21 figures within 2% of
  ``runs/signoff.csv``), not applicable: frozen, antenna, rebuilt, levels, faults.
* The main layout's filled DEF came out with the digest of run R23's development build (sha256
  ``26030309...``) and the derivative's with release 3.0's (``2e178d98...``), so every figure of
  run R23's development sign-off holds for the release::

      figures: bench_packed_run_cycles=64 bench_lanes=16 bench_walk_cycles_per_run=3
      bench_select_latency_cycles=12 synth_cells=27897 die_area_um2=36828 core_area_um2=35777
      cell_area_um2=5429.2 wire_length_um=4.7528e+05 power_mw=91.223 period_ns=1
      setup_slack_ns=0.13383 hold_slack_ns=0.007612 timed_endpoints=49184 exceptions=11

* ``make signoff`` exited 0 after 5,468 s (91 minutes), flows included, with the release layout
  checks of both layouts (``RELEASE LAYOUT PASS`` for release 3.1's and release 3.0's filled DEF).
* Every own check of both layouts passed. The main layout: scan shift through its eight chains, the
  four-state check, BIST over all ten macros with a forced and a stuck-bit fail, all on its final
  netlist, the BIST select checkers, the figures (utilization, SLVT 7.88%, port registers within
  13.8 ps of the mean, bumps, spares within 29.97 and 15.07 um, and the new power and hold cell
  bounds: ``standard_cell_power_1g0_mw 15.735``, ``standard_cell_power_1g2_mw 18.490``,
  ``hold_cells_added 1569``, no miss), the ECO round run again (no change), the status poll at both
  grades with the synchronizer model on the RTL and the final netlist, the status mutants, and the
  hold correlation (``HOLD CORRELATION PASS``, within 0.68 ps). The derivative: the same checks as
  in release 3.0, all passing.
* Every self-test passed (``make own-checks-selftest check-selftest bumps-selftest figures-selftest
  sram-hold-selftest``, ``make handoff-selftest status-poll-selftest mutants-status-selftest
  bump-current-selftest``, ``make make-lock-selftest release-layout-check-selftest
  compact-release-layout-check-selftest``, ``make hold-margins-selftest``), among them the figures
  check's new power test: with bounds under its figures it missed both (``MISS the flow added 1569
  hold cells, over 100``, ``MISS standard-cell power at 1g0 is 15.735 mW, over 1.000 mW``), and a
  power table without the hold cells' rows could not be read (``POWER CLASSES FAIL 1569 instances of
  build/flow/fill.def are not in the power table``).
* ``make handoff`` in the release checkout also built both layouts' views (the hand-off self-test had
  built them before it), with the same checks passing.

Hand-off views
==============

``make handoff`` built release 3.1's views at both grades and the derivative's as in release 3.0,
on the second checkout and again in the release checkout, and every check of them passed:

* ``LEF PASS``: the main layout's LEF matches release 1.2's pin table (size 235.170 x 156.600 um,
  962 signal pins with the same name, direction, layer and rectangle in the same order, VDD 26 M8
  and 39 M9 rectangles, VSS 25 M8 and 38 M9 rectangles); the derivative's LEF matches its committed
  pin table (``doc/bafa_rld_compact_pins.txt``).
* ``CHAINS PASS``: 6,806 registers on 8 chains in each layout, as the stitch report gives them; the
  main layout's chain file is new, ordered by clock gate.
* Timing views: no port with an optimistic model at either grade, mode and corner (``timing
  views: no port with an optimistic model``); the hand-off SDC reads outputs 5.9 to 27.0 ps lower
  than the committed constraints, as for release 2.1.
* ``MANIFEST.csv``: 33 files of release 3.1 at ``fbfef1f``, and 22 of release 3.0 for the
  derivative.

Release 3.1 against release 2.1
===============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1, 1.0 GHz
     - Release 3.1, 1.0 GHz
     - Release 2.1, 1.2 GHz
     - Release 3.1, 1.2 GHz
   * - hold cells added (tree, global route, ECO)
     - 6,100 (5,123, 954, 23)
     - 1,569 (1,338, 228, 3)
     - the same layout
     - the same layout
   * - hold cells at scan inputs, register data, SRAM inputs, several classes (in the final layout)
     - 2,238, 1,107, 2,633, 65
     - 296, 706, 562, 5
     -
     -
   * - standard-cell power: scan flops, tree, clock gates, hold cells, other logic
     - 6.417, 2.398, 0.152, 1.052, 6.461 mW
     - 6.437, 2.210, 0.173, 0.290, 6.614 mW
     - 7.581, 2.864, 0.181, 1.231, 7.509 mW
     - 7.605, 2.638, 0.206, 0.341, 7.687 mW
   * - standard cells, total power at the workload
     - 16.492 of 91.986 mW
     - 15.735 of 91.223 mW
     - 19.380 of 109.679 mW
     - 18.490 of 108.782 mW
   * - placed cells, cell area
     - 40,096, 5,744.2 um2
     - 35,471, 5,429.2 um2
     - the same
     - the same
   * - setup at SS, ``func`` and ``mbist``, ``shift``; hold at FF and SS (every mode)
     - +136.1, +380.3; +7.3, +20.9 ps
     - +133.8, +383.5; +7.6, +21.3 ps
     - +48.3, +296.3; +7.3, +20.9 ps
     - +46.4, +299.5; +7.6, +21.3 ps
   * - static drop VDD, VSS; largest VDD and VSS bump
     - 1.81%, 1.69%; 29.44, 26.21 mA
     - 1.95%, 1.68%; 29.31, 26.17 mA
     - 2.17%, 2.02%; 35.18, 31.36 mA
     - 2.26%, 2.01%; 35.02, 31.31 mA
   * - ``clk`` insertion delay at SS and FF
     - 233.9, 143.1 ps
     - 249.7, 152.8 ps
     - the same
     - the same
   * - wire length, overflow, SLVT share
     - 478,217 um, none, 6.50%
     - 475,279 um, none, 7.88%
     - the same
     - the same

The figures of release 2.1 are those of the release run of release 3.0 (equal to run R20), and
release 3.1's those of the sign-offs above and run R23.

Worst paths at 833 ps
=====================

The sign-off's setup report at SS (``timing/func/SS/setup.rpt`` of ``bafa_rld_1g2``), the paths
of clock ``clk``::

    Startpoint: u_chunk_buffer.fill_ptr[0]$_SDFFE_PP0P_ | Endpoint: u_chunk_buffer.g_buffer[1].g_half[1].u_sram.u_macro | 0.0464
    Startpoint: u_walker.width[1]$_DFF_P_ | Endpoint: u_chunk_buffer.g_buffer[2].g_half[0].u_sram.u_macro | 0.0564
    Startpoint: u_walker.width[1]$_DFF_P_ | Endpoint: u_chunk_buffer.g_buffer[2].g_half[0].u_sram.u_macro | 0.0592
    Startpoint: u_walker.width[1]$_DFF_P_ | Endpoint: u_chunk_buffer.g_buffer[1].g_half[0].u_sram.u_macro | 0.0620

The worst path is the fill pointer's select into a chunk buffer's address (+46.4 ps), where release
2.1's was ``s_chunk_tvalid`` into the chunk input's clock gate (+48.3 ps); the flow reads the same
path at +40.5 ps. ``runs/r24_worst_paths.txt`` gives the flow's worst paths of ``func`` with their
length and units (``make paths``).

Not run or left open
====================

* The drop maps and bump currents of release 3.1 are run R23's, on the same filled DEF. The release
  run's last step repeated the hold cells (1,569: 1,338, 228 and 3), the hold margins (36.6 and 6.2
  ps), the path classes (worst +40.5 ps in the flow) and the SRAM hold (+29.4 ps at FF, +101.2 ps at
  SS) with run R23's figures.
* The derivative's own reports are run R22's, since its layout is unchanged.
* The sign-off's DRC deck ran on part of the die's windows, and its stock-rule markers were not
  judged, as for release 2.1.
