=====================================================
R15: release 1.3 with the handshake kept in reset
=====================================================

R15 is ``make gds`` from release 1.3's RTL as mended at commit 2a32f8a:
the core's acknowledge and the stored-word flag of ``reg_bridge`` are kept
through a core reset, and no enrolled word is written while the core is in
reset (specification, sections 7.3 and 12.2). Its flow is that of R14
(``runs/r14_release_1_3.rst``) with one change of route repair. Its ECO
stage stopped with routing markers at commit e9f548a and ran again on the
same routed database at commit 7a319a8, with two changes of that stage;
the final stage, the GDS and the sign-off followed.

Changes
=======

RTL (commit 2a32f8a)
--------------------

An access that the core performed one clk cycle before its reset took
effect had a one-cycle ``cross_ack``, which the reset cleared, so the
port's acknowledge synchronizer could miss it and the request was taken
again after the reset; an ENROLL high half that had completed its word
was then held as the pending half. ``config_regs`` also wrote the vector
memory at the edge that enters the reset without the bridge counting the
access. ``cross_ack`` and ``stored_write`` are now defined by the
configuration reset only, and ``enroll_wr_valid`` is 0 during the core
reset. The twelve bench runs passed on the change before the layout run
started (``signoff run --only design,bench``, 112 s).

The core reset run of the bench now sweeps the fall of ``rst_n`` across 18
ENROLL high halves that complete their word, in steps of a third of a clk
cycle from 2 to 7 2/3 cycles after ``reg_req`` rises. It failed on the RTL
before the change (a high half that completed its word before the reset
was performed again after it, with ``rst_n`` falling 2,963 ps after
``reg_req``), failed as well with either half of the change alone (the
bridge alone: 2,667 ps; ``config_regs`` alone: 4,148 ps) and passed with
both: 11 halves completed their word before the reset, 7 were performed
after it.

Route repair (commit e9f548a)
-----------------------------

R14's route repair met the slew limit on its estimate in round 2, but the
nets it buffered were then routed anew, and two scan-enable nets ended
with 60 pins at up to 442 ps against the limit of 320 ps; those misses
reached the routed database and sent R14's ECO stage to its wire branch.
On R14's route-repaired database one more ``repair_design`` on the new
guides met them with two buffers and no change of setup (20.0 ps) or hold
(12.0 ps). ``flow/lib/route_repair.tcl`` now runs rounds 3 to 5 of slew
and capacitance repair alone until none is left; in R15 round 2 left 11
slew violations and round 3 found none.

Stages
======

