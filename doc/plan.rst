======================
Bafa-RLD specification
======================

Bafa-RLD is one of the 32 column decode slices of a database scan accelerator.
It decodes one column of a table at a time from chunks in the hybrid run-length and bit-packed encoding, keeps the rows that the predicate unit selects, and sends their values to the aggregation unit.
The block is one flat level, ``bafa_rld``, built in ASAP7 for a 1.0 GHz clock, and the same layout is also signed off at a 1.2 GHz grade.
It holds about 28,000 standard cells and ten SRAM macros, and its supply comes only from the package bumps above it.

Chunks arrive from the fetch engine on the south edge, selected row ranges arrive from the predicate unit on the west edge, and value beats leave on the north edge.
Port lists, field positions and handshake rules are given in the Bafa-RLD interface specification.

Data flow
=========

The units form one pipeline from the chunk stream to the value stream:

* ``chunk_in`` takes each beat into an input register and writes the fill buffer one 256-bit word a cycle.
  A configuration beat becomes a column descriptor in the next buffer slot.
* ``chunk_buffer`` holds three 4 KB buffers that rotate through fill, walk and unpack.
* ``run_walker`` steps a pointer from header to header and writes one index entry for every run into ``run_index``.
* ``select_in`` captures each range at the pins and queues it in a 256-entry range FIFO.
* ``skip_unit`` steps through the index beside the ranges and sends one unpack command for each overlap of a range and a run.
* ``unpacker`` reads the chunk, shifts and expands up to ``LANES`` values a cycle, and ``value_out`` sends them as beats.

Fill, walk and unpack work on three different chunks at the same time.
A chunk is walked whole before it is unpacked, except for a split chunk, which is described below.

Columns
=======

A configuration beat starts a new column and sets its bit width (0 to 32), its row base and its row count.
The column end is the row base plus the row count, computed in 33 bits, and is the first row after the column.
A width above 32, or a column end above 2\ :sup:`32` - 1, is a column error.

The walker and the skip unit keep the column state.
A column error flags every chunk of the column, and each such chunk gives only its empty last beat with the error flag.
The state holds until the next configuration beat.

After ``rst_n`` and after a BIST run no column is known.
Chunk beats are then accepted and discarded until the first configuration beat.
This keeps the rest of a chunk that was cut by the reset from being decoded as a new chunk.

Run encoding
============

A chunk holds whole runs back to back.
Each run starts with a header, an unsigned LEB128 varint of one to five bytes, so its value has at most 35 bits.
A varint whose fifth byte has bit 7 set makes the chunk malformed.
Bit 0 of the header selects the kind of run.

.. list-table::
   :header-rows: 1

   * - Header bit 0
     - Run
     - Rows
     - Bytes after the header
   * - 0
     - repeated
     - header >> 1
     - ceil(width / 8), the value little-endian, masked to ``width`` bits
   * - 1
     - bit-packed
     - 8 x (header >> 1)
     - (header >> 1) x width, in groups of eight values

Values of a bit-packed run are packed LSB first.
With the data starting at chunk byte *d* and a width *w*, value *k* of the run takes chunk bits 8\ *d* + *kw* to 8\ *d* + (*k* + 1)\ *w* - 1, where chunk bit *i* is bit *i* mod 8 of byte floor(*i* / 8).
At width 0 every value is 0 and no bytes follow the header, for either kind of run.

Rows and the column end
=======================

Rows are numbered from the row base and continue across the chunks of a column.
A run covers the rows from its start row up to, but not including, its start row plus its row count.

Run ends are computed in 38 bits.
A start row is below 2\ :sup:`32` and a row count is below 2\ :sup:`37` (eight times the largest group count, 2\ :sup:`34` - 1), so the end never wraps.
The end is then compared with the column end:

* An end at or before the column end is indexed as it is, and the next run starts at that end.
* An end up to 7 rows past the column end is indexed with its row count clamped to the column end, which drops the padding of the last group.
  The next run starts at the column end.
* An end more than 7 rows past the column end makes the chunk malformed.
  The chunk ends before that run, which is not indexed.

A chunk that ends exactly at its length after a whole run is not flagged.
Its end row is the start row of the next chunk.

Malformed chunks
================

A malformed chunk ends with its error flag, and the runs before the fault are delivered normally.
The causes are:

* a header, or the bytes of its run, reaching past the chunk's length
* a sixth varint byte
* a bit-packed run of nonzero width with 4,096 groups or more, which cannot fit in a 4 KB chunk
* a run end more than 7 rows past the column end
* a chunk cut at 4,096 bytes, a partial beat before the last, or a chunk ended by a configuration beat
* a column error

Once a chunk of a column is flagged, every later chunk of that column is flagged as well and delivers no values, until the next configuration beat.
After a fault the row numbers of later runs are unknown, so values from later chunks would belong to the wrong rows.

Selection ranges
================

A range selects its first row to its last row, both included.
The ranges of a column come in increasing order and do not overlap.

A range whose first row is at or beyond the column end is the column's closing range.
Every column gets exactly one closing range, after its other ranges, even when its last row is selected.
A range at row 2\ :sup:`32` - 1 always closes the column, because no column end lies above that row.
A range whose last row is below its first row selects nothing, but its first row still counts for the closing test.
Rows below the row base, or rows before the chunk being unpacked, select nothing.
A column with no chunks still consumes its ranges up to and including its closing range.

Value stream
============

Selected values leave in row order, with the beat rules given in the interface specification, section Value stream.
Beats are never held back to wait for a later range.
A chunk's end is known only once the ranges have passed the chunk's end row (interface specification, section Value stream), so the chunk's last beat is a separate empty beat that follows its value beats.

Units and pipeline
==================

.. list-table::
   :header-rows: 1

   * - Unit (instance)
     - Job
     - Memories
     - Stages
   * - ``chunk_in`` (``u_chunk_in``)
     - accepts beats, decodes configuration beats, writes the fill buffer, makes descriptors
     -
     - input register, SRAM write
   * - ``chunk_buffer`` (``u_chunk_buffer``)
     - rotates three buffers through fill, walk, shared and unpack, with an access mux for each buffer
     - 6 x ``fakeram7_64x256``
     - even words in one macro, odd words in the other
   * - ``run_walker`` (``u_walker``)
     - walks the headers and writes one index entry for every run and one END entry for every chunk
     -
     - read, byte select, decode and add
   * - ``run_index`` (``u_run_index``)
     - two index pages used as a 512-entry ring
     - 2 x ``fakeram_256x128``
     - one write port, one read port, page flags
   * - ``select_in`` (``u_select_in``)
     - captures ranges at the pins and queues them
     - 2 x ``fakeram7_128x64``
     - capture register, SRAM write, SRAM read, head register
   * - ``skip_unit`` (``u_skip``)
     - matches ranges with runs and sends unpack commands
     -
     - compare, offset multiply, command
   * - ``unpacker`` (``u_unpacker``)
     - extracts and expands values or replicates a repeated value
     -
     - read, window, two shifter stages, two expander stages
   * - ``value_out`` (``u_value_out``)
     - output register and two-entry skid buffer
     -
     - output register
   * - ``mbist`` (``u_mbist``)
     - March C- over the ten macros
     -
     -
   * - ``tap`` (``u_tap``)
     - IEEE 1149.1 controller with a 4-bit instruction register
     -
     -

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_64x256``, ``sram_256x128``, ``sram_128x64``, ``clock_gate``, ``sync_bit`` and ``reset_sync``.
Each SRAM wrapper contains its BIST mux and read compare.
The sizing parameter ``LANES`` is set in the package ``bafa_pkg``.

Chunk input and descriptors
---------------------------

``chunk_in`` registers each beat and writes its 256 bits as one word of the fill buffer.
When the chunk ends, the buffer gets its descriptor.
A configuration beat takes a buffer slot of its own with a column descriptor and writes no data, so columns and chunks keep their order through the walker and the skip unit.

.. list-table:: Buffer descriptor ``desc_t``
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``is_column``
     - 1
     - 1 for a column descriptor, 0 for a chunk
   * - ``length``
     - 13
     - chunk length in bytes, 0 to 4,096
   * - ``error``
     - 1
     - chunk cut, partial beat before the last, or chunk ended by a configuration beat
   * - ``width``
     - 6
     - column width as received
   * - ``row_base``
     - 32
     - first row of the column
   * - ``column_end``
     - 33
     - row base plus row count
   * - ``column_error``
     - 1
     - width above 32 or column end above 2\ :sup:`32` - 1

The column fields are used only in a column descriptor.

Chunk buffer
------------

Each buffer is a pair of 64 x 256 macros.
The even words (0, 2 to 126) are in one macro and the odd words in the other, so any two consecutive words can be read in one cycle.
Word 127 wraps to word 0 for the second word of a read.

A buffer is filled while free, then walked, shared (split chunks only) and unpacked, always in this order under three rotating pointers, and it is free again when the unpacker or the skip unit releases it.
The descriptor stays readable while the buffer is in the walk or the unpack position.
A buffer is freed only after the walker is done with it.

Run walker
----------

The walker holds a 13-bit byte position and takes exactly three cycles for every run, the read included:

#. Both macros of the walk buffer are read at the word of the position and at the next word.
   The 16 bytes from the 8-byte boundary below the position are registered.
   They hold every byte of a header and its repeated value, which take at most nine.
#. The bytes at the position are selected and the varint is decoded with its continuation masks.
   The position plus the header length and the repeated value's bytes, the low 12 bits of the group count, the row count and the fault flags are registered.
#. The group count times the width and the registered sum go through one carry-save tree with a single 18-bit carry-propagate adder.
   Bits 11 to 5 of the sum address the macros directly.

The position can never wrap.
A bit-packed run of nonzero width with 4,096 groups or more is flagged in the second cycle, and below that the sum stays under 2\ :sup:`18`.
The bits above bit 12 only show a position past the chunk.

The row arithmetic stays off this loop.
The next start row depends only on the row count of the run, so the 38-bit end and its compare with the column end are computed a cycle behind and never feed the address.

The third cycle is the block's tightest path, so it has its own budget.
We place the walker at mid-height between the chunk buffer columns beside the macros' address pins, and the loop may use SLVT cells.

.. list-table:: Budget of the walker's third cycle (SS, 1,000 ps)
   :header-rows: 1

   * - Part
     - Budget (ps)
   * - clock to output of the second cycle's registers
     - 50
   * - partial products
     - 40
   * - carry-save tree, three levels
     - 150
   * - carry-propagate add to bit 11
     - 170
   * - row of the even-word macro (word + 1 when the word is odd)
     - 100
   * - buffer select, fill and unpack muxes, BIST mux
     - 90
   * - wire to the address pins
     - 80
   * - SRAM address setup (50 ps typical, derated by 10%)
     - 55
   * - setup uncertainty and 5% OCV
     - 80
   * - spare
     - 185

Its slack is reported from the first placement on.
The layouts never showed that spare.
On the flow's extraction the path to the address pins measured +26.9 ps in run R10 and +76.6 ps in run R15, so the 1.2 GHz grade budgets the loop from measured slack (section Speed grade at 1.2 GHz).

Run index
---------

The run index has two pages of 256 entries.
The walker and the skip unit treat them as one ring of 512 entries, in which bit 8 of the pointer is the page.

* Every chunk starts at entry 0 of the next page.
* The walker hands a page to the skip unit when it is full or when it holds the chunk's END entry.
* The skip unit releases a page when it leaves it, and only then may the walker write it again.

Each page has a ready flag and a free flag.
The walker writes only a free page and the skip unit reads only a ready one, so a page is never read and written in the same cycle.

