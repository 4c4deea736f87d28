=======================================
R23 Trials of the recovered main layout
=======================================

The trials of release 3.1's layout of the main block: release 2.1's outline, pins, bumps, straps,
netlist and constraints, laid out again to spend fewer hold cells and less standard-cell power.
Every trial ran the flow from the same synthesized netlist to the filled layout at 833 ps, in a
build folder of its own, with the main layout's settings as they stood for that trial; trials 9 and
11 on four threads, trials 14 to 16 on eight, the others on seven; trial 12 ran again on eight
threads in ``build/`` with the settings of commit ``37a4174`` and came out with the same filled DEF.
Trial 16, the release layout, was built again in ``build/`` with the settings of commit ``@@``, and
the development sign-off ran on it at both grades with ``--record``.

Standard-cell power is the sign-off's own power check on the trial's filled layout at 1.0 GHz
(``signoff run signoff/bafa_rld.toml --only power``), split by ``checks/power_classes.py``.
Setup is the flow's worst at SS and 833 ps on the filled layout, on its extraction; the flow times
the BIST select as a live signal in ``func``, so its worst may be a path that the sign-off does not
time.

Baseline
========

Release 2.1 as the release run of release 3.0 built and signed it (equal to run R20): 6,100 hold
cells added (5,123 behind the tree, 954 after global routing, 23 in the ECO round), and standard
cells of 16.492 mW at 1.0 GHz and 19.380 mW at 1.2 GHz.
The power by class is the first table of ``doc/plan.rst``, section Recovery of the main layout.
Its hold cells at SRAM inputs drew 0.803 mW, the scan inputs' 0.040 mW, the clock tree 2.398 mW.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings (against release 2.1: margins 9, 8, 7 ps; chains by location; SRAM level 1; slew aim 45 ps)
     - Hold cells: tree, global route, ECO, total
     - Setup at SS, 833 ps (flow)
     - Standard cells at 1.0 GHz
     - Clock tree
     - Kept
   * - 1
     - chains by clock gate, margins 11.5, 6, 7 ps; run index and selection FIFOs at level 2, chunk buffers at 1
     - 3,429, 712, 14: 4,155
     - +47.9 ps
     - not measured
     -
     - chains and margins
   * - 2
     - trial 1 with every SRAM at level 2
     - 2,773, 588, 8: 3,369
     - +40.5 ps
     - 16.272 mW
     - 2.358 mW
     - the levels as a start
   * - 3
     - trial 2 with the run index and the FIFOs at level 3
     - 2,631, 840, 6: 3,477
     - +39.9 ps
     - 16.242 mW
     - 2.359 mW
     - level 3 for those macros
   * - 4
     - trial 3 with a tree of ``BUFx4`` and ``BUFx8`` and a 60 ps slew aim
     - 2,523, 5,264, 130: 7,917
     - +0.5 ps
     - not measured
     -
     - no
   * - 5
     - trial 2 with power priced in placement and repair (``power_weight`` 1)
     - 2,051, 250, 25: 2,326
     - +48.5 ps
     - 16.320 mW
     - 2.589 mW
     - no
   * - 6
     - every SRAM at level 3
     - 1,937, 429, 8: 2,374
     - +40.5 ps
     - 15.978 mW
     - 2.354 mW
     - yes
   * - 7
     - trial 6 with ``power_weight`` 1
     - 1,826, 393, 4: 2,223
     - +33.3 ps
     - 16.343 mW
     - 2.599 mW
     - no
   * - 8
     - trial 6 with a tree of ``BUFx4`` and ``BUFx8``
     - 2,428, 488, 3: 2,919
     - +17.7 ps
     - 15.839 mW
     - 2.178 mW
     - no
   * - 9
     - trial 6 with slack spent on area and power (``slack_for_power`` 1)
     - 2,011, 728, 9: 2,748
     - +32.2 ps
     - 16.447 mW
     - 2.645 mW
     - no
   * - 10
     - trial 6 with a 55 ps slew aim
     - 1,807, 555, 5: 2,367
     - +59.2 ps
     - 16.027 mW
     - 2.214 mW
     - the slew aim
   * - 11
     - trial 8 with the chunk buffers at level 2
     - 2,335, 510, 35: 2,880
     - +16.0 ps
     - not measured (stopped)
     -
     - no
   * - 12
     - trial 10 with the chunk buffers at level 4: release 3.1
     - 1,338, 228, 5: 1,571
     - +40.8 ps
     - 15.714 mW
     - 2.213 mW
     - yes
   * - 13
     - trial 10 with a 60 ps slew aim
     - 1,373, 2,641, 11: 4,025
     - +5.3 ps
     - not measured
     -
     - no
   * - 14
     - trial 12 with no cell moved by the tree stage's setup repair (``tree_repair_keeps_cells``)
     - 1,318, 748, 3: 2,069
     - +14.0 ps (+24.7 ps on a path that the sign-off times)
     - not measured
     -
     - no
   * - 15
     - trial 14 with every SRAM at level 3
     - 1,848, 739, 4: 2,591
     - +28.9 ps
     - not measured
     -
     - no
   * - 16
     - trial 12 with cells that a setup repair takes out of their spare reach moved back (``keep_spare_reach``): release 3.1
     - 1,338, 228, 3: 1,569
     - +40.5 ps
     - 15.735 mW (full sign-off below)
     - 2.210 mW
     - yes

