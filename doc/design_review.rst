========================
Bafa-RLD design review
========================

The architecture was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets.
The specification then had a second review of the same kind.
Each finding below is shown by a failing case, and the plan was changed for every one except DR-12.
Bench runs are named by their ``+test`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A 4 KB chunk of 2,048 two-byte runs at width 1 fills index page A, then page B, and needs A again.
       A is freed only by the skip unit, which waits for the buffer to reach the unpack position, which waits for the walker, so the block hangs.
     - serious
     - The pages form a 512-entry ring.
       Once a chunk's first page is full, its buffer is shared between the walker and the unpacker, and the walker keeps one read cycle in three.
     - ``test=split`` (2,048 runs at width 1, 4,096 runs at width 0, a 600-run chunk, all values checked)
   * - DR-2
     - The cursor steps one run a cycle, so a range whose first row lies 199 runs past it takes about 212 cycles against the 14-cycle target.
     - serious
     - The target applies without contention, with the first row in the run at the cursor.
       Stepping costs one cycle a run and is specified.
       A lookup free of distance needs 16,384 flops and 256 comparators, which the size does not allow.
     - ``test=latency`` (the latency figure, and ranges 1, 16 and 64 runs past the cursor taking exactly that many more cycles)
   * - DR-3
     - A chunk is walked whole before it is unpacked, so its beats leave about a cycle apart and the walker figure reads about 1.0 whatever the walker does.
     - moderate
     - The figure is the difference in steady chunk spacing between streams of 250-run and 100-run chunks, divided by 150.
     - ``test=walk``
   * - DR-4
     - 64 beats in consecutive cycles span 63 cycles, so a run with one bubble read 64 and passed.
     - moderate
     - The figure counts both the first and the last beat.
     - ``test=workload``
   * - DR-5
     - With 12 lanes at width 17, floor(256 / 17) gives 15 values a cycle, but only 12 lanes exist.
     - moderate
     - The rate is min(``LANES``, floor(256 / width)).
     - ``test=random`` (widths 17, 20 and 32 against the model's beat count)
   * - DR-6
     - A row base of 0xFFFF_F000 with a row count of 0x1000 ends the column at 2\ :sup:`32`, which no 32-bit range can close.
       A repeated run of 2\ :sup:`32` + 8 values stores the next start row as 8, and the rows after it are lost without a flag.
     - serious
     - A column end above 2\ :sup:`32` - 1 is a column error, and a range at row 2\ :sup:`32` - 1 always closes.
       Run ends are wide enough never to wrap (38 bits since R2-5), and a run more than 7 rows past the column end flags its chunk.
     - ``test=malformed`` (a column ending at 2\ :sup:`32` - 1, one ending past it, a repeated count of 2\ :sup:`32` + 8)
   * - DR-7
     - A BIST start while a value packet is open drops ``m_val_tvalid`` without a handshake and loses the last beat.
       After ``rst_n`` during BIST the start bit is still high and BIST runs again.
       ``trst_n`` changes the configuration under a running engine.
     - serious
     - BIST starts on a 0 to 1 change of the synchronized start bit, whose history resets to 1.
       It starts only from an idle datapath and is otherwise refused with a status bit.
       Test-Logic-Reset clears MBIST_CTRL, and the configuration is copied at the start.
     - ``test=bist`` (start with traffic in flight, ``rst_n`` during a run, ``trst_n`` during a run then traffic)
   * - DR-8
     - With a two-stage synchronizer and a synchronous reset, the ready ports stay high for up to three edges after ``rst_n`` falls, so transfers are accepted and then dropped.
       A skid entry whose clock gate stays shut keeps its valid bit through reset and sends a stale beat afterwards.
     - serious
     - The reset synchronizer asserts asynchronously, its output gates the ready and valid ports directly, and it is ORed into every clock gate's enable.
     - ``test=reset`` (reset in mid-traffic, also with ``m_val_tready`` low, no handshake after ``rst_n`` falls)
   * - DR-9
     - The header 81 80 80 01 at width 16 gives a run of 2\ :sup:`20` groups, whose length wraps the byte position back to four bytes on, without a flag.
     - moderate
     - A bit-packed run of nonzero width with 4,096 groups or more flags its chunk, from the high group bits beside the adder.
     - ``test=malformed`` (81 80 80 01 at width 16, 81 80 40 at width 32)
   * - DR-10
     - An empty chunk, or one broken at its first header, writes no index entry, so the skip unit reads a stale entry to find the chunk's end.
     - moderate
     - Every chunk writes an END entry with its end row and error flag, even when it has no run.
     - ``test=malformed`` (a one-beat chunk with ``s_chunk_tkeep`` all zero, a first varint with a sixth byte)
   * - DR-11
     - With the walker at the south edge its third cycle (decode, product, carry, muxes, 186 um of wire and SRAM setup) comes to about 1.1 ns at SS.
       The skip unit's loop from the index pins comes to 0.86 to 1.07 ns.
     - moderate
     - The walker sits at mid-height beside the address pins, the varint decode moves into the second cycle, and the loop may use SLVT cells.
       The skip unit sits beside the index channel and reads entries ahead, so its loop does not pass through the macro.
     - trial placement, slack of both loops
   * - DR-12
     - The macros' Liberty already charges about 2.8 mW each at 1 GHz, and the SRAM estimates come on top, so the IR analysis sees about 74 mW of SRAM power against 46.
     - moderate
     - None.
       The Liberty share depends on activity, so we keep the conservative sum as margin.
     - first IR run, SRAM share and margin
   * - DR-13
     - At 242 x 161.5 um the fourth bump row lies at y = 157.5 um and its 20 um landings reach 6 um past the north edge.
       A slightly smaller outline loses the row.
     - moderate
     - A bump feeds the block only where its landing lies wholly inside the die.
       The frozen outline is checked for the bumps it keeps, and the IR analysis uses those alone.
     - IR run, bumps used on each rail

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A chunk's last value beat is ready, but whether it carries ``m_val_tlast`` depends on whether the next range, not yet sent, falls in the chunk.
       Holding the beat for that range stalls the value stream on the predicate unit.
     - serious
     - Value beats are never held.
       ``m_val_tlast`` goes on a separate empty beat, which may follow the values by any number of cycles.
     - ``test=columns``, ``test=latency``
   * - R2-2
     - A column whose last row is selected gets no further range, so the next column's first range, which lies at or beyond the old column end, is taken as the old column's closing range and its rows are lost.
     - serious
     - Every column gets exactly one closing range, even when its last row is selected.
       At the next column's start the skip unit discards the old column's remaining ranges up to and including its closing range.
     - ``test=columns``
   * - R2-3
     - After a malformed chunk the row numbers of the column are lost, and later chunks of the column return values for the wrong rows without a flag.
     - serious
     - The column keeps an error state and flags every later chunk, which then gives only its flagged last beat, until the next configuration beat.
     - ``test=malformed``
   * - R2-4
     - After ``rst_n`` in the middle of a chunk, the rest of that chunk's beats are decoded as a new chunk from an arbitrary byte.
     - serious
     - After reset, chunk beats are accepted and discarded until a configuration beat, and the predicate unit restarts its selection with that column.
     - ``test=reset``
   * - R2-5
     - A bit-packed header of 2\ :sup:`31` + 1 at width 0 gives 2\ :sup:`33` rows.
       In 33 bits the run end wraps to the run's start row, so the oversized run passes the column-end check unflagged.
     - serious
     - Run ends are computed in 38 bits, which no run can wrap.
       After a run that passes the column end within the last group's padding, the next start row is the column end.
     - ``test=malformed`` (the header 2\ :sup:`31` + 1 at width 0)

Closure review
==============

The layout that passed sign-off in run R05 was read as a block owner taking it over would read it.
None of these findings was a miss that the sign-off counts.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C-1
     - In ``mbist`` the BIST select was held constant, so the path from the select register through each wrapper's mux to the macro pins went untimed in every mode, and an access in the cycle before or after a change could read or write a wrong word.
     - serious
     - The ``mbist`` constraints leave the select free, so the select, the muxes and the macro pins are timed at the ``clk`` period.
       A checker at each of the ten wrappers fails a run when ``ce`` is high in the cycle before or after a select change, or ``we`` is high on the datapath side, and every wrapper must see each change.
       It is bound into the RTL by an own run of the bench, since the sign-off's bench reads the design at its ports alone.
       The engine's idle ``we`` on the BIST side and the access before an abort by ``rst_n`` or ``trst_n`` are counted, not failed, because the macro ignores ``we`` while ``ce`` is low and an aborted run's data is discarded.
     - ``mbist`` timing, ``make bist-select`` (``test=bist`` with 8 starts, 6 ends and 2 aborts at each wrapper, ``test=reset``) and its self-test
   * - C-2
     - About 4,800 hold buffers were added, a sixth of all instances, most of them to endpoints that already met hold with the 10 ps margin.
     - moderate
     - Each stage repairs only the endpoints below its margin, up to that margin, with the kit's delay cells allowed.
       The margins come from the measured loss of each stage's estimate against extraction and of extraction against the sign-off.
     - runs R06 and R07, ``make hold-cells``
   * - C-3
     - The ECO round rerouted 2,941 nets on a routed database that missed nothing.
     - moderate
     - The round repairs only what extraction misses, locks the cells that it leaves alone and routes again only the nets whose pins changed or moved.
     - ``make eco-noop`` and ``make eco-noop-selftest``, run R07
   * - C-4
     - The 0.504 um M5 straps over the SRAMs broke the deck's 0.48 um M5 width rule (M5.W.2) in five places, 86 markers on the grid alone.
     - minor
     - The straps are 0.408 um, the widest of the LEF's width table under the limit, with a strap of each rail every 2.7 um centred on each macro.
       The drop fell from 1.84% and 1.91% to 1.52% and 1.68% on VDD and VSS, because the joins doubled.
     - ``checks/drc_markers.py`` on the grid (M5.W.2 86 to 0), ``drc`` and ``ir`` of run R09
   * - C-5
     - V7.M8.AUX.2 markers grew from 53,203 to 65,641 when the M8 straps were added.
     - minor
     - The rule passes a V7 cut only where one of its vertical edges lies on a vertical edge of the M8 above, which for a horizontal M8 wire means at the wire's end, so every cut in a strap is marked once.
       All the growth is the grid's own M7 to M8 cuts (176,456 cuts and markers on the grid alone, against 120,099 with the narrower straps).
       No cut shape or pitch clears the rule inside a strap, and removing cuts would raise the drop, so the arrays stay.
       V4.M5.AUX.2, V5.M6.AUX.2 and V6.M7.AUX.2 are of the same kind, and the denser SRAM straps raised V4.M5.AUX.2 from 56,022 to 87,445 on the grid.
     - ``checks/drc_markers.py`` on the grid, run R09's markers by rule
   * - C-6
     - The bench accepted the ready ports opening at any of the second to fourth ``clk`` edges after ``rst_n`` rises, so a synchronizer one stage short or long passed, and no port was offered a transfer in its first open cycle.
     - moderate
     - ``rst_n`` rises 0.3 of a period after a falling edge, and the ready ports must be closed at the first and second edges and open at the third, with a chunk beat and a range offered from the first cycle taken at the fourth.
       The reset run offers every port a transfer in its first open cycle after ``rst_n`` in mid-traffic, with beats waiting, idle and after BIST, and after ``trst_n`` in mid-traffic and idle.
       A rise in the time step of a rising edge is a race in zero-delay simulation, and the third-edge release near an edge is not modelled.
     - ``test=reset``, every release in every run, ``tests/reset_sync_tb.sv``
   * - C-7
     - The worst setup path ran from ``u_value_out.beat_ready`` across the die to the address of buffer 0's even-word SRAM, with no reason recorded.
     - minor
     - The worst paths now run from the walker's ``groups_low`` register to the chunk buffers' SRAM addresses, up to 110 um away, because the walker reads all six chunk buffer SRAMs, which stand in the macro columns west and east of the logic.
       If margin were needed, the read address would be copied into a register beside each macro column.
     - ``make paths``, run R09
   * - C-8
     - The sign-off gave 10.8 ps of skew at the port registers while the own figure printed a spread of 107.7 ps, and neither was held to a limit from the port budgets.
     - minor
     - The own figure took the late arrival, spread from earliest to latest, and counted the five clock gates whose enables come from ports, which stand 80 to 90 ps before the mean.
       It now gives each port register's offset from the mean arrival, as the sign-off does, with the clock gates apart, and fails above 30 ps, a limit derived from the port budgets.
     - ``make figures`` and its self-test, run R09
   * - C-9
     - The unit map showed much of the centre grey, because cells lost their unit in synthesis and repair.
     - minor
     - Synthesis keeps each unit's path in its cells' names, and a repair buffer takes the unit of the cells that it drives.
       Grey is left for the clock tree, taps and fill.
       The map also showed eight scan-output buffers that drove nothing after stitching, now taken out.
     - ``make picture``, run R09

Release 1.1 review
==================

Release 1.0 was read again as a block that must also be fixable after tape-out on the metal layers alone.
Each finding is shown by a failing case against the release, and none was a miss that the sign-off counts.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E-1
     - The release runs were built at eight threads while the Makefile defaulted to four, and layouts repeat exactly only at a fixed count, so a plain ``make signoff`` built a layout other than the one signed off.
       The README also named a release by a tag that the repository does not hold.
     - moderate
     - The layout stages and the sign-off default to eight threads and jobs, the README and the run records give the exact command, and each release is named by its commit alone.
     - release run R12 built with the README's command
   * - E-2
     - The layout held no spare cell, so a fault found after tape-out needed new base layers.
     - serious
     - A spare stage after detailed placement adds groups of the cells that the netlist uses most, with inputs and clocks tied, kept from repair, off the clock tree and the chains.
       Every cell lies within 30 um of a full group, and the walker, skip unit, output, TAP and BIST control within 20 um, outside the crossbar.
     - ``make figures`` (spare check) and ``make spares-selftest``, ``check``, ``scan-sim`` and their self-tests, runs R11 and R12
   * - E-3
     - The IDCODE version field was a synthesized constant, folded into the capture logic, so a revision could not be marked without new base layers.
     - moderate
     - Each bit is driven by its own tie cell in a ``revision_bit`` wrapper, with an unused tie of the other value placed beside it, both kept through synthesis and layout.
     - ``test=reset`` and the other bench runs that read the IDCODE, ``make xcheck`` on the RTL and the final netlist, and its self-test that moves a bit to its unused tie
   * - E-4
     - Hold at FF was met by +3.2 ps on an SRAM data pin whose view is typical only, and the FF view of the macro could lie further from it than that.
     - moderate
     - A margin of 20 ps at FF, derived from how the kit's cells move from TT to FF, is repaired at every SRAM input by every stage.
     - ``make sram-hold`` and its self-test, runs R11 and R12
   * - E-5
     - The integration notes gave only an average current per bump, and the largest bump carries 1.8 times the average on VDD.
     - moderate
     - ``make ir-maps`` also writes each bump's current at the workload and at 1.25 times from the sign-off's current files, with a sum check against the rail's current.
     - ``make bump-current`` and its self-test, run R12

Release 1.2 review
==================

Release 1.1 was read again for ordinary operation, limits, errors and mode changes.
The faults below sit at the ``clk`` to ``tck`` status crossing and in the revision field, and each is fixed in metal by revision 2 (release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F-1
     - At the edge where a run finishes, ``running`` falls and ``done`` rises together, each through its own synchronizer bounded only to 1,000 ps.
       A ``tck`` edge between the two arrivals, or one at which the first stage of ``done`` keeps its old value, reads running 0 and everything else 0, which MBIST_STATUS defines as an aborted run.
       A poll that waits for ``running`` to fall then reports a finished run as aborted, and the idle check of every start reads all clear too.
       The status poll with a random-resolution model of the synchronizers fails on release 1.1 in round 16 of seed 1.
     - moderate
     - ``running`` is now a register that covers the engine's hold of the macros, from one cycle after the start to two cycles after the release, so ``done`` and ``refused`` settle a whole cycle beyond the crossing's bound before it can fall.
       It is built from two spare flops, two inverters and a NAND2 of one spare group.
       The interface specification gives the status sequence of a run and the poll.
     - ``make rev2-status`` on the RTL and the ECO netlist, ``make rev2-status-selftest`` (release 1.1 must fail), ``make rev2-mutants``, bench run ``test=status``, run R13
   * - F-2
     - The fail bits are set one cycle before ``done`` and have the same 1,000 ps bound, so a fail path at its bound reaches the synchronizer only a few tens of picoseconds ahead of ``done``.
     - minor
     - The fail bits' crossing is bounded to 500 ps by the constraints of revision 2, so they settle at least 500 ps before ``done`` can arrive.
       The sign-off's timing holds every fail path to that bound, and the layout gives them 130 to 150 ps at SS.
     - sign-off ``slack`` and ``exceptions`` of revision 2, and the model run with a 500 ps bound on the fail bits
   * - F-3
     - Timing repair in the layout gave one load of version bit 29 (pin A2 of the capture gate ``u_tap._355_``) a tie cell of its own, so moving the bit's net to its unused tie in metal left that pin at 0 and the IDCODE read 32'h0BAF_A001.
       The self-test of release 1.1 moved only bit 28, which has no such load.
     - moderate
     - The ECO reads the loads of each version bit from the synthesized netlist and brings each one back to the bit's net, so that the split tie is left without load.
       Bit 30 has the same split and must be handled alike by a later revision.
     - ``make xcheck`` on the ECO netlist (32'h2BAF_A001), sign-off ``equiv`` of revision 2, run R14

Release 2.0 review
==================

The plan for the 1.2 GHz grade was read against the released specification, constraints and run records, with every budget recomputed at 833 ps.
Each finding is shown by a failing case against the plan or the released files, and the plan, the grade's limits and the constraints were changed for every one.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G-1
     - The plan gave the walker's third cycle 18 ps of spare at 833 ps, taken from the paper budget's 185 ps at 1,000 ps.
       No layout ever had that spare.
       The path from ``groups_low`` to the chunk buffer address pins measured +26.9 ps in run R10 and +76.6 ps in run R15 at 1,000 ps, so it needs 90 to 140 ps at 833 ps.
       It is also the path that faster cells help least, because its SRAM setup, its uncertainty and its 112 to 158 um of wire do not shrink.
       The only fallback on record, a copy of the read address beside each macro column, adds a stage to the loop and breaks three cycles a run.
     - serious
     - The specification now takes the need of every tight path class from measured slack.
       The flavour plan is judged on this path first, on trial layouts, and any RTL change keeps the loop at three cycles, by moving work into the second cycle or placing the adder's last bits beside each column.
       The trials traced the thin slack of the filled trial to a 115 ps RVT delay cell that hold repair had put at the SRAM address pin.
       With LVT delay cells alone and the setup margin kept, the path keeps +52.6 ps on the filled trial, with no RTL change.
     - run R16 (cause and fix), setup at SS at both grades in runs R18 and R19 (the release run), bench ``walk_cycles_per_run`` = 3.0
   * - G-2
     - The plan turned the chunk and value delays into shares of the period (40% and 45%, so 333 and 375 ps at 833 ps), which cut the budgets given to the fetch engine and the aggregation unit by 67 and 75 ps.
       The path from ``m_val_tready`` to the output clock gate's enable, whose gate is clocked 50 to 90 ps before the mean arrival, had +82.4 ps with 550 ps inside at 1.0 GHz and comes to about -85 ps with 383 ps inside at 833 ps, and it was not among the tight classes.
     - moderate
     - The grade keeps 400 ps and 450 ps outside, as the specification gives them, and only the selection link is a share of the period (65%).
       The paths from ports to clock gate enables are a tight class of their own.
     - the grade's limits, sign-off ``sdc`` (port budgets) and setup in ``func`` and ``mbist`` at SS at both grades in runs R18 and R19 (the release run)
   * - G-3
     - The released constraints wrote the port delays in picoseconds (650, 400 and 450 ps) and the crossing bounds as 1,000 ps, which their comments called one ``clk`` period.
       With only the period changed, ``sel_ready`` goes from +72.7 ps to -94.3 ps, and no limit catches it, because the limits only ask the constraints for at least 541 ps outside.
       The status bound would become 1.2 periods.
     - moderate
     - The constraints take the period from ``CLK_PERIOD_PS`` and derive from it the selection link's delays (65%) and the crossing bounds (one period, half a period on the fail bits).
       The chunk and value delays stay in picoseconds, and the comments give the figures at both grades.
     - sign-off ``sdc`` and ``exceptions`` at both grades in runs R18 and R19 (the release run)
   * - G-4
     - The drop-in claim left out the chip.
       The same bumps carry about 21% more current, 157 mA a rail and about 36 mA on the largest VDD bump at the workload (44 mA at 1.25 times), so the chip's own drop above the landings grows as well.
       The new clock tree also moves the insertion delay that the chip balances against, 237 ps at SS and 147 ps at FF in release 1.2.
     - moderate
     - The integration notes give the grade's rail and bump currents and the new layout's insertion delays, and state that the chip checks its drop and its clock balance again.
     - bump currents and drop maps at the grade's power and the clock figures of release run R19
   * - G-5
     - With the released bounds the status crossing keeps its order at 833 ps, but its stated margins are wrong.
       Under the 500 ps bound the fail bits settle only 333 ps, not 500 ps, before ``done`` can arrive, and under the 1,000 ps bound ``done`` leads the fall of ``running`` by 666 ps, not a whole period.
     - minor
     - The bounds follow the period, one period on ``done``, ``refused`` and the control bits and half a period on the fail bits, which gives 833 and 416 ps at 1.2 GHz.
       The fail paths take about 148 ps at 1.0 GHz.
       The interface specification (section Test access port) and the constraints restate the margins at each grade.
     - ``make status-poll`` (the status poll with the random-resolution synchronizer model at both grades, on the RTL and the final netlist), sign-off ``crossings`` and setup in ``shift`` at both grades in runs R18 and R19 (the release run)
   * - G-6
     - Found by the first sign-off at 833 ps (run R17).
       The locked testbench's status poll aborts a BIST run of mask 0x300 by lowering ``start`` and expects an abort, but that run lasts 1,291 ``clk`` cycles, so at 833 ps it ends 113 ns before the abort is even written, and the block rightly reports a finished run.
       The testbench also runs ``clk`` at 834 ps, since its time precision is 1 ps.
     - moderate
     - In release 2.0 the status poll stood open for the 1.2 GHz configuration in ``signoff/pending``.
       The locked testbench now has 100 fs precision, so ``clk`` runs at 833 ps, and its abort by ``start`` takes the run of mask 0x0C0, whose 2,571 cycles outlast the abort write at both grades.
       ``tb/`` holds that file, ``signoff/pending`` is empty, and ``make status-poll`` runs both grades on the testbench as it stands.
     - sign-off ``bench``, ``coverage``, ``mutants`` and ``gatesim`` at 1.2 GHz in run R20 (the release run), ``make status-poll`` and ``make mutants-status`` at both grades (R20)
   * - G-7
     - Found by the hand-off's pin comparison on the layout of run R17.
       The floorplan placed the pins afresh within each interface's span, so with a new netlist most of them moved along their edges, and the layout was no drop-in for release 1.2.
     - serious
     - The floorplan places every signal pin on the layer and rectangle of release 1.2's pin table and fails when the table and the ports differ.
       Spare groups may take bins up to 80% full, so that the TAP and BIST cells beside those pins keep a group within 20 um.
     - ``make handoff-lef-compare`` against the committed pin table of release 1.2, runs R18 and R19
   * - G-8
     - Found by the sign-off at 833 ps of run R18.
       The sign-off read -2.4 ps of hold at FF from ``sel_valid`` into ``u_select_in.capture_valid`` where the flow read +10.8 ps.
       On release 2.0's layout (run R19) the flow read the ten worst hold endpoints at FF 4.3 to 12.8 ps better than the sign-off, for two causes.
       First, the flow's sessions read the constraints before the parasitics, so the port budgets counted from a register chosen on bare clock wires (``u_skip.row[16]``), which stands about 7 ps later at FF than the sign-off's (``u_unpacker.beat_lanes[246]``).
       Second, the layout tool's own extraction gave a median of 11% more capacitance per net than the sign-off's, and ``u_skip.next[22]`` read +9.03 ps against +2.51 ps, mostly in its capture clock's branch.
     - moderate
     - Behind the tree every flow session reads its parasitics, then the constraints, then the parasitics again, as the sign-off does, and each corner reads the SPEF by name.
       The routed stages are extracted from their DEF with the kit's rules and cut resistances, and the SPEF equals the sign-off's.
       The ECO round starts from that extraction, and its two fixed pads were removed because no report of the corrected flow needs them.
       On the new layout the round repaired hold at FF to its 7 ps margin, and the sign-off's worst hold at FF is +7.35 ps.
       With both corners in one mode, the main layout's flow still counts the port budgets from a register chosen across both corners, so port paths read up to 0.95 ps better at FF than in the sign-off; the derivative's ECO round and reports time each corner in a mode of its own from the sign-off's register for that corner (plan, section Revision 3).
     - ``make hold-correlation`` (the ten worst endpoints and the ten worst port endpoints at FF and SS, each within 1 ps of the sign-off), ``eco-noop``, runs R20 (trial and release)

Compact derivative review
=========================

The plan for the compact derivative was read against the requirements, the released specification, the integration notes, the flow settings, the pin table and the run records.
Its geometry, pins, bumps, drop, timing paths and margins were worked with numbers, and the plan and the derivative's limits were changed for every finding before work on its layout began.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H-1
     - The plan kept the 48% start.
       With 4,229 um\ :sup:`2` of synthesized cells, 12,868 um\ :sup:`2` of macros and about 100 um\ :sup:`2` of taps, even the largest core that the derivative's area allows starts at 55.6% or more, and the floorplan check, which passed only 47 to 49%, would fail every such die.
     - serious
     - The 48% start belongs to the frozen outline, which release 2.1 keeps.
       The derivative is a part of its own, whose start of about 56% the specification derives (section Compact derivative).
       The layout check takes its band from each layout's settings, 56 +- 1% for the derivative, and the trial global route had to show the crossbar routing at that density before the outline was taken.
     - ``make compact-check`` with the derivative's band, ``make compact-check-selftest`` (fails a floorplan cut by 30 rows), trial run R21 (no overflow, ``make compact-congestion-map``)
   * - H-2
     - A copy needs a VDD bump 22.5 um above and right of its lower-left corner, so copies in a row stand a multiple of 90 um apart.
       That is 270 um for the derivative as for release 2.1, and the smaller die gains the chip nothing.
       At 225 um every other copy finds a VSS bump at its corner.
     - serious
     - The chip gains a slot of five bump pitches (225 um) in place of six, in a row whose copies alternate the bump phase.
       Every landing covers M9 straps of both rails, so one layout serves both phases with different feed points.
       The derivative is signed off in the even phase (VDD at the corner) and the odd phase (VSS at the corner), and the integration notes must give both.
     - sign-off of both phases in release run R22 (``bafa_rld_compact-even``, ``bafa_rld_compact-odd``), ``make compact-bumps-check``, ``make compact-bumps-selftest`` (fails on the other phase's feed points)
   * - H-3
     - The first limits gave the die area only a ceiling, so 93 legal dies of 528 to 531 rows passed and the outline was never fixed.
       Their comment asked for ten rows above the stacks, which needs a 32,838 um\ :sup:`2` die, and the plan's example die lay above its own ceiling.
     - moderate
     - The limits freeze one die, 218.700 x 145.800 um (31,886.5 um\ :sup:`2`, 1.5000:1), with a 216.000 x 143.100 um core of 530 rows and 4,000 sites.
       It leaves two rows above the stacks, both inside the top macros' halo.
     - sign-off goals ``die_area_um2`` and ``die_aspect`` in run R22
   * - H-4
     - The plan said that the channel's cell density roughly doubles.
       The channel shrinks from 111.7 to 95.2 um between halos and from 153.9 to 143.1 um in height, about 21% less area, so its density rises by about a quarter.
       The plan also left out the skip unit's compare stages, the TAP and the BIST engine on the channel's west side.
     - minor
     - The figures are corrected, and those units are listed among the channel's contents.
     - unit map and density of trial run R21

Recovery review
===============

The plan to lay out the main block again for release 3.1 was read against the requirements, release 2.1's figures and worst paths at 833 ps, the derivative's trials and the sign-off's power figures of release 2.1.
Its hold cells, power, SRAM clock levels and margins were worked with numbers, and the plan and its targets were changed for every finding before the layout was begun.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - J-1
     - The plan derived the stage margins from the new layout's own census, which reads about 15 ps behind the tree on release 2.1's layout and 16.4 ps on the derivative.
       The derivative's trial 4 at 16.5 ps put 2,441 hold cells on scan inputs instead of 244 and lost 10 ps of setup, which at 833 ps would take the +45.8 ps address path under the flow's 40 ps margin.
     - serious
     - The margins are the derivative's 11.5, 6 and 7 ps, kept by trial because the ECO round mends the rest with a few cells; the losses that the new layout's census measures stand beside them.
     - hold cells by stage and class and the measured losses in run R23 (the ECO round added 3 cells), ``make hold-correlation`` at both grades
   * - J-2
     - At most 3,000 hold cells was out of reach: the chunk buffers hold 79% of the SRAM inputs, and one level earlier took five of their six worst address paths under the 40 ps margin in release 2.1's figures.
     - serious
     - The target is at most 3,500 hold cells, with the count and cause of each class that remains.
     - hold cells by stage and endpoint class on the release layout (run R23, 1,569 cells), the figures check's bound of 3,500
   * - J-3
     - 5% less standard-cell power was more than the named levers give: halving the hold cells saves about 0.5 mW, the scan flops' 6.42 mW are fixed by the netlist, and the derivative itself drew only 3.0% less.
     - serious
     - The target is at least 3% less, at most 16.00 mW at 1.0 GHz, and no more than release 2.1 at 1.2 GHz, with the tree's share measured on trial trees.
     - the figures check's bounds on each grade's sign-off run, the power by class in run R23
   * - J-4
     - The plan said that a level higher moves 16 ps from setup to hold; at FF hold gains only about 10 ps, against the 78 ps that each SRAM input asks.
     - moderate
     - Each macro's level is judged on its input hold at FF and its input setup at SS, macro by macro.
     - ``make sram-hold`` at 833 ps, with setup by macro at SS, in run R23 and the table in section Recovery of the main layout of the specification
   * - J-5
     - The plan put the +45.8 ps path in the walker, but it starts at the fill pointer's select; and the tightest path at 833 ps, ``s_chunk_tvalid`` into the chunk input's clock gate (+48.3 ps), is clocked 50 to 90 ps early, so a lighter tree takes its slack.
     - minor
     - Both sources of the address paths are named, and every tree trial is judged also on the enables of the port-driven clock gates at 833 ps.
     - path classes at 833 ps with the clock gate enables on each trial of run R23

Revision 3 faults
=================

Two faults of the RTL of every release up to 3.1 were shown after release 3.1, each by a failing case against the interface specification.
Revision 3 mends both in the RTL, and both layouts are laid out again from it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K-1
     - The instruction register and MBIST_CTRL acted at the rising edge of ``tck`` that leaves Update-IR, Update-DR or Test-Logic-Reset, not at the falling edge in the state as IEEE 1149.1 prescribes.
       A start written by Update-DR with ``tck`` stopped low after its falling edge never reached the engine, and a run went on through Test-Logic-Reset entered by ``tms`` until the next rising edge.
     - moderate
     - The instruction register and MBIST_CTRL take the falling edge of ``tck``.
       Their crossing to ``clk`` is launched from that edge, and the release of ``trst_n`` is not timed to them, with the written reason in the constraints.
     - ``test=tap_edges`` (a start and a Test-Logic-Reset, each with ``tck`` stopped after the falling edge, the ready ports watched on every ``clk`` edge)
   * - K-2
     - A run aborted in its idle check (``trst_n`` within a cycle of the start edge) released the ports without the datapath reset that every other abort gets, since that reset came only from the end of the check.
       The empty column of the BIST procedure stayed current, so the next column's first range was taken as its closing range and its rows were lost, and a chunk beat ahead of the next configuration beat was decoded as a chunk of the old column.
     - serious
     - An abort in the idle check resets the datapath for the cycle after it, with the ready ports held low and ``m_val_tvalid`` low in that cycle.
     - ``test=idle_abort`` (``trst_n`` a quarter cycle and one and a quarter cycles after the start edge, with and without a stray chunk beat, each followed by a column whose first range selects rows), ``make bist-select``
