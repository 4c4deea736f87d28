=====================================================
R17 The layout of the 1.2 GHz grade, signed off twice
=====================================================

The flow of commit ``c3212f0`` built the layout from synthesis at 833 ps on eight threads, with the
flavour plan and hold repair of run R16, and it was signed off with ``signoff/bafa_rld_1g2.toml``
(833 ps).
The own checks and the hand-off views were built on it as well.
The hand-off's comparison with release 1.2's pin table then failed, so this layout is not a drop-in
(section Pins), and the sign-off at 1,000 ps was stopped before it ended.

Layout
======

Synthesis gave 27,897 cells, 95.0% LVT and 4.8% SLVT, with 6,893 registers.
The 46 RVT cells are those that the RTL places by name: the clock gates, the reset synchronizer's
flops and the revision ties.
The flow's own reading of the filled layout at 833 ps and SS (``make path-classes``) is that of
trial A3 in run R16, since the same settings built it:

=================  ========  ===============================================================
class              slack ps  worst path
=================  ========  ===============================================================
walker address     +52.6     ``u_walker.groups_low[2]`` to a chunk buffer SRAM's ``addr_in[4]``
walker loop        +76.2     ``u_walker.rows[0]`` to ``u_walker.over``
skip cursor        +94.3     ``u_skip.cur[40]`` to ``u_skip.cur_ptr[6]``
skip multiply      +120.0    ``u_skip.stage_a[6]`` to ``u_skip.stage_b[14]``
selection FIFO     +72.5     ``u_select_in.head_range_0[33]`` to a head clock gate
tready to gates    +71.8     ``m_val_tready`` to ``u_value_out.u_out_gate``
sel_ready          +78.2     ``u_mbist.bist_hold`` to ``sel_ready``
SRAM read          +109.0    a chunk buffer SRAM to its ``bist_fail`` register
=================  ========  ===============================================================

The ECO round added 6 hold cells and routed 12 nets again, and the router left no violation.
SLVT is 8.31% of the 38,683 standard cells, the core is 52.1% full, and the spare cells stand in
64 groups (every cell within 24.4 um of a full group, the weighted units within 19.98 um).
No revision bit's load has a tie of its own: the four version bits drive the same pins as in the
synthesized netlist.

Sign-off at 833 ps
==================

Every layout check passed: slack 72 of 72, clocks, electrical, SDC, exceptions, crossings,
equivalence, LVS, DRC, routing, grid, drop and power.

===========================================  ===============
figure                                       1.2 GHz grade
===========================================  ===============
setup at SS, ``func`` and ``mbist``          +67.6 ps
setup at SS, ``shift``                       +299.0 ps
hold at FF                                   +4.5 ps
hold at SS                                   +24.2 ps
``clk`` insertion delay, SS / TT / FF        231 / 174 / 144 ps
power at the workload                        109.7 mW, 90.2 mW of it the macros
drop, VDD and VSS                            1.96% and 2.02% (2.4% allowed)
largest bump current, VDD and VSS            35.2 mA and 31.4 mA, 156.7 mA a rail
===========================================  ===============

The run failed five items, all on one bench run.
The testbench's status poll (``test=status``) stops in round 5 with::

    BENCH FAIL status: an aborted run read as finished with fail bits 0000000000
    (expected 0000000000000, sampled 361.460 ns after the release edge, round 5)

and so do the coverage build, the mutant runs with no mutant on, and the gate-level runs of that
test on the synthesized and final netlists.
Round 5 starts a BIST run of mask 0x300 and aborts it by lowering ``start`` once a read saw it
running.
That run lasts 1,291 ``clk`` cycles.
A probe in a scratch copy of the testbench gave these times:

==============================  ===========  ===========
event                           1,000 ps     833 ps
==============================  ===========  ===========
run started                     15,795.5 ns  14,255.1 ns
``start`` low being written     16,403.3 ns  14,863.3 ns
that write done                 16,983.3 ns  15,443.3 ns
run's own end                   17,086.5 ns  15,330.5 ns
==============================  ===========  ===========

At 833 ps the run has ended 113 ns before the write is even done, so the block rightly reports a
finished run, and the testbench's expectation of an abort is wrong at this grade.
At 1,000 ps the margin is only about 100 ns.
The testbench is locked, so the five items stand in ``signoff/pending`` for the 1.2 GHz
configuration, and ``make status-poll`` polls at 833 ps on a copy of the testbench with that round's
mask and the clock's precision corrected (the testbench's 1 ps precision runs ``clk`` at 834 ps).
The record check failed only because the configuration had no row yet.

Pins
====

``make handoff-lef-compare`` failed on most signal pins, for example::

    LEF FAIL pin sel_valid is at M4 0.000 99.072 0.084 99.096 in the new LEF,
    at M4 0.000 98.208 0.084 98.232 in release 1.2

The floorplan placed the pins afresh within each interface's span, so with a new netlist they
landed elsewhere on the same edges.
The floorplan now places every signal pin on the layer and rectangle of release 1.2's pin table,
and fails when the table and the netlist's ports differ; the next layout is run R18.

