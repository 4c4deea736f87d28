=================================
R20 Release run of release 2.1
=================================

Release 2.1 closes the two faults that kept release 2.0 from a clean sign-off at 1.2 GHz: the
testbench's status poll at 833 ps (design review G-6) and the flow reading hold at FF better than
the sign-off (G-8).
The run had three parts: the trace of G-8 on release 2.0's layout, a full sign-off of the corrected
flow's layout in the development build with ``--record``, and the release run on a clean checkout.

Tracing the hold gap
====================

``checks/hold_trace.tcl`` times named hold endpoints on a DEF and a SPEF with a chosen set of
corners and a chosen order of parasitics and constraints.
It ran on release 2.0's filled layout (run R19) in the layout tool and in OpenROAD, the timer that
the sign-off uses, each with the flow's own extraction or the sign-off's.

===================================================================  ========  ===========  =============  ================  ==============================
session (hold at FF in ps)                                           next[22]  column_open  capture_valid  capture_range[3]  ``clk`` reference
===================================================================  ========  ===========  =============  ================  ==============================
release 2.0's flow: both corners, constraints first, own extraction  +9.03     +8.21        +21.60         +16.43            not reported
layout tool, FF alone, SPEF first, own extraction                    +9.03     +8.21        +12.96         +7.79             not reported
layout tool, both corners, SPEF first, sign-off's SPEF               +2.52     +2.92        +8.89          +4.54             not reported
OpenROAD, both corners, constraints first, one SPEF read             +1.16     +1.08        +12.09         +8.53             ``u_skip.row[16]``
OpenROAD, both corners, SPEF first and by corner                     +2.51     +2.87        +8.80          +4.46             ``u_unpacker.window[358]``
OpenROAD as the sign-off reads it (FF alone)                         +2.51     +2.87        +8.11          +3.77             ``u_unpacker.beat_lanes[246]``
===================================================================  ========  ===========  =============  ================  ==============================

The OpenROAD sessions read the sign-off's SPEF, and "SPEF first" means the SPEF, the constraints and the SPEF again, as the sign-off reads them.

Two causes account for the gap.

* The flow read the constraints before any parasitics, so ``at_mean_arrival`` picked the register
  that the port budgets count from on bare clock wires (``u_skip.row[16]``).
  That register stands later at FF than the one that the sign-off picks with its SPEF loaded, and
  port paths read up to 8.6 ps more hold for it (+21.60 against +12.96 ps on ``capture_valid``
  with the same extraction).
* The layout tool's own extraction gave a median of 11% more capacitance per net and 1.6% less
  resistance than the sign-off's, and internal paths read up to 6.5 ps more hold.
  On ``u_skip.next[22]`` most of it lies in the capture clock's branch: ``clkbuf_3_0__f_clk`` took
  39.18 ps at FF on the flow's SPEF and 44.67 ps on the sign-off's.

With the sign-off's SPEF and the parasitics first, the flow's two-corner session comes within 0.01 ps
on internal paths.
On port paths it stays 0.7 to 0.8 ps better, because with both corners loaded the reference register
is chosen across both corners.
OpenROAD's timer also read FF hold 1.35 ps worse with one SPEF read for both corners than with one
read for each, which the layout tool did not.

The fix
=======

* Every flow session behind the tree reads its parasitics, then the constraints, then the
  parasitics again, and reads a SPEF for each corner by name (``flow/load_corners.tcl``).
* OpenROAD extracts the routed stages from their DEF with the kit's rules and cut resistances.
  On R19's layout its SPEF equals the sign-off's apart from the header lines.
  The ECO round starts from the routed stage's SPEF, and the routed stages are timed on theirs
  (``flow/extract.tcl``, ``flow/timing.tcl``).
* The ECO round's two fixed delay cells were removed.
  The worst-path, SRAM hold, path class and figure sessions read parasitics first too, and the
  hand-off ships the flow's final SPEF.
* ``make hold-correlation`` holds the flow's census of the filled layout to the sign-off's timing at
  833 ps on the ten worst endpoints and the ten worst port endpoints at FF and SS, within 1 ps.
  On release 2.0's flow it fails by 4.3 to 12.8 ps at FF, and its self-test fails a census with one
  endpoint moved by 2 ps and one with an unparsed line.

Record run
==========

The corrected flow rebuilt the layout from the clock tree on in the development build at eight
threads.
Floorplan, placement, spare cells and scan chains came out identical to R19's (same DEF of the spare
stage, same chain file).
The ECO round found hold at -6.78 ps on extraction and added 23 cells on 46 nets, and run again it
changed nothing.
The full sign-off with ``--record`` gave SIGNOFF PASS at both grades (28 passed each, record not
applied), and ``runs/signoff.csv`` took its figures.

