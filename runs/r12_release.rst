===================================
R12: release 1.1 sign-off and views
===================================

A clean checkout of commit ``3dc26c8``, placed beside the locked limits, was built with the
README's commands as they stand, with no thread count on the command line (eight by default)::

    make signoff
    make handoff
    make paths hold-cells sram-hold picture
    make ir-maps RUN=R12
    make own-checks-selftest check-selftest bumps-selftest bump-current-selftest sram-hold-selftest

The commit holds R11's recorded figures, and this run met them exactly, since the layout repeats at
a fixed thread count.
The verdict was SIGNOFF PASS with the lock and record checks applied, every own check and every
self-test passed, and every hand-off view was built.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    6 of 6 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  slack        72 of 72 items passed, 614 s
   PASS  constrained  26 of 26 items passed, 1312 s
   PASS  ir           2 of 2 items passed, 1822 s
           drop/VDD 1.7173 % (at most 2.4), 12 mV at clkbuf_leaf_1_clk (87.372, 55.62)
           drop/VSS 1.6881 % (at most 2.4), 11.8 mV at u_select_in.u_fifo_odd.u_macro (40.814, 122.736)
   PASS  drc          3 of 3 items passed, 1963 s
   PASS  mutants      2 of 2 items passed, 2029 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bafa_rld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   scan-sim pass, xcheck pass, bist-sim pass, bist-select pass, figures pass, eco-noop pass

Against release 1.0
===================

.. list-table::
   :header-rows: 1

   * - figure
     - R10 (release 1.0)
     - R12 (release 1.1)
   * - synthesized cells
     - 28,070
     - 28,056
   * - standard cells placed (spares included)
     - 33,778
     - 35,525
   * - spare groups, spare instances
     - none
     - 61, 1,037 (2.9%)
   * - largest distance to a full spare group, all cells and weighted units
     -
     - 23.8 um and 18.2 um (30 um and 20 um allowed)
   * - hold cells added by the flow
     - 1,410 (102 um2)
     - 1,978 (161 um2)
   * - cell area
     - 5,260.8 um2
     - 5,449.1 um2
   * - utilization at the end
     - 50.96%
     - 51.49%
   * - SLVT share
     - 2.66% (897)
     - 2.20% (781)
   * - power at the workload
     - 90.90 mW
     - 90.94 mW
   * - drop at the workload, VDD and VSS
     - 1.52% and 1.68%
     - 1.72% and 1.69%
   * - largest bump current, VDD and VSS
     - 29.3 mA and 26.2 mA
     - 29.4 mA and 26.2 mA
   * - setup at SS (``func``, ``mbist``)
     - +39.2 ps
     - +69.1 ps
   * - setup at SS (``shift``, 10 ns)
     - +625.5 ps
     - +618.3 ps
   * - hold at SS
     - +26.3 ps
     - +25.2 ps
   * - hold at FF
     - +3.2 ps (SRAM data pin)
     - +6.0 ps (scan input in shift)
   * - hold at the SRAM inputs, FF
     - +3.2 ps, 198 pins under 20 ps
     - +22.6 ps, none under 20 ps
   * - hold at the SRAM inputs, SS
     - +74.3 ps
     - +111.9 ps
   * - port registers from the mean clock arrival, SS
     - 11.6 ps
     - 13.8 ps
   * - wire
     - 471,144 um
     - 476,833 um

The SRAM rows come from the sign-off's own timing of each run.
``make sram-hold`` reads the flow's extraction, which at FF lies a few picoseconds above the
sign-off's, and gives +27.4 ps (data), +28.9 ps (address) and +34.7 ps (enables) at FF, and
+116.6 ps at SS, with no pin under its margin.

The setup slack rose because the worst path moved.
The walker's address register to the chunk buffer SRAMs, the worst path of R10 (+26.9 ps on the
flow's extraction, +39.2 ps at sign-off), has +76.6 ps on the flow's extraction here, and the worst
is now the walker's loop from ``u_walker.rows`` to ``u_walker.over``.
The synthesis of the revision field moved the placement, so the change cannot be credited to the
spares or the margin.

Drop and bumps
==============

``runs/ir_vdd.png`` and ``runs/ir_vss.png`` draw the drop at every cell pin from this run's
voltages at the workload's 90.9 mW.
VDD's worst point is a clock leaf buffer beside the east face of the even-word column, where the
straps keep back from the macros' pin bands and the SRAM margin's hold cells now stand.
At 1.25 times the power the drop is 2.15% and 2.11%, against 3%.
``runs/r12_bump_current.txt`` lists each bump's current: the eight VDD bumps carry 7.6 to 29.4 mA
and the seven VSS bumps 8.2 to 26.2 mA, 36.7 mA and 32.8 mA at the most at 1.25 times.
The sums equal the rails' 129.9 mA.

BIST and scan on the final netlist
==================================

.. code-block:: text

   all ten macros: mask 1111111111, MBIST_STATUS fail 0000000000, refused 0, done 1, running 0
   inverted expectation: mask 0000001000, MBIST_STATUS fail 0000001000, refused 0, done 1, running 0
   macro 8 (bist_sim_tb.dut.u_select_in.u_fifo_even.u_macro.u_stuck): read bit 17 stuck at 0
   all ten macros: mask 1111111111, MBIST_STATUS fail 0100000000, refused 0, done 1, running 0

   6804 scan flops, 36 clock gates, 122 spare flops held by tie cells
   chain 0: 850 flops, 302 pattern bits intact
   chain 1: 851 flops, 301 pattern bits intact, inverted
   SCAN PASS

   IDCODE 1bafa001
   908 cycles after reset with every control output known

Hand-off views
==============

``make handoff`` wrote 19 files and ``MANIFEST.csv``, each at commit ``3dc26c8``.
The LEF read back with 962 ports as pins, the supply straps as VDD and VSS pins and 250 bump feed
points on their own rail's straps.
The Liberty views are within 0.7 ps of full timing at sample ports of every interface, and never
above it.
The stand-alone SDC gives outputs 6 to 15 ps less slack than the committed constraints, the credit
for the clock path that an output's register shares with the reference register.

The unit map ``runs/layout_units.png`` was drawn by ``make picture`` from this layout and reduced to
64 colours, and ``runs/r12_worst_paths.txt`` holds the summary sections of ``make paths``.

Release 1.0 builds
==================

A checkout of release 1.0's commit ``aebed8f`` was built through detailed placement and its layout
check, and passed.
It was not signed off again.

Not checked
===========

* The deck ran on part of the die's windows, as in every sign-off run.
* The SRAMs' timing, power and drop are estimates from their typical-only views, and the 20 ps
  margin at their inputs is derived from the kit's standard cells.
* No metal-only change was carried out on the layout, so the use of a spare and the swap of a
  revision bit are described, and the swap was simulated only on a netlist copy.
* The hand-off views were read back (LEF) and timed against the block (Liberty), but not used in a
  chip-level run.
