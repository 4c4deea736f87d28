==========================================
R27 Port reference registers by corner
==========================================

Run R27 traced the compact derivative's hold correlation miss of runs R25 and R26 to the ports'
reference register, and mended the derivative's flow so that it reads port hold as the sign-off does.
Both layouts were rebuilt from commit ``1b18af3`` at eight threads in a new build folder.

The miss
========

``make compact-hold-correlation`` on release 3.2's derivative (runs R25 and R26)::

    u_skip.third[89]$_DFF_P_/SI   scan_in[1]   func    9.07   10.32   +1.25  OUTSIDE   (FF)
    u_skip.cur[96]$_DFF_P_/SI     scan_in[2]   func   37.78   40.94   +3.16  OUTSIDE   (SS)
    HOLD CORRELATION FAIL (limit 1.0 ps)

Behind the tree the constraints count the port budgets from the register nearest the mean clock
arrival (the sign-off's ``at_mean_arrival``).
The sign-off's effective SDC of the derivative names ``u_chunk_buffer.g_desc[0].stored[69]`` at FF
and ``u_walker.pos[4]`` at SS.
The flow's sessions load both corners in one mode, and the sign-off's SDC procedure then takes one
register for both.

Probe
=====

``runs/r27_reference_probe.tcl`` times the filled derivative in the layout tool one corner a session,
with the flow's order of parasitics and constraints::

    PROBE fast reference u_unpacker.window[314]$_DFF_P_/CLK
    PROBE fast arrival u_unpacker.window[314]$_DFF_P_/CLK                early  130.377 late  152.760 mid  141.568
    PROBE fast arrival u_chunk_buffer.g_desc[0].stored[69]$_DFF_P_/CLK   early  129.954 late  153.154 mid  141.554
    PROBE fast hold scan_in[1]   u_skip.third[89]$_DFF_P_/SI             9.506 ps
    PROBE slow reference u_unpacker.window[351]$_DFF_P_/CLK
    PROBE slow arrival u_unpacker.window[351]$_DFF_P_/CLK                early  216.174 late  255.072 mid  235.623
    PROBE slow arrival u_walker.pos[4]$_DFF_P_/CLK                       early  214.983 late  256.172 mid  235.577
    PROBE slow hold scan_in[2]   u_skip.cur[96]$_DFF_P_/SI              39.020 ps

One corner a session, the layout tool still read 0.44 ps (FF) and 1.24 ps (SS) more than the
sign-off: its registers' mid arrivals lie within 0.05 ps of the sign-off's registers', while their
early arrivals, which hold counts from, stand 0.42 ps and 1.19 ps later.
Timed from the sign-off's registers, the same sessions read the sign-off's slacks within 0.05 ps.
OpenROAD, one corner a session on the filled DEF and SPEF with the constraints read after the
parasitics (``flow/references.tcl``), took the sign-off's registers at both corners, for ``clk``
(``stored[69]`` at FF, ``pos[4]`` at SS) and for ``tck``
(``u_tap.g_status_sync[7].u_sync.first_stage`` at FF, ``g_status_sync[11]`` at SS).

Mend
====

* ``flow/references.tcl`` writes ``STAGE_references.txt`` for each routed stage (``route``,
  ``eco``, ``fill``): the register of each clock at each corner, one OpenROAD session a corner.
* Where a layout sets ``port_reference_by_corner``, the sessions on an extracted stage (the ECO round
  and the stage reports) read both corners' libraries, read the SPEF once by name, and time each
  corner in a mode and scene of its own, whose constraints count from that corner's register
  (``flow/load_corners.tcl``, section Port references by corner).
  Other sessions, and every session of the main layout, keep one mode for both corners.
* The derivative sets it (``flow/layouts/bafa_rld_compact.tcl``).
* A references file without ``tck`` at FF, and a missing one, each stopped the reports' session
  with its error (``corner fast lacks a register for clk or tck``, ``no port reference registers``).

Results
=======

* Derivative: the clock tree, routing, ECO round and fill ran again.
  The ECO round started from the same extraction (setup +67.42 ps, hold -1.83 ps at an SRAM address
  input against its 7 ps margin) and made the same repairs (7 cells added, 1 resized, 14 nets
  routed again), and the filled DEF is release 3.2's, sha256 ``4cbf092c...``.
* ``make compact-hold-correlation`` against a sign-off run of the same DEF in the even phase
  (``signoff run signoff/bafa_rld_compact.toml -D phase=even --only slack,electrical``: slack
  72 of 72 items passed, setup +67.47 ps, hold +7.57 ps): HOLD CORRELATION PASS, every compared
  endpoint within 0.11 ps; the two ports at +0.01 ps (FF) and +0.05 ps (SS).
* ``make compact-eco-noop``: the round on its own result added, resized and rerouted nothing,
  reading hold +7.32 ps against its 7 ps margin in the modes by corner.
* Main layout: its stages ran again with the new load script, the references computed but not used,
  and its filled DEF is release 3.2's, sha256 ``a095beed...``; its ECO round again added 4 cells.

Not run or left open
====================

* The main layout keeps one mode for both corners, as its release 3.1 settings have it; its hold
  correlation stands within 0.60 ps, and its port paths read up to 0.95 ps better at FF than the
  sign-off (design review G-8).
* The stages before routing (the tree and global route repairs) time estimated wires and keep one
  mode for both corners.
* The own checks' figures session (``checks/figures.tcl``) keeps one mode; it reads clock arrivals
  only.
