===========================
Bafa-RLD integration notes
===========================

Bafa-RLD is a hard block, one of the 32 column decode slices of the scan accelerator.
The fetch engine sits on its south edge, the aggregation unit on its north edge and the predicate unit on its west edge.
Ports and their rules are given in the Bafa-RLD interface specification, and the content of chunks and ranges in the Bafa-RLD specification.

The die is 235.170 x 156.600 um, frozen at RTL freeze.
We deliver it for placement in R0 only.

Release 3.2 is a layout of revision 3's function, signed off at two speed grades: 1.0 GHz, the
specification's, and 1.2 GHz.
Revision 3 acts on the falling edge of ``tck`` in Update-IR, Update-DR and Test-Logic-Reset, and
restarts the datapath after a BIST run aborted in its idle check (section Revision 3).
The layout is built anew from revision 3's netlist with release 3.1's floorplan, pins, grid and
settings: the scan chains ordered by clock gate, the SRAMs clocked earlier in the tree and a lighter
clock tree.
Like releases 2.0 to 3.1, it is a drop-in replacement of release 1.2: the die, every signal pin's edge, layer and rectangle,
the pin order, the bump array and the M8 and M9 straps are those of release 1.2, so the chip's
floorplan, routing and bump map stay as they are.
The chip must take its new netlist, timing views and scan chain file and check its drop and its clock balance again (section Checks for the chip).
Every position below counts from the die's lower-left corner in that orientation, and a mirrored or rotated copy would need the bump origin and the pin edges worked out again.

Release 3.3 changes neither layout: both filled DEFs are release 3.2's, byte for byte, so a chip that has taken release 3.2's views takes nothing again; only the derivative's flow reads its port paths' timing differently (section Compact derivative, Figures).

Release 3.0 added the compact derivative, a second layout of the same block on a 218.700 x 145.800 um die for slots of five bump pitches.
Section Compact derivative gives what differs for it; release 3.2 lays it out anew from revision 3's netlist as well.

Pins
====

Signals enter and leave on three edges, and the east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Span along the edge (um)
   * - chunk stream
     - ``s_chunk_*``
     - 292
     - south
     - M5
     - x from 86.76 to 198.41
   * - value stream
     - ``m_val_*``
     - 580
     - north
     - M5
     - x from 86.76 to 198.41
   * - selection link
     - ``sel_*``
     - 66
     - west
     - M4
     - y from 87.51 to 133.92
   * - clock, reset, test access port, scan
     - ``clk``, ``rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 24
     - west
     - M4
     - y from 133.92 to 155.25

The spans are the regions that the floorplan gives each group.
The stream pins lie between the two chunk buffer columns and their halos, the selection pins face the selection FIFO, and the test pins lie above them.
The exact pin shapes are in the LEF abstract.
The scan pins are placed in chain order, each ``scan_in[k]`` beside its ``scan_out[k]``.

The block is timed with every input driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded by 5 fF.
The neighbours must drive and load the pins no worse than that, so their port registers or buffers stand close to the edge.

Supply and bumps
================

The block takes its supply only from the package bumps over it, on M9.
It has no supply ring and no supply pin on an edge, and the chip must not run a ring or edge straps into it.

The block expects a bump array of 45 um pitch in x and y whose first bump centre lies at (22.5, 22.5) um from the die's lower-left corner.
VDD and VSS alternate in a checkerboard, with VDD where the row and column indices add up to an even number, so the corner bump is VDD.
Every copy of the block is therefore placed with its lower-left corner 22.5 um below and left of a VDD bump of the chip's array.

A bump feeds the block only where its 20 um landing lies wholly on the die.
The frozen die keeps five columns and three rows:

.. list-table:: Bumps on the die (centres in um)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 22.5
     - 67.5
     - 112.5
     - 157.5
     - 202.5
   * - 112.5
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 67.5
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 22.5
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

That gives 8 VDD and 7 VSS bumps, the list committed in ``signoff/bafa_rld.bumps.toml``.
The fourth row (y = 157.5 um) reaches past the north edge and the sixth column (x = 247.5 um) past the east edge, so neither counts for the block.

The top straps are 1.8 um wide on M9 (vertical) and M8 (horizontal), with VDD at 4.5 + 6\ *k* um and VSS at 7.5 + 6\ *k* um from the corner in both directions.
They are aligned to the bump pitch, so every landing covers three or four M9 straps of its own rail (four in row 1 for both rails), and straps of the other rail as well.
The chip must join each bump to the straps of its own rail only, along the whole landing.
The drop figures assume that joint, with each rail fed at five points 4 um apart along every such strap.
Run R04 fed each bump at one point only and read far more drop.

