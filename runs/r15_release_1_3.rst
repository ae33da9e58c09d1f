=====================================================
R15: release 1.3 with the handshake kept in reset
=====================================================

R15 is ``make gds`` from release 1.3's RTL as mended at commit 2a32f8a:
the core's acknowledge and the stored-word flag of ``reg_bridge`` are kept
through a core reset, and no enrolled word is written while the core is in
reset (specification, sections 7.3 and 12.2). Its flow is that of R14
(``runs/r14_release_1_3.rst``) with one change of route repair.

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

ECO stage
=========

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

Next
====

R15's routed database (``9_detail_route.odb`` with its extraction) is
kept in the build folder, so the next attempt starts at the ECO stage.
Ways that are open, none tried yet: leave the wire branch out, by
meeting the 8 slew misses with faster flavours of their drivers and the
hold path of ``feat_tvalid`` with a swap outside its data path; or have
the ECO's route judge the clock nets that it does not unroute as the
full route did, and mend the 3 markers near the changes. The rule's
spacing to the rails at the clock buffers is not met in the full route
either (see above), which the record of the sign-off must state. Then
the final stage, the GDS, the whole sign-off with ``--record``, the
release run and the project checks.
