============================================
R05: full sign-off run after the grid change
============================================

A clean checkout of commit ``b125498`` was built from synthesis to GDS (``make gds``) and run through
every check of the sign-off command with ``--record``, then through the own checks.
Since R04 the scan outputs have a port buffer, the TAP crossings are described as built, and the
grid and its feed points changed as below.
The RTL is unchanged since ``ca5c5fc``.
The verdict was SIGNOFF PASS.
The lock check reads N/A in a checkout without the locked limits beside it; in the project's own
tree ``signoff lock`` passes.

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.84 % (at most 2.4), 12.9 mV at u_select_in.u_fifo_odd.u_macro (40.814, 123.12)
           drop/VSS 1.9139 % (at most 2.4), 13.4 mV at u_select_in.u_fifo_odd.u_macro (40.814, 122.736)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           all: 90 % (at least 85), 27 of 30 caught; control: 95 % (at least 70), 19 of 20 caught
   SIGNOFF PASS bafa_rld: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Grid change
===========

R04's drop peaked at the two selection FIFO SRAMs in the west strip, which are far from the nearest
bumps and were joined to the grid by 0.12 um M5 straps.
Each bump also fed its rail at one point on one strap, while its 20 um landing covers several straps
of that rail.

* The M5 straps over the SRAMs are 0.504 um wide.
* The M8 and M9 straps are 1.8 um wide every 6 um, aligned so that every landing covers three or four
  straps of its rail.
* The feed points come from the grid's own M9 straps, five a strap along each landing, written by
  ``flow/bump_sources.py`` into ``signoff/bafa_rld.bumps.toml``; ``make bumps-check`` compares the
  committed file with what the flow makes.

.. list-table::
   :header-rows: 1

   * - figure
     - R04
     - R05
   * - drop, VDD
     - 3.27% (22.9 mV)
     - 1.84% (12.9 mV)
   * - drop, VSS
     - 3.80% (26.6 mV)
     - 1.91% (13.4 mV)
   * - setup slack, ``func`` at SS
     - +57.8 ps
     - +67.1 ps
   * - hold slack, FF
     - +12.9 ps
     - +12.0 ps
   * - port skew (``clk``, SS)
     - 22 ps
     - 10.8 ps
   * - wire length
     - 467,778 um
     - 468,464 um
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - power at the workload
     - 91.5 mW
     - 91.3 mW

The worst setup path now runs from ``u_value_out.beat_ready`` to the address of the buffer 0
even-word SRAM.
At 1.25 times the workload's power the drop would be 2.39% on VSS, within the 3% of the
specification.

Own checks
==========

.. code-block:: text

   scan-sim   pass   eight chains of 850 and 851 flops, pattern intact
   xcheck     pass   908 cycles after reset with every control output known (RTL and final netlist)
   bist-sim   pass   all ten macros pass; invert bit on macro 3 and a stuck bit in macro 8 fail only their own bit
   figures    pass   SLVT 2.34% (853 of 36,479 cells); utilization 48.08% at the floorplan, 51.63% at the end;
                     15 bumps on the die, 8 VDD and 7 VSS

Unchecked
=========

The SRAMs have typical-only Liberty and no layout, so their timing, power and drop are estimates and
DRC and LVS take them as their LEF pins.
The DRC deck ran on 77 of the die's 384 windows.
The own port-register figure counts the registers found from the ports, a wider set than the
sign-off's, and its spread (107.7 ps at SS) is only printed.