Clocks
======

The block has two clocks, with no phase or frequency relation between them.

* ``clk`` runs at 1.0 GHz, or 1.2 GHz (833 ps) in the faster grade, in functional and BIST operation,
  and at 100 MHz (10 ns) in scan shift at both grades.
  The chunk stream, the value stream, the selection link and the scan ports are timed to it, and the block has no internal divider.
* ``tck`` runs at up to 50 MHz and is asynchronous to ``clk``.
  Only the test access port uses it.

Both trees are built inside the block.
The SRAM clock pins hang on the register tree two or three buffers above the register leaves (three for the chunk buffers), so the macros are clocked those buffers' delay ahead of the registers; the chip sees only the registers' insertion delay at the ``clk`` pin.

Port budgets
------------

The external delays of the port budgets (Bafa-RLD specification, section Port budgets) count from the mean arrival of ``clk`` at the block's registers, not from the ``clk`` pin.
The outside share of each budget is the neighbour's, from that instant to its pin, and the block's side is the rest of the period.
The selection link's share follows the period, and the stream delays stay in picoseconds at both grades:

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside, 1.0 GHz
     - Outside, 1.2 GHz
     - Inside, 1.2 GHz
   * - selection link (``sel_*``), 65% of the period
     - 650 ps
     - 541 ps
     - 292 ps
   * - chunk stream (``s_chunk_*``)
     - 400 ps
     - 400 ps
     - 433 ps
   * - value stream (``m_val_*``)
     - 450 ps
     - 450 ps
     - 383 ps

A part run at 1.2 GHz therefore asks nothing more of the fetch engine and the aggregation unit, and
the predicate unit keeps 65% of the shorter period.

The chip must clock the neighbours' port registers at that mean arrival.
Its clock tree treats the block's ``clk`` pin as a sink whose insertion delay is the block's own (section Figures), and balances the neighbours' registers against the block's registers.
If the tree balanced the ``clk`` pin itself against the neighbours, the block's outputs would lose the whole insertion delay from their period and its inputs would gain it at the cost of hold.
Whatever skew remains between the neighbours' registers and that mean, at each corner, comes out of the outside share.
The block keeps its own port registers within 30 ps of the mean.
The budgets of ``tms``, ``tdi``, ``trst_n`` and ``tdo`` count in the same way from the mean arrival of ``tck`` at the TAP registers.

The Liberty arcs count from the ``clk`` pin and so include the insertion delay, which chip timing with them sees.
The chip's tree builder must still be given that insertion delay for the pin.
It differs between SS and FF, and the balance must hold at both.

Resets
======

``rst_n`` and ``trst_n`` are asynchronous, active low and independent, and either may be asserted alone at any time.

``rst_n`` may be a pulse of any length.
It asserts at once and is released through the block's synchronizer at the second ``clk`` edge after it rises, or the third when it rises close to an edge.
``clk`` must run for those edges, because the datapath resets synchronously.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - ``clk`` logic
     - Test access port and BIST
   * - ``rst_n``
     - ``s_chunk_tready``, ``sel_ready`` and ``m_val_tvalid`` low at once, the chunk in flight, the queued ranges and a waiting value beat dropped, chunk beats discarded after the release until a configuration beat
     - TAP untouched, a BIST run aborted and its status cleared, a start bit still high starts nothing
   * - ``trst_n``
     - untouched, unless a BIST run was going on, after which the datapath restarts as after ``rst_n``
     - TAP in Test-Logic-Reset with IDCODE selected, MBIST_CTRL cleared

The reset synchronizer releases at the second ``clk`` edge after ``rst_n`` rises, and the ready ports rise at the third.
A chip testbench that changes ``rst_n`` in the same time step as a rising ``clk`` edge meets a race in zero-delay simulation and can see the release one edge early, so ``rst_n`` should rise away from an edge there.

``trst_n`` clears the TAP registers directly, with no synchronizer.
The test controller must hold ``tms`` at 1 while ``trst_n`` rises, so that the controller stays in Test-Logic-Reset whatever ``tck`` edge comes near the release.

The fetch engine, the predicate unit and the aggregation unit must be reset with the block, or restart at the same point, after ``rst_n`` and after every BIST run, finished or aborted.

Test access port
================

``tdo`` changes on the rising edge of ``tck``, which departs from IEEE 1149.1 (falling edge).
With half of the 20 ns period used outside the block, a falling-edge launch would leave no time inside.
A tester or a chip TAP controller that samples ``tdo`` on the next rising edge sees each bit for a whole period.

