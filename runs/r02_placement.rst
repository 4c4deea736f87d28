===========================
R02: placement at full size
===========================

The synthesized netlist (27,789 cells, ``LANES`` = 16) was placed on the floorplan derived from its
own area, through scan swap, global placement, stitching of eight chains and detailed placement
(commit ``fb35194``, ``make detail``).
Timing is at SS with the ``func`` constraints, scan flops, clock gates, 5% derates and the 30 ps setup
uncertainty in, and with ideal clocks, since no tree is built yet.

Floorplan
=========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 235.170 x 156.600 um (1.5017:1)
   * - core
     - 232.470 x 153.900 um, 35,777.1 um2
   * - cells, macros, taps
     - 4,229.3, 12,867.9 and 103.8 um2
   * - utilization at the floorplan
     - 48.08%
   * - bumps whose landing lies on the die
     - 15 (8 VDD, 7 VSS)

.. image:: r02_placement_units.png

The map shows each unit where the first floorplan wants it: ``value_out`` along the north edge,
``chunk_in`` near the south edge, the walker at mid-height beside the even-word column, the
unpacker over the middle, and the skip unit and range capture in the west strip.
The east half of the middle stays sparse at this utilization.

Timing
======

.. code-block:: text

   tns max -4.23
   wns max -4.23
   worst slack min 10.06
   u_select_in.head_range_0[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  936.41  940.64   -4.23 (VIOLATED)
   u_skip.stage_b[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)            927.02  921.19    5.83 (MET)
   u_chunk_buffer.g_buffer[2].g_half[1].u_sram.u_macro/addr_in[5] 920.00  909.14  10.86 (MET)

The loops named in the design review (DR-11):

.. list-table::
   :header-rows: 1

   * - loop
     - path
     - slack (ps)
   * - walker, step 3
     - ``u_walker.groups_low[8]`` to ``u_walker.pos[12]``
     - +72.0
   * - walker, position to macro address
     - ``u_walker.pos[3]`` to ``g_buffer[2].g_half[1]`` ``addr_in``
     - +49.4
   * - walker, rows left in the column
     - ``u_walker.rows[22]`` to ``u_walker.over``
     - +39.5
   * - skip unit, compare and step
     - ``u_skip.cur[47]`` to ``u_skip.next_valid``
     - +6.1

The worst path, from the selection FIFO's head slots through the head select, is 4 ps short and well
inside the 50 ps that the placement target allows.
An earlier placement, made while the flow and the unpacker were still changing, read -25.0 ps on
the walker's path to the macro address.
The placements between were not kept, so the gain is not traced to one change.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - walker to macro address (ps)
   * - earlier (flow and unpacker still changing)
     - -25.0
     - -78
     - +10.1
     - -25.0
   * - ``fb35194``
     - -4.2
     - -4.2
     - +10.1
     - +49.4

Unchecked
=========

Hold is with ideal clocks only, and nothing here is routed or extracted.
