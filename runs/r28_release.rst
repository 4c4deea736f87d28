=================================
R28 Release run of release 3.3
=================================

A clean checkout of commit ``9caf11a`` beside the locked limits ran the README's commands at the
default eight threads and seven sign-off jobs, one make after the other, in a build folder of its
own, and CI ran on a second clean checkout beside it.

* ``signoff lock``: LOCK PASS; ``signoff/pending`` is empty.
* ``make signoff`` (17:31 to 18:15, 44 minutes, both layouts' flows included) exited 0:

  * ``SIGNOFF PASS bafa_rld: 29 passed``
  * ``SIGNOFF PASS bafa_rld_1g2: 29 passed``
  * ``SIGNOFF PASS bafa_rld_compact-even: 29 passed``
  * ``SIGNOFF PASS bafa_rld_compact-odd: 29 passed``

  each with the lock and record checks applied (not applicable: frozen, antenna, rebuilt, levels,
  faults); every own check of both layouts passed, and both filled DEFs are release 3.2's::

      HOLD CORRELATION PASS (limit 1.0 ps)      main layout, every gap within 0.60 ps
      HOLD CORRELATION PASS (limit 1.0 ps)      compact derivative, every gap within 0.11 ps
        u_skip.third[89]$_DFF_P_/SI   scan_in[1]   func    9.07    9.08   +0.01   (FF)
        u_skip.cur[96]$_DFF_P_/SI     scan_in[2]   func   37.78   37.83   +0.05   (SS)
      RELEASE LAYOUT PASS build/flow/fill.def is release 3.2's filled DEF (sha256 a095beed...)
      RELEASE LAYOUT PASS build/compact/flow/fill.def is release 3.2's filled DEF (sha256 4cbf092c...)

  The sign-off's figures equal run R25's: setup +127.9 ps at 1,000 ps and +24.2 ps at 833 ps, hold
  +9.8 ps on the main layout; setup +67.5 ps and hold +7.6 ps on the derivative.
* The self-tests (``own-checks-selftest check-selftest bumps-selftest figures-selftest
  sram-hold-selftest``, ``handoff-selftest status-poll-selftest mutants-status-selftest
  bump-current-selftest``, ``make-lock-selftest release-layout-check-selftest
  compact-release-layout-check-selftest``, ``hold-margins-selftest``) all exited 0.
* ``make handoff``: 33 files for the main layout and 22 for the derivative at ``9caf11a``, each
  layout's views those of release 3.2's layout; LEF PASS against release 1.2's pin table and
  against release 3.0's pin table for the derivative; CHAINS PASS; ``timing views: no port with an
  optimistic model`` for both layouts.
* ``make hold-cells paths sram-hold`` gave run R25's figures (2,448 hold cells: 1,567 at the tree,
  877 at global routing, 4 in the ECO round).
* CI (``.ci/run``) on a clean checkout of ``9caf11a`` with an empty HOME passed in 652 s beside this
  run.

Not run or left open
====================

* The drop maps and bump currents are run R25's, on the same filled DEFs.
* The sign-off's DRC deck ran on part of the die's windows, and its stock-rule markers were not
  judged.
