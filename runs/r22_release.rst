=================================
R22 Release run of release 3.0
=================================

Release 3.0 adds the compact derivative ``bafa_rld_compact`` (218.700 x 145.800 um die, 1.0 GHz,
both bump phases) beside release 2.1, which stays as released.
The run had two parts: a record run of the derivative in the development build, and the release run
on a clean checkout.

Record run
==========

The settings of commit ``9b8932d`` built the derivative from synthesis on eight threads in
``build/compact``; its layout came out identical to trial 3 of run R21.
Both phases were signed off with ``--record``, side by side on seven jobs each, and
``runs/signoff.csv`` took their figures:

* ``signoff/bafa_rld_compact.toml -D phase=even``: SIGNOFF PASS bafa_rld_compact-even, 28 passed.
* ``signoff/bafa_rld_compact.toml -D phase=odd``: SIGNOFF PASS bafa_rld_compact-odd, 28 passed.

The drop maps and bump currents of each phase (``make compact-ir-maps RUN=R22_even`` and
``RUN=R22_odd BUMP_PHASE=odd``) are ``r22_even_ir_vdd.png``, ``r22_even_ir_vss.png``,
``r22_odd_ir_vdd.png``, ``r22_odd_ir_vss.png``, ``r22_even_bump_current.txt`` and
``r22_odd_bump_current.txt``, and the unit map of the routed layout is ``r22_compact_units.png``.

.. image:: r22_compact_units.png
   :width: 600

Release run
===========

A clean checkout of commit ``45e3349`` beside the locked limits and testbench ran the README's
commands at the default eight threads and seven sign-off jobs, each make after the one before, in a
build folder of its own.

* ``signoff lock`` gave LOCK PASS, with ``tb/`` equal to the locked testbench and no pending row.
* ``make signoff`` built both layouts from synthesis and exited 0 after 5,029 s (84 minutes),
  release 2.1's runs and the derivative's side by side:

  * ``signoff/bafa_rld.toml``: SIGNOFF PASS bafa_rld, 29 passed.
  * ``signoff/bafa_rld_1g2.toml``: SIGNOFF PASS bafa_rld_1g2, 29 passed.
  * ``signoff/bafa_rld_compact.toml -D phase=even``: SIGNOFF PASS bafa_rld_compact-even, 29 passed.
  * ``signoff/bafa_rld_compact.toml -D phase=odd``: SIGNOFF PASS bafa_rld_compact-odd, 29 passed.

  Each applied the lock and record checks (record: 21 of 21 figures equal to ``runs/signoff.csv``).
* Release 2.1's filled DEF kept run R20's digest (``RELEASE LAYOUT PASS``, sha256 ``8c007bdf...``),
  and the derivative's equalled the record run's (sha256 ``2e178d98...``), so every figure of the
  record run holds for the release.
* Every own check of both layouts passed.
  Release 2.1: scan shift, the four-state check, BIST, the BIST select checkers, the figures, the ECO
  round run again, the status poll at both grades, the status mutants and the hold correlation.
  The derivative: scan shift through its eight chains, the four-state check, BIST over all ten
  macros with a forced and a stuck-bit fail, all on its final netlist, the figures (utilization
  55.70% in its 56 +- 1% band, spares, bumps, port registers), the ECO round run again (no change),
  the status poll at 1,000 ps with the synchronizer model on the RTL and the final netlist, and the
  hold correlation (within 0.78 ps at FF).
* Every self-test passed, for both layouts: own checks, layout check (the derivative's fails a
  floorplan cut by 30 rows), bump feed points (each phase fails on the other's), figures, SRAM hold,
  hand-off, status poll, status mutants, bump currents, congestion map, hold margins, the release
  layout check and the make lock.
* ``make handoff`` built release 2.1's views at both grades, with the LEF equal to release 1.2's pin
  table, and the derivative's views in ``build/compact/handoff``::

    LEF PASS build/compact/handoff/bafa_rld_compact_pins.txt matches the pin table of release 3.0
    (doc/bafa_rld_compact_pins.txt): size 218.700 x 145.800 um, 962 signal pins with the same name,
    direction, layer and rectangle in the same order, VDD 24 M8 and 36 M9 rectangles, VSS 23 M8 and
    35 M9 rectangles

  Its LEF check placed the feed points of both phases on their own rail's M9 straps (250 even, 275
  odd), its chains check gave 6,806 registers on 8 chains, and its timing views lie from 0.8 ps below
  full timing to 0.1 ps above it at the sample ports, in every mode at SS and FF.
* ``make hold-cells`` and ``make compact-hold-cells``::

    release 2.1    cts 5123, route 954, eco 23: 6100 hold cells, 455.25 um2
    derivative     cts 2183, route 584, eco 36: 2803 hold cells, 228.05 um2

* The derivative's reports: its worst paths (``r22_compact_worst_paths.txt``), SRAM inputs' hold at
  FF +27.3 ps at the least (``make compact-sram-hold``, over the 20 ps margin), and its path
  classes at SS: walker address and SRAM inputs +57.4 ps, walker loop +93.2, tready gate +96.0,
  select FIFO +107.4, skip cursor +110.0, skip multiply +147.2, SRAM read +253.2 ps.
  Its congestion map and drop maps equal those of the record run apart from the run's name.

The derivative against release 2.1
==================================

Release 2.1's figures are those of run R20 at 1.0 GHz; its layout is unchanged.
The derivative's are those of this run.
Slacks are the sign-off's, in ps; the derivative's are the same in both phases, which differ only
in the feed points.