.. list-table:: Index entry ``run_entry_t`` (128 bits, most significant first)
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``spare``
     - 17
     - 0
   * - ``kind``
     - 2
     - ``RUN_REPEAT``, ``RUN_PACKED`` or ``RUN_END``
   * - ``error``
     - 1
     - chunk's error flag, END entry only
   * - ``start_row``
     - 32
     - first row of the run, or the chunk's end row in the END entry
   * - ``rows``
     - 32
     - row count, clamped to the column end
   * - ``data_offset``
     - 12
     - byte offset of the packed data, 0 for other kinds
   * - ``value``
     - 32
     - repeated value, masked to the width

A chunk with no run, whether empty or broken at its first header, still gets its END entry, so the skip unit never reads a stale entry.

Selection input
---------------

``select_in`` captures ``sel_*`` in flops at the pins and writes each range as one 64-bit entry (first and last row) into a 256-entry FIFO.
The FIFO is split over two 128 x 64 macros by entry parity.
``sel_ready`` comes from a flop that is computed a cycle ahead from the FIFO's free space, so the pin never waits on buffer state.
Three head registers in front of the FIFO give the skip unit the oldest range without waiting for a read.
A range that finds the FIFO empty is written straight into them.

Skip unit
---------

The skip unit takes descriptors in the unpack position.

For a column descriptor it first finishes the old column, if one is open.
It discards ranges up to and including the first one whose first row is at or beyond the old column end.
It then takes the new column's width and end, sets its row pointer *p* to the row base and releases the buffer slot.
A column descriptor produces no command.

For a chunk it reads the chunk's index entries one a cycle:

* Whenever a range is at the head, *p* is raised to the range's first row if it is lower.
  A range whose last row is below *p* is popped.
* For a run from row *s* with *n* rows, if *p* is at or past *s* + *n*, the unit steps to the next entry.
  Otherwise, with a range at the head, it sends a command for rows *p* to min(last, *s* + *n* - 1), moves *p* past them and pops the range if it is used up.
  With no range at the head it waits.
* At the END entry, with end row *e*, the unit sends the END command once *p* is at or past *e*, or once the head range starts at or beyond *e*.
  The chunk is then done, and the head range is kept for the next chunk.
  Otherwise it waits for a range.

The bit position of a command is data_offset x 8 + (*p* - *s*) x width.
The unit never holds a value command back for a later range.
When it leaves a page it releases it, and a page without an END entry is followed at entry 0 of the other page.

.. list-table:: Unpack command ``cmd_t``
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``last``
     - 1
     - END command, no values, produces the last beat
   * - ``error``
     - 1
     - chunk's error flag, with ``last``
   * - ``packed_run``
     - 1
     - 1 for bit-packed, 0 for repeated
   * - ``width``
     - 6
     - column width
   * - ``bit_pos``
     - 15
     - chunk bit of the first value
   * - ``count``
     - 32
     - number of values, at least 1 unless ``last``
   * - ``value``
     - 32
     - repeated value

Unpacker
--------

For each value command the unpacker reads word bit_pos >> 8 and the next word in every cycle into a 512-bit window.
Two funnel-shifter stages align the window on the bit position, and two expander stages spread ``LANES`` fields of ``width`` bits into 32-bit slots.
A repeated run replicates its value instead.

The number of values in a beat is given in the interface specification, section Value stream.
Above width 16 the rate is chosen so that the unpacker still needs only one new word a cycle.
An END command gives one beat with no slots, with the last and error flags.
The buffer is released when the END command enters the read stage, because every read of the chunk is complete by then.
The whole pipeline, SRAM read included, stalls and repeats its read when the output is not ready or when the walker takes the read cycle of a shared buffer.

Value output
------------

``value_out`` holds an output register and a two-entry skid buffer.
``m_val_tready`` only loads registers, and ``m_val_tkeep`` is derived from the slot mask.

Memories
========

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um\ :sup:`2`)
     - Power at 1 GHz (mW, estimate)
   * - ``fakeram7_64x256``
     - chunk buffers, 64 words of 256 bits
     - 6
     - 33.25 x 46.8
     - 1,556.1
     - 5
   * - ``fakeram_256x128``
     - run index pages
     - 2
     - 16.72 x 84.0
     - 1,404.5
     - 6
   * - ``fakeram7_128x64``
     - selection FIFO halves
     - 2
     - 16.72 x 21.6
     - 361.2
     - 2

The ten macros take 12,868 um\ :sup:`2` and 46 mW at 1.0 GHz.
The 1.2 GHz grade scales the power estimates with the clock (section Speed grade at 1.2 GHz).
Each is single-port, with every pin on its left edge on M4 and obstructions on M1 to M4 only, so signals cross them on M5 to M7.
Read data appears after the clock edge that takes ``ce`` high and is valid for that cycle only, and a write cycle returns the old word.

The macros' Liberty is typical only (218 ps read, 50 ps setup and hold).
Sign-off derates them by 10%, and every figure that rests on them is an estimate.
``fakeram7_64x256`` and ``fakeram7_128x64`` have no simulation model in the kit, so the testbench carries its own.

Split chunks
============

A 4 KB chunk can hold up to 4,096 one-byte runs at width 0, and a page holds 256.
When the walker fills a chunk's first page without reaching the END entry, the buffer moves to the shared state.
The skip unit and the unpacker then work on the buffer while the walker goes on walking it.

* The walker keeps its read cycle in every three, and the unpacker stalls in that cycle and repeats its read.
* The walker continues on the other page once the skip unit has released it.
* The buffer is freed only after the walker has finished the chunk.
* The next chunk is walked only after this one.

Without the shared state the walker would wait for a free page, the skip unit for the buffer to reach the unpack position, and the buffer for the walker, which would hang the block.
While the buffer is shared the unpacker runs at two thirds of its rate.

Memory BIST
===========

The engine runs March C- (ten operations a word) over the macros selected by its mask, with a solid background and a compare in each wrapper.
Macros of one size are tested together, the six buffer macros first, then the two index pages and the two FIFO macros.
Its controls come from the TAP through synchronizers, and its results go back the same way.
The order of the macros in the mask and the fail bits is given with the TAP registers in the interface specification.
From revision 2 on, the reported ``running`` is a register that covers the engine's hold of the macros and falls two cycles after their release, where ``done`` and ``refused`` are set, so that a read that shows ``running`` low also shows the run's outcome.
The fail bits are set a cycle before ``done``, and their crossing is bounded to half a ``clk`` period against the others' whole period, so they settle at least half a period before ``done`` at the synchronizers.
The margins at each grade are given in section Speed grade at 1.2 GHz.

* A run starts on a 0 to 1 change of the synchronized start bit.
  The history register resets to 1, so a start bit that is already high when ``rst_n`` ends starts nothing.
* A start is taken only when the datapath is idle, which means no chunk or range held and the output drained.
  Otherwise it is refused and the status shows it.
* The mask and the ``invert_expect`` bit are copied into ``clk`` registers at the start.
  ``invert_expect`` forces a miscompare, to show that the fail path works.
* From the start edge on, ``s_chunk_tready`` and ``sel_ready`` are held low, so no transfer arrives while the idle check is made.
  A refused start opens them again after the check, and an accepted one keeps them low and holds the datapath in reset until the run ends.
* A fall of the start level while the engine runs aborts it, which is what Test-Logic-Reset does.
  An abort in the idle check comes before the datapath reset of an accepted run, so the engine then resets the datapath for one cycle itself, with the ready ports still low.
* After a run, finished or aborted, all buffers are free and the datapath starts as after ``rst_n``.

Resets
======

Each clock domain has its own reset, and either can be asserted alone.

.. list-table::
   :header-rows: 1

   * - Event
     - ``clk`` logic
     - TAP
     - BIST
   * - ``rst_n`` falls
     - ready and valid ports low at once, all buffers freed, FIFOs emptied, the chunk in flight dropped
     - untouched
     - aborted, status cleared
   * - ``rst_n`` rises
     - released at the second ``clk`` edge, then discards chunk beats until a configuration beat
     - untouched
     - not restarted by a start bit still high
   * - ``trst_n`` falls
     - untouched
     - Test-Logic-Reset, MBIST_CTRL cleared
     - aborted if running, then the datapath restarts as after ``rst_n``
   * - ``trst_n`` rises
     - untouched
     - in Test-Logic-Reset with IDCODE selected
     - idle

``rst_n`` enters ``reset_sync``, which asserts asynchronously and releases through two non-scan ``DFFASRHQNx1`` cells.
Its output gates ``s_chunk_tready``, ``sel_ready`` and ``m_val_tvalid`` low right at the ports and resets the rest of the ``clk`` logic synchronously, because ASAP7 scan flops have no asynchronous reset.
It is also ORed into every clock gate's enable, so gated registers see it and no skid entry keeps a stale beat.
The units take one active-high synchronous reset, ``datapath_rst``, which is the synchronized reset, an active BIST run, or the cycle after a run aborted in its idle check.

``trst_n`` resets the TAP asynchronously.

Clocking and modes
==================

``clk`` (1.0 ns, or 833 ps at the 1.2 GHz grade) clocks every datapath register, the SRAMs and the BIST engine.
``tck`` (20 ns) clocks only the TAP and is asynchronous to ``clk``.

Pipeline stages are gated by ``clock_gate`` cells (ASAP7 ``ICGx1``), one for each group of registers that loads together, and ``scan_en`` drives their test enable.
The SRAM clock pins hang on the register tree rather than on a tree of their own, each behind a buffer of its own beside the macro.
They stand 50 to 60 ps after the mean arrival at FF (run R06), which gives the SRAM address paths setup slack and costs the SRAM inputs hold cells.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - BIST select in the wrappers
   * - ``func``
     - 1.0 ns (833 ps at 1.2 GHz)
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 1
     - not held
   * - ``mbist``
     - 1.0 ns (833 ps at 1.2 GHz)
     - 0
     - not held

Full scan covers every ``clk`` register in eight chains stitched by placement.
Release 1.1 has 6,804 flops in chains of 850 and 851, and release 1.2 adds two on chain 4.
Each layout's chain order and lengths ship with its netlist.
Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``, and every clock gate opens on ``scan_en``.
These registers stay out of the chains:

* the TAP registers, because ``tck`` is asynchronous to ``clk`` and the TAP must keep working while the chains shift
* the reset synchronizer's two cells and the synchronizers with an asynchronous reset (BIST start and status), because ASAP7 has no scan flop with an asynchronous reset

No chain ends on a synchronizer's first stage.
Each scan output is gated with ``scan_en`` and buffered at its port, so it stays low outside shift.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Signals
     - Direction
     - Scheme
   * - MBIST_CTRL start bit
     - ``tck`` to ``clk``
     - ``sync_bit``, two stages
   * - MBIST_CTRL mask and ``invert_expect``
     - ``tck`` to ``clk``
     - held stable while start is high, copied at the start, path bounded to one ``clk`` period
   * - running, done, refused
     - ``clk`` to ``tck``
     - ``sync_bit``, two stages
   * - fail bits
     - ``clk`` to ``tck``
     - ``sync_bit``, two stages, and stable once done is set

The mask bits change at the same falling edge of ``tck`` in Update-DR as the start bit.
The start bit needs at least two ``clk`` edges to reach the engine, so a bound of one ``clk`` period on the mask's path lets the copy see settled bits at either grade.

Performance
===========

Throughput
----------

A bit-packed run of 1,024 selected values at width 16 leaves in ceil(1,024 / ``LANES``) cycles, 64 at 16 lanes.
At that width the unpacker consumes 256 bits, one word, a cycle, and the input fills a word a cycle.
The unpacker therefore keeps pace with the input at full rate, apart from seven cycles at the end of each chunk (its last beat, and six while the skip unit takes up the next chunk) and a partial last beat in each run, so full chunks at width 16 are taken at 128 beats in 135 cycles.
A 4 KB chunk is filled in 128 cycles and unpacked in about 128, while its walk takes three cycles for every run.

Walker rate
-----------

