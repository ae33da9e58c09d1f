==================================================
R11: release 1.2 rebuilt, and ECO 1 on its layout
==================================================

R11 rebuilds release 1.2 from a clean clone and then makes ECO 1 (minimum
utterance length, specification section 12) on its final database. Both
parts ran in one clone of the project beside the project folder, so that
the lock check runs in it, with ``build/`` an empty folder at the start
and ``HOME`` empty, 8 threads.

1 Release 1.2 from a clean clone
================================

``make signoff`` ran in a fresh clone of commit ade0591 from 23:58 to
02:43 (2 hours 45 minutes, peak 31.8 GB) and ended::

    SIGNOFF PASS moira_sve: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    make signoff: every check passed

The frozen flow is untouched: the routed parasitics
(``9_detail_route.spef``) and the final ones equal R10's after their date
lines, the release's ECO stage made R10's 13 threshold swaps
(``9_2_eco_vt_swaps.txt`` equal), and ``final.odb`` and ``final.def`` equal
R10's byte for byte. The figures are R10's: setup +9.0 ps at SS, hold
+5.2 ps at FF and +13.6 ps at TT, 90,372 cells. Detailed routing took
67 minutes against R10's 49, since the bench work of the ECO ran beside
it on 4 more threads.

2 ECO 1: the patch
==================

``make eco1`` ran in a worktree of the same clone at the ECO's commits,
on the same build folder, so that it started from R11's release database.
The cone copy (``reports/eco1_patch.txt``) read::

    released layout: 90378 cells; resynthesized netlist: 80683 cells
    registers matched: 12911, 1249 of them by function; clock gate copies in the layout: 563
    endpoints compared: 14398; changed: 16; on new registers and gates: 32
    cells added: 189 (30 scan flops, 1 clock gates, 158 logic cells)
    cells removed: 94
    proofs of equal nets: 337 proved, 103 refuted, 0 cones over 16 leaves

The 16 changed endpoints are exactly those of the RTL change: bit 62 of
the beat register, bit 63 of the port register and ``cross_rdata[13:0]``.
The 1,249 registers paired by function are the requantizer's 1,280 bank
bits that Yosys's memory passes packed into other words in the patched
run, less those that kept a name of the same bit, and one unnamed flop.
103 signature matches were refuted by their truth tables, which shows
that a match by random patterns alone would have wired some cones to nets
of another function.

A placed trial of the patch on R10's database, judged on placement
estimates against R10's own layout under the same estimate, first reused
gate outputs up to 120 um away and slowed the enables of the threshold
and norm gates by 120 ps, and left the new gate's enable at -85 ps. The
25 um reach for reused gate outputs and the setup repair of the new cells
(sizing only, every released cell held) brought every released endpoint
back within 15 ps of its estimate and the new endpoints to positive
slack. Hold of the new scan hops (-61 ps on the estimate) is left to the
release's ECO stage, on extracted wires.

First attempt
-------------

The first attempt (commit 79fa27c, 02:24 to 03:40) unrouted 922 of the
1,111 nets of the new cells and of the 406 cells beside them. Detailed
routing stopped once on ``DRT-1231`` (``scale1[23]``, scan input, with no
access point), unrouted that pin's nets and their neighbours' and started
again, and then ran 64 iterations at 321 markers (peak 34.4 GB)::

    [INFO DRT-0199]   Number of violations = 321.
    [ERROR FLW-1010] 321 routing markers remain after the patch

The markers (107 metal spacing, 82 end-of-line keep-out, 57 shorts and
others) lie along the clock trunk's nets, ``clknet_0_clock_gate_tap_*``
and ``clknet_0_clock_tap_*``, against the VDD and VSS rails, mostly far
from the patch. Those nets carry the trunk's double-spacing rule across
the die, and they had lost their wires only because a cell beside a new
cell is clocked from them. Commit b7e2c22 keeps the clock nets and the
nets with a rule of a new cell's neighbours routed; the patch's own nets
are unrouted as before.

3 ECO 1: incremental routes
===========================

Second attempt
--------------

The second attempt (commit b7e2c22, 03:47 to 05:08) kept the neighbours'
clock nets routed: the patch rerouted 6 clock nets, its own (the new
gate's output, ``read_clk``, the gate-tap leaf that feeds the new gate
and three flop leaves), and 895 of 1,084 nets in all. Detailed routing
met ``DRT-1231`` on ``scale1[23]``'s scan input again in its third
iteration, started again with that pin's nets unrouted, and then ran 64
iterations at 330 markers::

    [INFO DRT-0199]   Number of violations = 330.
    [ERROR FLW-1010] 330 routing markers remain after the patch