Release run
===========

A clean checkout of commit ``d0044f4`` beside the locked limits and testbench ran the README's
commands at the default eight threads, each make after the one before.

* ``signoff lock`` gave LOCK PASS, with ``tb/`` equal to the locked testbench and no pending row.
* ``make signoff`` built the layout and exited 0.
  ``signoff/bafa_rld.toml`` and ``signoff/bafa_rld_1g2.toml`` each gave SIGNOFF PASS, 29 passed,
  with the lock and record checks applied.
  At 1.2 GHz the bench, coverage, mutant and both gate-level checks now pass on the corrected
  testbench, which release 2.0 left open.
* The filled DEF is byte for byte the record run's (sha256 ``8c007bdf...``), so every figure of the
  record run holds for the release.
* Every own check passed: scan shift through the eight chains, the four-state check, BIST over all
  ten macros on the final netlist, the BIST select checkers, the figures, the ECO round run again
  (no change), the status poll at both grades, the status mutants (12 of 13 killed at 833 ps, and
  ``delayed_alone`` equivalent at the ports as before) and the hold correlation.
* Every self-test passed: own checks (the hold correlation's included), layout check, bump feed
  points, figures, SRAM hold, hand-off, status poll, status mutants, bump currents and the make lock.
* ``make handoff`` built both grades' views, and the LEF matched release 1.2's pin table::

    LEF PASS ... size 235.170 x 156.600 um, 962 signal pins with the same name, direction, layer
    and rectangle in the same order, VDD 26 M8 and 39 M9 rectangles, VSS 25 M8 and 38 M9 rectangles

  The timing views lie from 0.5 ps below full timing to equal at the sample ports.
* ``make hold-cells``, which release 2.0's run did not run::

    cts: 5123 hold cells, 389.11 um2
    route: 954 hold cells, 64.74 um2
    eco: 23 hold cells, 1.40 um2
    total added: 6100 hold cells, 455.25 um2

* The status poll with the synchronizer model met 85 tck edges inside the bound at 1,000 ps (38 kept
  the old value) and 79 at 833 ps (38 kept), on the RTL and the final netlist alike.

Flow against sign-off
=====================

Hold at FF on the same endpoints, the flow's census of the final layout against the sign-off at
833 ps, before (R19) and after (R20), in ps:

========================================================  =======  ========  =======  =======  ========  =======
endpoint                                                  R19 s-o  R19 flow  R19 gap  R20 s-o  R20 flow  R20 gap
========================================================  =======  ========  =======  =======  ========  =======
``u_skip.next[22]$_DFF_P_/SI``                            +2.51    +9.03     +6.52    +7.55    +7.56     +0.01
``u_skip.column_open$_SDFF_PP0_/SI``                      +2.87    +8.21     +5.34    +18.61   +18.66    +0.05
``u_run_index.g_page[0].u_page.addr_bist[7]$_DFF_P_/SI``  +3.56    +7.89     +4.33    +7.71    +7.76     +0.05
``u_select_in.capture_range[3]$_DFF_P_/D``                +3.77    +16.43    +12.66   +14.56   +15.50    +0.94
``u_select_in.capture_valid$_SDFF_PP0_/D``                +8.11    +21.60    +13.49   +8.79    +9.73     +0.94
``u_select_in.capture_range[25]$_DFF_P_/D``               +4.70    +17.30    +12.60   +7.95    +8.88     +0.93
``u_value_out.g_skid[1].data[42]$_DFF_P_/SI``             +9.78    +10.28    +0.50    +7.35    +7.32     -0.03
========================================================  =======  ========  =======  =======  ========  =======

``runs/r20_hold_correlation.txt`` holds both full reports.
At SS every compared endpoint agreed within 0.08 ps in R20, against gaps of up to 8.7 ps in R19.

Against release 2.0
===================

The standard cells are 90.1% LVT, 6.5% SLVT and 3.4% RVT, against 90.5%, 6.0% and 3.5% in R19.
The LEF equals release 1.2's pin table in both runs, and the scan chains and their order are R19's.

================================  ==================  =============  ==================  =============
figure                            R20 1.0 GHz         R20 1.2 GHz    R19 1.0 GHz         R19 1.2 GHz
================================  ==================  =============  ==================  =============
setup func SS (ps)                +136.1              +48.3          +131.7              +53.2
hold func SS (ps)                 +20.9               +20.9          +17.2               +17.2
setup func TT (ps)                +194.2              +136.2         +183.8              +125.8
hold func TT (ps)                 +12.2               +12.2          +8.5                +8.5
setup func FF (ps)                +221.2              +163.2         +212.8              +154.8
hold func FF (ps)                 +7.3                +7.3           +2.5                +2.5
setup shift SS (ps)               +380.3              +296.3         +379.7              +295.7
hold shift SS (ps)                +20.9               +20.9          +17.2               +17.2
setup shift TT (ps)               +418.2              +334.2         +417.8              +333.8
hold shift TT (ps)                +12.2               +12.2          +8.5                +8.5
setup shift FF (ps)               +441.4              +357.4         +441.1              +357.1
hold shift FF (ps)                +7.3                +7.3           +2.5                +2.5
setup mbist SS (ps)               +136.1              +48.3          +131.7              +53.2
hold mbist SS (ps)                +20.9               +20.9          +17.2               +17.2
setup mbist TT (ps)               +194.2              +136.2         +183.8              +125.8
hold mbist TT (ps)                +12.2               +12.2          +8.5                +8.5
setup mbist FF (ps)               +221.2              +163.2         +212.8              +154.8
hold mbist FF (ps)                +7.3                +7.3           +2.5                +2.5
clk insertion SS / TT / FF (ps)   234/175/143         the same       237/178/145         the same
clock skew / port skew (ps)       35.2 / 10.4         the same       39.7 / 13.1         the same
placed cells                      40,096              the same       38,960              the same
cell area (um2)                   5,744.2             the same       5,679.6             the same
utilization (%)                   52.31               the same       52.13               the same
synthesized cells                 27,897              the same       27,897              the same
SLVT share (%)                    6.50                the same       6.04                the same
wire length (um)                  478,217             the same       480,697             the same
power (mW)                        92.0                109.7          91.9                109.5
leakage (mW)                      1.36                1.36           1.36                1.36
drop VDD / VSS (%)                1.81 / 1.69         2.17 / 2.02    1.57 / 1.69         1.88 / 2.02
current per rail (mA)             131                 157            131                 156
largest bump VDD / VSS (mA)       29.44 / 26.21       35.18 / 31.36  29.41 / 26.21       35.13 / 31.34
scan chains                       850 and 851, 6,806  the same       850 and 851, 6,806  the same
spare groups (used)               62 (0)              the same       62 (0)              the same
spare reach, all / weighted (um)  23.90 / 15.07       the same       23.90 / 15.07       the same
hold cells added by the flow      6,100 (455 um2)     the same       5,117 (388 um2)     the same
================================  ==================  =============  ==================  =============

Figures that moved the wrong way, with their causes:

* Cells and area.
  The global route stage, reading port budgets and parasitics as the sign-off does, found 546
  endpoints under its 8 ps hold margin at FF before repair, against 59 in R19, and added 954 hold
  cells against 156, mostly in front of scan inputs (357) and register data (277).
  The layout has 6,100 hold cells in all (455 um2) against 5,117 (388 um2), and 1.1% more cell area.
* Drop at 1.2 GHz.
  The worst VDD point is again the SRAM clock buffer ``sram_clock3985`` in the strip between the
  west index pages and the west column, now 2.17% against 1.88%.
  The strip holds more hold cells than in R19 (``hold8569`` stands beside the buffer), and its rail
  segment carries their current.
  The limit is 2.4%, and 2.71% at 1.25 times against 3%.
* Setup at 833 ps.
  The repair behind the tree took another course once the constraints followed the parasitics: it
  stopped at -13.9 ps of its 40 ps margin, where R19's reached it, and global routing made up most of
  that.
  The worst path is now ``s_chunk_tvalid`` into the chunk input's clock gate at +48.3 ps, 4.9 ps below
  R19's +53.2 ps.
* SLVT rose from 6.04% to 6.50% of the cells, with the same repairs.

Not run or left open
====================

* The hold margins of the clock tree and global route stages were derived against the old
  extraction and were not derived again.
  On this layout the global route estimate lost 10.8 ps at the 1st percentile against the new
  extraction, and the ECO round repaired the remaining misses.
* Port paths read up to 0.95 ps better in the flow than in the sign-off, because the flow's
  two-corner sessions choose the reference register across both corners.
* R19's record and the README of release 2.0 gave 6,804 scan registers, but the chain trace of both
  layouts counts 6,806 (two chains of 850 and six of 851).
* On setup the flow reads the port path from ``s_chunk_tvalid`` into the chunk input's clock gate at
  +42.6 ps at SS, where the sign-off reads +48.3 ps.
  That gap is on the safe side and was not traced.
  It may come from the same choice of reference register across both corners.
* The trace sessions in the layout tool do not report the reference register that the constraints
  chose.