``tms`` and ``tdi``, and the release of ``trst_n``, are timed the same way.
They may change only in the first half period after a rising edge of ``tck`` as it reaches the TAP registers, and they are sampled on the next rising edge.
The controller therefore launches them on the rising edge too, and the usual falling-edge launch misses the 10 ns budget by its own delay.
Since both sides act on the same edge, the chip checks hold on these ports.

When the block's ``tdo`` drives the ``tdi`` of another TAP in a chain, both act on the same rising edge.
The chain must then either check hold on that path or retime ``tdo`` on the falling edge of ``tck`` at chip level.
``tdo`` has no high-impedance state, so it cannot share a wire with another ``tdo``.

The IDCODE reads 32'h3BAF_A001 in release 3.2, 32'h2BAF_A001 in releases 1.2 to 3.1 and 32'h1BAF_A001 in releases 1.0 and 1.1.
Its version field (bits 31 to 28) is driven by four tie cells, so that a later revision can change it on the metal layers alone (section Metal-only changes).
A chip that identifies the block's revision reads those four bits.
The version field counts functional revisions, so releases 1.2 to 3.1 read the same IDCODE.
A tester tells layouts of one revision apart by the release that the chip was built with and by the scan
chain file that ships with each (``bafa_rld_scan_chains.txt``): each new layout orders its chains anew, and chain 4
is 850 registers long from release 2.0 on against 852 in release 1.2.

A BIST start is taken only while the datapath is idle, and a column's closing range counts as held until the next configuration beat.
After traffic, a test program therefore sends a configuration beat for an empty column, with no range, before it sets the start bit, or MBIST_STATUS reports the start refused.
If the start is refused, the predicate unit then sends that column's closing range, as for any column; after an accepted start it sends none, since the run resets the datapath.

Fetch engine
============

The fetch engine must:

* send a configuration beat after every ``rst_n`` and every BIST run, before any chunk, since the block discards chunk beats until it sees one
* send a configuration beat before the first chunk of every column
* keep chunks to 4,096 bytes of whole runs, with only the last beat partial
* keep ``s_chunk_tdata`` and its side bands stable while ``s_chunk_tvalid`` is high and ``s_chunk_tready`` is low

A malformed chunk does not stop the block, but it flags every later chunk of its column until the next configuration beat.

Predicate unit
==============

The selection link has no register on the predicate unit's side.
The predicate unit drives ranges straight from its compare stage and takes ``sel_ready`` into the same cycle, with 65% of the period on its side each way (650 ps at 1.0 GHz, 541 ps at 1.2 GHz).
The block holds up to 256 ranges, so the predicate unit can run that far ahead of the value stream.
Its duties are:

* Send the ranges of each column in increasing row order and without overlap, in the order of the columns' configuration beats.
* Send exactly one closing range for every column, after its other ranges, even when the column's last row is selected.
  A closing range is one whose first row is at or beyond the column's end.
  A range at row 2\ :sup:`32` - 1 always closes a column.
* Send the closing range also for a column with no chunks and for a column in error.
* After ``rst_n`` or a BIST run, restart the selection with the column of the next configuration beat that the fetch engine sends.
  Ranges sent before the reset are lost with the FIFO.
* Never hold a range back until the value stream has moved on.
  A chunk's last beat can wait for a range at or beyond the chunk's end row, or the closing range, so waiting on the value stream can hang the slice.

A missing closing range stalls the next column, and an extra one consumes the first range of the next column as a closing range.

Aggregation unit
================

The aggregation unit sees each chunk, in order, as zero or more value beats followed by exactly one empty beat with ``m_val_tlast`` high and ``m_val_tkeep`` all zero.
The values are those of the selected rows in increasing row order, and row numbers are not sent.

* A chunk with no selected row, an empty chunk and every chunk of a column in error still give their empty last beat, so the unit can count chunks by ``m_val_tlast``.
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
The chains are stitched by placement, so their order is traced from the hand-off netlist.
Their lengths are in section Figures.

* ``scan_en`` is 1 only in scan shift, with ``clk`` at 10 ns, and also opens every clock gate.
  It must be 0 in functional and BIST operation, and it needs a buffer tree at chip level like any high-fanout test signal.
* Each ``scan_out`` is gated with ``scan_en`` and stays low outside shift.
* The TAP registers, the reset synchronizer and the synchronizers with an asynchronous reset are not on the chains.
* The spare flops (section Metal-only changes) are not on the chains either, since every input of a spare is tied low.