The markers are of the same kinds and places as in the first attempt,
along ``clknet_0_clock_gate_tap_*`` against the rails, although those
nets kept their wires this time. The nets most often named besides the
rails are scan-enable tree nets of 45 to 66 pins that the patch gave new
scan-enable loads (``net11798``, ``net11799``, ``net11744``, 6 to 8 new
pins each) and so unrouted whole, and nets beside them. In all, 155 existing nets gained pins from the patch, 19 of them with 20
or more pins (705 pins together), and each lost its whole wire. The first
attempt's diagnosis was therefore incomplete: the reroute of large
existing nets that gain a pin, not of the neighbours' clock nets, leaves
the markers, and ``scale1[23]`` lies on one of those trees' routes, far
from the patch. ``scale1[23]/SI`` is driven by a hold buffer and is not
touched by the patch, which agrees with the router ripping up an
untouched net beside a rerouted one whose pin access it had not computed.

Third attempt
-------------

The third attempt (commit 7a0bd15, 06:05 to 08:17) also unrouted every
net with an M1 or M2 wire, or a V1 or V2, over a new cell or its padding
(563 nets, 235 of them not yet counted), since 30 of the second attempt's
markers were such wires against new registers; 30 clock nets and 1,130
nets in all lost their wires. After a route that still left markers, the
script unrouted every net that they named and every net with a low wire in
their boxes, and routed again::

    iteration 0: 4,101 markers, iteration 1: 312, DRT-1231 on scale1[23]/SI
    again (its nets unrouted):     4,354, 669, 505, 317, 312, ... 312
    454 nets around the 312 unrouted: 2,882, ..., 312

The shorts against new registers were gone, but the third route's marker
report equals the second's line for line: a fresh route of every net that
the 312 named gave the same 312 back. They are 80 spacing markers of the
clock trunk's rule nets (``clknet_0_*``, rule ``CTS_NDR_5``, twice the
minimum spacing on every layer) against the M1 and M2 rails at the trunk's
sinks, 91 ``Recheck`` markers on scan-enable nets of 19 to 51 pins (each
an open: at ``u_requantizer.q4_high[22]/SE`` the new route stops on M2
above the pin's access point, where the release had a V1 and V2 stack),
and end-of-line and short markers beside them. The run was stopped at
08:17 in its fourth route, which would have given the same.

The released database routed again
----------------------------------

To tell the patch's share from the router's, the released ``final.odb``
was opened with the ECO's set-up (fillers removed, the same routing
layers and rules), one small net (``net20006``, a scan hop) lost its wire,
and the router ran three iterations on 8 threads (a script outside the
project, 08:17 to 08:58)::

    [INFO DRT-0199]   Number of violations = 82.       (each iteration)
    82 metal spacing markers: 45 on M2 and 24 on M1 between clknet_0_*
    and VDD or VSS, 13 between clknet_0_* and a signal net

All 82 involve the 17 nets of the trunk's rule, at their sinks, on the
unpatched layout, and the router does not remove them. The release's own
route, from guides alone, left none. An incremental route on this
database therefore cannot end clean, whatever the patch, and the fourth
attempt routes the patched block again from its guides.

4 ECO 1: the route from guides
==============================

The fourth attempt (commit 5678961, ``make eco1`` from 09:03) made the
same patch, placement and setup repair, then destroyed the wires of all
91,557 signal and clock nets and routed the block on its guides, the
released ones for the nets that the patch left alone. The patch stage
took 80 minutes, 67 of them in detailed routing, with a peak of 33.9 GB;
the route ended clean, in one attempt::

    [INFO DRT-0199]   Number of violations = 29170.   (release: 29336)
    [INFO DRT-0199]   Number of violations = 4273.    (release: 4066)
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1017] route: 1 attempts, 0 nets unrouted again after the first

On its extraction (``reports/eco1_patched_*.txt``) setup was +7.2 ps at
SS, and hold -19.8 ps at FF, -23.8 ps at TT and -30.5 ps at SS, all on
the new scan hops (``min_frames[*]/SI``, ``read_min_frames/SI``), which
the patch stitches without delay and leaves to the release's ECO stage.

The release's ECO stage (``flow/lib/eco.tcl``, unchanged) then ran on
the patched database from 10:23 to 11:43. Its threshold swaps (19) left
hold at -11.5 ps and 11 slew violations, so it took its second branch::

    [INFO FLW-0955] after threshold swaps: setup 6.23 ps, hold -11.47 ps,
      11 slew and 0 capacitance violations: repair with new cells and reroute
    [INFO FLW-0951] ECO: 33 cells changed, 87 beside them, 205 nets changed,
      172 routed nets unrouted

