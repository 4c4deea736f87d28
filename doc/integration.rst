===========================
Bafa-RLD integration notes
===========================

Bafa-RLD is a hard block, one of the 32 column decode slices of the scan accelerator.
It sits between the fetch engine on its south edge, the aggregation unit on its north edge and the predicate unit on its west edge.
Ports and their rules are specified in the Bafa-RLD interface specification.

Clocks
======

The block has two clocks, and neither needs a known phase or frequency relation to the other.

* ``clk`` runs at 1.0 GHz in functional and BIST operation and at 100 MHz (10 ns) in scan shift.
  Every data port is timed to it, and the block has no internal divider.
* ``tck`` runs at up to 50 MHz and is asynchronous to ``clk``.
  Only the test access port uses it.

The neighbours must meet the external delays of the port budgets in the Bafa-RLD specification.
They count from the mean arrival of ``clk`` at the block's registers, so the chip's ``clk`` tree must balance the block's clock pin with the registers of the three neighbours.

Resets
======

``rst_n`` and ``trst_n`` are independent, and either may be asserted alone at any time.
Both are asynchronous and active low.
``rst_n`` may be a pulse of any length, because the block's synchronizer holds the internal reset until the second ``clk`` edge after ``rst_n`` rises.
``clk`` must run for those edges, since the datapath resets synchronously.
``trst_n`` needs no ``tck`` edge.

* ``rst_n`` resets the ``clk`` logic and leaves the TAP alone.
  It drops the chunk in flight, the queued ranges and any value beat that was waiting, and it aborts a BIST run.
* ``trst_n`` resets the TAP and leaves the ``clk`` logic alone, unless a BIST run was going on, which it aborts.

After ``rst_n`` the block discards chunk beats until the next configuration beat, so the fetch engine must restart with a configuration beat.
The predicate unit and the aggregation unit must be reset with the block, or restart their column at the same point.

Test access port
================

``tdo`` changes on the rising edge of ``tck``, which departs from IEEE 1149.1 (falling edge).
With half of the 20 ns period used outside the block, a falling-edge launch would leave no time inside.
A tester or a chip TAP controller that samples ``tdo`` on the next rising edge sees each bit for a whole period.

When the block's ``tdo`` drives the ``tdi`` of another TAP in a chain, both act on the same rising edge.
The chain must then either check hold on that path or retime ``tdo`` on the falling edge of ``tck`` at chip level.

``tdo`` has no high-impedance state, so it cannot share a wire with another ``tdo``.

``trst_n`` clears the TAP registers directly, with no synchronizer.
The test controller must hold ``tms`` at 1 while ``trst_n`` rises, so that the controller stays in Test-Logic-Reset whatever edge of ``tck`` comes near the release.

A BIST start is taken only while the datapath is idle, and a column's closing range counts as held until the next configuration beat.
After traffic, a test program therefore sends a configuration beat for an empty column, with no range, before it sets the start bit, or MBIST_STATUS reports the start refused.

Chunk source
============

The fetch engine must:

* send a configuration beat before the first chunk of every column, and after every ``rst_n``
* keep chunks to 4,096 bytes of whole runs, with only the last beat partial
* keep ``s_chunk_tdata`` and its side bands stable while ``s_chunk_tvalid`` is high and ``s_chunk_tready`` is low

A malformed chunk does not stop the block, but it flags every later chunk of its column until the next configuration beat.

Predicate unit
==============

The selection link has no register on the predicate unit's side.
The predicate unit drives ranges straight from its compare stage and takes ``sel_ready`` into the same cycle, with 650 ps of the period used on its side each way.
Its duties are:

* Send the ranges of each column in increasing row order and without overlap, in the order of the columns' configuration beats.
* Send exactly one closing range for every column, after its other ranges, even when the column's last row is selected.
  A closing range is one whose first row is at or beyond the column's end.
  A range at row 2\ :sup:`32` - 1 always closes a column.
* Send the closing range also for a column with no chunks and for a column in error.
* After ``rst_n``, restart the selection with the column of the next configuration beat that the fetch engine sends.
* Never hold a range back until the value stream has moved on.
  A chunk's last beat leaves only after a range at or beyond the chunk's end row, or the closing range, has been accepted, so waiting on the value stream can hang the slice.

A missing closing range stalls the next column, and an extra one consumes the first range of the next column as a closing range.

Aggregation unit
================

The aggregation unit sees each chunk, in order, as zero or more value beats followed by exactly one empty beat with ``m_val_tlast``.
The values are those of the selected rows in increasing row order, and row numbers are not sent.

* A chunk with no selected row still gives its empty last beat, so the unit can count chunks by ``m_val_tlast``.
* ``m_val_tuser`` on the last beat flags a malformed chunk.
  The values of that chunk up to the fault have already been sent and are correct, and every later chunk of the column gives only a flagged last beat.
* The last beat of a chunk may come many cycles after its last value beat, because it waits for the predicate unit's next range.
* Configuration beats give no output.
* ``m_val_tready`` may be held low for any time, which fills the block's buffers and then stops its inputs.

When ``rst_n`` falls, ``m_val_tvalid`` falls at once, even in the middle of a chunk and without a handshake.
The aggregation unit must drop the partial chunk.

Scan
====

Full scan covers every ``clk`` register of the block in eight chains, from ``scan_in[k]`` to ``scan_out[k]``.
The chains are stitched by placement, so their order is given with the netlist, and the chain lengths are to be set from the first synthesis.

* ``scan_en`` is 1 only in scan shift, with ``clk`` at 10 ns, and also opens every clock gate.
  It must be 0 in functional and BIST operation, and it needs a buffer tree at chip level like any high-fanout test signal.
* ``scan_in`` and ``scan_out`` are timed to ``clk`` in scan shift, with half the 10 ns period outside.
* The TAP registers and the reset synchronizer are not on the chains.

Power
=====

The block takes its supply only from the package bump array over it, on M9, and has no supply pins on its edges.
The chip must not run a supply ring or edge straps into it.

* Bumps lie on a 45 um grid, VDD and VSS alternating in a checkerboard, starting half a pitch in from the block's lower-left corner.
  The chip's bump array must line up with this grid at the block's placement.
* A bump feeds the block only where its 20 um landing lies wholly inside the block.
  The IR analysis of the frozen outline lists the bumps that it uses.
* The block's static drop limit is 3% of 0.7 V per rail, measured from the bumps at 1.25 times the power of the peak workload.
  Any drop in the package and bumps adds to this, so it must come out of the chip's own share.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - full layout of the block, standard cells and SRAM macros merged
   * - LEF
     - abstract with pins on the south, north and west edges, supply pins on M9 and obstructions
   * - Liberty
     - timing of the block at the slow and fast corners
   * - netlist
     - final Verilog netlist with scan chains stitched
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - constraints of the block in each mode (``func``, ``shift``, ``mbist``)

The Makefile of the block's repository builds every view from a clean checkout.
Timing figures that rest on the SRAM macros are estimates, because their Liberty is typical only.
