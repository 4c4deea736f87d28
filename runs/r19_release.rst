==================================
R19 Release run of release 2.0
==================================

A clean checkout of commit ``7d6fb34`` beside the locked limits and testbench ran the README's
commands at the default eight threads, each make after the one before.
The first attempt at commit ``a4df642`` ran its reports beside ``make signoff`` and stopped: two makes
raced on the content stamps (``mv: cannot stat 'build/flow/floorplan.sum.new'``), and the layout
check's self-test could not move a pin that the floorplan now fixes.
The self-test was mended in ``7d6fb34``, and the run was started again, one make at a time.

Results
=======

* ``make signoff`` built the layout in 3 minutes and exited 0.
  ``signoff/bafa_rld.toml`` gave SIGNOFF PASS (29 passed) and ``signoff/bafa_rld_1g2.toml`` gave
  SIGNOFF OPEN (25 passed; open: bench, coverage, mutants, gatesim), each with the lock and record
  checks applied (record 21 of 21 items passed at both grades).
  The open items are the five rows of ``signoff/pending``, one run of the locked testbench's status
  poll at 833 ps (design review G-6).
* Every own check passed: scan shift through the eight chains, the four-state check, BIST over all
  ten macros on the final netlist, the BIST select checkers, the figures, the ECO round run again
  (no change), the status poll at both grades and the status mutants.
* Every self-test passed: own checks, layout check, bump feed points, figures, SRAM hold, hand-off,
  status poll, status mutants and bump currents.
* ``make handoff`` built both grades' views, and the LEF matched release 1.2's pin table::

    LEF PASS ... size 235.170 x 156.600 um, 962 signal pins with the same name, direction, layer
    and rectangle in the same order, VDD 26 M8 and 39 M9 rectangles, VSS 25 M8 and 38 M9 rectangles

* The ECO round added the 7 cells of hold repair and the 2 delay cells of the sign-off hold pins,
  and rerouted 18 nets, as in the trial on run R18's database.
* The status poll with the synchronizer model met 85 tck edges inside the bound at 1,000 ps (38 kept
  the old value) and 79 at 833 ps (38 kept), on the RTL and the final netlist alike.

Against release 1.2
===================

The flow's own reading of the filled layout at 833 ps puts the selection FIFO's head clock gates
first (+51.0 ps), then the chunk buffer SRAM addresses from the output unit (+52.9 ps) and the
walker loop (+55.8 ps); the walker's address path has +56.9 ps (``runs/r19_worst_paths.txt``).
The standard cells are 90.5% LVT, 6.0% SLVT and 3.5% RVT (the spare cells, revision ties and the
cells that the RTL places), against 4.8%, 2.2% and 93.0% in release 1.2.

================================  ==================  =============  =======================
figure                            1.0 GHz             1.2 GHz        R15 (1.0 GHz)
================================  ==================  =============  =======================
setup func SS (ps)                +131.7              +53.2          +69.1
hold func SS (ps)                 +17.2               +17.2          +25.2
setup func TT (ps)                +183.8              +125.8         +163.6
hold func TT (ps)                 +8.5                +8.5           +13.0
setup func FF (ps)                +212.8              +154.8         +199.2
hold func FF (ps)                 +2.5                +2.5           +5.9
setup shift SS (ps)               +379.7              +295.7         +323.0
hold shift SS (ps)                +17.2               +17.2          +25.2
setup shift TT (ps)               +417.8              +333.8         +386.6
hold shift TT (ps)                +8.5                +8.5           +13.0
setup shift FF (ps)               +441.1              +357.1         +420.7
hold shift FF (ps)                +2.5                +2.5           +5.9
setup mbist SS (ps)               +131.7              +53.2          +69.1
hold mbist SS (ps)                +17.2               +17.2          +25.2
setup mbist TT (ps)               +183.8              +125.8         +163.6
hold mbist TT (ps)                +8.5                +8.5           +13.0
setup mbist FF (ps)               +212.8              +154.8         +199.2
hold mbist FF (ps)                +2.5                +2.5           +5.9
clk insertion SS / TT / FF (ps)   237/178/145         the same       237/179/147
clock skew / port skew (ps)       39.7 / 13.1         the same       34.6 / 13.8
placed cells                      38,960              the same       35,525
cell area (um2)                   5,679.6             the same       5,449.1
utilization (%)                   52.13               the same       51.49
synthesized cells                 27,897              the same       28,090
SLVT share (%)                    6.04                the same       2.20
wire length (um)                  480,697             the same       476,858
power (mW)                        91.9                109.5          90.9
leakage (mW)                      1.36                1.36           1.31
drop VDD / VSS (%)                1.57 / 1.69         1.88 / 2.02    1.72 / 1.69
current per rail (mA)             131                 156            130
largest bump VDD / VSS (mA)       29.41 / 26.21       35.13 / 31.34  29.4 / 26.2
scan chains                       850 and 851, 6,804  the same       850, 851 and 852, 6,806
spare groups (used)               62 (0)              the same       61 (1)
spare reach, all / weighted (um)  23.90 / 15.07       the same       23.8 / 18.2
================================  ==================  =============  =======================


Drop maps ``runs/ir_vdd.png`` and ``runs/ir_vss.png`` are those of the 1.2 GHz run, and the bump
currents are in ``runs/r19_bump_current.txt`` (1.2 GHz) and ``runs/r19_1g0_bump_current.txt``
(1.0 GHz).

Not run or left open
====================

* The 1.2 GHz grade's five pending items, above.
* Hold at FF is +2.5 ps, inside the skip unit, against +5.9 ps in release 1.2.
* ``make hold-cells`` was not run.