The scan flops have only an inverted output, and each passes it to the next, so a chain of odd length comes out inverted.
The tester must expect:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0, 4
     - 850 each
     - true
   * - 1, 2, 3, 5, 6, 7
     - 851 each
     - inverted

The order of the registers in each chain is release 3.2's own and is delivered with the netlist
(``bafa_rld_scan_chains.txt``): within each half band of the die the chain takes the flops of one
clock gate after another, so the order differs from releases 2.0 and 2.1, while the lengths, ends
and inversions above are theirs.
Patterns made for releases 2.0 to 3.1 do not apply to release 3.2, and release 1.2's, whose chain 4
had 852 registers and chains 2 and 6 had 850, do not apply either.
The shift simulation on the final netlist of the release run (``make own-checks``, check
``scan-sim``) loads a pattern into every chain at 10 ns with ``scan_en`` at 1 and finds it at
``scan_out`` after 850 or 851 shifts, with the inversions above.

Metal-only changes
==================

The layout is prepared for a change on the metal layers alone.

Spare cells stand in groups across the core.
A group has two ``SDFHx1`` flops, three ``INVx1``, two ``BUFx2``, one ``BUFx4``, two ``NAND2x1``, two ``NOR2x1`` and one each of ``AO32x1``, ``OA332x1``, ``AO21x1`` and ``OAI22x1``, all RVT.
Group *GG* holds the cells ``spare_GG_0`` to ``spare_GG_15`` in that order and the tie cell ``spare_GG_tie``, whose net ``spare_GG_low`` holds every input of the group low, the flops' clocks too.
The spares' outputs are open.
Every standard cell lies within 30 um (Manhattan) of the centre of a full group, and every cell of the walker, skip unit, output, TAP and BIST control within 20 um.
The group count, the spares' share of the instances and the distances measured on the release layout are in section Figures.

The spare cells and their tie nets carry the layout database's do-not-touch mark, which keeps repair tools away from them and refuses new connections to the nets.
A change that uses a spare clears the mark on its group's tie net, moves the inputs that it needs from that net into the logic, and routes the changed nets again.

The IDCODE version field is set by four ``revision_bit`` cells in the TAP, one a bit:

.. list-table::
   :header-rows: 1

   * - Bit
     - Driving tie
     - Unused tie beside it
     - Value
   * - 28 and 29
     - ``u_tap.g_revision[i].u_revision.g_high.u_tie`` (``TIEHIx1``)
     - ``u_tap.g_revision[i].u_revision.g_high.u_spare_tie`` (``TIELOx1``)
     - 1
   * - 30 and 31
     - ``u_tap.g_revision[i].u_revision.g_low.u_tie`` (``TIELOx1``)
     - ``u_tap.g_revision[i].u_revision.g_low.u_spare_tie`` (``TIEHIx1``)
     - 0

A metal-only revision sets a bit by moving its net (``u_tap.revision[i]``) from the output of the driving tie to that of the unused tie beside it.
No cell is added or moved, and the IDCODE then reads the new version after the next Capture-DR.
In releases 2.0 to 3.2 every load of a version bit hangs on that bit's net, as synthesis left it: no repair
gave a load a tie cell of its own, unlike release 1.1's layout.

Revision 2
==========

Releases 1.2 to 3.1 are revision 2.
It changed what MBIST_STATUS shows around the end of a run, so that a poll that waits for ``running`` to fall always reads the run's outcome, and it set the IDCODE to 32'h2BAF_A001.
The interface specification gives the status sequence of a run.
A test program and the tester read a run's result with this poll:

1. Raise ``start`` in MBIST_CTRL.
2. Select MBIST_STATUS and read it until ``running`` is 0.
3. Take that read's outcome: ``done`` with the fail bits for a finished run, ``refused`` for a refused start, all clear for an aborted run.
4. Lower ``start`` before the next run.

``running`` is 1 from one ``clk`` cycle after the start until two cycles after the macros are released, and a refused start holds it for only about two cycles, so the first read usually shows it low.
A test program written for release 1.1 that waits for ``done`` still works, since ``done`` still marks a finished run with valid fail bits.
A program that aborts a run by lowering ``start`` must allow for the run ending first: a BIST run lasts a fixed number of ``clk`` cycles (from 651 to 2,571 for the masks that the testbench uses), so at 1.2 GHz a short run can finish within the TAP writes of the abort, and the poll then rightly reads a finished run.

Release 1.2 made the change as a metal-only ECO on release 1.1's layout, with spare group 08 and chain 4 of 852 registers.
Releases 2.0 to 3.1 were built from the changed RTL, so its registers are ordinary cells of the layout and no spare group is used.

Revision 3
==========