Its route stopped twice on ``DRT-1231`` (``u_mac_array.lane_weight[165]``
and ``u_context_splicer.bank_row[154]``, scan-enable pins of untouched
flops), unrouted those pins' nets and their neighbours', and the third
route ended clean (979, 101, 89, 2, 2, 0 markers; 36 minutes, peak
35.5 GB). Five more swaps closed it::

    [INFO FLW-0962] threshold swap pass 1: 5 swaps, setup 6.41 ps, hold 5.19 ps

The final stage and the GDS followed by 11:48, so ``make eco1`` took
2 hours 45 minutes from release 1.2's final database, 1 hour 43 minutes
of it in the three detailed routes. The ECO's 33 buffers are 22
``wire*`` cells of the slew repair and 11 ``hold*`` cells: 9 on the new
scan hops into ``min_frames[*]/SI`` (two in series on ``min_frames[6]``)
and 2 in front of released hold buffers, on hops whose wires the route
from guides changed.

Figures of the ECO's final stage (``logs/10_final.log``), against release
1.2's (R11, section 1)::

    Figure                         Release 1.2   ECO 1
    Setup WNS at SS (ps)           +9.0          +6.4
    Hold WNS at FF (ps)            +5.2          +5.2
    Hold WNS at TT (ps)            +13.6         +10.1
    Cells (taps and fill aside)    90,372        90,500
    SLVT cells                     1,953         1,963

The worst setup path at SS is released logic of the requantizer
(``channel_select[4]`` to ``q1_value[2]``, +6.4 ps), whose wires the route
from guides changed; the next is the new comparison, a ripple of 13
``MAJx2`` cells from ``utterance_min_frames[0]`` to ``utterance_short``
(+6.6 ps)::

    307.4  ^ u_feature_ingest.utterance_min_frames[0]$_DFFE_PP_/CLK
    395.5  v .../QN (SDFHx1_ASAP7_75t_L)
    434.0  v eco1_cell_333/Y (OR2x2_ASAP7_75t_L)
    478.4  v eco1_cell_334/Y (MAJx2_ASAP7_75t_R)    ... 12 more MAJx2
    1058.4 ^ eco1_cell_347/Y (OAI21x1_ASAP7_75t_R)
    1060.4 ^ u_feature_ingest.utterance_short$_DFF_P_/D
    1066.9   data required time                      slack 6.6 ps

The frozen check on a first sign-off run of the ECO's layout counted
222 cells added (189 by the patch, 33 by the ECO stage), 94 removed, 23
resized, none moved and 49,780 of 91,557 nets rerouted. The remaining
41,777 nets came out of the route from guides with the wires they had
in release 1.2.

Sign-off and project checks
---------------------------

``signoff run signoff/moira_sve_eco1.toml --record`` ran in the worktree
at commit e5c7358 from 11:53 to 12:37 and ended::

    SIGNOFF FAIL moira_sve_eco1 (not signed off): 27 passed; failed: equiv,
    clocks; not applicable: antenna, rebuilt, levels, faults, record

    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 98.126 ps (at most 60), min_frames[5]$_SDFF_PP0_/CLK;
        14 of 12865 pins over
        fail slew/shift/TT: (the same)
    FAIL  equiv        5 of 6 items passed
        fail registers: 1065 of 12885 registers' next states differ from the
        synthesised netlist: u_requantizer.bank_value[1][0], ...
        note: 197 registers of the final netlist have no partner

The new clock gate drives MIN_FRAMES's 14 flops, and the patch placed it
as synthesis maps it, ``ICGx1_ASAP7_75t_L``; the released gate of
FEAT_CHANNELS, of the same RTL pattern, is an ``ICGx2_ASAP7_75t_SL`` in
release 1.2's tree, and the release's ECO stage repairs no clock net.
The equivalence check matches registers by name. The patched synthesis
packs the requantizer's 40 bank values of 32 bits into 5 words of 256
bits, and the patch pairs those flops by function and keeps the layout's
names, so 1,065 bank flops meet flops of other bits under the same names
(``points.txt`` lists them with the 64 ``q1_value`` flops that they
feed); the rtl check, against the patched RTL, whose names the layout
keeps, passed (7 of 7). A second run of equiv and rtl alone with the bank
flops under ``[[retimed]]`` gave the same equiv result, and the entry was
not kept. Neither fix (the released gate's master for a new gate of the
same pattern; the patched netlist's names for the bank flops, under the
frozen exceptions) is made yet. The 27 passed checks include frozen (7 of
7, with the figures of the previous section), goals (7 of 7), slack (36 of
36), drc (101 windows), lvs, rtl, gatesim, crossings, corners, power and
ir. The ``--record`` run wrote the ECO's figures into the worktree's
``runs/signoff.csv``; they are not committed, since the layout will
change with the fixes.

