===========================================
R21 Trial layouts of the compact derivative
===========================================

The first layouts of the compact derivative (218.700 x 145.800 um die, 1.0 GHz), to judge its
floorplan at placement and global route before routing, and then its hold repair, whose cells are
the layout's largest cost.
Every trial ran the flow from synthesis on eight threads in a build folder of its own, with the
derivative's settings (``flow/layouts/bafa_rld_compact.tcl``) as they stood for that trial.
Trials 1 and 2 ran on a machine that has since been replaced, and their folders are gone: their
figures are those read from their reports at the time.
Trials 3 and 4 and the final layout ran in this repository's ``build/compact``, the final layout
with the settings of commit ``9b8932d``, and it came out identical to trial 3 (same hold census,
same slacks, same 2,803 hold cells).

Slack is the flow's reading at SS for setup and FF for hold, on the sign-off's extraction after
routing; placed slacks have ideal clocks, OCV and uncertainty in.

Trials
======

* Trial 1: the new outline and pins, release 2.1's M5 to M7 straps, its hold margins of 9, 8 and
  7 ps, chains by location, and each SRAM clocked from a sibling of its nearest register leaf
  buffer.
* Trial 2: trial 1 with the chains ordered by clock gate within each half band, and the stage margins
  derived from trial 1 against the sign-off's extraction (11.5, 6 and 7 ps).
* Trial 3: trial 2 with each SRAM's clock buffer hung one level higher in its leaf's branch
  (``sram_clock_level`` 2).
* Trial 4: trial 3 with the margins that trial 3's own census gave (16.5, 7 and 7 ps).

Floorplan and global route
==========================

The floorplan is the same in every trial: 55.70% utilization, a channel of 95.18 um between the
chunk columns' halos, pins placed afresh in their data-flow regions (``doc/plan.rst``, section
Compact derivative), and ``make compact-check`` passing.
Only the chain order changes the placed netlist between trials.

.. list-table:: Trial global route on the placed layout (``make compact-trial-route``)
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trials 3 and 4, final
   * - overflow
     - none
     - none
   * - routing usage, all layers
     - 16.0%
     - 16.18%
   * - tightest area of the router
     - 115%, at (145.9, 57.0) um
     - not read
   * - guide demand over raw tracks, 99th percentile, horizontal and vertical
     - 0.78 and 0.86
     - 0.79 and 0.86
   * - hottest gcell of the guide map
     - 1.18, at the west chunk column's east edge
     - 1.25 vertical at (91.2, 55.9) um, the same edge
   * - trial wire length
     - not read
     - 530,243 um

The congestion map (``make compact-congestion-map RUN=R21``, final layout) gives these figures by
region, demand over raw tracks per gcell, the straps not taken off:

.. list-table:: Guide demand by region and layer, final layout
   :header-rows: 1

   * - Layer
     - West strip, p99 (max)
     - Channel, p99 (max)
     - Channel gcells over 1.0
   * - M2
     - 0.71 (1.21)
     - 1.00 (1.47)
     - 259
   * - M3
     - 0.75 (1.12)
     - 1.00 (1.40)
     - 308
   * - M4
     - 0.50 (0.83)
     - 0.92 (1.25)
     - 38
   * - M5
     - 0.58 (0.92)
     - 0.92 (1.17)
     - 42
   * - M6
     - 0.67 (0.89)
     - 0.78 (1.22)
     - 11
   * - M7
     - 0.56 (0.78)
     - 0.89 (1.12)
     - 11

The channel holds the load, and within it M2 and M3 along the columns' edges, where the SRAM pins
escape.

.. image:: r21_compact_congestion.png
   :width: 800

The map of the final layout's trial global route (``runs/r21_compact_congestion.png``, reduced from
``build/compact/flow/trial_congestion.png``): horizontal layers on the left, vertical on the right,
macros outlined.
The router spread that demand without overflow, and detailed routing closed with no violation in
every trial, so the floorplan was kept.
Trial 1's placed setup at SS before repair was -37.2 ps, on ``u_mbist.bist_active`` to
``u_skip.row[16]``, and every trial closed setup with margin (below).

Hold repair
===========

Hold cells added by stage and by the class of the endpoints that each delays (``make
compact-hold-cells``; a cell whose gates reach endpoints of more than one class counts as mixed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trial 2
     - Trial 3, final
     - Trial 4
   * - behind the tree
     - 4,519
     - 2,831
     - 2,183
     - 4,834
   * - of those, scan inputs
     - 1,987
     - 249
     - 244
     - 2,441
   * - of those, SRAM inputs
     - 1,797
     - 1,859
     - 1,151
     - 1,245
   * - of those, register data
     - 704
     - 663
     - 688
     - 962
   * - after global routing
     - 666
     - 359
     - 584 (517 at SRAM inputs)
     - 393
   * - ECO round
     - 23
     - 21
     - 36
     - 33
   * - total
     - 5,208
     - 3,211
     - 2,803
     - 5,260
   * - instances of the filled layout
     - 41,350
     - 39,480
     - 38,918
     - 41,425
   * - setup at SS, filled
     - +38.3 ps
     - +73.8 ps
     - +57.4 ps
     - +47.3 ps
   * - hold at FF, filled
     - +7.1 ps
     - +7.7 ps
     - +7.1 ps
     - +7.1 ps

Trial 1: scan inputs took 1,987 cells behind the tree.
Counted by shift link, 1,984 of trial 1's cells at scan inputs stood on links between flops under
different clock gates, whose branches of the tree differ in delay, and only 24 on the 3,572 links
under one gate.
Ordering each half band's flops by clock gate (trial 2) took the scan class from 1,987 to 249 cells.

Trial 2: SRAM inputs then took two thirds of the cells behind the tree.
The macros' typical view asks 50 ps of hold at every input, and the flow repairs them with a further
20 ps margin for that view and the 8 ps of hold uncertainty, while their setup is the loosest in the
design only at the outputs: the tightest setup of trial 2 lay at the chunk buffers' address inputs
(+73.8 ps).
Clocking the SRAMs one buffer earlier (trial 3) moves about 16 ps from their input setup to their
input hold: SRAM input cells behind the tree fell from 1,859 to 1,151, and setup became +57.4 ps on
``u_chunk_buffer.g_buffer[1].g_half[1].u_sram.u_macro/addr_in[5]``, still the design's tightest.
A further level would take another 16 ps of that setup, so the SRAM class stays the largest; its
remaining cells are the cost of the macro's hold time.

Trial 3's census against the extraction (``make compact-hold-margins``) read a loss of 16.4 ps at
FF behind the tree and 6.5 ps after global routing, over the endpoints under 60 ps other than SRAM
inputs, against trial 1's 11.3 and 5.6 ps.
Trial 4 took 16.5 and 7 ps: behind the tree it put a cell on nearly every shift link (2,441 at scan
inputs), closed with 10 ps less setup and 2,457 more cells, and still needed 33 in the ECO round.
At 11.5 ps the ECO round mends what the estimates miss with 36 cells, so the derivative keeps trial
1's margins.

Decision
========

The derivative keeps the trial floorplan, release 2.1's flavour plan and straps (``doc/plan.rst``,
section Compact derivative), chains by clock gate, SRAM clock level 2 and stage margins of 11.5, 6
and 7 ps.
It went on to the full sign-off in both bump phases in run R22.