The walker takes 3 cycles a run, so a chunk of *N* runs is walked in 3\ *N* cycles plus a fixed number for the descriptor and the END entry.

Latency
-------

From the edge that accepts a range to the edge that presents the beat with its first value, the latency is at most 14 cycles.
This holds without contention, which means that the range's chunk is indexed, the value path is idle, ``m_val_tready`` is high and the range's first row lies in the run at the skip unit's cursor.
The skip unit reads index entries ahead of its cursor, so the entry at the cursor is already in a register when the range arrives.
A range that finds the FIFO empty goes past the FIFO macros straight into the head register.

.. list-table:: Latency budget
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
   * - 0
     - range accepted into the capture register
     - ``select_in``
   * - 1
     - head register loaded
     - ``select_in``
   * - 2
     - compare with the entry at the cursor, first command stage
     - ``skip_unit``
   * - 3
     - offset multiply
     - ``skip_unit``
   * - 4
     - bit position, command queue
     - ``skip_unit``
   * - 5
     - command taken by the sequencer
     - ``unpacker``
   * - 6
     - chunk buffer read
     - ``unpacker``
   * - 7
     - window register
     - ``unpacker``
   * - 8, 9
     - funnel-shifter stages
     - ``unpacker``
   * - 10, 11
     - expander stages (field select, slot mask)
     - ``unpacker``
   * - 12
     - output register, beat presented
     - ``value_out``

That leaves two cycles spare.
A range that has to pass through the FIFO macros, because earlier ranges are queued, reaches the head register two cycles later (write, read), which still meets the target.

Skip rate
---------

The cursor steps over runs that end before the range at one index entry a cycle, across a page boundary too when the next page is ready, so each run stepped over adds one cycle to the latency.
A lookup that does not depend on the distance would need a flop copy of every start row (2 x 256 x 32 bits and 256 comparators), about a third of the planned cells, which the size does not allow.

Figures
-------

The testbench prints these figures and the limits hold them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measurement
     - Target
   * - ``lanes``
     - the lane count
     - 12 to 16
   * - ``packed_run_cycles``
     - cycles from the first to the last value beat of a 1,024-value bit-packed run at width 16, both counted, all rows selected, ``m_val_tready`` high
     - ceil(1,024 / ``LANES``)
   * - ``walk_cycles_per_run``
     - difference of the steady ``m_val_tlast`` spacing between streams of 250-run and 100-run chunks (one-group bit-packed runs at width 1, six chunks or more), divided by 150
     - 3.0
   * - ``select_latency_cycles``
     - largest latency without contention
     - 14

A chunk is walked whole before it is unpacked, so the walker shows only in the chunk rate.
Taking the difference of two chunk sizes cancels the fixed cycles of every chunk.

Port budgets
============

Budgets count from the mean clock arrival at the registers, taken midway between each register's early and late arrival.
We keep every port register within 30 ps of that mean and within a few microns of its pin.
The table gives the 1.0 GHz budgets.
At 1.2 GHz the selection link keeps its share of the period and the streams keep their delays outside (section Speed grade at 1.2 GHz).

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
     - Plan
   * - ``sel_*`` inputs
     - 650 ps
     - 350 ps
     - capture flops at the pins
   * - ``sel_ready``
     - 650 ps
     - 350 ps
     - a flop computed a cycle ahead drives the pin through the reset gate
   * - ``s_chunk_*`` inputs, ``s_chunk_tready``
     - 400 ps
     - 600 ps
     - registered both ways
   * - ``m_val_*`` outputs, ``m_val_tready``
     - 450 ps
     - 550 ps
     - registered both ways, skid buffer
   * - ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 10 ns
     - 10 ns
     - ``tdo`` launched on the rising edge of ``tck``
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 5 ns
     - 5 ns
     -

After 30 ps of setup uncertainty the selection link has 320 ps inside.
For ``sel_ready`` that covers the flop's clock to output, the reset AND gate and the pin's wire into a 5 fF load, and for ``sel_*`` it covers the wire from the pin and the capture flop's setup.
Neither side has logic in that budget, because the predicate unit drives ranges from its compare stage and consumes ready in the same cycle.

``tdo`` is launched on the rising edge because a falling-edge launch would leave no time inside the 50% budget.
The instruction register and MBIST_CTRL take the falling edge of ``tck``, as IEEE 1149.1 prescribes, and read only the controller state and the shift registers, so their paths have half a period.
The release of ``trst_n`` is not timed to them.
They change only in Update-IR and Update-DR, which the controller reaches no sooner than the fifth rising edge after the release, so they keep their reset values on either side of the falling edge next to it.

A port register clocked later than the mean gains that time for setup and must give it back for hold, and one clocked earlier loses it from setup.
The 30 ps limit follows from the tightest budget, the selection link's 320 ps inside after uncertainty: an offset of 30 ps takes under a tenth of it.
On the hold side, an input with a minimum delay of 0 needs its offset, the register's hold time, 8 ps of hold uncertainty and the 5% early derate on the whole clock path in front of its register, since a port has no common clock path with the reference.
At 30 ps that is about 60 ps at SS and 45 ps at FF, one or two of the kit's delay cells.
The clock gates whose enables come from ports stand upstream in the tree by design, 50 to 90 ps before the mean, and their enables are timed against that earlier edge.
The layout's own check (``make figures``) reports each register's offset at SS and FF and fails above 30 ps.

Hold repair
===========

Hold is repaired after setup at three stages: behind the clock tree on placement estimates, after global routing, and in the ECO round on extracted wires.
Each stage repairs only the endpoints below its margin, up to that margin and no further, with the kit's LVT delay cells (``HB1xp67`` to ``HB4xp67``) allowed for the repair alone.
The margin of a stage covers the hold slack that an endpoint can lose at FF between that stage's estimate and the next, more exact timing, for 99% of endpoints.
The few endpoints in the last percentile are left to the ECO round, which repairs them on extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate against
     - Loss at the 1st percentile
     - Margin
   * - clock tree
     - extraction after routing
     - 8.5 ps
     - 9 ps
   * - global route
     - extraction after routing
     - 8.2 ps
     - 8 ps
   * - ECO round
     - sign-off timing
     - 6.4 ps
     - 7 ps

The losses were measured endpoint by endpoint over the 12,000 endpoints with under 60 ps of hold slack, the first two on the layout of run R06 and the last on that of run R07.
The median loss is under 1 ps at every stage, so a margin sized on the worst endpoint would pad thousands of endpoints that never need it.

Since release 2.1 the routed stages are extracted from their DEF as the sign-off extracts, and every session behind the tree reads its parasitics before the constraints (design review G-8).
The ECO round therefore reads hold within 1 ps of the sign-off (``make hold-correlation``), and its 7 ps margin is kept as headroom for the round's own estimated wires.
On the layout of run R20 the global route estimate lost 10.8 ps at the 1st percentile against that extraction, more than its 8 ps margin.
The two estimate margins were not derived again, and the ECO round repaired the rest with 23 cells.

Setup is repaired 40 ps past zero behind the tree and after global routing.
The hold repair of the ECO round sizes cells on paths that have setup slack to spare, and gave back 23 ps of the worst setup slack in run R08.
Without the margin the sign-off read +29.4 ps at SS, with it +79.0 ps, for 0.1% more cell area.
Since run R16 the hold repair of every stage keeps that setup margin as well (section Speed grade at 1.2 GHz gives the reason).

SRAM inputs
-----------

The SRAMs have only a typical view, which gives 50 ps of hold at every pin and corner.
The sign-off's 10% derate on those views moves their delays, not their checks, while the cells that drive the pins are timed with their own FF views.
We therefore repair hold at every SRAM input (data, address, chip and write enable) 20 ps further than at other endpoints, at every stage.
The figure comes from how the kit's own cells move from TT to FF (``checks/liberty_shift.py``, at 40 ps data slew, 20 ps clock slew and a 2.88 fF load, over the RVT, LVT and SLVT views):

* Gate delays at FF are 0.692 to 0.829 of TT, and clock-to-output 0.706 to 0.803.
  If the macro's hold scaled with them it would fall, but the kit's positive holds do not follow their delays (``DFFLQNx1`` keeps 0.969 of its hold), so we take no credit for that.
* The largest rise of any sequential hold from TT to FF is 9.15 ps (``ICGx2`` test enable, RVT).
* The 50 ps inside the macro is a clock path against a data path, which may lie at the two ends of the delay ratio range, so it can move by 50 x (0.829 - 0.692) = 6.8 ps.
* The sum is 16.0 ps at this point and 12.3 to 17.8 ps over data slews of 10 to 80 ps and clock slews of 10 to 40 ps, which we round up to 20 ps.

The same reasoning at SS gives 45 ps, because there the kit's positive holds grow with their delays.
The flow applies the 20 ps at both corners, and every SRAM input already had more than 70 ps of hold at SS in run R10, so the larger SS figure needs no repair of its own.

The flow sets the margin as a hold uncertainty of 8 + 20 ps on the macros' clock pins, in its own reading of the constraints alone.
A pin's uncertainty takes the place of its clock's, so only the SRAM inputs see the extra 20 ps, and each stage repairs them to its own margin plus 20 ps.
``make sram-hold`` reports the hold slack of every SRAM input by class, in a session a mode and corner, and counts the pins under 20 ps at FF and 45 ps at SS.

Speed grade at 1.2 GHz
======================

The accelerator's faster variant runs the block at 1.2 GHz, so the layout is closed for a ``clk`` period of 833 ps as well as 1,000 ps.
It takes release 1.2's place in the chip.
The frozen outline, every signal pin on its edge, layer and place, the pin order, the bump array and the M8 and M9 straps stay as they are, so the chip's floorplan, routing and bump map are unchanged.
The grade needed no RTL change, and both grades run the same function (revision 3 from release 3.2 on, section Revision 3).
The version field counts functional revisions, so a new layout of the same function is told apart by its release and its scan chain file, which ship with it.

Only the ``clk`` period in ``func`` and ``mbist`` differs between the grades.
Scan shift at 10 ns, ``tck`` at 20 ns, the uncertainty, the 5% OCV derates and the corners are those of the sections above.

.. list-table:: Grades
   :header-rows: 1

   * - Item
     - 1.0 GHz
     - 1.2 GHz
   * - sign-off level and configuration
     - ``bafa_rld``, ``signoff/bafa_rld.toml``
     - ``bafa_rld_1g2``, ``signoff/bafa_rld_1g2.toml``
   * - limits
     - ``signoff/bafa_rld.limits.toml``
     - ``signoff/bafa_rld_1g2.limits.toml``
   * - ``clk`` in ``func`` and ``mbist``
     - 1,000 ps
     - 833 ps
   * - selection link, outside and inside
     - 650 ps and 350 ps (65% of the period outside)
     - 541 ps and 292 ps (65% of the period outside)
   * - chunk stream, outside and inside
     - 400 ps and 600 ps
     - 400 ps and 433 ps
   * - value stream, outside and inside
     - 450 ps and 550 ps
     - 450 ps and 383 ps
   * - SRAM power estimates (64 x 256, 256 x 128, 128 x 64)
     - 5, 6 and 2 mW
     - 6.0, 7.2 and 2.4 mW, scaled with the clock
   * - static drop at the workload's power
     - 2.4%
     - 2.4%, at the grade's workload power
   * - cycle figures
     - 3 cycles a run, 64 cycles per 1,024 values, at most 14 cycles of selection latency
     - the same

The predicate unit drives the selection link straight from its compare stage, so the link's delays are a share of the period.
The fetch engine and the aggregation unit were given their budgets in picoseconds, so the streams keep 400 ps and 450 ps outside, and the block's side absorbs the shorter period.
Each budget keeps the form in which it was given, and no neighbour's budget shrinks.