==============================  ========================  ========================  ===============
figure                          release 2.1, 1.0 GHz      derivative, even          derivative, odd
==============================  ========================  ========================  ===============
die (um)                        235.170 x 156.600         218.700 x 145.800         the same
die area (um2)                  36,827.6                  31,886.5                  the same
utilization, floorplan / final  48.16% / 52.31%           55.70% / 59.52%           the same
standard cells                  40,096                    35,883                    the same
cell area (um2)                 5,744.2                   5,442.4                   the same
hold cells added by the flow    6,100 (455 um2)           2,803 (228 um2)           the same
setup func SS / TT / FF (ps)    +136.1 / +194.2 / +221.2  +57.4 / +198.1 / +225.3   the same
hold func SS / TT / FF (ps)     +20.9 / +12.2 / +7.3      +23.5 / +14.9 / +6.4      the same
setup shift SS / TT / FF (ps)   +380.3 / +418.2 / +441.4  +379.3 / +417.4 / +440.9  the same
hold shift SS / TT / FF (ps)    +20.9 / +12.2 / +7.3      +23.5 / +14.9 / +6.4      the same
setup mbist SS / TT / FF (ps)   +136.1 / +194.2 / +221.2  +57.4 / +198.1 / +225.3   the same
hold mbist SS / TT / FF (ps)    +20.9 / +12.2 / +7.3      +23.5 / +14.9 / +6.4      the same
power at the workload (mW)      92.0                      91.4                      91.4
drop VDD / VSS at the workload  1.81% / 1.69%             1.90% / 1.73%             1.94% / 1.48%
largest bump VDD / VSS (mA)     29.44 / 26.21             29.66 / 26.34             26.76 / 22.38
bumps VDD / VSS                 8 / 7                     8 / 7                     7 / 8
routing overflow                0                         0                         the same
wire length (um)                478,217                   453,814                   the same
SLVT share of standard cells    6.50%                     0.70%                     the same
clk insertion SS / FF (ps)      234 / 143                 233.1 / 143.8             the same
==============================  ========================  ========================  ===============

Figures that moved, with their causes:

* Cells and hold cells.
  The derivative has 4,213 fewer standard cells than release 2.1 and 3,297 fewer hold cells.
  Its chains take one clock gate's flops after another, so shift links seldom cross between the
  branches of the tree, and its SRAMs are clocked one buffer earlier; both fixes and their trials are
  in run R21.
* Setup at 1,000 ps is +57.4 ps against +136.1 ps.
  Release 2.1's layout was built and repaired at 833 ps for its 1.2 GHz grade, so it keeps that
  grade's margin at 1,000 ps, while the derivative is built at 1,000 ps with the flow's 40 ps setup
  margin.
  Its tightest paths run from the walker to the SRAM address inputs, whose clock now comes one buffer
  early (run R21, trial 2 read +73.8 ps there).
* SLVT is 0.70% against 6.50% for the same reason: the same synthesized netlist, repaired at 1,000 ps
  instead of 833 ps.
* Drop is higher on the smaller die, 1.90% and 1.94% on VDD in the two phases against 1.81%, at the
  same power: the worst VDD points are the tree's second-level buffer at the channel's west edge
  (even) and a leaf buffer in the west strip (odd).

A few lines of the sign-off reports::

    SIGNOFF PASS bafa_rld_compact-even: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bafa_rld_compact-odd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup/func/SS  0.057417 ns (at least 0), u_walker.groups_low[2]$_SDFF_PP0_/QN to u_chunk_buffer.g_buffer[1].g_half[1].u_sram.u_macro/addr_in[5]
    hold/func/FF   0.006368 ns (at least 0), sel_row_last[29] to u_select_in.capture_range[29]$_DFF_P_/D
    even drop/VDD  1.9031 % (at most 2.4), 13.3 mV at clkbuf_2_0__f_clk (87.48, 98.82)
    even drop/VSS  1.7256 % (at most 2.4), 12.1 mV at u_select_in.u_fifo_odd.u_macro (40.814, 122.736)
    odd drop/VDD   1.9399 % (at most 2.4), 13.6 mV at clkbuf_leaf_0_clk (29.7, 92.34)
    odd drop/VSS   1.4819 % (at most 2.4), 10.4 mV at u_select_in.u_fifo_odd.u_macro (40.814, 122.736)
    power total    91.41 mW on the run test=workload, mode func, corner TT
    drc deck       ran 258 rules; the deck ran on 66 of the die's 330 windows
    record         21 of 21 items passed

Not run or left open
====================

* Release 2.1's own reports (worst paths, drop maps, path classes) were not run again: its layout
  is byte for byte run R20's, and its sign-off and own checks above passed on it.
* The sign-off's DRC deck ran on 66 of each layout's 330 windows, as for release 2.1, and 62,489
  markers of the derivative lie in the 15 rules that stock blocks break too, which the sign-off does
  not judge.
* The derivative's SRAM inputs still take 1,700 of its 2,803 hold cells, the cost of the macros' 50 ps
  hold time (run R21).
* The derivative's tree stage loses up to 16.4 ps of hold at the 1st percentile against its 11.5 ps
  margin (run R21, trial 3), and the ECO round mends the rest with 36 cells.
* The flow's port paths read up to 0.78 ps better than the derivative's sign-off at FF, from the
  choice of reference register across both corners, as on release 2.1.
* The derivative's shift view at SS reads ``scan_out[0]``'s setup 0.1 ps better than full timing
  (4,738.6 against 4,738.5 ps), the one compared slack where a view is not on the safe side.
* The SRAMs' timing, power and drop rest on their typical-only views and the specification's
  estimates, as for release 2.1.
* Trials 1 and 2 of run R21 ran on an earlier machine, and their build folders are gone.
