======================================
R16 Trial layouts at the 1.2 GHz grade
======================================

The first layouts at 833 ps, to judge the flavour plan on the walker's address path before the
rest (design review G-1).
Each trial ran the committed flow from synthesis on four threads, in a scratch folder of its own,
with the constraints of commit ``04edf3a`` at the grade's period.
Slacks are the worst setup path at SS of each class from ``make path-classes`` (``checks/path_classes.tcl``),
with ideal clocks at detailed placement, estimated wires behind the tree, and extracted wires on the
filled layout.

Trials
======

* A0, the released flavour mix: synthesis given LVT, RVT and SLVT, which kept 89% of the cells RVT.
* A1, the flavour plan: RVT barred, so LVT is the base and synthesis and repair take SLVT where
  timing asks for it.
* A2, A1 with synthesis changed (full adder cells barred in one copy, the hand-written adder tree
  rebuilt by synthesis in the other).
  Neither reached the tree: the spare cell stage found 7 and 163 cells beyond the reach of every free
  bin, so they were not judged.
* A3, A1 with hold repair held to the setup margin and given only the LVT delay cells (commit
  ``c3212f0``).

.. list-table::
   :header-rows: 1

   * - class
     - A0 placed
     - A1 placed
     - A0 tree
     - A1 tree
     - A3 tree
     - A1 filled
     - A3 filled
   * - walker address (third cycle to the chunk buffer address pins)
     - +19.6
     - +32.9
     - +3.8
     - +7.9
     - +54.1
     - +0.6
     - +52.6
   * - walker loop
     - +28.1
     - +36.1
     - +63.3
     - +66.4
     - +66.3
     - +48.4
     - +76.2
   * - skip unit cursor
     - -48.1
     - -55.1
     - +61.7
     - +68.4
     - +68.4
     - +77.1
     - +94.3
   * - skip unit multiply stage
     - +21.6
     - +66.8
     - +76.6
     - +143.7
     - +143.7
     - +158.8
     - +120.0
   * - selection FIFO and capture
     - -95.5
     - -91.9
     - +45.3
     - +48.0
     - +62.9
     - +62.7
     - +72.5
   * - ``m_val_tready`` to the output clock gates
     - +149.9
     - +160.5
     - +10.1
     - +15.3
     - +62.8
     - +31.7
     - +71.8
   * - ``sel_ready``
     - +37.3
     - +41.9
     - +54.5
     - +74.3
     - +74.3
     - +76.6
     - +78.2
   * - SRAM read
     - +80.5
     - +110.9
     - +86.4
     - +80.1
     - +80.1
     - +117.8
     - +109.0

Placed, before any timing repair, the selection FIFO and the skip unit's cursor lead, and the
tree's repair closes both.
The flavour plan gains 13 ps on the walker's address path at placement and 4 ps behind the tree,
where hold repair takes it back.

Cause
=====

On A1's filled layout the address path reads::

    u_walker.groups_low[2] QN                       357.1
    carry-save tree and the carry-propagate adder   731.9
    u_chunk_buffer row select, macro address mux    914.4
    hold11502 (HB1xp67, RVT)                       1029.4   +115.0
    u_macro/addr_in[2]                             slack +0.6

The delay cell stands at the macro pin, behind the mux, so every path to the pin pays its 115 ps at
SS.
It was put there for the shortest branch, the buffer select from ``u_chunk_buffer.walk_ptr[0]``,
which missed the SRAM inputs' hold margin by about 3 ps at FF.
Hold repair was free to spend setup slack down to zero, and took the RVT cell.

Fix and result
==============

A3 gives hold repair the setup margin of 40 ps to keep and only the LVT delay cells.
It then mends the short branches instead, and the address path keeps +52.6 ps on the filled
layout, with every class at +52 ps or more and hold at FF +7.4 ps after the ECO round.
SLVT is 8% of the instances.
No RTL change was needed for G-1: the walker keeps its three cycles a run.
A3's settings went into the flow, and the layout of the grade is built from them (run R17).