One layout is signed off at both grades, as binned parts are.
The flow builds it at the 1.2 GHz constraints (``flow/platform.tcl`` sets the period for synthesis and for every layout stage), and ``make signoff`` runs both configurations on the same GDS before the own checks.

Path budgets at 833 ps
----------------------

At 833 ps a path between registers loses 167 ps, so a path class needs 167 ps less its slack at 1,000 ps.
A port path loses what its inside budget loses.
We take the needs from the slack measured on release 1.2's layout, which closed at 1,000 ps with +69.1 ps of setup slack at SS, and not from the paper budgets.
The walker's third cycle shows why.
Its budget (section Run walker) left 185 ps spare at 1,000 ps, which would still leave 18 ps at 833 ps, but no layout ever had that spare.

The trial layouts of run R16 were built by the flow at 833 ps.
A1 takes the cell flavours below, and A3 adds the hold repair rule below.
Their slacks are the worst setup path of each class at SS (``make path-classes``), with estimated wires behind the clock tree and extracted wires on the filled layout.
Run R18 is the layout built with both and with release 1.2's pins, read the same way.

.. list-table:: Tight path classes at 833 ps (setup at SS)
   :header-rows: 1

   * - Class
     - Need on release 1.2's layout
     - R16 A1, filled
     - R16 A3, behind the tree
     - R16 A3, filled
     - R18, filled
   * - walker address, ``groups_low`` through the third cycle to the chunk buffer address pins, 112 to 158 um of wire
     - about 90 ps (+76.6 ps at 1,000 ps in run R15), and up to 140 ps on earlier layouts (+26.9 ps in run R10)
     - +0.6 ps
     - +54.1 ps
     - +52.6 ps
     - +56.9 ps
   * - walker loop, ``rows`` to ``over``
     - about 111 ps
     - +48.4 ps
     - +66.3 ps
     - +76.2 ps
     - +55.8 ps
   * - skip unit cursor
     - about 92 ps
     - +77.1 ps
     - +68.4 ps
     - +94.3 ps
     - +71.2 ps
   * - skip unit multiply stage
     - about 84 ps
     - +158.8 ps
     - +143.7 ps
     - +120.0 ps
     - +77.0 ps
   * - selection FIFO and capture
     - about 84 ps
     - +62.7 ps
     - +62.9 ps
     - +72.5 ps
     - +51.0 ps
   * - ``m_val_tready`` to the output clock gate's enable, 383 ps inside, the gate clocked 50 to 90 ps early
     - about 85 ps
     - +31.7 ps
     - +62.8 ps
     - +71.8 ps
     - +62.3 ps
   * - ``sel_ready``, 292 ps inside
     - none, met by about 14 ps
     - +76.6 ps
     - +74.3 ps
     - +78.2 ps
     - +70.9 ps
   * - SRAM read, 240 ps derated, each landing in a register
     - none, about 480 ps left for the logic behind it
     - +117.8 ps
     - +80.1 ps
     - +109.0 ps
     - +91.7 ps
   * - clock insertion against the port budgets
     - none, each port register within 30 ps of the mean arrival
     - not reported
     - not reported
     - not reported
     - port registers within 12.4 ps of the mean at SS

Placed, before any timing repair, the selection FIFO and the skip unit's cursor are the worst classes, and the repair behind the tree closes both.

The port budgets count from the mean clock arrival at the port registers, so the insertion delay of the tree does not come out of them.
The block spends only each port register's offset from that mean, which is held to 30 ps.
At 833 ps that is under an eighth of the selection link's 262 ps inside after uncertainty, against under a tenth of 320 ps at 1,000 ps.
The new tree moves the insertion delay that the chip balances against, so the integration notes give it for each layout (section Figures).

Cell flavours
-------------

At SS a two-input NAND is about 20% faster as LVT and about 31% faster as SLVT than as RVT, and the layouts of releases 1.0 to 1.2 are mostly RVT (93% of the cells in run R10).
The grade therefore takes LVT as the base flavour and SLVT where timing asks for it.
RVT is barred except for the spare cells, which keep their masters (section Spare cells).
SLVT may take at most 32% of the instances, and the trials of run R16 used about 8%.
Sizing and placement do the rest.

The walker's address path gains least from faster cells.
Its SRAM address setup, its setup uncertainty and OCV, and its 112 to 158 um of wire to the macro columns do not shrink with the flavour, and only the adder and the muxes do.
It is therefore judged first, on a trial layout, and in run R16 the flavours gained only 13 ps on it at placement and 4 ps behind the tree.

RTL changes are made only where a report at 833 ps shows a path that flavours, sizing and placement cannot close, and they keep the cycle figures and the function.
Copying the read address into a register beside each macro column would add a stage to the walker's loop and break its three cycles a run.
A change to the walker would instead move work from the third cycle into the second, or place the adder's last bits beside each column.
Run R16 needed neither.

Hold repair at the grade
------------------------

Every stage's hold repair takes only the LVT delay cells and keeps the 40 ps setup margin.
In run R16 the repair was free to spend setup slack down to zero and took an RVT ``HB1xp67`` at a chunk buffer SRAM's address pin, behind the address mux.
It was placed for the shortest branch into that pin, the buffer select from ``u_chunk_buffer.walk_ptr[0]``, which missed the SRAM inputs' hold margin by about 3 ps at FF.
Every path to the pin then paid its 115 ps at SS, and the walker's address path kept +0.6 ps on the filled trial.
With the rule the repair mends the short branches instead, the same path keeps +52.6 ps, every class keeps +52 ps or more, and hold at FF is +7.4 ps after the ECO round.

Faster flavours also shorten the short paths, so hold at FF needs more repair than on the RVT layouts of the earlier releases.
The SRAM inputs keep their own 20 ps margin on top of each stage's (``hold_margin_sram`` in the flow settings, section SRAM inputs), whose derivation already covers the LVT and SLVT views.

Power and drop
--------------

The workload's power rises with the clock by about a fifth, to about 109 mW against 90.9 mW at 1.0 GHz.
Leakage stays small at TT even with LVT as the base flavour.
Each rail carries about 157 mA instead of 130 mA.
With the same bumps the block's drop at the workload's power comes near 2.1% against the 2.4% limit.
The chip's own drop above the landings grows by the same fifth, so the chip checks its drop and its clock balance again, with the grade's rail and bump currents and the new insertion delays that the integration notes give.
The grid below M8 may change only if the drop needs it, and M8, M9 and the bumps stay fixed.

Status crossing at 833 ps
-------------------------

The status crossing keeps its order at the faster clock, because its bounds follow the period.

.. list-table:: Crossing bounds and margins
   :header-rows: 1

   * - Item
     - 1.0 GHz
     - 1.2 GHz
   * - bound on ``running``, ``done``, ``refused`` and the MBIST_CTRL bits (one ``clk`` period)
     - 1,000 ps
     - 833 ps
   * - bound on the fail bits (half a period, rounded down)
     - 500 ps
     - 416 ps
   * - fall of ``running`` after the release (two ``clk`` cycles)
     - 2,000 ps
     - 1,666 ps
   * - lead of ``done`` over the fall of ``running`` at the synchronizers, at least
     - 1,000 ps
     - 833 ps
   * - lead of the fail bits over ``done`` at the synchronizers, at least
     - 500 ps
     - 416 ps

``done`` and ``refused`` are set at the release edge and arrive within one period, and ``running`` falls two cycles after it, so ``done`` leads the fall by at least a period.
The fail bits are set one cycle before ``done`` and arrive within half a period, so they lead ``done`` by at least half a period.
The fail paths of release 1.2 take 130 to 150 ps at SS, well inside 416 ps.

The constraints derive these bounds from the period.
``constraints/grade.sdc`` takes the period from ``CLK_PERIOD_PS``, which each sign-off configuration sets for every mode, and stops when it is missing or not a whole number of picoseconds.
``constraints/tck_reset.sdc`` bounds both crossing directions to that period and the fail bits to half of it, and ``constraints/datapath.sdc`` sets the selection link's delays to 65% of it.
Scan shift runs ``clk`` at 10 ns but keeps the grade's crossing bounds, since the crossing logic is the same as at speed.
The assertion of ``rst_n`` keeps its 1,000 ps bound at both grades, because it only has to reach the two reset synchronizer stages.

The spare groups and the revision ties are placed again on the new layout, under the same rules as before (section Metal-only changes).

Size
====

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimated cells
     - Synthesized cells
   * - ``unpacker`` (16 lanes)
     - 22,000
     - 9,818
   * - chunk buffer wrappers and muxes
     - 8,000
     - 5,378
   * - ``skip_unit``, ``run_walker``, run index wrappers
     - 8,000
     - 6,306 (3,015 + 2,472 + 819)
   * - ``chunk_in``, ``select_in``, ``value_out``
     - 6,500
     - 6,791 (1,727 + 1,305 + 3,759)
   * - ``mbist``, ``tap``, clock and reset
     - 4,000
     - 634 (271 + 291 + 72 at the top)
   * - total
     - about 49,000
     - 28,927 (27,789 flat)

The lane count moves the size most.
The first estimate was about 50,000 cells at 16 lanes, and we take the count from 12 to 16 that brings the first synthesis nearest that size.
The first synthesis at 16 lanes gave 30,032 cells (run R01), so the planned size is corrected to about 28,000 cells, the count after the unpacker's data registers lost their reset muxes.
The synthesized counts come from a run that keeps each unit's hierarchy (run R01 gives the flat runs).
Every count from 12 to 16 stays far below the estimate, because the unpacker needs under half of its planned cells, so ``LANES`` is 16.
At 12 lanes the flat netlist has 26,221 cells.

Floorplan
=========

Outline
-------

The outline is a 1.5:1 rectangle with its long edges north and south, fixed at RTL freeze.
Utilization is the area of standard cells, taps and macros over the core area, and starts at 48% because the unpacker is bound by wiring.

.. list-table:: Outline, planned and frozen
   :header-rows: 1

   * - Item
     - Plan estimate
     - Frozen, from the first synthesis
   * - macros
     - 12,868 um\ :sup:`2`
     - 12,867.9 um\ :sup:`2`
   * - standard cells
     - 5,900 um\ :sup:`2` (about 49,000 cells)
     - 4,229.3 um\ :sup:`2` (27,789 cells)
   * - taps (one 0.108 x 0.27 um cell every 25 um of each row, staggered)
     - about 200 um\ :sup:`2`
     - 103.8 um\ :sup:`2`
   * - core area at 48%
     - 18,968 / 0.48 = 39,516 um\ :sup:`2`
     - 17,201.0 / 0.48 = 35,835 um\ :sup:`2`
   * - core margin on each side
     - 2.16 um (8 rows)
     - 1.35 um (5 rows)
   * - die height *H*, from (1.5\ *H* - 2\ *m*)(*H* - 2\ *m*) = core area
     - 166.0 um
     - 156.8 um, rounded down to whole rows and sites
   * - core
     - 244.68 x 161.68 um, 47.95%
     - 232.470 x 153.900 um, 35,777.1 um\ :sup:`2`, 48.08%
   * - die
     - 249.0 x 166.0 um
     - 235.170 x 156.600 um, 36,827.6 um\ :sup:`2`, 1.5017:1

The outline was frozen at RTL freeze, declared on the RTL as of commit ``ca5c5fc``, with the outline fixed in commit ``3b74fe6``.
Later RTL changes need a reason from a report, a review or a failing test.
The die is a 1.5:1 rectangle with its long edges north and south.
The aspect ratio is held on the die, so the core is slightly wider than 1.5:1.
The floorplan rounds the core to whole rows (0.27 um) and sites (0.054 um).

Placement
---------

The floorplan follows the data flow from south to north, with the selection link and the test logic on the west.

