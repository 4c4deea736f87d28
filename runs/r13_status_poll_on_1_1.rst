===================================================
R13: the MBIST_STATUS poll on release 1.1 (failing)
===================================================

Run R13 ran the revision 2 status test on release 1.1, where it must fail.
The test polls MBIST_STATUS as the interface specification's poll does, until ``running`` reads 0, and checks that this read holds the run's outcome.
It does so after finished runs, refused starts and runs aborted by ``start`` or by ``rst_n``, 120 rounds with seed 1.
The tck phase is moved against clk from round to round, so that reads land at chosen offsets after the edge at which the engine releases the macros.
A simulation model of the 13 status synchronizers, bound in by the testbench alone, lets a first stage whose input changed less than the crossing's bound (1,000 ps) before a ``tck`` edge take the old or the new value at random.

Command, on the RTL and on the final netlist of release 1.1 (run R12's layout), with the testbench of revision 2 and its IDCODE expectation put back to 32'h1BAF_A001::

    make rev2-status-selftest

Both runs stop in round 16 with the same misread::

    BENCH FAIL status: a finished run read as aborted (expected 0000000000010, sampled 0.690 ns after the release edge, round 16) (cycle 47462, time 47462190)
    status sync model: 13 synchronizers, seed 1, bounds 1000 and 1000 ps
    status sync model: 15 tck edges less than the bound after a change, 4 kept the old value
    status sync model: running 2/1, done 2/1, refused 0/0, fail bits 11/2

Diagnosis
=========

In release 1.1 ``running`` is the engine's run register, and ``done`` rises at the clk edge at which it falls.
The read 0.69 ns after that edge caught the new ``running`` (0) and the old ``done`` (0) at the same ``tck`` edge, which the interface defines as an aborted run (finding F-1 of the design review).
Seeds 2 to 8 fail as well, in rounds 6 to 23.
The refused starts did not fail here, because the first status read comes long after a refusal, but ``refused`` rises while ``running`` never rose, and the idle check of every start reads all clear.

Fix
===

Revision 2 reports ``running`` from a register that covers the engine's hold of the macros, rising a cycle after the start and falling two cycles after the release, so ``done`` and ``refused`` settle a whole cycle beyond the crossing's bound before ``running`` can fall.
The same test passes on revision 2's RTL and final netlist (run R15), where 85 tck edges fell less than the bound after a change and 38 of them kept the old value.
