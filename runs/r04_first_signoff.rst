==============================
R04: first full sign-off run
==============================

The routed and filled layout of R03 (commit ``7c40839``, RTL unchanged since
``ca5c5fc``) went through every check of the sign-off command in all three modes at SS, TT and FF,
with extracted parasitics (``make signoff``, 51 minutes at four cores).
The verdict was SIGNOFF FAIL, with 25 checks passed and four failed.

Summary
=======

.. code-block:: text

   PASS  bench, coverage (lines 99.6%, branches 99.3%), mutants (90%, control 95%), gatesim
   PASS  equiv, rtl, structure, placement, macros, grid, routing, power, drc, lvs
   PASS  corners, parasitics, slack, clocks, sdc, constrained, exceptions, goals
   FAIL  crossings    trst_n to u_tap.control[0]: stage 1 of 2 (u_tap.control[0]) must feed one flip-flop ...
                      u_tap.control[10] to u_mbist.mask[9]: stage 1 of 2 (u_mbist.mask[9]) must feed ...
   FAIL  ir           drop/VDD 3.2669 % (at most 2.4), 22.9 mV at u_select_in.u_fifo_even.u_macro
                      drop/VSS 3.795 % (at most 2.4), 26.6 mV at u_select_in.u_fifo_odd.u_macro
   FAIL  electrical   port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...
   ERROR record       runs/signoff.csv has no row yet

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner (``func`` at SS)
     - +57.8 ps
   * - hold slack (FF)
     - +12.9 ps
   * - clock skew, latency, clock pin slew
     - 32 ps, 222 ps, 31 ps
   * - port skew
     - 22 ps
   * - power at the workload (SRAM estimates included)
     - 91.5 mW, of which 75.6 mW in the macros
   * - static drop, VDD and VSS
     - 3.27% and 3.80%
   * - wire length, vias
     - 467,778 um, 435,767
   * - DRC and router markers
     - 0 and 0 (53,828 markers in rules that stock blocks break too)
   * - die
     - 235.170 x 156.600 um, 36,827.6 um2, aspect 1.5017
   * - utilization at the end
     - 51.7%
   * - cells
     - 27,721 logic cells, 36,643 placed

Diagnosis and fixes
===================

* crossings: the configuration's single synchroniser entry for ``u_tap`` also took the BIST mask and
  invert bits, which are held data, and took ``trst_n`` as a reset that must pass a synchronizer.
  The configuration now lists the start bit as a synchronizer, the mask and invert bits as qualified
  by it, and ``trst_n`` as acting on the TAP registers directly, with the integration notes asking
  for ``tms`` high while ``trst_n`` rises (commit ``87eee11``).
  The RTL is unchanged.
* electrical: the scan outputs had been gated with ``scan_en`` one commit earlier (``fb35194``), so
  that they stay low outside shift, and the detail stage's port buffering skips an output that the
  flow holds constant.
  The stitch stage now puts a buffer at each scan output (commit ``40ba4dc``).
* ir: the worst points are the two selection FIFO SRAMs in the west strip, far from the VDD bumps
  of the second row.
  A trial with the bump feed spread along each M9 strap under its 20 um landing, and wider M5
  straps over the SRAMs, read 2.25%.
  That change is R05's.
* record: written by the next full run with ``--record``.

Unchecked
=========

Every figure that touches the SRAMs rests on their typical-only Liberty and the specification's
power estimates, so it is an estimate.
The DRC deck ran on 77 of the die's 384 windows.
