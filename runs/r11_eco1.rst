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

3 ECO 1: the second attempt
===========================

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

Not yet done, and the next steps: route the new pins of a large net
without destroying its existing wire (or drive the new loads from a new
buffer on a short stub), take the scan enable of the new flops from the
nearest chain flop's own buffer, and then run the release's ECO stage,
the final stage and the sign-off on the ECO's layout. No sign-off of the
ECO has run, so ECO 1 is not signed off and release 1.3 is not made.

4 Pooling loop in trial R10w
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
section 3.