Release 3.2 is revision 3, in both layouts, with the IDCODE 32'h3BAF_A001.
It changes two things that a test program or the chip can see:

* Update-IR, Update-DR and Test-Logic-Reset act at the falling edge of ``tck`` in that state, as IEEE 1149.1 prescribes, so a tester that stops ``tck`` low there gets the update or the reset at once.
  A start written by Update-DR lowers the ready ports three or four ``clk`` edges after that falling edge, half a ``tck`` period earlier than in revision 2.
* A BIST run aborted in its idle check, by ``trst_n`` within a cycle of the start edge, resets the datapath, as every other abort does, so the next column's ranges and chunks start as after ``rst_n``.
  The ready ports stay low for one cycle more, and a value beat waiting for ``m_val_tready`` in that cycle is dropped.

The status poll, the BIST procedure and every register are as in revision 2.
Test programs written for revision 2 run unchanged; one that relied on the update coming a ``tck`` edge after Update-DR sees it half a period sooner.

Power and drop
==============

Power is measured on the specification's peak workload, which sends bit-packed chunks at width 16 with random values at full rate and selects every row.
It is taken at the typical corner with the SRAM estimates added, which scale with the clock: 5, 6
and 2 mW per ``fakeram7_64x256``, ``fakeram_256x128`` and ``fakeram7_128x64`` at 1.0 GHz, and 6.0,
7.2 and 2.4 mW at 1.2 GHz.
A part run at 1.2 GHz draws about a fifth more power and current than at 1.0 GHz, on the same bumps.

The block's drop limit is 3% of 0.7 V (21 mV) per rail, from the bump landings down to the cells, at 1.25 times the workload power.
Static drop scales with current, so the block is held to 2.4% at the workload power itself.
The limit is the same at both grades, and each grade's measured drop and the drop scaled to 1.25
times are in section Figures.

Drops in a hierarchy add up.
The chip's grid above the landings (package, bumps and any redistribution layer) must therefore keep its own drop to the chip's total budget at the cells less the block's 21 mV per rail, at the same 1.25 times the workload power.
We ask the chip to budget against the 21 mV limit, not against the measured drop, because the measured figure will move with the closure run.

Checks for the chip
===================

Release 3.2 keeps every pin, bump and top strap of release 1.2, so the chip's floorplan, routing
and bump map stand.
A chip that takes release 3.2 in place of an earlier release must take again:

* the netlist, GDS, SPEF and timing views, since revision 3 changes the TAP and the BIST engine and
  the layout is new (section Revision 3);
* the scan chain file (``bafa_rld_scan_chains.txt``), since the order inside every chain is new
  (section Scan);
* the ``clk`` insertion delay, 1 ps later at SS and 3 ps later at FF than release 3.1's (section
  Figures), at both grades, to balance its tree against it; and
* the rail and bump currents of the grade that it runs (section Figures), which stay within a few
  percent of release 3.1's, for its own drop above the landings.

A chip that takes the 1.2 GHz grade must also check its own drop with each rail carrying about
155 mA at the workload instead of 130 mA, and the largest bump about 35 mA instead of 29 mA.

Figures
=======