No trial overflowed in global routing, and every one closed hold at both corners with the ECO round.

What each trial showed
======================

* Trial 1: chains by clock gate took the scan inputs' hold cells behind the tree from 1,867 to 248,
  as on the derivative. With the chunk buffers at level 1 their write data still took most of the
  SRAM class.
* Trials 2 and 3: one level for every macro brought the total under 3,500, and level 3 for the run
  index and the FIFOs took their inputs' cells from about 150 each to 9 to 99, but the totals moved
  by about 100 cells between trials from the repair's own spread.
  The hold cells at SRAM inputs fell from 0.803 to 0.528 mW, while the other logic and the tree stayed
  near release 2.1's, so the standard cells stayed above 16.2 mW.
* Trial 4: a lighter tree with a 60 ps aim looked even at the tree stage but not once routed; global
  routing added 5,264 hold cells and setup fell to +0.5 ps.
* Trials 5 and 7: pricing power in placement lines the registers up by clock, which gave the fewest
  hold cells (2,223) but clusters of 25 registers on ``BUFx12f`` leaves: the tree rose to 2.59 mW and
  the other logic by 0.15 mW, so the standard cells drew more.
* Trial 6: every macro at level 3 gave 2,374 cells and 15.978 mW, the first trial under 16.00 mW,
  with 0.02 mW to spare.
* Trial 8: ``BUFx4`` and ``BUFx8`` alone cut the tree to 2.18 mW in five levels, but setup fell to
  +17.7 ps at a chunk buffer's address and +20.9 ps at the value output's skid buffer gate, a
  port-driven clock gate enable (design review J-5). Trial 11 showed that the chunk buffers' level was
  not the cause: at level 2 they still read +16.0 ps.
* Trial 9: spending slack on area and power moved the registers and the tree as trial 5 did, with the
  same result.
* Trial 10: a 55 ps aim built 374 tree buffers in six levels against 426 in nine, and the tree drew
  2.21 mW against 2.35 mW, with setup up to +59.2 ps; the other logic drew 0.15 mW more than in trial
  6, within the 6.51 to 6.71 mW over which the other logic moved between trials from placement
  alone, so the standard cells came to 16.027 mW.
* Trial 12: with setup at +59.2 ps to spend, the chunk buffers took level 4: 1,571 hold cells, setup
  +40.8 ps at the flow's margin, every port-driven clock gate enable at +64.0 ps or more, and 15.714
  mW. Release 3.1 is this trial with one cell put back (trial 16).