* The chunk buffers form two abutted stacks of three macros, 140.4 um tall.
  The even-word macros stand in a west-centre column (x about 52 to 85 um, orientation FN, pins facing east).
  The odd-word macros stand against the east core edge (orientation N, pins facing west).
  The two macros of a buffer are at the same height, so the unpacker between the columns gets 256 bits from each side.
* Between the columns, about 128 um wide, ``chunk_in`` sits near the south edge, the walker at mid-height beside the address pins, the unpacker over the middle and ``value_out`` along the north edge.
* West of the west column a 50 um strip holds the two index pages in its south part as a facing pair, with their pins towards a shared channel and the skip unit beside it.
  The two selection macros and the ``select_in`` capture registers sit at mid-height beside the ``sel_*`` pins, and the TAP, BIST engine and reset synchronizer above them.
* Standard-cell straps stay a few microns back from the macros' pin bands, whose pins use every M4 track.
* Signals cross the west column on M5 to M7.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - south
     - ``s_chunk_*``
     - 292
   * - north
     - ``m_val_*``
     - 580
   * - west
     - ``sel_*``, test access port, scan, ``clk``, ``rst_n``
     - 90

The north pins spread over the 128 um between the macro columns, so their port registers stay close to them.
That is 0.22 um a pin, or about four and a half M5 tracks (0.048 um pitch).

Power grid and bumps
--------------------

Supply comes only from the package bump array over the block, with no feed from the edges.
Bumps lie on a 45 um grid in a checkerboard, starting half a pitch in from the die's lower-left corner, with VDD where the row and column indices add up to an even number.
We take a 20 um landing per bump.
A bump feeds the block only where its landing lies wholly inside the die, and it feeds the straps of its own rail inside its landing.

Column *i* is kept while 22.5 + 45\ *i* + 10 <= *W*, and row *j* while 22.5 + 45\ *j* + 10 <= *H*.
The frozen die (235.170 x 156.600 um) keeps five columns and three rows, which gives 15 bumps, 8 on VDD and 7 on VSS.
A fourth row would need a die height of 167.5 um.
The IR analysis uses only the bumps that the frozen outline keeps.

* M9 (vertical) and M8 (horizontal) carry power only, as wide interleaved VDD and VSS straps, so that both rails pass under every landing.
  A sheet estimate needs about 2 um per rail every 10 um or denser on both, because M9 is thin.
  The grid uses 1.8 um straps every 6 um per rail, placed from the bump pitch so that every landing covers three or four straps of its own rail.
* Straps on M7, M6 and M5 join them to the M2 and M1 rails.
  Over the unpacker these lower straps are as sparse as the drop allows, because the crossbar needs those tracks.
* Over each SRAM the M5 straps are 0.408 um wide, with a strap of each rail every 2.7 um centred on the macro, because the selection FIFO macros carry the densest load on the die (4.8 mW each on 361 um\ :sup:`2`).
  0.408 um is the widest strap of the LEF's width table within the deck's 0.48 um M5 limit, and each join to an M4 band or an M6 strap takes seven cuts.
* The deck's AUX.2 rules for V4 to V7 pass a cut only where it is exactly as wide as the metal above it, so every cut under a strap wider than the cut is marked, one marker a cut.
  No cut shape or pitch can clear them on the grid's straps, and the sign-off does not judge them.
* The IR analysis feeds each rail at points every 4 um along each of its M9 straps under a landing, taken from the grid itself.
* Signals route on M1 to M7.

IR drop budget
--------------

The limit is 3% of 0.7 V (21 mV) per rail at 1.25 times the power of the peak workload.
Static drop scales with current, so we hold the drop at the workload's own power to 21 / 1.25 = 16.8 mV, which is 2.4%.
The peak workload is bit-packed chunks at width 16 with random values, every row selected and input at full rate.

The SRAM estimates (46 mW for the ten macros at 1.0 GHz) are added on top of the power that the macros' Liberty already charges, about 2.8 mW each.
The SRAM share is therefore overstated by up to about 28 mW.
We keep that margin rather than subtract a figure that depends on activity.
The workload's power at 1.0 GHz in the release run R12 is 90.9 mW, 75.6 mW of it in the macros, or 130 mA a rail and 7.6 to 29.4 mA a bump, and the drop there is 1.72% on VDD and 1.69% on VSS.

Metal-only changes
==================

A fault found after tape-out must be fixable on the metal layers alone, without new base layers.
The layout therefore holds groups of spare cells spread over the core, and the IDCODE version field is set by tie cells that a metal change can swap.

Spare cells
-----------

A group holds the register, inverter, buffers and gates that the netlist uses most, and one ``TIELOx1`` that holds every input of the group low.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - In a group
     - In the routed netlist of run R10
   * - ``SDFHx1``
     - 2
     - 6,636, every ``clk`` register
   * - ``INVx1``
     - 3
     - 4,895
   * - ``BUFx2``, ``BUFx4``
     - 2, 1
     - 1,311 and 630
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - 1,546 and 779
   * - ``AO32x1``, ``OA332x1``
     - 1, 1
     - 3,083 and 1,908
   * - ``AO21x1``, ``OAI22x1``
     - 1, 1
     - 649 and 569

Every cell is the RVT flavour, as most cells of the released netlists are (93% in run R10).
The 1.2 GHz layout bars RVT for every other cell but keeps it for the spares, so the delays below hold for both grades.
The two-input NAND and NOR come twice, because any small function can be built from them.
The scan flop is the netlist's only ``clk`` register, so a register added by a change can join a chain.
A group is 16 cells and a tie cell, 42 input pins on one tie net.