The sign-off's own figures of the ECO's layout (``report.json``): setup
+6.4 ps and hold +5.2 ps (func, SS and FF), hold +10.1 ps at TT, 90,500
placed cells, 12,768.3 um2 of cell area, 57.8% utilization, no DRC fault
in the windows run, 1.81% static IR drop and 86.83 mW on the workload at
SS, against +9.0, +5.2, +13.6 ps, 90,372 cells, 12,748.4 um2, 1.80% and
86.79 mW for release 1.2.

``make eco1-checks`` (4 threads, 11:53 to 12:24) passed every project
check on the ECO's layout: the four-state check, the scan shift of all 8
chains (12,865 flops, 30 more than release 1.2), the loop report (41 of
41 loops, worst +110.5 ps, the pooling loop), the clock report, the Vt
report (SLVT 2.17%), the outline report, the hand-off views and the
integration check with its fault case. The ECO's LEF equals release
1.2's line for line but for its header comment, which names the source
database. The clock report's figures moved::

    Mode   Corner Clock  Sinks   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
    func   ss     clk    12788   241.6     272.1      316.4     74.8   (ECO 1)
    func   ss     clk    12758   241.7     271.3      306.8     65.1   (release 1.2)

The insertion and skew stay within the limits of 350 and 80 ps but the
skew is 9.8 ps over the 65 ps build target; the late sinks were not
traced.

.. image:: r11_eco1_final.png
   :width: 640
   :alt: Final layout of ECO 1 on release 1.2, run R11

The picture (``make picture RUN=build/moira_sve_eco1``) shows the ECO's
final layout; the macros, pins and rows are release 1.2's.

5 Pooling loop in trial R10w
============================

In trial R10w (the release ECO stage's second branch forced on R10's
routed database: 46 hold buffers, 246 nets rerouted) the loop report's
pooling loop fell from +110.1 to +85.3 ps. Its worst path was taken from
both final databases, each with its own extraction, at SS in ``func``,
and lined up stage by stage; ``scripts/loop_report.tcl`` on both gave the
project's figures exactly.

R10's worst pooling path (``sum_squares[0]`` to ``sum_squares[15]``) is
almost unchanged in R10w (+109.5 ps). R10w's worst path is another branch
of the loop, from ``sum_squares[2]``, which had +116.8 ps in R10 and lost
31.4 ps::

    Stage                                   R10 (ps)  R10w (ps)
    launch clock, sum_squares[2]/CLK         253.77    255.32
    sum_squares[2]/QN (load 1.81, 1.90 fF)    71.58     72.22
    hold20679/Y, new BUFx2_ASAP7_75t_R            -     38.23
    place8920/Y (input slew 35.4, 11.9 ps)    38.83     31.72
    data arrival, sum_squares[15]/D          979.01   1012.13
    data required                           1095.77   1097.44
    slack                                    116.75     85.31

``place8920`` drives the loop's feedback gate ``_078375_`` and, through
``_083664_``, write-data bit 34 of the pooling memory, whose hold slack at
FF was 5.6 ps in R10, under the trial's repair margin of 8 ps. The hold
repair put ``hold20679`` in front of ``place8920``, which fixed that bit
(18.3 ps) and put 38.2 ps on the loop. The sharper slew at ``place8920``
gave back 7.1 ps. Of the path's nets only the driver's net and the new
buffer's net were rerouted, and the rerouted clock net moved launch and
capture by 1.6 and 1.7 ps, so routing and the clock account for 0.1 ps.
29 of the other buffers sit on lane-loop paths, which explains the lower
lane slacks of R10w's loop report; those paths were not lined up stage by
stage. The rerouted set was found by comparing the two databases' nets
(267 with changed wires, 48 with changed pins, 46 new), by wire entry
counts rather than shapes.

The repair's buffer goes on the shared driver rather than on the branch to
the memory pin, so a hold buffer for a side load can slow a loop. The
release closes without the second branch, and the ECO of section 2 sends
its new scan hops through the same repair; its loop report is in
section 4.