* Trial 13: a 60 ps aim on trial 10 failed as trial 4 did, after global routing.
* Trial 12's own checks found one cell of the walker, ``u_walker._2852_``, 21.68 um from the nearest
  full spare group, over the weighted units' 20 um: the setup repair after global routing had moved
  it 18.8 um. Among the cells that the repairs moved, 184 after global routing and 305 behind the tree
  went off the supply rails that sag most, and some moved beyond the 5 um of spread that the spare
  stage allows for. A wider spread in the spare stage (8 um)
  left 14 cells that no free bin could reach and stopped the stage.
  Trial 14 kept every cell in place in the tree stage's repair: the spares held, but setup at the chunk
  buffers' addresses fell to +24.7 ps, and +28.9 ps with those macros at level 3 (trial 15).
  Trial 16 lets the repairs move cells and puts back only a cell that a move takes out of its reach,
  less 2 um for legalization (``keep_spare_reach``): the walker's cell went back, 3.10 um from its
  group, and the layout otherwise came out as trial 12's, with 2 hold cells fewer in the ECO round.
  Its weighted units lie within 15.07 um of a full group and every cell within 29.97 um, the chunk
  input's skid buffer clock gate, which the tree builder placed.

The levers that the targets name were each tried in three or more ways: SRAM levels in trials 2, 3,
6, 12 and 15, the tree in trials 4, 8, 10 and 13, placement for power in trials 5, 7 and 9.

Hold margins on the release layout
==================================

``make hold-margins`` on trial 16, the release layout, over the endpoints within 60 ps of hold at FF
other than SRAM inputs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Loss at the 1st percentile
     - Margin
     - Cells the stage after it added
   * - clock tree, against the extraction after routing, with the global route repair's gain taken out
     - 36.6 ps
     - 11.5 ps
     - 228 after global routing
   * - global route
     - 6.2 ps
     - 6.0 ps
     - 3 in the ECO round
   * - ECO round, against its own extraction
     - 0.0 ps
     - 7.0 ps
     -

On trial 6 the same measure read 13.2 ps behind the tree and 10.2 ps after global routing.
The tree stage's figure takes out each endpoint's change across the global route stage's repair,
and on trial 12 (equal to trial 16 up to the global route stage's repair) that repair took more than 5 ps of hold from 1,037 of these endpoints, up to 38.7
ps, where its setup repair sped their paths up. The figure therefore counts the global route stage's
own setup repair as the tree estimate's loss. The hold repair after global
routing met those endpoints with its 228 cells, and margins at these figures were not tried on the
main layout, since the derivative's trial 4 showed what a tree margin at its measured loss costs
(design review J-1).

SRAM inputs by macro
====================

``make sram-hold`` on trial 16 at 833 ps: at FF every input keeps +29.4 ps or more against the 20 ps
SRAM margin, at SS +101.2 ps or more against 45 ps, and the worst input setup at SS is +40.5 ps at
``u_chunk_buffer.g_buffer[1].g_half[1]``'s ``addr_in[0]``. The table by macro is in
``doc/plan.rst``, section Recovery of the main layout.

The ``s_chunk_tvalid`` path
===========================

``checks/hold_trace.tcl`` with ``CHECK=setup`` times the path from ``s_chunk_tvalid`` into the
chunk input's clock gate enable (``u_chunk_in.u_beat_gate.u_icg/ENA``) at SS on one DEF and SPEF in
the layout tool and in OpenROAD, the sign-off's timer.

.. list-table::
   :header-rows: 1

   * - Session (setup at SS, ps)
     - Release 2.1
     - Release 3.1 (trial 16)
   * - OpenROAD, SS alone, the sign-off's SPEF (as the sign-off reads it)
     - +48.26
     - not run; the path is not among the sign-off's reported worst paths
   * - OpenROAD, SS alone, the flow's SPEF
     - +48.26
     - +80.94
   * - layout tool, SS alone, the flow's SPEF
     - +43.23
     - +81.01
   * - layout tool, both corners, the flow's SPEF (the flow's reading)
     - +42.60
     - +81.47

