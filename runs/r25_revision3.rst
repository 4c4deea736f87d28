================================================
R25 Revision 3 on both layouts, release 3.2
================================================

Revision 3 mends two faults of revision 2's RTL (design review K-1 and K-2): the TAP's instruction
register and MBIST_CTRL acted one ``tck`` edge late, and a BIST run aborted in its idle check left
the datapath as it was. Neither fits the spare cells, so both layouts were laid out again from the
sources at eight threads, and signed off with ``--record``.

Cause and fix
=============

* TAP. The process that loads the instruction register and MBIST_CTRL ran on the rising edge of
  ``tck`` and acted while the state was Update-IR, Update-DR or Test-Logic-Reset, so each action came
  at the edge that leaves the state. It now runs on the falling edge. Synthesis builds the sixteen
  registers as ``DFFASRHQNx1`` behind an inverter of ``tck``. The release of ``trst_n``, timed at
  10 ns against the rising edge, then met the falling edge with no time left (synthesis read
  -216 ps of recovery), so it is no longer timed to those registers: they change only in Update-IR
  and Update-DR, at least five rising edges after a release. The false path and its reason stand in
  ``constraints/tck_reset.sdc``; the sign-off's ``exceptions`` check passed it (12 exceptions).
* Abort in the idle check. The engine's abort branch cleared its hold, while the datapath reset came
  only from ``bist_active``, which rises at the end of the check. The engine now raises
  ``bist_abort`` for the cycle after an abort from the check, with its hold and so the ready ports
  kept for that cycle and its clock gate open; the top ORs it into ``datapath_rst`` and gates
  ``m_val_tvalid`` with it.

The bench gained ``tap_edges`` and ``idle_abort``; on revision 2's RTL they failed with::

    BENCH FAIL tap_edges: a start written in Update-DR left the ready ports open for the 400 clk edges that tck was stopped
    BENCH FAIL tap_edges: Test-Logic-Reset in BIST left the ready ports shut for the 1000 clk edges that tck was stopped
    BENCH FAIL idle_abort: chunk 0 run 0 range 0: tkeep 00000fffffffffff, expected 4 slots
    BENCH FAIL idle_abort: chunk 0 run 0: tlast 1, expected 0 (4 values expected)

and on revision 3's they pass (ports shut at the third ``clk`` edge after the falling edge, open
again at the fourth after Test-Logic-Reset, and at S + 5 or S + 6 after ``trst_n``).

Layouts
=======

The netlist has 28,017 cells against revision 2's 27,897, and each layout is a new placement.

* Main layout, release 3.1's settings: 2,448 hold cells (1,567 behind the tree, 877 after global
  routing, 4 in the ECO round). At global routing the setup repair found 115 endpoints and was taken
  back (``RSZ-9930``, WNS -11.2 ps against the flow's margin), and the hold repair then added 877
  cells against release 3.1's 228. Filled DEF ``a095beed...``, which a rebuild after a comment change
  in the settings repeated.
* Derivative, trial 0 with release 3.0's settings: the spare stage stopped (``116 cells lie beyond
  the reach of every free bin``): skip unit cells in the channel between the run index pages and
  unpacker cells in the crossbar. The stage now gives such cells a group in the least filled crowded
  bin outside the halos (two groups here). It then needed 3,433 hold cells, over release 3.0's 2,803.
* Derivative, trial 1: run index pages and selection FIFOs at SRAM clock level 3, 55 ps slew aim,
  ``keep_spare_reach``: 2,629 hold cells, +75 ps of setup in the flow. Its pins, placed afresh, lay
  up to 6 um from release 3.0's pin table (``LEF FAIL pin sel_valid is at M4 0.000 93.504 ...``).
* Derivative, release layout: trial 1's settings with release 3.0's pins from its pin table: 2,722
  hold cells (1,673, 1,042 and 7), +67.4 ps in the flow, 57 spare groups, none crowded. Filled DEF
  ``4cbf092c...``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2, 1.0 GHz
     - Release 3.2, 1.2 GHz
     - Derivative 3.2
     - Release 3.1 (R23) at 1.0 and 1.2 GHz
   * - setup ``func`` at SS; hold at FF and SS
     - +127.9; +9.8, +22.8 ps
     - +24.2; +9.8, +22.8 ps
     - +67.5; +7.6, +20.3 ps
     - +133.8 and +46.4; +7.6, +21.3 ps
   * - standard-cell power of total
     - 15.768 of 91.28 mW
     - 18.532 of 108.86 mW
     - 15.777 of 91.26 mW
     - 15.735 and 18.490 mW
   * - hold cells, cell area
     - 2,448, 5,438.3 um2
     - the same
     - 2,722, 5,428.5 um2
     - 1,569, 5,429.2 um2
   * - drop VDD, VSS
     - 1.52%, 1.68%
     - 1.82%, 2.01%
     - even 1.75%, 1.72%; odd 1.78%, 1.48%
     - 1.95%, 1.68%; 2.26%, 2.01%
   * - SLVT, spare groups, reach
     - 4.58%, 62, 29.73 and 14.63 um
     - the same
     - 0.72%, 57, 24.19 and 15.34 um
     - 7.88%, 63, 29.97 and 15.07 um

Sign-off
========

Each run with ``--record`` (the four row sets of ``runs/signoff.csv``)::

    SIGNOFF PASS bafa_rld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bafa_rld_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bafa_rld_compact-even: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bafa_rld_compact-odd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants: 90% of all and 95% of control caught; four survive (``rtl/sram_128x64.sv:45`` with
``bist_ce`` stuck at 1, the run index's read page reset value, one bit of the chunk buffer's idle
compare, the selection capture gate's enable stuck at 1), each a change that no port shows.

Own checks: every check of the main layout passed (hold correlation within 0.60 ps). Every check of
the derivative passed but the hold correlation::

    u_skip.third[89]$_DFF_P_/SI   scan_in[1]   func   9.07   10.32   +1.25  OUTSIDE   (FF)
    u_skip.cur[96]$_DFF_P_/SI     scan_in[2]   func  37.78   40.94   +3.16  OUTSIDE   (SS)
    HOLD CORRELATION FAIL (limit 1.0 ps)

The sign-off took ``u_chunk_buffer.g_desc[0].stored[69]`` as the ports' reference register at FF
and ``u_walker.pos[4]`` at SS, each the register nearest the mean arrival at its own corner; the flow
times both corners in one session and takes one register for both, so its port paths read by the
gap. It stays a listed miss; the sign-off's hold stands on both paths.

Not run or left open
====================

* The drop maps and bump currents are this run's (``r25_ir_vdd.png``, ``r25_bump_current.txt``,
  ``r25_1g0_bump_current.txt``, ``r25_even_*`` and ``r25_odd_*``).
* No trial of the main layout was run to win back the hold cells and setup of release 3.1; its
  figures meet release 3.1's targets.
* The hold margins report needs the stage censuses of a trial build and was not run.
* The sign-off's DRC deck ran on part of the die's windows, and its stock-rule markers were not
  judged.
