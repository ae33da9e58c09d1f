=====================================================
R10 and R10w: clean-checkout run, ECO wire branch
=====================================================

R10 repeats the clean-checkout ``make signoff`` of R09 at commit 1aa2d4a,
the last commit before this record, in a clone beside the project
folder, so that the lock check runs in it too. R10w takes R10's routed
database through the ECO's second branch (new cells and an incremental
reroute) with the trial settings of commit 41d2d6d, and then through the
rest of ``make signoff``, which no earlier run had done. R10h runs the
ECO and the later stages of commit 41d2d6d with the trial settings empty
on the same routed database.

R10: clean-checkout run
=======================

R10 is one ``make signoff`` with 8 threads, started at 16:49 in a fresh
clone of commit 1aa2d4a with ``build/`` an empty folder and ``HOME``
empty, and ended at 19:06 (2 hours 17 minutes) with::

    make signoff: every check passed

For 30 minutes (16:50 to 17:19), while R10 ran its placement, clock and
global-route stages, a scratch copy of the same stages ran beside it with
its own run folder, 8 threads more on the 15 cores. It slowed R10 and
changed none of its files.

Every stage repeated R09. The routed parasitics (``9_detail_route.spef``)
are byte for byte R09's after the date line, the ECO made the same 13
threshold swaps (``reports/9_2_eco_vt_swaps.txt`` equal to R09's) and no
wire change, and the reports of the final stage, the clock report, the
loop report, the Vt and outline reports, the scan shift, the four-state
check and the integration check equal R09's apart from paths and times.
Detailed routing took 48 minutes 43 seconds (peak 31.6 GB).

The verdict of ``make signoff``'s ``signoff run``, as printed::

    SIGNOFF PASS moira_sve: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Figures, as printed: ``setup_slack_ns=0.009045``,
``hold_slack_ns=0.005157``, ``power_mw=86.794``, ``cell_area_um2=12748``,
``wire_length_um=5.9466e+05``, ``timed_endpoints=55252``,
``live_calls=672.2``. The sign-off's figures in ``report.json`` equal
R09's except the bench's simulation time. Its timing reports
(``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``) are R09's
files to the byte, so the worst paths are those of R09's record: setup
+9.0 ps at SS into ``u_requantizer.q1_value[2]`` from a channel select
through a 57-load buffer and an AND chain, hold +5.2 ps at FF into
``u_requantizer.bank_value[7][6]`` from a lane accumulator bit::

    0.2681 ^ u_requantizer.channel_select[4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.4618 ^ place10852/Y (BUFx6f_ASAP7_75t_L)      57 loads
    1.0185 ^ _085546_/Y (AND5x1_ASAP7_75t_R)
    1.0846 v u_requantizer.q1_value[2]$_DFF_P_/D    required 1.0936, slack 0.0090 ns

    0.1518 ^ u_mac_array.g_channel[1].g_frame[2].u_lane.total[6]$_DFFE_PP_/CLK
    0.2053 v u_requantizer.bank_value[7][6]$_DFF_P_/D
    0.2001   data required time                   slack 0.0052 ns

The per-check times of the sign-off, as printed (seconds from its start):
drc 1,324, routing 1,276, gatesim 1,450, power 1,521, ir 1,664. The
detailed route wrote its database at 18:15, the ECO stage ended at 18:20,
the GDS at 18:23, the sign-off at about 18:50 and the project checks at
19:06.

``make picture`` on R10's final database gave ``r10_final.png``; it
differs from R09's picture only in 34 bytes of the PNG's metadata.

.. image:: r10_final.png
   :width: 640
   :alt: Final layout of run R10

Project checks
--------------

=================  =======  ==================================================
Check              Verdict  Figures
=================  =======  ==================================================
xcheck             pass     as R09
scan-shift         pass     8 chains, 12,835 flops
loop-report        pass     41 of 41 single-cycle, worst +110.1 ps
clock-report       pass     clk at SS 306.8 ps insertion, 65.1 ps skew
vt-report          pass     SLVT 2.16%
outline-report     pass     52.9% starting, 57.8% placed utilization
views              pass     one session a corner for the Liberty models
integration-check  pass     worst port setup at SS 90.5 ps, hold at FF 21.8 ps
fault case         pass     the check fails on ``res_tvalid`` moved west
=================  =======  ==================================================

Release
-------

``signoff run signoff/moira_sve.toml -D run=build/r10 --release`` ran
once on R10's build from the project folder with the files of commit
8e3917a, which carries this record, in 26 minutes (20:21 to 20:47). Its
verdict, as printed::

    SIGNOFF PASS moira_sve: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

R10w: the ECO's wire branch, end to end
=======================================

R10w is ``make signoff ECO_FLOOR=20 ECO_REPAIR_HOLD_MARGIN=8`` in a clone
of commit 41d2d6d whose run folder is a copy of R10's, stamps and dates
kept: make reran the ECO stage and every stage after it, and no stage
before it. With a floor of 20 ps the swaps' +9.05 ps setup and +5.16 ps
hold take the second branch, and the repair's hold margin of 8 ps gives
it work.

The stage ran from 18:55 to 19:31 (35 minutes; peak 34.8 GB), with
R10's route and sign-off ended:

* the swaps made R10's 13 changes (setup +9.05 ps, hold +5.16 ps, worst
  over SS, TT and FF), under the floor of 20 ps;
* hold repair at a margin of 8 ps found 47 endpoints and put in 46
  buffers (``RSZ-0032``), and setup repair found nothing; 46 cells
  changed, 139 cells beside them were unrouted with them, 338 nets
  changed and 246 routed nets lost their wires;
* the detailed route ended clean after five passes (1,157, 178, 123, 5
  and 0 faults) in 23 minutes 39 seconds, with no ``DRT-1231``;
  ``check_antennas`` found no violation;
* on the branch's own extraction the swaps ran again and made no change
  (setup +10.37 ps, hold +6.76 ps), so no swap was written into the
  saved database.

The final stage, the GDS and the sign-off followed. The verdict, as
printed (the lock check is not applicable in a clone with no locked files
beside it)::

    SIGNOFF PASS moira_sve: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

==============================  ============  ============
Figure (sign-off)               R10           R10w
==============================  ============  ============
Setup at SS                     +9.0 ps       +10.4 ps
Hold at FF                      +5.2 ps       +6.8 ps
Hold at TT                      +13.6 ps      +13.5 ps
Hold at SS                      +20.9 ps      +20.8 ps
Worst slew (SS)                 308.6 ps      308.6 ps
Clock slew at TT                43.3 ps       43.3 ps
Port skew at SS                 26.7 ps       26.6 ps
Cell area                       12,748 um2    12,752 um2
Wire length                     5.9466e5 um   5.9473e5 um
Power                           86.794 mW     86.802 mW
==============================  ============  ============

The worst hold path at FF moved to another lane-to-requantizer scan path
(``u_mac_array.g_channel[6].g_frame[4].u_lane.product_valid`` to the SI
pin of ``u_requantizer.bank_value[34][28]``); the worst setup path is
R10's. Every project check passed
(``make signoff: every check passed``, 83 minutes from 18:55 to 20:18):
the scan shift of all 8 chains, the four-state check, the clock report
(clk 306.9 ps insertion and 65.2 ps skew at SS), the Vt mix (SLVT
2.15%), the outline, the views and the integration check with its fault
case. The loop report passed 41 of 41 loops, but the pooling loop's
worst slack fell from +110.1 ps (R10) to +85.3 ps
(``sum_squares[2]`` to ``sum_squares[15]``); the lanes stayed at
+124.0 ps or more. Which of the branch's changes (new buffers, resized or
moved neighbours, rerouted nets) slowed it was not examined.

The branch is a trial here, not the flow: with the flow's floor of 1 ps
the swaps alone close R10, and the stage takes 4 minutes instead of 35.
The trial shows that the branch, with the fixes of commits 5e96cef and
a6513f9, completes inside ``make signoff`` and ends with a layout that
the sign-off passes.

R10h: the ECO of commit 41d2d6d with the trial settings empty
==============================================================

R10h is ``make gds`` in a clone of commit 41d2d6d whose run folder is a
copy of R10's: make reran the ECO stage (its stamp now holds the trial
settings, here empty), the final stage and the GDS, from 19:32 to 19:37.
The ECO made R10's 13 swaps and no wire change, and the final DEF, the
final report and the extracted parasitics equal R10's; the GDS differs
only in the date fields of its library and structure headers. The
sign-off was therefore not run again on R10h: its inputs are R10's.
