================================
Bafa-RLD interface specification
================================

Bafa-RLD has three data interfaces on ``clk`` and a test access port on ``tck``.
The chunk stream enters on the south edge, the value stream leaves on the north edge, and the selection link, the test access port, the scan ports, the clock and the reset are on the west edge.
The two streams follow AXI4-Stream, and the selection link uses the same valid and ready handshake.
A transfer completes at a rising edge of ``clk`` at which valid and ready are both high.

What the block does with the content of chunks and ranges (run encoding, rows, malformed chunks and closing ranges) is specified in the Bafa-RLD specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - block clock, 1.0 GHz or 1.2 GHz by grade (10 ns in scan shift at both)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``clk`` logic, active low
   * - ``s_chunk_tvalid``
     - in
     - 1
     - ``clk``
     - chunk beat valid
   * - ``s_chunk_tready``
     - out
     - 1
     - ``clk``
     - chunk beat ready, registered
   * - ``s_chunk_tdata``
     - in
     - 256
     - ``clk``
     - chunk bytes, byte *i* in bits 8\ *i* + 7 to 8\ *i*
   * - ``s_chunk_tkeep``
     - in
     - 32
     - ``clk``
     - valid bytes
   * - ``s_chunk_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a chunk
   * - ``s_chunk_tuser``
     - in
     - 1
     - ``clk``
     - configuration beat
   * - ``m_val_tvalid``
     - out
     - 1
     - ``clk``
     - value beat valid, registered
   * - ``m_val_tready``
     - in
     - 1
     - ``clk``
     - value beat ready
   * - ``m_val_tdata``
     - out
     - 512
     - ``clk``
     - 16 value slots, slot *j* in bits 32\ *j* + 31 to 32\ *j*
   * - ``m_val_tkeep``
     - out
     - 64
     - ``clk``
     - four bits for each valid slot
   * - ``m_val_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a chunk, with no values
   * - ``m_val_tuser``
     - out
     - 1
     - ``clk``
     - malformed chunk, on the last beat only
   * - ``sel_valid``
     - in
     - 1
     - ``clk``
     - range valid
   * - ``sel_ready``
     - out
     - 1
     - ``clk``
     - range ready, registered
   * - ``sel_row_first``
     - in
     - 32
     - ``clk``
     - first selected row
   * - ``sel_row_last``
     - in
     - 32
     - ``clk``
     - last selected row, included
   * - ``tck``
     - in
     - 1
     -
     - test clock, 50 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     - TAP reset, active low
   * - ``tms``
     - in
     - 1
     - ``tck``
     - test mode select
   * - ``tdi``
     - in
     - 1
     - ``tck``
     - test data in
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - test data out, changes on the rising edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable and clock gate test enable, 0 outside scan shift
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs

Chunk stream
============

A chunk is one packet, ended by ``s_chunk_tlast``, of at most 4,096 bytes (128 beats).
Chunk byte *b* is byte *b* mod 32 of beat floor(*b* / 32).
Every beat but the last has ``s_chunk_tkeep`` all ones.
On the last beat the valid bytes are the low ones, and the byte count is the number of consecutive ones from ``s_chunk_tkeep[0]`` upward.
Any byte above the first zero of ``s_chunk_tkeep`` is ignored.

.. list-table:: Packets that break these rules
   :header-rows: 1

   * - Input
     - Outcome
   * - one beat with ``s_chunk_tkeep`` all zero and ``s_chunk_tlast``
     - an empty chunk of length 0, flagged only when its column is in error or has a flagged chunk
   * - a beat before the last with ``s_chunk_tkeep`` not all ones
     - the chunk ends after that beat's valid low bytes and is flagged, and the rest of the packet is discarded up to its ``s_chunk_tlast``
   * - a 129th beat
     - the chunk is cut at 4,096 bytes and flagged, and the rest is discarded up to its ``s_chunk_tlast``
   * - a 129th beat with ``s_chunk_tlast`` and ``s_chunk_tkeep[0]`` low
     - the beat adds nothing and the 4,096-byte chunk is not flagged
   * - a configuration beat before the chunk's ``s_chunk_tlast``
     - the open chunk ends at the bytes received and is flagged, then the new column starts
   * - chunk beats after ``rst_n`` or a BIST run, before the first configuration beat
     - accepted and discarded, with no output

Configuration beat
------------------