A spare wired into a path adds a wire to the spare and back, about twice its distance.
Wire averages 0.17 fF/um on M2 to M7, and at SS a ``BUFx2`` slows by about 3.3 ps per fF and an ``INVx1`` by 6.4 ps per fF (the kit's Liberty at 20 ps input slew).
A spare 20 um away adds about 7 fF, or 23 ps through the spare buffer, inside the 40 ps setup margin that the flow keeps.
The walker's loop, the skip unit's loop and the selection link have the least slack, and the walker, skip unit, output, TAP and BIST control are also the units that a change most likely touches, so their cells are held to 20 um of a group.
Every other cell is held to 30 um, about 34 ps at an x2 drive, which the group's ``BUFx4`` halves.
Distances are Manhattan, from a cell's centre to the centre of the group.

The spare stage runs after detailed placement, so that the port buffers and the repair of slew and capacitance are already placed.
It counts the cells in a grid of 3 um bins and picks group sites greedily, each time the free bin that brings the most cells not yet covered within reach, until every cell is covered.
A bin is not free inside a macro or its halo, where the crossbar's cells take more than a quarter of it (the funnel shifter and expander need every track there), or where a group would fill it beyond 80%.
Cells that no free bin reaches, in a crowded channel or inside the crossbar, take a group in the bin outside the halos that reaches the most of them, the least filled of equals, and legalization finds the group room there; the stage's report marks such groups.
The cover keeps 5 um of each reach, and a bin's width, for the cells that the clock tree and the repairs add later and for the legalization of the group.
The count follows from the reach and the placement rather than from a set figure.
In the release layout (run R12) the cover gives 61 groups, 1,037 instances or 2.9% of the standard cells, and the largest distances are 23.8 um and 18.2 um against 30 um and 20 um.

The spare cells and their tie nets are marked so that no repair removes, resizes or buffers them.
A spare flop's clock, data, scan input and scan enable are all on the tie net, so it is on no clock tree and no scan chain.
The flow's constraint check accepts an unclocked register only when it is such a spare, and the chain checks pass only flops of that name whose pins are all tied.
The own figures (``make figures``) give each standard cell's distance to its nearest full group, fail above either reach, and fail on a group that lacks a member, has a member of another master, or has an open input or an undriven tie net.
A group whose cells reach design nets counts as used rather than full, and the figures name it.

A change that uses a spare first clears the mark on the group's tie net, since the layout database refuses a new connection to a marked net.
It then moves the spare's inputs from the tie net into the logic and reroutes the changed nets, as the ECO round does.
A used group no longer counts as full.
On a layout that a change has used, the figures name the used groups and the cells whose nearest full group moved, and the same reach applies over the full groups left.

Revision field
--------------

The four bits of the IDCODE version field (bits 31 to 28) are each driven by their own tie cell, in ``revision_bit`` wrappers inside the TAP (``u_tap.g_revision[i].u_revision``).
Each wrapper also holds a tie of the other value whose output is left open (``u_spare_tie``).
Synthesis keeps both ties and the bit's net, so that the capture logic reads the net rather than a constant, and the spare stage places each open tie beside the tie in use.

A metal-only revision moves a bit's net from the output pin of ``u_tie`` to that of ``u_spare_tie`` and routes the few microns between them.
No cell is added or moved.
The field read 0x1 in release 1.1, 0x2 in revision 2 and reads 0x3 from revision 3 on.
The four-state testbench reads the IDCODE after reset on the RTL and on the final netlist and fails unless it is 32'h3BAF_A001, and its self-test moves bit 28 to its open tie in a copy of the netlist and must read 32'h2BAF_A001.

Timing repair in the layout still gave one load of bit 29 and one of bit 30 a tie cell of their own, because the layout database did not keep synthesis's mark on the bit nets.
A revision therefore takes the loads of each bit from the synthesized netlist and moves every one that left the bit's net back onto it.

Revision 2
----------

Revision 2 changes the status that the BIST engine reports to the TAP (section Memory BIST) and sets the version field to 2.
Its RTL, testbench and constraint changes stand in the sources, so the flow builds revision 2 like any other netlist, and the equivalence check takes its synthesized netlist as the reference.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Layout
   * - 1.0
     - ``aebed8f``
     - first layout
   * - 1.1
     - ``3dc26c8``
     - new layout with spare cells and revision ties
   * - 1.2
     - ``a36b3fe``
     - revision 2, a metal-only change on release 1.1's layout

Each release is rebuilt from a checkout of its own commit.
Release 2.0 is a new layout of revision 2, built from the sources and signed off at both grades (section Speed grade at 1.2 GHz).
Release 2.1 keeps its placement and rebuilds it from the clock tree on with the flow that reads hold as the sign-off does (section Hold repair).

Release 1.2 made the change on the metal layers of release 1.1's layout.
Its change script started from release 1.1's filled database:

* It took the spare group nearest to the BIST hold register and the running synchronizer whose loss left every cell within reach of a full group, by the spare cells' own rule.
  That was group 08, 3 um away.
* It built the stretch from two of the group's flops, two inverters and a NAND2, with each flop storing the value of the RTL register that it replaces.
* It clocked the two flops from the free-running ``clk`` leaf that clocks the nearest scan register, took the nearest net of the scan enable tree, and joined them to the chain ahead of that register.
* It moved version bits 28 and 29 to their other ties, with their split loads.
* It routed only the touched nets, on M1 to M4, in one incremental session of the global and detailed routers.

The router removes the whole branch of a net that lost a pin, and the old ``running`` net reached the synchronizer from an M7 trunk.
The branch's wires on the held layers were therefore put back as a stub, with the via at its foot and a patch that gives that via's M4 pad the layer's minimum area.
Held this way, the change altered M2 to M4 and V1 to V3 alone.
The script then checked the wiring, wrote the database, DEF, netlist and SPEF, and traced the scan chains from the layout.
The hold into the new registers and their scan paths was met without spare buffers (run R15).

Compact derivative
==================

The accelerator's next chip packs its 32 slices more tightly, so release 3.0 holds a second layout of the block, the compact derivative ``bafa_rld_compact``, beside release 2.1's.
Both layouts are built from the same RTL and the same synthesized netlist, so they share the function, the IDCODE and the testbench.
The derivative keeps the specification's 1.0 GHz constraints, the data flow of the floorplan (section Placement), the bump pitch and landing rule, and the rules for M8 and M9, the drop, SLVT cells, spare cells and scan.
Only the outline shrinks, to what the tallest macro stack allows.

.. list-table:: Layouts of release 3.0
   :header-rows: 1

   * - Item
     - Release 2.1
     - Compact derivative
   * - sign-off levels
     - ``bafa_rld`` (1.0 GHz), ``bafa_rld_1g2`` (1.2 GHz)
     - ``bafa_rld_compact`` (1.0 GHz)
   * - layout settings
     - ``flow/layouts/bafa_rld.tcl``, frozen
     - ``flow/layouts/bafa_rld_compact.tcl``
   * - build folder
     - ``build/``
     - ``build/compact/``
   * - ``clk`` period of the flow
     - 833 ps
     - 1,000 ps
   * - die
     - 235.170 x 156.600 um
     - 218.700 x 145.800 um
   * - core
     - 232.470 x 153.900 um
     - 216.000 x 143.100 um
   * - starting utilization, band of the layout check
     - 48.16%, 48 +- 1%
     - 55.70%, 56 +- 1%
   * - signal pins
     - release 1.2's pin table
     - placed afresh in data-flow regions
   * - bump phases signed off
     - even
     - even and odd
   * - scan order within a half band
     - by location
     - by clock gate, then by location
   * - SRAM clock buffer
     - sibling of the nearest register leaf buffer
     - one level higher in that leaf's branch
   * - hold margins, tree, global route and ECO stages
     - 9, 8 and 7 ps
     - 11.5, 6 and 7 ps

Synthesis runs at 833 ps for both layouts from the same inputs, and each build folder gets the same netlist.

Outline of the derivative
-------------------------

The chunk buffer stacks set the height.
A stack is three ``fakeram7_64x256`` macros with two 1.08 um gaps, 3 x 46.8 + 2 x 1.08 = 142.56 um, which is 528 rows of 0.27 um.
With the 1.35 um core margin the die must be at least 145.26 um high and, at 1.5:1, 217.89 um wide.
We take 530 rows and 4,000 sites of 0.054 um, which gives a 216.000 x 143.100 um core and a 218.700 x 145.800 um die (31,886.5 um\ :sup:`2`, 1.5000:1).
The two rows above the stacks serve the pins on the top macros' upper edges.
Both lie inside those macros' 2.16 um halo, so no cell row runs above either column.
A lower die would split a stack, and the two macros of a buffer would no longer face each other across the unpacker.

The macros keep release 2.1's arrangement.

.. list-table:: Macros of the compact derivative
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Place
   * - ``fakeram7_64x256``, even words
     - 3
     - 33.250 x 46.800
     - column at x 51.354 um (FN), from y 1.392 um
   * - ``fakeram7_64x256``, odd words
     - 3
     - 33.250 x 46.800
     - column at x 184.100 um (N) against the core's east edge, from y 1.392 um (release 2.1: x 200.570 um)
   * - ``fakeram_256x128``
     - 2
     - 16.720 x 84.000
     - facing pair in the south of the west strip, as in release 2.1
   * - ``fakeram7_128x64``
     - 2
     - 16.720 x 21.600
     - north of the east index page, as in release 2.1

Every macro keeps a 2.16 um halo.

The first trial floorplan (run R21) gives this starting utilization:

.. list-table:: Starting utilization, floorplan report of run R21
   :header-rows: 1

   * - Item
     - Area
   * - standard cells
     - 4,259.1 um\ :sup:`2`
   * - macros
     - 12,867.9 um\ :sup:`2`
   * - taps
     - 88.2 um\ :sup:`2`
   * - core
     - 30,909.6 um\ :sup:`2`
   * - utilization
     - 17,215.2 / 30,909.6 = 55.70%

Release 2.1 reads 48.16% with the same netlist.
The specification's start of 48% belongs to the frozen outline, which release 2.1 keeps (section Outline).
At 48% the same cells, taps and macros would need a core of 17,215.2 / 0.48 = 35,865 um\ :sup:`2`, more than release 2.1's, so the derivative is a part of its own, with its own outline and a start of about 56%.
Each layout's settings give the band that the layout check holds, 56 +- 1% for the derivative (design review H-1).

Channel
-------

The west strip keeps its contents, so nearly all of the lost width comes out of the channel between the chunk columns.
Between the halos the channel now runs from x 86.764 to 181.940 um.

.. list-table:: Channel between the chunk columns' halos
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Compact derivative
   * - width
     - 111.65 um
     - 95.18 um
   * - height
     - 153.9 um
     - 143.1 um
   * - area
     - 17,183 um\ :sup:`2`
     - 13,620 um\ :sup:`2`

The channel loses about 21% of its area, so its cell density rises by about a quarter.
It holds the unpacker, the walker, ``chunk_in`` and ``value_out``, and on its west side the skip unit's compare stages, the TAP and the BIST engine, as in release 2.1.

The unpacker's crossbar is the congestion risk, so the outline was taken only after a trial showed the crossbar routing at this density.
Trial 1 (run R21) used release 2.1's M5 to M7 straps, the new pins, hold margins of 9, 8 and 7 ps and chains by location.
Its global route after placement (``make compact-trial-route``) had no overflow.

.. list-table:: Trial global route after placement and placed timing (run R21)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Compact derivative
   * - routing usage, all layers
     - 14.0%
     - 16.0%
   * - routing usage, M3
     - 17.9%
     - 22.8%
   * - tightest area of the router
     - 114%
     - 115%, at (145.9, 57.0) um
   * - share of the die above 100%
     - 1.6%
     - 0.7%
   * - worst setup at SS, placed, ideal clocks, before repair
     - -311.9 ps at 833 ps
     - -37.2 ps at 1,000 ps

The other layers of the derivative read M2 13.1%, M4 21.7%, M5 12.7%, M6 14.8% and M7 11.1%.
The guide demand map (``make compact-congestion-map``) puts the 99th percentile of demand over capacity at 0.78 on horizontal and 0.86 on vertical layers.
Its hottest gcells form strips on M3 and M4 where the macro pins escape, along the west column's east edge (x 85 to 92 um, y 50 to 70 um, up to 1.18) and along the east column's west edge.
The worst placed path runs from ``u_mbist.bist_active`` to ``u_skip.row[16]``.
The two setup figures are taken at different periods and do not compare.
The full flow of trial 1 closed with +38.3 ps of setup at SS and +7.1 ps of hold at FF after the ECO round, on 41,350 instances.

Pin regions
-----------

The derivative replaces no earlier part, so its settings name no pin table and the floorplan places the pins afresh in regions taken from the data flow.
Every interface keeps the edge that the specification gives it.

.. list-table:: Pin regions of the compact derivative
   :header-rows: 1

   * - Ports
     - Pins
     - Edge, layer
     - Region
     - Placed span (run R21)
   * - ``m_val_*``
     - 580
     - north, M5
     - between the chunk columns' halos
     - x 89.87 to 177.23 um
   * - ``s_chunk_*``
     - 292
     - south, M5
     - between the chunk columns' halos
     - x 90.54 to 161.10 um
   * - ``sel_*``
     - 66
     - west, M4
     - from the east index page's halo to the top of the selection FIFO
     - y 99.56 to 108.01 um
   * - ``clk``, ``rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 24
     - west, M4
     - from the top of the selection FIFO to the top of the core
     - y 133.9 to 139.0 um

The north pins stand 0.151 um apart, about three M5 tracks (0.048 um pitch), against 0.22 um on release 2.1.
The scan pins keep chain order, each input beside its output.

Bump phases and grid
--------------------

The bumps follow the rules of release 2.1 (section Power grid and bumps).
On the 218.700 x 145.800 um die five columns and three rows of landings lie wholly inside, at x 22.5 to 202.5 um and y 22.5 to 112.5 um, so all 15 landings feed the block.
The east chunk column now stands under bump column 4.

Release 2.1 needs a slot six bump pitches wide (270 um) on the chip, and the derivative fits in five (225 um).
Both need four pitches in height, because 145.8 um is more than three.
The chip gains only if copies stand 225 um apart, and then every other copy has a VSS bump at its lower-left corner instead of a VDD bump.
The M8 and M9 straps are 1.8 um wide every 6 um per rail, with VDD and VSS interleaved 3 um apart, so each 20 um landing covers three or four straps of each rail.
One layout therefore serves both bump phases, and only the feed points differ.
We sign off the derivative in each phase (design review H-2).

.. list-table:: Bump phases of the compact derivative
   :header-rows: 1

   * - Phase
     - Bump at the lower-left corner
     - VDD bumps, feed points
     - VSS bumps, feed points
   * - even
     - VDD
     - 8, 130
     - 7, 120
   * - odd
     - VSS
     - 7, 125
     - 8, 150

The feed points stand every 4 um along each strap of the bump's rail under its landing.
``make compact-bumps`` writes them from the grid into ``signoff/bafa_rld_compact.bumps-even.toml`` and ``signoff/bafa_rld_compact.bumps-odd.toml``, and ``make compact-bumps-check`` fails when either committed file differs from the grid.

M5 to M7 straps
~~~~~~~~~~~~~~~

The M5 to M7 straps carry each cell row's current from the M8 and M9 straps down to the M1 and M2 rails, and over the channel they take tracks from the crossbar.
They were planned for the derivative from its own congestion map and drop, with trial 1 on release 2.1's values as the starting point: 0.12 um on M5, 0.288 um on M6 and 0.544 um on M7, one strap of each rail every 10.8 um on each layer.
Per 10.8 um the two straps cover 2.2% of M5's width, 5.3% of M6's and 10.1% of M7's.

The congestion map of the trial global route (run R21, ``make compact-congestion-map``, demand over raw tracks with the straps not taken off) reads, over the channel:

.. list-table:: Channel demand by layer, trial global route (run R21)
   :header-rows: 1

   * - Layer
     - 99th percentile
     - Maximum
     - Gcells over 1.0, of 42,585
   * - M2, M3
     - 1.00, 1.00
     - 1.47, 1.40
     - 259, 308
   * - M4
     - 0.92
     - 1.25
     - 38
   * - M5
     - 0.92
     - 1.17
     - 42
   * - M6
     - 0.78
     - 1.22
     - 11
   * - M7
     - 0.89
     - 1.12
     - 11

The layers that bind are M2 and M3, along the chunk columns' edges where the SRAM pins escape, and those carry no core straps.
On M5 to M7 the busiest gcells lie in the same strips, and fewer straps there would free at most the share above, on layers that are not the limit.
The router spread the demand without overflow and detailed routing closed with no violation (runs R21 and R22).

The drop at the workload (run R22, ``make compact-ir-maps``), by region:

.. list-table:: Static drop of the final layout at 91.4 mW (run R22)
   :header-rows: 1

   * - Rail and phase
     - Worst on the die
     - Worst over the channel
     - Worst in the west strip
   * - VDD, even
     - 13.32 mV (1.90%), ``clkbuf_2_0__f_clk`` at (87.5, 98.8) um
     - 13.32 mV
     - 12.38 mV
   * - VSS, even
     - 12.08 mV (1.73%), the selection FIFO's odd-entry macro at (40.8, 122.7) um
     - 8.51 mV
     - 12.08 mV
   * - VDD, odd
     - 13.58 mV (1.94%), ``clkbuf_leaf_0_clk`` at (29.7, 92.3) um
     - 13.26 mV
     - 13.58 mV
   * - VSS, odd
     - 10.37 mV (1.48%), the same macro
     - 8.14 mV
     - 10.37 mV

The limit is 16.8 mV (2.4%) per rail, and at 1.25 times the workload the worst reads 2.42% against 3%.
The channel's worst VDD point is a clock buffer of the tree's second level at the channel's west edge, beside the west chunk column: the die's worst VDD point in the even phase, and 0.32 mV under it in the odd phase.
Thinner or fewer straps over the channel would raise that point toward the limit and free tracks only on layers that do not bind, and wider ones would take tracks from M5 and M7, whose demand reaches 0.9 in the same strips.
The derivative therefore keeps these widths and pitches over the channel, as the plan's result rather than as a copy: the drop leaves 3.2 mV of the limit at the channel's worst point, and the congestion map leaves M5 to M7 below the layers that bind.
The west strip's worst points, a leaf clock buffer and a selection FIFO macro, are fed by the macro grid's 2.7 um straps (section Power grid and bumps), which the derivative keeps.

Scan order by clock gate
------------------------

The chains are cut into bands by location as in release 2.1, but within each half band the derivative takes the flops of one clock gate after another.
Each gate's flops keep their order along the band, and the gates follow the mean place of their flops.
A shift link between flops under different clock gates crosses the skew between their branches of the tree, and in trial 1 those links took nearly all of the scan inputs' hold cells.

.. list-table:: Shift links and their hold cells in trial 1 (run R21, ``make compact-hold-cells``)
   :header-rows: 1

   * - Shift link
     - Links
     - Hold cells
   * - between flops on one clock leaf net
     - 2,544
     - 4
   * - under one clock gate, on different leaf nets
     - 1,028
     - 20
   * - under different clock gates
     - 3,226
     - 1,984

Trial 1 added 5,208 hold cells, 4,519 of them behind the clock tree, 666 after global routing and 23 in the ECO round.
Of those behind the tree, 1,993 drive scan inputs, 500 register data inputs, 366 SRAM inputs and 688 other gate inputs.
``flow/scan_stitch.tcl`` orders by clock gate where the layout's settings set ``scan_order_by_clock_gate``, which is 1 for the derivative and 0 for release 2.1, whose layout must not change.

SRAM clocks and hold cells by class
-----------------------------------

With the chains ordered by clock gate (trial 2 of run R21), the SRAM inputs took two thirds of the hold cells behind the tree: 1,859 of 2,831.
Their cause is the macros' view, which asks 50 ps of hold at every input, to which the flow adds the 20 ps SRAM margin and the 8 ps of hold uncertainty.
The SRAM inputs are also where setup is tightest: trial 2's worst setup at SS was +73.8 ps, at a chunk buffer's address input, while the SRAM outputs keep over 200 ps.
The derivative therefore clocks each SRAM one buffer earlier: ``flow/cts.tcl`` hangs the macro's clock buffer one level above its nearest register leaf buffer in the same branch (``sram_clock_level`` 2 in the derivative's settings, 1 in release 2.1's), never above the net that fed the macro.
That moves about 16 ps from the SRAM inputs' setup to their hold.

.. list-table:: Hold cells by stage and endpoint class (``make compact-hold-cells``, run R21)
   :header-rows: 1

   * - Stage and class
     - Trial 1
     - Trial 2
     - Final (trial 3)
   * - behind the tree, scan inputs
     - 1,987
     - 249
     - 244
   * - behind the tree, SRAM inputs
     - 1,797
     - 1,859
     - 1,151
   * - behind the tree, register data
     - 704
     - 663
     - 688
   * - behind the tree, all
     - 4,519
     - 2,831
     - 2,183
   * - after global routing
     - 666
     - 359
     - 584, of which 517 at SRAM inputs
   * - ECO round
     - 23
     - 21
     - 36
   * - total
     - 5,208
     - 3,211
     - 2,803

The final layout's setup at SS is +57.4 ps, still at a chunk buffer's address input (``u_chunk_buffer.g_buffer[1].g_half[1].u_sram.u_macro/addr_in[5]``), so a second level would spend setup at the same pins for the same gain.
The SRAM inputs stay the largest class, with 1,700 of the 2,803 cells, and the rest of their cost is the macro's own hold time.
Release 2.1 added 6,100 hold cells (run R20).

Hold margins of the derivative
------------------------------

The stage margins are derived again for the derivative (section Hold repair), because release 2.1's were measured against the flow's earlier extraction.
``make compact-hold-margins`` matches each stage's hold census with the sign-off's extraction after routing (``route.spef``) at FF, over the endpoints under 60 ps of hold slack other than the SRAM inputs, which keep their own 20 ps.
The tree stage's loss is counted with the slack that the global route's repair added taken back out, so that it measures the estimate alone.

.. list-table:: Hold margins by stage (run R21)
   :header-rows: 1

   * - Stage
     - Loss at the 1st percentile, trial 1
     - Loss at the 1st percentile, trial 3
     - Margin, release 2.1
     - Margin, compact derivative
   * - clock tree
     - 11.3 ps
     - 16.4 ps
     - 9 ps
     - 11.5 ps
   * - global route
     - 5.6 ps
     - 6.5 ps
     - 8 ps
     - 6.0 ps
   * - ECO round
     - none, the round reads the extraction itself
     - none
     - 7 ps
     - 7 ps

Trial 4 of run R21 took trial 3's losses as margins, 16.5 ps behind the tree and 7 ps after global routing.
Behind the tree it then put a hold cell on nearly every shift link (2,441 at scan inputs against 244); the layout closed with 5,260 hold cells and 10 ps less setup, and the ECO round still added 33.
At trial 1's margins the ECO round mends what the estimates miss with 36 cells, and every margin's purpose is to leave that round little to do, so the derivative keeps 11.5, 6 and 7 ps.
The ECO round keeps its 7 ps as headroom, as in release 2.1.
On release 2.1's layout (run R20) the same measure gives 15.1 ps behind the tree and 6.1 ps after global routing.
The 10.8 ps quoted in section Hold repair counts every endpoint, not only those under 60 ps.
Release 2.1 keeps its released margins all the same, because its layout must not change.
``make compact-hold-correlation`` holds the derivative's flow within 1 ps of its even-phase sign-off on the worst endpoints, as for release 2.1, with each corner's port budgets counted from the sign-off's register for that corner (section Revision 3).

Cell flavours of the derivative
-------------------------------

Both layouts take the same synthesized netlist, whose flavours synthesis chose at 833 ps: LVT as the base, SLVT where timing asks, RVT only in the spare cells (section Cell flavours).
The derivative's repairs run at 1,000 ps and take SLVT only where its own paths need it.
Its reports show SLVT on 4.0% of the cells after placement (layout check) and on 0.70% of the standard cells at the end, 250 of 35,883 (``make compact-figures``, run R22), against the 32% allowed.
Its tightest paths are the SRAM address and data inputs at +57.4 ps, set by the wire to the macro columns and the macro's setup rather than by cell flavours, and every other class keeps more.
An RVT base would lower leakage, which is a small part of the workload's power at TT, but would need a netlist of its own, and both layouts are built from one.
The derivative therefore keeps the plan: LVT base, SLVT by timing, RVT barred outside the spare cells.

Build and sign-off
------------------

One set of layout scripts builds both layouts, each with its own settings and build folder.
``make compact-TARGET`` runs any target on the derivative in ``build/compact`` (``make compact-fill``, ``make compact-check``).
Release 2.1's settings were frozen until release 3.0, whose ``make release-layout-check`` held its filled DEF to the sha256 digest of release run R20; since release 3.1 the main layout's settings are release 3.1's (section Recovery of the main layout), and the check holds each layout's own filled DEF, both release 3.2's (section Revision 3).

``make signoff`` signs off the two layouts side by side, each followed by its own checks, and then runs the release layout check.

* Release 2.1 is signed off at 1.0 GHz and at 1.2 GHz (``signoff/bafa_rld.toml``, ``signoff/bafa_rld_1g2.toml``).
* The derivative is signed off in the even and then the odd phase, as runs ``bafa_rld_compact-even`` and ``bafa_rld_compact-odd`` of one configuration that takes the phase as a variable (``signoff run signoff/bafa_rld_compact.toml -D phase=odd``).

The derivative's limits fix its die by the goals ``die_area_um2`` and ``die_aspect`` (design review H-3).
Its layout check (``make compact-check``) holds the band of 56 +- 1%, and its self-test must fail a floorplan cut by 30 rows.
In CI the derivative is built through the spare cells, and its layout check and its early sign-off in the even phase run on that placement.
A CI run of commit ``d667de0`` on a clean checkout took 863 s in all, 218 s of them for the derivative's step, on an otherwise idle machine (1,081 s for commit ``828c639`` with two full sign-offs running beside it), so CI stays within about 20 minutes with the derivative's placement in it; with release 3.1's settings a CI run of commit ``0ce2cc9`` took 986 s, with two full sign-offs running beside it.
The hand-off views of the derivative carry its own pin table, because the chip places it on its own footprint.

Recovery of the main layout
===========================

Release 2.1's layout closes both grades, but 6,100 of the cells that its flow added were hold cells, and the compact derivative found their two causes in the layout: shift links between flops under different clock gates, and SRAM inputs clocked from a sibling of their nearest register leaf, whose macros ask 50 ps of hold.
Release 3.1 is a new layout of the main block that removes that cost and recovers standard-cell power, as a drop-in replacement of releases 1.2 to 2.1.
The RTL, testbench, constraints, IDCODE, outline, pins, bumps and the straps on M8 and M9 are release 2.1's; the derivative stays as released in 3.0.

.. list-table:: What release 3.1 changes (``flow/layouts/bafa_rld.tcl``)
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 3.1
   * - scan order within each half band
     - by location
     - by clock gate, then by location
   * - SRAM clock level (``sram_clock_level``: 1 is a sibling of the nearest register leaf buffer, and each step hangs the macro's clock buffer one buffer higher in that branch)
     - 1
     - 4 for the six chunk buffers, 3 for the run index pages and the selection FIFOs
   * - clock slew aim of the tree builder at SS
     - 45 ps
     - 55 ps
   * - hold margins of the tree, global route and ECO stages
     - 9, 8 and 7 ps
     - 11.5, 6 and 7 ps
   * - chains, scan pins, spare group rules, revision ties, outline, pins, bumps, M8 and M9
     - as released
     - the same rules, placed again

Where the power goes
--------------------

The sign-off measures power at TT on the workload test, and the layout can change only the standard cells' share: ``power_mw`` less ``macro_power_mw``, which holds the macros' Liberty power and the specification's estimates.
``checks/power_classes.py`` splits that share by class of cell from the sign-off's per-instance table and the filled DEF: scan flops, other registers, clock gates, clock tree buffers (every buffer that drives a clock net, the SRAMs' clock buffers among them), hold cells by the class of endpoint that they delay, spare cells and the other logic.
The table's standard cells must sum to the sign-off's figure within 0.01 mW, or the check fails.
The figures check (``make figures``) runs it on each sign-off run of the layout and bounds the standard cells' power and the hold cells that the flow added by the layout's limits: for the main layout 16.00 mW at 1.0 GHz, 19.38 mW at 1.2 GHz and 3,500 cells.

.. list-table:: Standard-cell power by class at the workload, mW: release 2.1 (release run of release 3.0, equal to run R20) and release 3.1 (run R23)
   :header-rows: 1

   * - Class
     - Cells, 2.1
     - 2.1 at 1.0 GHz
     - 2.1 at 1.2 GHz
     - Cells, 3.1
     - 3.1 at 1.0 GHz
     - 3.1 at 1.2 GHz
   * - scan flops
     - 6,806
     - 6.417
     - 7.581
     - 6,806
     - 6.437
     - 7.605
   * - other registers and latches
     - 87
     - 0.011
     - 0.012
     - 87
     - 0.011
     - 0.012
   * - clock gates
     - 36
     - 0.152
     - 0.181
     - 36
     - 0.173
     - 0.206
   * - clock tree buffers
     - 438
     - 2.398
     - 2.864
     - 374
     - 2.210
     - 2.638
   * - hold cells at scan inputs
     - 2,238
     - 0.040
     - 0.046
     - 296
     - 0.010
     - 0.011
   * - hold cells at register data inputs
     - 1,107
     - 0.200
     - 0.241
     - 706
     - 0.120
     - 0.144
   * - hold cells at SRAM inputs
     - 2,633
     - 0.803
     - 0.934
     - 562
     - 0.160
     - 0.186
   * - hold cells with endpoints of several classes
     - 65
     - 0.009
     - 0.010
     - 5
     - 0.000
     - 0.000
   * - spare cells
     - 1,054
     - 0.000
     - 0.000
     - 1,071
     - 0.000
     - 0.000
   * - other logic
     - 25,594
     - 6.461
     - 7.509
     - 25,490
     - 6.614
     - 7.687
   * - standard cells
     - 
     - 16.492
     - 19.380
     - 
     - 15.735
     - 18.490
   * - macros (Liberty 29.49 and 35.10 mW, with the estimates)
     - 10
     - 75.494
     - 90.299
     - 10
     - 75.488
     - 90.292

The hold cells at scan inputs cost almost nothing at the workload, since scan does not shift in it; those at SRAM inputs cost most, because the write data toggle with every beat.
Release 2.1's clock tree buffers drew 2.40 mW at 1.0 GHz, 1.91 mW of it in the 377 buffers that drive the leaf nets.
Release 3.1 draws 4.6% less in its standard cells at 1.0 GHz (15.735 against 16.492 mW) and 4.6% less at 1.2 GHz (18.490 against 19.380 mW): 0.71 mW of the saving at 1.0 GHz is in the hold cells and 0.19 mW in the tree, while the other logic draws 0.15 mW more.

Scan order, SRAM clocks and the tree
------------------------------------

The main layout orders its chains by clock gate within each half band, as the derivative does (section Scan order by clock gate), and keeps the chains' lengths, ends and balance.
Each SRAM's clock buffer hangs higher in its leaf's branch (``sram_clock_level`` 3 and ``sram_clock_level_by_macro`` in the layout's settings, read by ``flow/cts.tcl``).
Each step moves about 16 ps at SS from the macro's input setup to its hold; the macro's read data gains the same in setup and loses it in hold at the registers that capture it.
A macro takes the highest level that keeps its worst input setup at SS at or above the flow's 40 ps setup margin at 833 ps, in its own report (``make sram-hold`` at 833 ps gives the hold of every input at FF and SS and the worst input setup at SS by macro and class).
The run index pages and the selection FIFOs have over 160 ps of input setup at every level tried, and at level 3 their inputs took 9 to 85 hold cells each, so they stay there.
The chunk buffers' address inputs are the tightest pins of the design at 833 ps: at level 3 (trial 10 of run R23) they read +59.2 ps at SS and up, and at level 4 (trials 12 and 16) +40.5 to +86.0 ps, each at or above the 40 ps margin, so all six take level 4.

.. list-table:: SRAM inputs of the release 3.1 layout at 833 ps, by macro (trial 16 of run R23, the released layout)
   :header-rows: 1

   * - Macro
     - Level
     - Worst input setup at SS (class)
     - Worst input hold at FF
     - Hold cells that delay its inputs
   * - ``u_chunk_buffer.g_buffer[0].g_half[0]``
     - 4
     - +73.3 ps (address)
     - +30.6 ps
     - 188
   * - ``u_chunk_buffer.g_buffer[0].g_half[1]``
     - 4
     - +69.9 ps (data)
     - +40.7 ps
     - 383
   * - ``u_chunk_buffer.g_buffer[1].g_half[0]``
     - 4
     - +61.9 ps (address)
     - +41.2 ps
     - 189
   * - ``u_chunk_buffer.g_buffer[1].g_half[1]``
     - 4
     - +40.5 ps (address)
     - +44.9 ps
     - 251
   * - ``u_chunk_buffer.g_buffer[2].g_half[0]``
     - 4
     - +56.3 ps (address)
     - +55.7 ps
     - 190
   * - ``u_chunk_buffer.g_buffer[2].g_half[1]``
     - 4
     - +86.0 ps (address)
     - +29.4 ps
     - 223
   * - ``u_run_index.g_page[0]``
     - 3
     - +174.6 ps (address)
     - +32.9 ps
     - 81
   * - ``u_run_index.g_page[1]``
     - 3
     - +234.7 ps (address)
     - +34.6 ps
     - 84
   * - ``u_select_in.u_fifo_even``
     - 3
     - +176.9 ps (address)
     - +35.4 ps
     - 9
   * - ``u_select_in.u_fifo_odd``
     - 3
     - +219.5 ps (address)
     - +32.6 ps
     - 11

A hold cell before a fanout to several macros counts once for each macro.
The hold at FF is read against the macros' 50 ps, and every input keeps the flow's 20 ps SRAM margin on top of it; at SS no input is under 45 ps (worst +101.2 ps).

The tree's power was read by level, buffer size and leaf net (``make figures`` prints it) on every trial whose power was measured.
The leaf buffers draw about four fifths of it, and most of their power is the switching of their leaf nets, whose flop clock pins (0.49 fF each) the layout cannot change; their own internal power, 0.69 to 0.97 mW over the whole tree in the trials, is what a lighter tree saves.
The release layout aims at 55 ps of clock slew at SS (about 40 ps at TT, against the 60 ps that the sign-off allows), which built 374 buffers in six levels where 45 ps built 426 in nine, and drew 2.21 mW against 2.35 mW on the same settings otherwise (trials 6 and 10 of run R23).
An aim of 60 ps left the routed tree too uneven: 2,641 hold cells after global routing and +5.3 ps of setup (trial 13); a tree of ``BUFx4`` and ``BUFx8`` alone saved another 0.18 mW but left +17.7 ps of setup at the chunk buffers and +20.9 ps at a port-driven clock gate's enable (trial 8), so both were set aside.
Every tree change was judged also on the enables of the port-driven clock gates at 833 ps (design review J-5): on the release layout they keep +63.3 ps (``m_val_tready`` into the skid buffer's gate) and more in the flow.

Hold margins of the main layout
-------------------------------

The main layout takes the derivative's stage margins, 11.5, 6 and 7 ps, chosen by trial (design review J-1).
``make hold-margins`` on the release layout (trial 16 of run R23) measures, over the endpoints within 60 ps of hold at FF other than SRAM inputs, a loss of 36.6 ps at the 1st percentile behind the tree, counted with the global route repair's gain taken out, and 6.2 ps after global routing; the ECO round reads the extraction itself.
The tree stage's figure takes out each endpoint's change across the global route stage's repair, and there the setup repair sped up paths and took more than 5 ps of hold from 1,037 of these endpoints, up to 38.7 ps, which the figure counts against the tree's estimate.
The global route stage's hold repair met them with 228 cells, and the ECO round added 3, so the margins stay.
Trials with the derivative's trial-4 lesson in mind (a tree margin at the measured loss put a hold cell on nearly every shift link there) were not repeated on the main layout.

.. list-table:: Hold cells that the flow added, by stage and endpoint class (``make hold-cells``)
   :header-rows: 1

   * - Stage and class
     - Release 2.1 (R20)
     - Release 3.1 (R23, trial 16)
   * - behind the tree, scan inputs
     - 1,867
     - 266
   * - behind the tree, SRAM inputs
     - 2,402
     - 423
   * - behind the tree, register data
     - 820
     - 645
   * - behind the tree, several classes
     - 34
     - 4
   * - behind the tree, all
     - 5,123
     - 1,338
   * - after global routing
     - 954
     - 228, of which 138 at SRAM inputs
   * - ECO round
     - 23
     - 3
   * - total
     - 6,100
     - 1,569

The register data class that remains is mostly the chunk input's port registers (``skid_data``, ``beat_data``), whose ports have a minimum input delay of 0 against the mean clock arrival, so each bit needs 20 to 30 ps of hold behind its input buffer; the SRAM class that remains is the chunk buffers' write data, where the macros' 50 ps and the flow's 20 ps margin outlast three levels of early clock.

Revision 3
==========

Revision 3 mends two faults of revision 2's RTL and sets the IDCODE version field to 3 (32'h3BAF_A001).

* The instruction register and MBIST_CTRL take the falling edge of ``tck``, so Update-IR, Update-DR and Test-Logic-Reset act in their state as IEEE 1149.1 prescribes, also with ``tck`` stopped low there (design review K-1, section Port budgets).
* A BIST run aborted in its idle check resets the datapath for the cycle after the abort, with the ready ports held low, as every later abort does through the run's own reset (design review K-2, section Memory BIST).

The first change turns sixteen TAP registers into falling-edge registers, which no spare group holds, so neither layout can take revision 3 on its metal layers.
Both are laid out again from the sources, which keep no ECO script or patch, and release 3.2 holds the two new layouts.
Synthesis is not incremental, so the netlist differs throughout from revision 2's (28,017 cells against 27,897 in the sign-off's count), and each layout is a new placement and tree.

.. list-table:: Layouts of release 3.2 (run R25)
   :header-rows: 1

   * - Item
     - Main layout
     - Compact derivative
   * - settings
     - release 3.1's (section Recovery of the main layout)
     - release 3.0's, with the run index pages and the selection FIFOs clocked at level 3, a 55 ps slew aim, ``keep_spare_reach`` and release 3.0's pins from its pin table
   * - hold cells added by the flow
     - 2,448 (3,500 allowed)
     - 2,722 (2,803 allowed)
   * - standard-cell power at the workload
     - 15.77 mW at 1.0 GHz (16.00 allowed), 18.53 mW at 1.2 GHz (19.38 allowed)
     - 15.78 mW (16.00 allowed)
   * - worst setup slack at SS, ``func`` and ``mbist``
     - +127.9 ps at 1,000 ps, +24.2 ps at 833 ps
     - +67.5 ps at 1,000 ps
   * - spare groups
     - 62, every cell within 29.73 um and 14.63 um
     - 57, every cell within 24.19 um and 15.34 um

The derivative's run index pages and selection FIFOs have over 160 ps of input setup, so their SRAM clock buffers hang at level 3, as in the main layout, and the macros' 50 ps library hold time at their inputs is met with fewer hold cells; its chunk buffers, whose address inputs are its tightest setup paths at 1,000 ps, stay at level 2.
Its tree aims at the main layout's 55 ps of clock slew at SS, and a cell that a setup repair takes out of its spare group's reach goes back (``keep_spare_reach``).
It places the pins of release 3.0's committed pin table, as the main layout places release 1.2's, and so stays a drop-in for release 3.0.
The main layout keeps release 3.1's settings, whose targets it meets on the new netlist.
The port budgets count from the clock arrival at one register, the one nearest the mean arrival at the registers, which the sign-off takes at each corner in a session of its own (``u_chunk_buffer.g_desc[0].stored[69]`` at FF and ``u_walker.pos[4]`` at SS on the derivative).
Registers whose arrivals midway between early and late lie within 0.05 ps of each other differ by up to 1.2 ps in the early arrival that hold counts from: timed one corner a session, the layout tool takes ``u_unpacker.window[314]`` and ``u_unpacker.window[351]``, whose early arrivals stand 0.42 ps and 1.19 ps later than the sign-off's registers' (run R27).
So the flow reads port hold as the sign-off does only from the very register that the sign-off takes at each corner.
The derivative sets ``port_reference_by_corner``: for each routed stage OpenROAD takes that register at each corner, on the stage's DEF and SPEF in a session a corner, and the ECO round and the reports on the extraction time each corner in a mode of its own that counts from it (``flow/load_corners.tcl``, section Port references by corner).
Its hold correlation is then within 0.11 ps of the sign-off, where one register for both corners read two scan input ports 1.25 ps (FF) and 3.16 ps (SS) better; the ECO round makes the same repairs, so the derivative's filled DEF stays release 3.2's.
The main layout keeps one mode for both corners, as release 3.1's settings have it, and its hold correlation is within 0.60 ps.
