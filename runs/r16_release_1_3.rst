=====================================================
R16: release 1.3 with the denser M5 grid, signed off
=====================================================

R16 is ``make gds THREADS=12`` at commit 9a74cfc in a checkout of its own
(a git worktree with an empty build folder of its own). Its RTL is that of
commit 2a32f8a and its flow that of R15 (``runs/r15_release_1_3.rst``)
with one change: the core's M5 straps stand every 2.7 um instead of
5.4 um (``flow/moira_sve/power.tcl``). Synthesis, floorplan and scan, whose
inputs the change does not touch, were copied from R15's build with
their content stamps, so ``make`` ran R16 from the grid stage on.

Cause of the change
===================

R15's sign-off failed ir only: 2.60% (16.4 mV) on VDD and 2.03%
(12.8 mV) on VSS at ``clkbuf_2_2__f_clock_gate_tap_1_1_out``, a BUFx24
clock buffer at the end of the rows of the clock hub's channel between
``u_abuf0`` and ``u_abuf1``. Those rows run from x = 128.25 to 138.19 um
inside the SRAMs' halos and met one M5 strap of each rail. With the
straps at 2.7 um each such row meets at least three of each rail.
``scripts/ir_grid_estimate.tcl`` (commit 157948b), which rebuilds the
grid on R15's final database and runs the flow's own drop analysis at a
flat activity, read 21.8 to 12.5 mV (VDD) and 18.4 to 10.4 mV (VSS) at
that buffer; that estimate is not the sign-off's and only ranked the
change.

Stages
======

========================  ==========================================================
Stage                     Result
========================  ==========================================================
Placement to clock tree   The same figures as R15's, stage by stage (the grid's M5
                          straps lie above the cells' layers)
Global route              No overflow; M5 5.9% used against R15's 5.3%
Route repair              Setup +20.0 ps, hold +11.2 ps, 91,080 cells
Detailed route            01:22 to 02:52 (1 hour 30 minutes), no fault
ECO                       10 threshold swaps on hold paths, one slew swap
                          (``place9105``, 323.7 to 301.3 ps); setup +12.3 ps at
                          SS and hold +2.6 ps over the corners with no slew miss,
                          so the stage changed no wire
Final stage and GDS       03:02 to 03:05; the GDS was written again at 04:16
                          in this checkout with the same inputs
========================  ==========================================================

Sign-off
========

``signoff run signoff/moira_sve.toml -j 8 -D run=/work/r16/build/moira_sve
--record --out build/r16_signoff`` ran from the project folder at commit
3f9d589 (whose flow, RTL and sign-off files are those of commit 9a74cfc)
from 04:17 to 05:19 and ended::

    SIGNOFF PASS moira_sve: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

It wrote the 16 recorded figures to ``runs/signoff.csv``. The figures read
from its report (``build/r16_signoff/report.json``) are given in the
following table.