On release 2.1's layout the 5.7 ps were 4.27 ps in one cell, the ``AO32x1`` (SLVT) ``u_chunk_in._0918_``
from ``B1`` to ``Y``, which the layout tool read as 37.22 ps and OpenROAD as 32.95 ps at the same slew
(27.3 ps) and load (1.62 fF); 0.85 ps in the reference register's clock arrival, from which the port
budget counts (253.23 against 252.38 ps); and 0.63 ps from the second corner in the flow's session.
The ``AO32x1`` gives its arcs by the state of its other inputs, and the two timers took different
delays from them; which table each took was not traced further.
On release 3.1's layout that path has no such cell (two ``AO21`` cells in its place, and a plain input
buffer where release 2.1 had a delay cell), both timers count from the same register's arrival
(``u_unpacker.expand[502]``, 271.19 and 271.16 ps), and every cell's delay agrees within 0.07 ps.
The flow now reads the path 0.53 ps better than OpenROAD, 0.46 ps of it from the second corner in its
session.
On trial 12, whose layout differed from trial 16's only after the global route stage's repair, the
two timers counted from registers 1.40 ps apart (OpenROAD's ``u_unpacker.expand[381]``), so the choice
of the reference register, the one nearest the mean arrival, can move such a path by a picosecond or
more between the timers.

Development sign-off
====================

Trial 16 was built again in ``build/`` and came out with the same filled DEF (sha256
``26030309...``, which ``make release-layout-check`` holds). The sign-off ran on it at both grades
with ``--record``, which wrote the main layout's rows of ``runs/signoff.csv``::

    SIGNOFF PASS bafa_rld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bafa_rld_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
     - Release 2.1 (R20), 1.0 and 1.2 GHz
   * - setup at SS, ``func`` and ``mbist``; ``shift``
     - +133.8 ps; +383.5 ps
     - +46.4 ps; +299.5 ps
     - +136.1 and +48.3 ps; +380.3 and +296.3 ps
   * - hold at FF and SS
     - +7.6 ps and +21.3 ps
     - the same
     - +7.3 and +20.9 ps
   * - power at the workload; of it the standard cells
     - 91.223 mW; 15.735 mW
     - 108.782 mW; 18.490 mW
     - 91.986 and 109.679 mW; 16.492 and 19.380 mW
   * - placed cells, cell area, utilization
     - 35,471, 5,429.2 um2, 51.43%
     - the same layout
     - 40,096, 5,744.2 um2, 52.31%
   * - ``clk`` insertion delay at SS, TT and FF
     - 249.7, 186.7 and 152.8 ps
     - the same
     - 233.9, 175.4 and 143.1 ps
   * - clock slew at TT, skew, port register skew
     - 41.0 ps, 27.8 ps, 14.0 ps
     - the same
     - 32.1 ps, 35.2 ps, 10.4 ps
   * - static drop, worst rail
     - 1.95%
     - 2.26%
     - 1.81% and 2.17%
   * - wire length
     - 475,279 um
     - the same
     - 478,217 um
   * - hold cells added; standing; SLVT share
     - 1,569; 1,569; see run R24
     - the same layout
     - 6,100; 6,043; 6.50%

The standard cells' power by class at both grades is the first table of ``doc/plan.rst``, section
Recovery of the main layout. The flow's hold against this sign-off (``checks/hold_correlation.py``
on ``build/signoff/full_1g2`` and on ``build/signoff/full``) stays within 0.68 ps at both grades on
the ten worst endpoints and the ten worst port endpoints at FF and SS.