A beat with ``s_chunk_tuser`` high is a one-beat configuration packet.
This holds in the rest of a cut packet too, whose discard it ends.
Its ``s_chunk_tkeep`` and ``s_chunk_tlast`` are ignored, although the sender should set ``s_chunk_tlast``.

.. list-table::
   :header-rows: 1

   * - Bits of ``s_chunk_tdata``
     - Field
   * - 5 to 0
     - width (0 to 32, a value above 32 is a column error)
   * - 31 to 6
     - ignored
   * - 63 to 32
     - row base
   * - 95 to 64
     - row count
   * - 255 to 96
     - ignored

Selection link
==============

``sel_valid``, ``sel_row_first`` and ``sel_row_last`` go straight into capture flops at the pins.
``sel_ready`` comes straight from a flop, set a cycle ahead from the free space of the range FIFO.
The link holds 256 ranges in the FIFO, so the predicate unit can run up to 256 ranges ahead of the value stream.
A range must be held until it is accepted.

Value stream
============

A value beat carries up to 16 values in slots 0 upward, with no gap.
Each value is zero-extended to 32 bits, and a slot without a value is 0.
``m_val_tkeep`` has four ones for each valid slot.
A beat never holds values from two different overlaps of a range with a run, and the values of an overlap fill whole beats except the last.

.. list-table:: Values per beat
   :header-rows: 1

   * - Run
     - Values per beat
   * - bit-packed, width 1 to 32
     - min(``LANES``, floor(256 / width))
   * - bit-packed, width 0
     - ``LANES``
   * - repeated
     - ``LANES``

Every chunk ends with exactly one beat that has ``m_val_tlast`` high and ``m_val_tkeep`` all zero.
It follows the chunk's last value beat, and its ``m_val_tuser`` is the chunk's error flag.
A chunk's last beat leaves once the ranges have passed the chunk's end row: after a range that ends on or after the chunk's last row or starts at or beyond its end row, or at once when earlier ranges or the row base already lie there.
A malformed chunk ends at the row after its last indexed run.
``m_val_tlast`` and ``m_val_tuser`` are 0 on value beats.
A chunk with no selected row, an empty chunk, and every chunk of a column in error give this beat alone.
Chunks leave in the order in which they arrived, and configuration beats produce no output.

While ``m_val_tvalid`` is high and ``m_val_tready`` is low, the beat and its side bands are held.
``m_val_tready`` may stay low for any time.

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, except for the edge on which ``tdo`` changes.
``tdo`` changes on the rising edge of ``tck``, half a period earlier than the standard prescribes, and holds each bit for a whole period.
Outside Shift-IR and Shift-DR ``tdo`` is 0, because it has no high-impedance state.
Capture-IR loads 0001.
Test-Logic-Reset, entered from ``trst_n`` or from five ``tck`` cycles with ``tms`` high, selects IDCODE and clears MBIST_CTRL.
As the standard prescribes, Update-IR, Update-DR and Test-Logic-Reset act at the falling edge of ``tck`` in that state, so an update or a reset takes effect even when ``tck`` stops low there.
``trst_n`` acts at once.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, the value after Test-Logic-Reset
   * - 1000
     - MBIST_CTRL
     - 12 bits, read and write
   * - 1001
     - MBIST_STATUS
     - 13 bits, read only
   * - 1111
     - BYPASS
     - 1 bit, captures 0
   * - any other
     - BYPASS
     - 1 bit, captures 0

Data registers shift from ``tdi`` towards bit 0, and bit 0 leaves first on ``tdo``.