Every measured figure that integration uses stands here, with the run that gave it, and the rest of these notes refer to this table.
The figures of release 3.2 come from the development sign-off of its filled DEF and its own checks
in run R25, recorded in ``runs/``, with one layout timed at both grades; the release run R26 rebuilt
that DEF on a clean checkout and signed it off again.
Release 3.1's figures are in run R23, release 2.1's in run R20, release 2.0's in run R19, and release 1.2's in run R15.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
   * - ``clk`` insertion delay, the mean arrival at the registers
     - 251 ps at SS, 189 ps at TT, 156 ps at FF (release 3.1: 250, 187 and 153 ps)
     - the same layout and tree
   * - ``tck`` insertion delay
     - 99 ps at SS, 76 ps at TT, 64 ps at FF
     - the same
   * - ``clk`` port registers from the mean arrival
     - 12.2 ps at most (SS), -12.2 to +9.6 ps at SS and -9.6 to +7.1 ps at FF
     - the same
   * - worst setup slack at SS, ``func`` and ``mbist``
     - +127.9 ps
     - +24.2 ps
   * - worst setup slack at SS, ``shift``
     - +381.8 ps, on the fail bits' 500 ps crossing bound
     - +297.8 ps, on the fail bits' 416 ps crossing bound
   * - worst hold slack, FF and SS
     - +9.8 ps and +22.8 ps
     - +9.8 ps and +22.8 ps
   * - power at the workload, SRAM estimates included
     - 91.3 mW, of which the ten macros 75.5 mW
     - 108.9 mW, of which the ten macros 90.3 mW
   * - supply current at the workload, per rail
     - 130 mA
     - 156 mA
   * - largest bump current, VDD, at the workload and at 1.25 times
     - 29.33 mA and 36.66 mA, row 1, column 1 (67.5, 67.5 um)
     - 35.05 mA and 43.81 mA, the same bump
   * - largest bump current, VSS, at the workload and at 1.25 times
     - 26.19 mA and 32.73 mA, row 1, column 0 (22.5, 67.5 um)
     - 31.33 mA and 39.16 mA, the same bump
   * - static drop at the workload, VDD and VSS
     - 1.52% (10.7 mV) and 1.68% (11.8 mV)
     - 1.82% (12.7 mV) and 2.01% (14.1 mV)
   * - static drop at 1.25 times the workload, VDD and VSS
     - 1.90% and 2.10%, against 3%
     - 2.27% and 2.51%, against 3%
   * - bumps used
     - 15 (8 VDD, 7 VSS), as in release 1.2
     - the same
   * - scan chains
     - eight, of 850 and 851 registers (6,807 in all: one chain of 850, seven of 851), ordered by clock gate
     - the same
   * - spare cells
     - 62 groups, 1,054 instances (2.95% of the standard cells), none used
     - the same
   * - largest distance from a cell to a full spare group
     - 29.73 um (30 um allowed), 14.63 um in the weighted units (20 um allowed)
     - the same
   * - SLVT share of the standard cells
     - 4.58% (1,638 of 35,748, 32% allowed)
     - the same

Each bump's current is the sum of the drop analysis's segment currents that leave its feed points.
``make ir-maps RUN=R25`` writes every bump's current at the 1.2 GHz workload and at 1.25 times, with its share of the rail, to ``runs/r25_bump_current.txt`` and ``.csv``, and ``make bump-current RUN=R25_1g0 SIGNOFF_FULL=build/signoff/full`` those of the 1.0 GHz run (``runs/r25_1g0_bump_current.txt``).
The bumps do not share the current evenly: those at x = 22.5, 67.5 and 202.5 um stand over or beside the SRAMs and carry the most.

A chip that times the block flat with its own netlist can read the worst hold a few picoseconds worse than the block alone.
The SRAM inputs have +27.3 ps of hold at FF at the least (``make sram-hold`` at 833 ps, run R25), above the 20 ps margin for their typical-only views.

Hand-off views
==============

``make handoff`` builds every view of release 3.2 from a clean checkout into ``build/handoff/``,
with the order of the scan chains (``bafa_rld_scan_chains.txt``).
The timing views come for each grade: ``1g0`` at 1,000 ps and ``1g2`` at 833 ps, with ``shift`` at
10 ns in both.
The LEF is held to a pin table of release 1.2's abstract (``lef_compare.txt``): the same size, every
signal pin with the same name, direction, layer and rectangle in the same order, and the same M8 and
M9 supply rectangles.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Integration uses it to
   * - GDS
     - full layout, standard cells merged, the SRAM macros as empty cells under their own names
     - merge into the chip layout, with the memory layouts filled in under the same names, for chip DRC and LVS
   * - netlist
     - final Verilog netlist with the scan chains stitched, without physical cells
     - simulate at gate level, check equivalence, trace the chains for ATPG and time the block flat with the SPEF
   * - netlist with physical cells
     - the same netlist with the tap and filler cells
     - run chip LVS against the GDS
   * - LEF abstract
     - outline, signal pins on the south, north and west edges, supply pins on the M8 and M9 straps under each bump landing, obstructions elsewhere
     - place the block on the bump grid, route the neighbours to its pins and join the bumps to its supply pins
   * - Liberty
     - one view a grade and mode (``func``, ``shift``, ``mbist``) at SS and one at FF, with the clock insertion delay in the arcs, each written with one corner loaded and without the driving cells
     - time the chip in each mode at both corners
   * - SPEF
     - parasitics extracted from the final layout as the sign-off extracts them, one file for both corners, since the kit has one set of extraction rules
     - time the block flat inside the chip with the netlist, where hold across the boundary shows
   * - SDC
     - the constraints of each grade and mode at SS and at FF, each one file that reads on its own, with the port budgets as numbers that hold that corner's clock arrival at the reference register
     - re-time the block in place and read the port budgets and exceptions with their reasons

