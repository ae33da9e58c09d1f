=============================================
R08: clean-checkout run to sign-off
=============================================

Run R08 is one ``make signoff`` from a clean clone of commit 5620253, with
``build/`` empty and ``HOME`` unset, on the frozen RTL (a513217). It carries
R07's clock tree, balance passes and repair margins, the ECO stage's fixes
and the access rule for the clock gates' CLK pins, and it runs every stage
from synthesis to the GDS, the hand-off views, the whole sign-off and the
project's own checks.

Stages
======

Figures from each stage's report (``build/moira_sve/reports/STAGE.txt``),
setup at SS and hold at FF, with 5% OCV. Placement and the clock tree are
timed on placement estimates, the route stages on the global-route guides,
the routed stages on extracted parasitics.

==================  ========  =========  ========  ======  ==========  ======
Stage               WNS (ps)  TNS (ps)   Hold      Cells   Area (um2)  Util.
                                         (ps)                          (%)
==================  ========  =========  ========  ======  ==========  ======
Detailed placement  -31.7     -31.9      -10.5     80,145  11,587.2    55.20
Repair              -0.5      -0.9       5.1       80,540  11,616.0    55.27
Clock tree          -3.6      -12.2      3.7       85,631  12,392.9    56.98
Global route        -77.4     -7,432.2   -4.1      85,631  12,392.9    56.98
Route repair        +20.0     0.0        +8.1      90,372  12,748.4    57.77
Detailed route      0.0       0.0        +3.9      90,372  12,748.4    57.77
==================  ========  =========  ========  ======  ==========  ======

Placement is the same as R06's, to the cell. The route repair stage
started its first round at -93.9 ps and -8.9 ps on the balanced tree, put
in 3,895 hold buffers and 123 setup buffers, and started its second,
incremental round at +5.9 ps and -1.5 ps; it ended on its margins of
20 ps and 12 ps less 4 ps of hold that the incremental route took.

Detailed routing took 50 minutes 45 seconds on 8 threads, with a peak of
31.3 GB, and ended with no violation after ten passes (29,336, 4,066,
2,953, 78, 7, 7, 1, 1, 1, 0) and no antenna violation. The wire is
595 mm long, 53.1 mm of it on M6 and M7, with 949,434 vias. From the last
guide estimate to the extracted layout setup went from +20.0 to 0.0 ps
(worst ``loader_wdata[232]``) and hold at FF from +8.1 to +3.9 ps; hold
at TT is +13.6 ps.

Clock tree
==========

The clk figures at SS over the 12,764 register and SRAM clock pins, late
arrivals with the 5% derate, are given in the following table.

=======================  =====  =====  =====  =====  ==========
Stage                    Min    Mean   Max    Skew   Worst slew
                         (ps)   (ps)   (ps)   (ps)   (ps)
=======================  =====  =====  =====  =====  ==========
Global route             275.3  297.9  326.4  51.1   63.6
After the balance pass   271.9  300.0  326.4  54.6   63.6
Route repair, end        277.3  302.7  341.3  64.0   63.6
Detailed route           241.7  271.3  306.8  65.1   57.6
=======================  =====  =====  =====  =====  ==========

The guides overstate the clock by about 30 ps against the extracted
layout, as they did in R07a (297.4 ps mean on the guides, 268.7 ps
routed), and the routed spread is wider than the guides show. The balance
pass on the guides did not narrow the spread there (51.1 to 54.6 ps).

ECO stage
=========

The ECO stage read the routed database with the parasitics that the
routing stage extracted, at SS, TT and FF. ``repair_design`` found nothing
to do, hold repair put five buffers on five endpoints (margin 5 ps, worst
``u_requantizer.bank_value[7][6]``), and setup repair found no violation
at a margin of 0. With the new cells padded by a site on each side, 39
nets changed and 29 routed nets lost their wires; the detailed route met
no DRT-1231 and ended clean after six passes (251, 86, 85, 1, 1, 0). The
stage took 36 minutes, 24 of them in the router, which passes the whole
die twice even for these few nets (peak 35.0 GB). On the new extraction::

    setup_wns_ss_ps  -0.3
    setup_tns_ss_ps  -0.3
    hold_wns_tt_ps   13.6
    hold_wns_ff_ps   -1.0
    hold_tns_ff_ps   -2.9

The repair had timed the changed nets on wire-load estimates, and the
reroute and the new extraction moved the neighbouring paths by up to
6 ps: the ECO left setup 0.3 ps worse and hold at FF 4.9 ps worse than the
routed database had them. Its repair needs a setup margin and a second
round on its own extraction.

Sign-off
========

``make signoff`` ran the whole sign-off on the final views, in 32 minutes;
the whole run took 3 hours 6 minutes from the clone (07:39 to 10:45), and
make ended with ``make signoff: failed: signoff``, every project check
having passed.
Its verdict was ``SIGNOFF FAIL``: 24 checks passed and 5 failed, as given
in the following table.

==========  =======  =====================================================
Check       Verdict  Reason
==========  =======  =====================================================
slack       fail     setup -0.33 ps at SS on 2 endpoints; hold -0.97 ps at
                     FF on 4 endpoints (-2.9 ps in all); hold at TT +13.6 ps