.. list-table:: IDCODE (32'h3BAF_A001)
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31 to 28
     - version
     - 0x3 (0x2 in releases 1.2 to 3.1, 0x1 in release 1.1)
   * - 27 to 12
     - part number
     - 0xBAFA
   * - 11 to 1
     - manufacturer identity
     - 0x000
   * - 0
     - fixed
     - 1

.. list-table:: MBIST_CTRL
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``start``
     - level, a 0 to 1 change starts a run and a fall during a run aborts it
   * - 10 to 1
     - ``mask``
     - 1 for each macro to test
   * - 11
     - ``invert_expect``
     - inverts the expected data, so that every tested macro fails

Update-DR writes bit 0 always, but bits 11 to 1 only when the register's ``start`` bit is low before the update.
A run with a mask of 0 tests no macro and ends with ``done`` and no fail bit.
Capture-DR reads back the register.
A run with every macro selected takes about 4,500 ``clk`` cycles.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``running``
     - the engine holds the macros, from one ``clk`` cycle after the start until two cycles after their release
   * - 1
     - ``done``
     - the last run finished, and the fail bits are valid
   * - 2
     - ``refused``
     - the last start was refused because the datapath was not idle
   * - 12 to 3
     - ``fail``
     - 1 for each macro of the last run that failed

An accepted start clears ``done``, ``refused`` and ``fail``.
A refused start leaves ``done`` and ``fail`` clear and sets ``refused``.
An aborted run leaves all three clear.
``rst_n`` clears the status as well.
Each status bit passes a two-stage synchronizer on ``tck``, so it is seen up to three ``tck`` cycles after it changes on ``clk``.

The engine takes the macros at the ``clk`` edge at which it sees the start, and releases them at the edge at which the run finishes, is refused or is aborted.
It sees the start at the third ``clk`` edge after the falling edge of ``tck`` in the Update-DR that raises ``start``, or at the fourth where the two edges come close, and the ready ports fall at that edge.
The status of a run follows this sequence on ``clk``.

.. list-table:: MBIST_STATUS during a run
   :header-rows: 1

   * - ``clk`` edge
     - Finished run
     - Refused start
     - Aborted run
   * - start seen (S)
     - ``done``, ``refused`` and ``fail`` cleared
     - the same
     - the same
   * - S + 1
     - ``running`` rises
     - ``running`` rises
     - ``running`` rises
   * - idle check, 1 to 4 cycles, decided at the first check edge: a ``start`` already seen low there aborts the run, even with the datapath busy, and otherwise a busy datapath refuses the start
     - datapath idle, the run goes on
     - datapath busy, the macros are released (R) and ``refused`` rises
     - ``start`` seen low at any edge before the end, the macros are released (R)
   * - last read compared
     - ``fail`` set, one cycle before R
     -
     -
   * - release (R)
     - ``done`` rises
     - (at the refusal)
     - all clear
   * - R + 2
     - ``running`` falls
     - ``running`` falls
     - ``running`` falls (at R + 3 after an abort in the idle check)

The status tells the two apart: after ``refused`` the traffic goes on intact, after an abort (all clear) the datapath starts as after ``rst_n``.
A run that passes its idle check holds the datapath in reset from there to R.
An abort in the idle check comes before that, so the engine resets the datapath in the cycle after R.
The ready ports rise at R + 2, and ``m_val_tvalid`` is low from R on, so a value beat that was waiting for ``m_val_tready`` is dropped without a handshake, as at ``rst_n``.
The units' ready outputs are registers that the one-cycle datapath reset clears at R + 1, so they rise an edge after it, as they rise at the first edge after the release of ``rst_n``; a transfer held valid from the abort on is taken at R + 3, and none is lost.
``done`` and ``refused`` are set two ``clk`` cycles before ``running`` falls.
Each of these crossings is bounded to one ``clk`` period, so ``done`` and ``refused`` settle at the synchronizers at least a period before the fall of ``running`` arrives.
The fail bits are set a cycle before ``done`` and their crossing is bounded to half a period, so they settle at least half a period before ``done`` can arrive.

.. list-table:: Status crossing margins
   :header-rows: 1

   * - Grade
     - Bound on ``running``, ``done`` and ``refused``
     - Bound on the fail bits
     - ``done`` ahead of the fall of ``running``, at least
     - Fail bits ahead of ``done``, at least
   * - 1.0 GHz
     - 1,000 ps
     - 500 ps
     - 1,000 ps
     - 500 ps
   * - 1.2 GHz
     - 833 ps
     - 416 ps
     - 833 ps
     - 416 ps

Whatever value a synchronizer takes near a ``tck`` edge, a read that shows ``running`` low holds the outcome of the run, at either grade.

Integration and the tester read the result of a run with this poll:

1. Raise ``start`` in MBIST_CTRL.
2. Select MBIST_STATUS and read it until ``running`` is 0.
3. That read gives the outcome: ``done`` is a finished run with its fail bits, ``refused`` is a refused start, and all clear is an aborted run (``start`` lowered during the run, or ``rst_n``).
4. Lower ``start`` before the next run.

The instruction must be changed between the first two steps, so the first status read comes at least nine ``tck`` cycles after the start, long after the idle check.
A refused start holds ``running`` high for only about two ``clk`` cycles, so the poll usually sees it low at the first read.

In release 1.1 ``running`` is the engine's run register, which rises after the idle check and falls at the release edge together with the rise of ``done``.
A read near that edge can show a finished run as all clear, so the poll above needs revision 2.

.. list-table:: Macros in the mask and the fail bits
   :header-rows: 1

   * - Mask bit
     - Fail bit
     - Macro
   * - 1, 2
     - 3, 4
     - buffer 0, even and odd words
   * - 3, 4
     - 5, 6
     - buffer 1, even and odd words
   * - 5, 6
     - 7, 8
     - buffer 2, even and odd words
   * - 7, 8
     - 9, 10
     - index pages 0 and 1
   * - 9, 10
     - 11, 12
     - selection FIFO, even and odd entries

A run is started by writing MBIST_CTRL with ``start`` high, the mask and ``invert_expect`` in one update, from a register whose ``start`` is low.
``start`` must be written low again before the next run.

Scan
====

``scan_en`` is 1 in scan shift, with ``clk`` at 10 ns, and 0 in functional and BIST operation.
It also forces every clock gate open.
The eight chains run from ``scan_in[k]`` to ``scan_out[k]`` and are stitched by placement, so their order and lengths are given with the netlist.
In the RTL ``scan_out`` is 0 and ``scan_in`` is unused.

Resets at the ports
===================

``rst_n`` is synchronized inside the block.
It asserts asynchronously and releases at the second ``clk`` edge after ``rst_n`` rises, or the third where ``rst_n`` rises close to an edge.

* From the moment ``rst_n`` falls, ``s_chunk_tready``, ``sel_ready`` and ``m_val_tvalid`` are low, through gates at the ports, so no transfer completes on any ``clk`` interface.
  A value beat that was waiting for ``m_val_tready`` is dropped without a handshake.
* The ready ports rise at the first edge after the release, so a chunk beat or a range presented in the first cycle after ``rst_n`` rises is accepted at the fourth edge after it (the fifth where ``rst_n`` rises close to an edge).
* After the release, chunk beats are discarded until the first configuration beat.
* ``trst_n`` acts on the TAP alone, unless it aborts a BIST run.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - walker and unpacker read the same shared buffer in one cycle
     - the walker's read is done, the unpacker's is refused and repeated in the next cycle, and no data is lost
   * - fill write against walk or unpack reads
     - never meet, because the three work on different buffers
   * - range FIFO write and read on the same macro (same entry parity) in one cycle
     - the write is done and the read waits a cycle, after which reads and writes fall on different macros while writes alternate
   * - range arriving at an empty FIFO
     - goes past the macros straight into the head register
   * - walker write and skip unit read on one index page
     - never in one cycle, because a page is written only while free and read only while ready, and it becomes ready a cycle after its last write
   * - walker needs a page that the skip unit holds
     - the walker waits until the page is released
   * - ranges against chunks
     - the order is free, and the skip unit waits for whichever is missing
   * - a range not yet sent while a chunk's values are ready
     - value beats go out, and only the chunk's last beat waits until the ranges have passed its end row
   * - ``m_val_tready`` low
     - beats are held, and the chunk and selection inputs stop once the buffers and the FIFO are full
   * - BIST start while the datapath holds a chunk, a range or a beat
     - refused, with ``refused`` set. ``s_chunk_tready`` and ``sel_ready`` are low during the few cycles of the idle check, and the traffic then goes on intact
   * - transfer offered during the idle check of an accepted start
     - not accepted, because the ready ports are low from the start edge to the end of the run
   * - BIST start while a run is going on
     - not possible, because a new 0 to 1 change of ``start`` needs a fall first, which aborts the run
   * - MBIST_CTRL written during a run
     - the mask and ``invert_expect`` of the run are unchanged, and a low ``start`` aborts it
   * - ``rst_n`` during a transfer
     - no handshake completes once ``rst_n`` falls, and the chunk in flight is dropped
   * - ``rst_n`` during a BIST run
     - the run aborts, the status is cleared, and a ``start`` still high does not start another run
   * - ``trst_n`` during a BIST run
     - MBIST_CTRL is cleared, the run aborts and the datapath starts as after ``rst_n``
   * - configuration beat while a chunk is open
     - the chunk ends flagged (its values so far, then a last beat with ``m_val_tuser``), and the new column starts
   * - configuration beat while the previous column still has ranges to come
     - the skip unit takes the new column only after the old column's closing range, discarding the old column's ranges up to and including it
