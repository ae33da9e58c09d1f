====================================================
R07: SLVT clock tree, balance and repair margins
====================================================

Run R07 rebuilds the clock tree and everything after it on R06's repaired
placement (RTL a513217, the same ``6_repaired`` database), to close the
clock and post-route misses of R06. Its trials were judged at the tree
stage and at global route. One variant, R07a, was routed to the end to
measure the gap between the guides and the extracted layout, and to try
the ECO stage. Flow commits ab3d12c and 5620253.

Cause
=====

R06's routed clock report read 354.4 ps of insertion and 87.8 ps of skew
at SS (late arrivals, 5% derate), against 350 and 80 ps. Its per-sink
arrivals on the final views gave the causes:

- the latest sinks were the two activation buffers (354.4 and 348.1 ps),
  whose clock buffers stood beside a clock gate 19.6 and 18.5 um from the
  pins, and registers behind clock gates with 32 registers over 30 um
  (up to 341.6 ps, 55 ps edges at the gate);
- the earliest were registers behind clock gates with one or two
  registers (266.6 ps);
- the trunk took 115.3 ps to the hub and each stage below it 40 to 50 ps,
  all in LVT cells.

The tree builder balances its region trees at their sinks, which for the
gate taps are the gates' clock inputs. It does not see the gates' delay
or load. On R07's first SLVT tree the gate inputs spread from 250 to
312 ps at the tree stage's estimate.

Changes
=======

==========================================  ====================================================
Change                                      Reason
==========================================  ====================================================
SLVT trunk, taps, tree, gates and SRAM      Cell delay 13 to 20% lower (BUFx16f at SS, 20 ps
buffers                                     slew, 23 fF: 30.0 ps LVT, 25.3 ps SLVT)
Gate groups of 16 registers within 20 um    R06's 75 ps clock edges at TT behind 32-register
                                            gates
SRAM clock buffer (BUFx12f) at the pin      17 ps of wire after R06's buffers
Balance pass after the tree and again on    Gate inputs spread over 60 ps; gated registers
the guides                                  45 ps early to 20 ps late
Registers on inner tree buffers moved to    Eleven registers of one inner buffer 35 ps early
leaf nets
Route repair margins 20 ps setup, 12 ps     R06 lost 18.3 ps and 6.5 ps from the last guide
hold, 20% slew and capacitance              estimate to extraction, and 24 long nets broke the
                                            slew limit
Second repair round routed incrementally    R06's last full global route followed its repair,
                                            so the router's guides were never timed
==========================================  ====================================================

Clock figures
=============

The following table gives the clk figures over all 12,764 register and
SRAM clock pins at SS, late arrivals with the 5% derate. The tree stage
estimates every clock wire as M5; global route uses the guides.

==========================================  =========  =====  =====  =====  =====
Tree                                        Estimate   Min    Mean   Max    Skew
                                                       (ps)   (ps)   (ps)   (ps)
==========================================  =========  =====  =====  =====  =====
R06, LVT                                    Tree       316.9  -      394.3  77.4
R06, LVT                                    Routed     266.6  309.5  354.4  87.8
SLVT, groups of 16                          Tree       271.6  -      343.4  71.8
With gate sizing                            Tree       269.5  -      339.2  69.7
With delay buffers                          Tree       283.6  -      337.8  54.2
Same tree (R07a)                            Guides     261.3  303.5  335.0  73.8
R07a after route repair                     Guides     261.3  297.4  318.9  57.6
Guide balance, before the fix below         Guides     272.2  300.4  324.3  52.1
==========================================  =========  =====  =====  =====  =====

The balance pass first counted every register of every clock. It moved
the 81 ``cfg_clk`` registers, which hang on the inner buffers of their
small tree, onto ``clk`` leaf nets, and the next repair met -1389.4 ps at
``reg_ack``. The pass now changes only the ``clk`` tree (commit 5620253);
the last row above was measured before that fix, with ``cfg_clk``
registers on ``clk``, and is not a result of the flow as committed. With
the fix, the same placement read 275.3, 297.9, 326.4 and 51.1 ps at global
route before the balance on the guides (-77.4 ps of setup, -4.1 ps of
hold), the figures that R08 repeated.

R07a's routed database was also read with its extracted parasitics: clk
235.3 ps minimum, 268.7 ps mean, 307.3 ps maximum and 72.0 ps of skew at
SS. The guides overstate the clock by about 30 ps, and the routed spread
is wider than theirs.

Route repair and detailed route of R07a
=======================================

R07a's route repair ran on the first SLVT tree, without the balance on
the guides. Its second round started at +14.4 ps of setup and -2.8 ps of
hold, and it ended at +20.5 ps and +9.2 ps on the final guides (R06:
-42.4 ps and -4.5 ps). The detailed route took 51 minutes 52 seconds on 8
threads, with a peak of 30.95 GB, and ended with 0 violations.

=====================  ============  ===============  ===========
Figure                 Final guides  Extracted        Change
=====================  ============  ===============  ===========
Setup at SS            +20.5 ps      +14.7 ps         -5.8 ps
Hold at FF             +9.2 ps       -8.9 ps          -18.1 ps
Hold at TT             -             +7.9 ps          -
Hold TNS at FF         0.0 ps        -161.8 ps        -
=====================  ============  ===============  ===========

Setup kept its margin. Hold lost 18.1 ps at FF, against 6.5 ps in R06.
The missing endpoints (90) are the ``bank_value`` registers of the
requantizer behind two gates that arrive late, so their clock on the
routed leaf nets came later than the guides estimated.

ECO trial on R07a
=================

The ECO stage ran on R07a's routed database with the access rule for the
clock gates' CLK pins added in the same session. It repaired the 90 hold
endpoints with 93 buffers and unrouted 461 nets. Its detailed route
stopped twice with DRT-1231, each time on the CLK pin of a clock gate
(``u_context_splicer.g_bank[1].g_row[2].u_row_gate.u_icg``, then
``u_icg_14`` of row 2, bank 0), whose old route reached a finger that the
new rule had just closed. The trial was stopped on the third attempt, so
that R08's detailed route would not share the memory with it. R08, routed
with the rule from the start, met no DRT-1231 in either route.