electrical  fail     no slew, capacitance or fanout miss (worst slew
                     308.6 ps at SS); the R06 row for slews in
                     ``signoff/pending`` matched nothing
clocks      fail     clock slew 43.3 ps at TT (limit 60), port skew 27.0 ps
                     (limit 44.5); the R06 row for the TT clock slew
                     matched nothing
drc         fail     0 faults of the judged rules in the 101 windows, no
                     V1.S.2; the R06 row for V1.S.2 matched nothing
record      fail     power 86.80 mW and setup -0.33 ps against R06's
                     82.37 mW and -60.7 ps in ``runs/signoff.csv``
==========  =======  =====================================================

The passing checks are lock, design, bench, coverage (100% lines, 99.4%
branches), mutants (90% of all, 85% of control), gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, lvs, power
(86.80 mW on the workload, estimate), ir (1.80% on VDD, 1.53% on VSS,
estimates), corners, parasitics, sdc, constrained, exceptions and goals
(672.2 live calls). The three stale rows and the project rows for the
clock insertion and skew and the ECO stage were taken out of
``signoff/pending``, the slack rows now give R08's figures, and
``signoff run --record --only slack,power`` on R08's build wrote
``runs/signoff.csv`` again.

Project checks
==============

Each ran as part of ``make signoff``; the reports are
``build/moira_sve/reports/NAME.txt`` of the clean clone.

=================  =======  ==================================================
Check              Verdict  Figures
=================  =======  ==================================================
xcheck             pass     2,632 clk and 464 cfg_clk edges, no unknown
                            control output
scan-shift         pass     8 chains, 12,835 flops, every chain returns the
                            pattern
loop-report        pass     41 of 41 loops single-cycle with no exception;
                            worst 109.2 ps (pooling), lanes 124.8 ps; the
                            farthest lane (channel 4, frame 1, 247.7 um)
                            at 267.1 to 272.2 ps
clock-report       pass     clk at SS 306.9 ps insertion, 64.8 ps skew; TT
                            253.8 / 56.4 ps; FF 229.0 / 54.4 ps; cfg_clk
                            82.4 / 5.0 ps at SS
vt-report          pass     SLVT 1,947 of 90,377 cells (2.15%)
outline-report     pass     52.9% starting, 57.8% placed utilization
views              pass     LEF, Liberty at SS, TT and FF, netlists, SPEF and
                            SDC of both modes written in 8 minutes
integration-check  pass     307 pins on their edges and layers; VDD and VSS
                            reached on M8 and M9; worst port setup at SS
                            90.3 ps (``res_tready``), hold at FF 21.6 ps
                            (``reg_wdata[10]``) from the models
fault case         pass     ``integration-check-fault``: the check fails on a
                            LEF with ``res_tvalid`` on the west edge
=================  =======  ==================================================

Worst paths
===========

The setup miss at SS (sign-off's ``timing/func/SS/setup.rpt``, clock
path shortened) runs from the weight loader's buffer select through a
114-load buffer to the write-data register::

    0.2981 ^ u_weight_loader.write_buffer$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.3716 v u_weight_loader.write_buffer$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    0.6676 v _093601_/Y (NOR2x2_ASAP7_75t_R)
    0.8439 v place7700/Y (BUFx24_ASAP7_75t_L)       29 loads
    0.8969 v wire16155/Y (BUFx24_ASAP7_75t_SL)     114 loads, 99.0 fF
    1.0350 ^ _104906_/Y (NAND2x1_ASAP7_75t_R)
    1.0777 ^ loader_wdata[232]$_DFFE_PP_/D        slack -0.0003 ns

The hold miss at FF (``timing/func/FF/hold.rpt``) is a single inverter
from a lane accumulator bit on an ungated leaf (168.3 ps) to a
requantizer register behind the clock gate ``u_icg_94`` (224.8 ps): the
gate, an ICGx8DC, adds 53 ps at FF to the 171 ps of its input::

    0.2023 ^ u_mac_array.g_channel[6].g_frame[2].u_lane.total[2]$_DFFE_PP_/QN
    0.2242 v u_requantizer.bank_value[32][2]$_DFF_P_/D
    0.2252   data required time                   slack -0.0010 ns

.. image:: r08_final.png
   :width: 640
   :alt: Final layout of run R08

Release
=======

``signoff run signoff/moira_sve.toml -D run=build/r08 --release`` ran
once on R08's build (``build/r08`` a link to the clean clone's run
folder), with ``signoff/pending`` and ``runs/signoff.csv`` of commit
f00c011, in 43 minutes. Its verdict, as printed::

    SIGNOFF FAIL moira_sve (not signed off): 28 passed; failed: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults

Drc, clocks, electrical and record passed; slack failed on the setup and
hold misses above, which a release may not leave open.

Not run or not checked
======================

- The DRC deck ran on 101 of the die's 504 windows, as the sign-off
  draws them; other seeds were not run.
- The balance pass on the guides was judged only by the guide estimate
  of R07 and R08; no route was made without it on the final code.
- R07a's ECO trial did not finish, and no ECO was run on an ECO's output.