R15 ran in a worktree of commit 2a32f8a, moved to commit e9f548a before
route repair began (the change touches only route repair's script), with
a build folder under ``/var/cache``. Synthesis to route repair ran with 8
threads from 15:27 to 16:31; ``make gds`` was then restarted with 12
threads for detailed routing and the ECO stage (the thread count is not
part of any stage's stamp). The stages, with setup at SS and hold at FF,
on placement estimates, on the guides and, from detailed routing on, on
extracted parasitics:

==================  ========  =========  ========  ======  ==========  ======
Stage               WNS (ps)  TNS (ps)   Hold      Cells   Area (um2)  Util.
                                         (ps)                          (%)
==================  ========  =========  ========  ======  ==========  ======
Detailed placement  -40.6     -228.1     -10.3     80,346  11,625.9    55.29
Repair              -2.9      -2.9       +5.2      80,793  11,658.7    55.36
Clock tree          -1.6      -1.6       +4.6      86,512  12,454.5    57.12
Global route        -133.3    -12,926.0  -14.9     86,512  12,454.5    57.12
Route repair        +20.1     0.0        +11.8     91,138  12,805.9    57.90
Detailed route      -23.2     -44.0      -4.3      91,138  12,805.9    57.90
ECO, swaps          +14.2     0.0        +0.0      91,138  12,805.9    57.90
==================  ========  =========  ========  ======  ==========  ======

The global route's worst paths ran from ``test_mode`` through six buffers
of its distribution tree to the scan enables of ``u_mac_array``'s word
gates (-117.0 ps against the 889 ps maximum delay); route repair's round 1
started at -111.9 ps and round 2 at +2.4 ps. Global routing ended with no
overflow (M2 34.5%, M3 28.9%, M4 25.8% of resources after route repair).
The clock tree's budget report gave the trunk 133.8 ps against its budget
of 100 ps (R14: 131.5 ps) and the trees 209.0 ps against 220 ps; route
repair's clock report on the guides read 297.7 ps mean insertion and
47.8 ps of skew for clk at SS (R14: 299.3 and 54.4 ps).

Detailed routing ran from 16:32 to 18:27 (1 hour 42 minutes of routing
after pin access, 18.3 hours of CPU time, peak 32.9 GB) and ended with no
violation after passes of 28,857, 4,538, 3,261, 108, 7 and then 3 to 1
faults until the 16th pass, which had none. On the routed extraction
setup was -23.2 ps at SS on one endpoint of the requantizer
(``u_requantizer.q1_value[41]``) and hold -4.3 ps at FF.

ECO stage, first attempt (commit e9f548a)
=========================================

The threshold swaps (11) brought setup to +14.2 ps (two swaps on the
requantizer path) and hold to +0.01 ps worst over the corners, on the
input port path of ``feat_tvalid`` to ``u_feature_ingest.port_valid``,
whose input buffer was already the slowest flavour that the swap allows.
Eight pins broke their Liberty slew limit on the routed extraction, by
0.3 to 6.2 ps (at most 326.2 ps at SS: a scan-enable net of
``u_mac_array`` and the requantizer, and one input of a logic cell). With
hold under the stage's floor of 1 ps and the slew misses, the stage took
its wire branch: two slew buffers and three hold buffers, 5 cells changed
with 12 beside them, 20 routed nets unrouted. Its first detailed route
(from 18:54) read 263 and 105 faults after its first two passes and
stopped in the third at a pin without an access point (``DRT-1231`` at
``u_requantizer.q1_meta[7]/SI``, 19:45); the stage unrouted the 7 nets
around it and routed again, and that route read 377 faults after its
first pass (19:57) and 103 after its second, and kept those 103 through
its 64th and last pass; the stage stopped at 20:21 (``FLW-0952``,
``reports/9_2_eco_drc.rpt``). No GDS was written, and neither the
sign-off nor the project checks ran on R15.

Of the 103 markers, 102 are metal spacing and one a short. 81 pair a rail
(VDD or VSS) with a clock net under a non-default rule (``clknet_0_*``
below the taps and gates, on M1 28 and on M2 53) across the die, at gaps
of 18 nm (M1) and 27 nm (M2) by their boxes. The database's rules for
those nets (``CTS_NDR_16``, and ``clock_trunk`` on the trunk) ask for
36 nm on M1 to M3, the technology LEF for 18 nm, so these gaps meet the
LEF and break the rule. 19 more pair such a clock net with a signal net
or with itself. The full detailed route drew those wires and reported no
fault; the ECO's incremental route, which did not unroute any of these
nets, reports them and does not move them. R11p saw the same kind on
release 1.2's final database, and R14's ECO stopped on the same kind
(36 of its 100). The sign-off's routing check holds nets under a
non-default rule to the LEF's spacing. The other 3 markers lie at
(100.4 to 101.0, 54.0 to 56.7) um, near the ECO's changes: a short of
``_003384_`` with ``net8457`` on M2 and two M3 spacings of ``net21722``
to VSS.

``runs/r15_routed.png`` is the routed database (``9_detail_route.odb``)
drawn by ``make picture PICTURE_STAGE=9_detail_route`` in R15's
worktree. The scan shift of the placed netlist
(``scripts/scan_shift.sh`` on ``5_3_placed.odb``) passed: 8 chains,
12,875 flops.

ECO stage, second attempt (commit 7a319a8)
==========================================

Two changes of ``flow/lib/eco.tcl`` and ``flow/lib/vt_swap.tcl`` came
from the first attempt:

* Slew misses are met first by faster flavours (``vt_swap::fix_slew``):
  the driver of each net with a pin over the limit, then up to two cells
  ahead of it, nearest first; a swap is kept when it lowers the net's
  worst slew, raises no violation count and leaves setup and hold at the
  worst endpoint no worse than their margins or than before.
* The wire branch lifts the non-default rule of every rule net that keeps
  its wires for its detailed route and puts it back after, so that the
  incremental route judges those wires by the LEF's spacing, as the full
  route drew them; a net that the stage unrouts keeps its rule. Should
  markers remain, the stage destroys every wire and routes the block
  again on its guides, as ECO 1's layout did (``runs/r11_eco1.rst``).

``make eco`` ran in R15's worktree at commit 7a319a8, with 12 threads, on
the routed database and extraction of the first attempt's input, from
21:29 to 22:17. The threshold swaps were those of the first attempt (11,
setup +14.2 ps, hold +0.01 ps). The slew swaps took two drivers to SLVT:
``place11001`` (BUFx2, a 135 um net to ``_104050_/B``: 326.2 to 295.6 ps)
and ``place12049`` (BUFx10 on a scan-enable net of 71 loads: 322.9 to
320.2 ps); four pins of that net stayed over the limit by up to 0.2 ps,
and no swap of the cell ahead of it was kept. With hold under the floor
of 1 ps and those four pins, the stage took its wire branch::

    [INFO FLW-0955] after threshold swaps: setup 14.17 ps, hold 0.01 ps,
      4 slew and 0 capacitance violations: repair with new cells and reroute
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0951] ECO: 4 cells changed, 11 beside them, 24 nets changed,
      20 routed nets unrouted
    [INFO FLW-0956] ECO route: the rules of 39 routed nets under a
      non-default rule are lifted for the route

The route (pin access 7 minutes, routing 30 minutes, peak 37.2 GB) read
93, 2, 1 and 0 faults after its four passes, none on M1, and ended clean
in one attempt. On its extraction setup was +14.1 ps at SS and hold
+5.4 ps at FF (+11.6 ps at TT, +14.1 ps at SS); the swaps that followed
found nothing to do, and no pin was over the slew limit. The stage added
4 cells (91,142, 12,806.6 um2).

The 39 rule nets kept their wires: in DEF written from the routed and the
ECO databases, each of their segments and vias is the same. The ECO
database writes those segments as ``TAPER`` (the default rule), because
the router wrote them back while the rule was lifted; the nets keep the
rule. The rule's 36 nm on M1 to M3 to the rails is not kept by those
wires in either database (section "ECO stage, first attempt").

The final stage and the GDS followed (``make gds``, 22:17 to 22:26):
setup +14.1 ps at SS, hold +5.4 ps at FF, 91,142 cells.

Sign-off
========

``signoff run signoff/moira_sve.toml -j 8 -D
run=/work/r15/build/moira_sve --record`` ran from the project folder at
commit 7a319a8 from 22:27 to 23:40 (report in ``build/r15_signoff``) and
ended::

    SIGNOFF FAIL moira_sve (not signed off): 27 passed; failed: ir;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

It recorded its figures in ``runs/signoff.csv`` (setup 14.1 ps, hold
5.4 ps, 87.12 mW, 12,807 um2 of cells, 601,851 um of wire). The timing
items read:

=========================  ===========  =====================================
Item                       Slack (ps)   Path
=========================  ===========  =====================================
Setup at SS (func)         +14.1        ``u_requantizer.channel_select[6]`` to
                                        ``q1_value[49]``
Hold at FF (func, shift)   +5.4         a lane total bit to ``bias1[1]/SI``
Hold at TT                 +15.1        a lane total bit to ``bias1[9]/SI``
Hold at SS                 +17.9        ``scan_in[2]`` to a lane total's SI
Output setup at SS         +153.6       ``rst_n`` to ``res_tvalid``
=========================  ===========  =====================================

Slew was 295.6 ps at most (SS, ``_104050_/B``, the net met by the slew
swap) against 320 ps, clock slew 41.4 ps at TT against 60 ps, and the port
registers lay within 21.1 ps of the clk mean at SS against 44.5 ps. The
routing check passed with the note that nets under a non-default rule are
held to the LEF's spacing, and the DRC deck passed in its 101 windows.

The ir check failed on both rails::

    fail drop/VDD: 2.6041 % (at most 2), 16.4 mV at
      clkbuf_2_2__f_clock_gate_tap_1_1_out (129.168, 153.63)
    fail drop/VSS: 2.0263 % (at most 2), 12.8 mV at
      clkbuf_2_2__f_clock_gate_tap_1_1_out (129.168, 153.9)

The drop is local. In the check's voltage files, 16 cells on VDD and 8 on
VSS are over 2%, all at the west end of the rows in the 20 um channel
between ``u_abuf0`` and ``u_abuf1`` at y = 153.6 to 153.9 um; the worst
10 um square elsewhere reads 7.3 mV on VDD and 8.7 mV on VSS. The rows of
that channel run from x = 128.25 to 138.19 um, inside the SRAM halos. Of
the core grid's M5 straps (5.4 um pitch) only the pair at x = 133.30 um
(VSS) and 133.49 um (VDD) falls on those rows; the pairs at 127.90 and
128.09 um and at 138.70 and 138.89 um lie just outside them. So each rail
of the channel is fed from one strap, and the row ends 5.2 um west of it
carry two BUFx24 clock buffers of the tap that the hub's column feeds
(``clkbuf_2_2__f_clock_gate_tap_1_1_out`` at x = 128.36 um and
``clkbuf_leaf_9_clock_tap_1_1_out`` at 132.08 um). R13 failed ir at the
same hub (2.08% on VSS) with the taps packed together; R14 and R15 moved
the taps to two columns beside the hub, which this layout shows was not
enough.

Project checks
==============

Run in R15's worktree on the final database (``make`` targets, 4
threads), all passed: the four-state check (``make xcheck``), the scan
shift (8 chains, 12,875 flops), the loop report (41 of 41 loops met,
worst +84.8 ps on the pooling accumulator, lanes +117.6 ps at worst), the
clock report (clk at SS: 273.4 ps mean, 312.9 ps late maximum, 64.4 ps
skew; cfg_clk 78.8 ps mean, 5.3 ps skew), the Vt report (2.41% SLVT), the
outline report, the views, and the integration check with its fault case.
``scripts/port_clock_report.tcl`` at SS gave a clk mean arrival of
252.7 ps and port-path slacks of at least +63.2 ps setup and +43.2 ps
hold at the budgets. ``runs/r15_final.png`` is the final layout
(``make picture``).

Next
====

R15's layout meets every check but ir. The channel's rows need more than
one M5 strap of each rail, which is a change of the power grid
(``flow/moira_sve/power.tcl``), so the next layout runs the flow from the
grid stage; the route, the ECO stage and the sign-off follow as here.

R16
===

R16, with the core's M5 straps every 2.7 um (commit 9a74cfc), has a record
of its own: ``runs/r16_release_1_3.rst``.
