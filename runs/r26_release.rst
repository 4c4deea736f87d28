=================================
R26 Release run of release 3.2
=================================

A clean checkout of commit ``99c3c23`` beside the locked limits ran the README's commands at the
default eight threads and seven sign-off jobs, one make after the other, in a build folder of its
own, and CI ran on a second clean checkout beside it.

* ``signoff lock``: LOCK PASS; ``signoff/pending`` is empty.
* ``make signoff`` (08:40 to 10:11, 91 minutes, both layouts' flows included):

  * ``SIGNOFF PASS bafa_rld: 29 passed``
  * ``SIGNOFF PASS bafa_rld_1g2: 29 passed``
  * ``SIGNOFF PASS bafa_rld_compact-even: 29 passed``
  * ``SIGNOFF PASS bafa_rld_compact-odd: 29 passed``

  each with the lock and record checks applied (not applicable: frozen, antenna, rebuilt, levels,
  faults), and both filled DEFs at run R25's digests::

      RELEASE LAYOUT PASS build/flow/fill.def is release 3.2's filled DEF (sha256 a095beed...)
      RELEASE LAYOUT PASS build/compact/flow/fill.def is release 3.2's filled DEF (sha256 4cbf092c...)

* ``make signoff`` exited 2, because one own check of the derivative failed, as in run R25::

      u_skip.third[89]$_DFF_P_/SI   scan_in[1]   func    9.07   10.32   +1.25  OUTSIDE   (FF)
      u_skip.cur[96]$_DFF_P_/SI     scan_in[2]   func   37.78   40.94   +3.16  OUTSIDE   (SS)
      HOLD CORRELATION FAIL (limit 1.0 ps)

  Every other own check of both layouts passed, and the main layout's hold correlation passed.
* The self-tests (``own-checks-selftest check-selftest bumps-selftest figures-selftest
  sram-hold-selftest``, ``handoff-selftest status-poll-selftest mutants-status-selftest
  bump-current-selftest``, ``make-lock-selftest release-layout-check-selftest
  compact-release-layout-check-selftest``, ``hold-margins-selftest``) all exited 0.
* ``make handoff``: 33 files of release 3.2 for the main layout and 22 for the derivative at
  ``99c3c23``; LEF PASS against release 1.2's pin table and against release 3.0's pin table for the
  derivative; CHAINS PASS; ``timing views: no port with an optimistic model`` for both layouts.
* ``make hold-cells paths sram-hold`` gave run R25's figures (2,448 hold cells, SRAM inputs at
  +27.3 ps of hold at FF at the least).
* CI (``.ci/run``) on a clean checkout of ``286c92f``, whose build files equal the release's,
  passed in 2,005 s at a lower priority beside this run.

Not run or left open
====================

* The derivative's hold correlation miss (above; ``runs/r25_revision3.rst`` gives its cause).
* The drop maps and bump currents are run R25's, on the same filled DEFs.
* The sign-off's DRC deck ran on part of the die's windows, and its stock-rule markers were not
  judged.