The Liberty views' input checks already hold the block's 5% derates, but their clock-to-output arcs do not, so the chip applies its own 5% cell derate to the block as to its other cells.
The views leave out the exceptions that name inner pins, which are the bounds on the ``clk`` and ``tck`` crossings, so they can only be tighter than the block.
Against full timing of the routed block, the views' slack at sample ports of every interface, at each grade, mode and corner, lies from 0.5 ps below it to equal on release 2.1 (``build/handoff/timing_check.txt``, run R20); release run R26 checks release 3.2's views the same way.
The stand-alone SDC can't give an output the credit for the clock path that its register shares with the reference register, so output slacks read 6 to 29 ps lower with it than with the constraints in ``constraints/``.

The SRAMs' simulation models stay in ``tb/models/``, since the kit has none for ``fakeram7_64x256`` and ``fakeram7_128x64``.

Compact derivative
==================

Release 3.0 added a second layout of the same block, ``bafa_rld_compact``, for chips that pack the slices in slots of five bump pitches.
Its RTL, function, IDCODE, constraints and testbench are the main layout's, and its cell name stays ``bafa_rld``; the hand-off views are named ``bafa_rld_compact.*`` so that both layouts can sit in one library.
Release 3.2 lays it out again with revision 3, keeping release 3.0's die, pins, bumps and straps, so it is a drop-in replacement of release 3.0.
The derivative is not a drop-in replacement of the main layout: its die, pins and bump count differ.
Everything in the sections above holds for it except what this section gives.

Footprint and slot
------------------

The die is 218.700 x 145.800 um (1.5:1), with a core of 216.000 x 143.100 um.
We deliver it for placement in R0 only, like release 2.1.
It fits a slot of five by four bump pitches, 225 x 180 um, and leaves 6.3 um of the slot free east of the die and 34.2 um north of it.
Release 2.1 needs six pitches (270 um) across.

Bump phase
----------

The bump array, its 45 um pitch and origin (22.5, 22.5) um, the checkerboard, the 20 um landing rule and the M8 and M9 straps are release 2.1's (section Supply and bumps).
On this die five columns and three rows of landings lie wholly inside, at x 22.5 to 202.5 um and y 22.5 to 112.5 um: 15 bumps.

Copies placed 225 um apart, five pitches, alternate the rail of the bump at their corner:

* even phase: the bump at (22.5, 22.5) um from the die's lower-left corner is VDD, as for release 2.1, which gives 8 VDD and 7 VSS bumps (``signoff/bafa_rld_compact.bumps-even.toml``);
* odd phase: that bump is VSS, which gives 7 VDD and 8 VSS bumps (``signoff/bafa_rld_compact.bumps-odd.toml``).

Each M9 strap is 1.8 um wide, VDD at 4.5 + 6\ *k* um and VSS at 7.5 + 6\ *k* um from the corner, so every landing covers M9 straps of both rails, and one layout serves both phases.
The chip joins each bump to the straps of its own rail only, in the phase of that copy, along the whole landing.
The LEF abstract gives both rails' straps as supply pins, and its check (``lef_check.txt``) holds the feed points of both phases to their rail's straps.
The block is signed off in both phases.

Pins
----

The pins keep release 2.1's edges, layers and interfaces, placed in release 3.0 between the chunk buffer columns and beside the selection FIFO, and kept since.
``bafa_rld_compact_pins.txt`` in the hand-off views (a copy is ``doc/bafa_rld_compact_pins.txt``) gives every pin's rectangle in the LEF's order.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Span along the edge (um)
   * - chunk stream
     - ``s_chunk_*``
     - 292
     - south
     - M5
     - x from 90.53 to 161.11
   * - value stream
     - ``m_val_*``
     - 580
     - north
     - M5
     - x from 89.86 to 177.24
   * - selection link
     - ``sel_*``
     - 66
     - west
     - M4
     - y from 99.55 to 108.02
   * - clock, reset, test access port, scan
     - ``clk``, ``rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 24
     - west
     - M4
     - y from 133.92 to 139.03

The driving cell and load at the pins, the port budgets and the clocks are those of release 2.1 at 1.0 GHz.
The derivative is signed off at 1.0 GHz only.

Figures
-------