==================================  ==============================================
Item                                R16
==================================  ==============================================
Setup WNS, func, SS                 +12.3 ps (``u_reg_bridge.access_addr[2]`` to a
                                    THRESHOLD clock gate's enable)
Setup WNS, func, TT and FF          +152.9 ps, +209.4 ps
Hold WNS, func, FF                  +5.1 ps (``u_context_splicer.bank_row[212]``
                                    to ``bank_row[980]``, scan input)
Hold WNS, func, TT and SS           +14.9 ps, +23.5 ps
Slew, worst pin                     308.7 ps at SS (at most 320)
Clock slew at TT                    41.8 ps (at most 60)
Port skew, clk                      19.9 ps at SS, 17.7 at TT, 16.8 at FF
                                    (at most 44.45)
Static IR drop, VDD                 1.36%, 8.59 mV at
                                    ``clkbuf_2_2__f_clock_gate_tap_1_1_out``
Static IR drop, VSS                 1.05%, 6.60 mV at the same buffer
Power on the workload, SS           87.23 mW: SRAMs 57.01 (their stated power),
                                    clock 12.21, registers 8.42, other logic
                                    9.59 (estimate)
Routing                             0 opens, 0 shorts, 0 rule violations of
                                    92,401 signal nets
DRC                                 0 judged markers in the 101 windows that the
                                    deck ran
Gate-level simulation               24 of 24 items
RTL against the netlist             7 of 7 items; 621 of 40,172 compare points
                                    rest on 20,000 random cycles
Mutants                             2 of 2 items, five survivors argued in
                                    ``signoff/pending``
Cell area, cells                    12,801.0 um2; 75,288 cells with buffers and
                                    ties aside (91,080 placed)
==================================  ==============================================

The drop moved from R15's 16.4 mV to 8.59 mV on VDD and from 12.8 mV to
6.60 mV on VSS; its worst point is still the same clock buffer.

Project checks
==============

Each ran in R16's checkout on its final database
(``/var/cache/moira_sve/post_r16.sh`` is the machine's copy of the run
list; its commands are ``make`` targets of this commit):

============================  ================================================
Check                         Result
============================  ================================================
make xcheck                   PASS: 2,632 clk and 464 cfg_clk edges, no
                              unknown control output
make scan-shift               PASS: 8 chains, 12,875 flops
make loop-report              PASS: 41 of 41 loops, worst +83.7 ps (pooling
                              accumulator), worst lane +110.6 ps (channel
                              1, frame 2)
make clock-report             PASS: clk at SS, late: 251.1 / 275.4 /
                              312.7 ps (min / mean / max), skew 61.6 ps
make vt-report                PASS: 2,237 SLVT cells of 91,080 (2.46%)
make outline-report           PASS: starting 53.0%, placed 57.9%
make views                    built without error
make integration-check        PASS
make integration-check-fault  PASS (the check fails on a LEF with
                              ``res_tvalid`` on the west edge)
port_clock_report.tcl         every port of the four interfaces registered
(SS, TT, FF)                  and clocked; worst port hold +2.4 ps (FF,
                              features in), worst port setup +32.8 ps (SS,
                              ``res_tready``)
make picture                  ``runs/r16_final.png``
============================  ================================================

Release run
===========

``signoff run signoff/moira_sve.toml -j 8 -D run=/work/r16/build/moira_sve
--release --out build/rel13_release`` ran from a clean clone of commit
1715eb9 beside the project folder, from 05:24 to 06:31, and ended::

    SIGNOFF PASS moira_sve: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its figures equal those of the run with ``--record`` above, and its record
check passed 18 of 18 items. A first start of the same run at commit
624d837 was stopped after three minutes, when the documents' commit
1715eb9 was made, and started again there.

Clean checkout
==============

``make signoff THREADS=12`` ran in a clean clone of the project beside the
project folder, with an empty build folder of its own, from 04:18 (a clone
of commit 3f9d589, whose flow and RTL are 9a74cfc's) and again from 06:31
at commit 1715eb9 (documents only in between), after the first detailed
route was killed by the machine's out-of-memory handler at 06:18 while the
release run shared the memory; ``make`` then went on from the detailed
route stage by its content stamps. Its stages gave R16's figures stage by
stage, its final DEF, Verilog netlist and SPEF are equal to R16's apart from
their header dates, and its GDS has R16's records apart from the library
and structure dates. Its ``signoff run signoff/moira_sve.toml`` (08:45 to 09:35)
ended::

    SIGNOFF PASS moira_sve: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks of ``make signoff`` (xcheck, scan-shift, loop-report,
clock-report, vt-report, outline-report) ran by hand in that clone on its
final database, beside the sign-off run, and all passed (08:45 to 09:10);
they gave R16's figures. ``make signoff`` then ran the same six checks
itself after the sign-off run (09:35 to 09:58), then the hand-off views,
the integration check and its fault case, and ended ``make signoff: every
check passed`` (exit 0) at 10:03.