From the derivative's sign-off in each phase and its own checks (run R25).

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative, 1.0 GHz
   * - ``clk`` insertion delay, the mean arrival at the registers
     - 235.6 ps at SS, 141.6 ps at FF (release 3.0: 233.1 and 143.8 ps)
   * - ``clk`` port registers from the mean arrival
     - -12.4 to +26.0 ps at SS, -8.8 to +15.3 ps at FF
   * - worst setup slack at SS, ``func`` and ``mbist``
     - +67.5 ps, at a chunk buffer SRAM's address input
   * - worst setup slack at SS, ``shift``
     - +388.4 ps, on the fail bits' 500 ps crossing bound
   * - worst hold slack, FF and SS
     - +7.6 ps and +20.3 ps
   * - the flow's hold against the sign-off's, worst endpoints and port endpoints at FF and SS
     - within 0.11 ps (run R27)
   * - power at the workload, SRAM estimates included
     - 91.3 mW, of which the ten macros 75.5 mW
   * - supply current at the workload, per rail
     - 130 mA in either phase
   * - even phase, largest bump current, VDD, at the workload and at 1.25 times
     - 29.69 mA and 37.11 mA, row 1, column 1 (67.5, 67.5 um)
   * - even phase, largest bump current, VSS, at the workload and at 1.25 times
     - 26.36 mA and 32.96 mA, row 1, column 0 (22.5, 67.5 um)
   * - odd phase, largest bump current, VDD, at the workload and at 1.25 times
     - 26.74 mA and 33.42 mA, row 2, column 1 (67.5, 112.5 um)
   * - odd phase, largest bump current, VSS, at the workload and at 1.25 times
     - 22.40 mA and 28.00 mA, row 1, column 1 (67.5, 67.5 um)
   * - static drop at the workload, VDD and VSS, even phase
     - 1.75% (12.3 mV) and 1.72% (12.1 mV)
   * - static drop at the workload, VDD and VSS, odd phase
     - 1.78% (12.5 mV) and 1.48% (10.4 mV)
   * - static drop at 1.25 times the workload, worst rail
     - 2.19% (even, VDD) and 2.23% (odd, VDD), against 3%
   * - bumps used
     - 15: 8 VDD and 7 VSS in the even phase, 7 VDD and 8 VSS in the odd phase
   * - scan chains
     - eight, of 850 and 851 registers (6,807 in all: one chain of 850, seven of 851), ordered by clock gate within each band
   * - spare cells
     - 57 groups, 969 instances (2.71% of the standard cells), none used
   * - largest distance from a cell to a full spare group
     - 24.19 um (30 um allowed), 15.34 um in the weighted units (20 um allowed)
   * - SLVT share of the standard cells
     - 0.72% (258 of 35,816, 32% allowed)

The derivative's timing views are checked against full timing of the routed block at the sample ports of every interface, in every mode at SS and FF (``build/compact/handoff/timing_check.txt``, release run R26).

``runs/r25_even_bump_current.txt`` and ``runs/r25_odd_bump_current.txt`` give every bump's current in each phase, and ``runs/r25_even_ir_vdd.png`` and its siblings the drop maps.
In the even phase the bumps at x = 22.5 and 67.5 um carry the most, beside the west strip's SRAMs.
The SRAM inputs' hold, timing and power rest on the same typical-only views as release 2.1's (section Estimates from the SRAM models).

Checks for the chip
-------------------

A chip that places the derivative must:

* place each copy with its lower-left corner 22.5 um below and left of a bump of the chip's array, copies 225 um apart alternating the phase, and join each bump to its own rail's straps in that copy's phase;
* budget its own drop above the landings with the bump currents of each phase, whose largest bumps differ;
* balance its clock tree against the derivative's ``clk`` insertion delay, which is not release 2.1's;
* route its neighbours to the derivative's pins, which are not at release 2.1's places, and take its timing views, LEF and GDS, not release 2.1's;
* read the scan chains from ``bafa_rld_compact_scan_chains.txt``, since the derivative's chains follow its own placement and clock gates;
* take the estimates of section Estimates from the SRAM models as for release 2.1.

A chip built with release 3.0's derivative keeps its placement, pins, bumps and routing to the block with release 3.2's, and takes again its netlist, GDS, SPEF, timing views and scan chain file, its ``clk`` insertion delay (2.5 ps later at SS and 2.2 ps earlier at FF than release 3.0's) and its bump currents.

Estimates from the SRAM models
==============================

The SRAMs' Liberty is typical only (218 ps read, 50 ps setup and hold), and they ship no layout.
Sign-off derates them by 10% each way at SS and FF.
These rest on those models and are estimates:

* every timing arc and slack through an SRAM pin, among them the paths from the walker's ``groups_low`` register to the chunk buffer SRAMs' addresses and the hold of every SRAM input
* the power of the macros, the sum of their Liberty's own charge (about 2.8 mW each) and the added estimates, which overstates them by up to about 28 mW
* the drop, whose worst point lies at a selection FIFO macro
* DRC and LVS, which take each SRAM as the pins of its LEF

When real memories replace them, the chip must time the block again with their views, run power and drop with their figures, and merge their layouts into the GDS.
