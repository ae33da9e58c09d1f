===================================
R06: first full pass to sign-off
===================================

Run R06 takes the frozen RTL (a513217) through every stage of the flow,
from the floorplan to the GDS, and then through the whole sign-off and the
project's own checks. It is the first run with the changes that R04 and
R05 called for. The flow of each figure is named with its commit.

Changes against R04 and R05
===========================

=================================  =============================================================
Change                             Reason
=================================  =============================================================
One halo between the pooling and   R04's single detailed-route fault: the lowest read-data pin of
enrolment memories                 the pooling memory lay within an M4 spacing of the enrolment
                                   memory's top edge
Clock layers M6 and M7 for the     R05's trunk routed on M4 and M5 with the signal nets; the clock
clock's upper nets                 arrival at the worst launching register reached 483 ps at
                                   global route
Trunk rule at minimum width with   The kit's width table on M6 and M7 has no 64 nm width, and the
double spacing                     deck flagged R04's double-width wires (M6.W.3, M7.W.3)
repair_design after the gate       R04's views broke the slew limit on 439 enable pins at
copies                             sign-off, up to 614 ps against 320 ps
Two repair rounds on the guides    R05's single round lost 43 ps of setup to the new global route
ECO stage on the routed database   R04's routed layout missed setup by 53.2 ps and hold by 43.1 ps
Extracted parasitics read back     The final stage had timed R04 without wire parasitics
=================================  =============================================================

Stages
======

Figures from each stage's report (``build/moira_sve/reports/STAGE.txt``),
setup at SS and hold at FF, with 5% OCV. Placement and the clock tree are
timed on placement estimates, the route stages on the global-route guides.
Flow commit 25d2c67 for the clock stage and after, ef1c33f before it.

==================  ========  =========  ========  ======  ==========  ======
Stage               WNS (ps)  TNS (ps)   Hold      Cells   Area (um2)  Util.
                                         (ps)                          (%)
==================  ========  =========  ========  ======  ==========  ======
Detailed placement  -31.7     -31.9      -10.5     80,145  11,587.2    55.20
Repair              -0.5      -0.9       5.1       80,540  11,616.0    55.27
Clock tree          -3.7      -7.7       0.2       87,716  12,486.9    57.19
Global route        -67.9     -3,804.6   -10.1     87,716  12,486.9    57.19
Route repair        -42.4     -42.7      -4.5      88,537  12,552.3    57.34
==================  ========  =========  ========  ======  ==========  ======

The route repair stage started its second round at -22.1 ps of setup and
-9.4 ps of hold; after it the one path left, an AO21x1 driving a long net
into ``requant_wdata[243]`` with a 345 ps edge, misses by 42.4 ps. Global
route had no overflow in either round.

A first detailed route of this run, with the trunk rule at twice the
minimum width, was stopped once R04's sign-off showed that width to break
M6.W.3 and M7.W.3; the clock stage and everything after it were run again.

Detailed route
==============

Detailed routing (flow commit 25d2c67, 8 threads) took 47 minutes of
routing, 52 minutes for the stage, with a peak of 30.9 GB. It ended with
no violation after the fourth optimization pass (29,060, 4,042, 2,865,
123, 0) and no antenna violation. The wire is 592 mm long, 7.9 mm of it
on M6 and M7, with 936,026 vias. With the parasitics extracted by the
kit's rules and read back for each corner::

    setup_wns_ss_ps  -60.7
    setup_tns_ss_ps  -60.7
    hold_wns_ss_ps   6.4
    hold_wns_ff_ps   -11.0
    hold_tns_ff_ps   -371.0

One endpoint misses setup: the AO21x1 left by route repair drives a long
net into ``requant_wdata[243]``. Hold misses at FF on 132 endpoints, most
of them write-data pins of the activation buffers.

ECO stage
=========

The ECO stage (``flow/lib/eco.tcl``) did not complete on R06 within the
session. What ran:

* First run: it extracted the routed database in its own session, which
  drops the router's patches from the wires. Its detailed route then
  counted 2.47 million faults in the first pass and was stopped. The stage
  now reads the SPEF that the routing stage wrote after saving its
  database.
* Second run: the repair inserted 9 buffers for slew, 648 hold buffers
  (hold +5.0 ps at FF on estimates) and made one threshold swap (setup
  +4.6 ps at SS on estimates). Its detailed route stopped with DRT-1231
  (no access point) on the scan-enable pin of an untouched register
  beside a new buffer.
* Third run (commit 4908cfd): unchanged cells locked during legalization
  (659 cells changed), the nets of the 2,008 cells beside them rerouted as
  well (4,417 nets, 3,760 of them unrouted), and a retry on DRT-1231. The
  route stopped once more with DRT-1231 in its third pass (``scale1[23]``,
  pin SI), unrouted that net and started again; that attempt was stopped
  for time, so that the sign-off could run.
* Fourth run, after the sign-off, same commit: the route repeated the
  third one exactly (10,736 and 755 faults in its first two passes, then
  DRT-1231 at the same pin), and its second attempt was stopped at the
  end of the session.

Final views
===========

The final stage (fill, views, extraction; ``flow/lib/final.tcl`` of
4908cfd) ran on a copy of the routed database, in ``build/r06_noeco``, in
place of the ECO's output, and the GDS was streamed from its DEF. Since
commit e4b879b, ``make gds ECO=0`` takes the same path by make. The final figures are those of the routed
database above; the cells are 88,537 (area 12,552.3 um2, 57.3% of the core
with taps and macros, fillers left out), 341 of them SLVT (0.39%).

.. image:: r06_final.png
   :width: 640
   :alt: Final layout of run R06

Project checks
==============

Each was run by its make target with ``RUN=build/r06_noeco`` on the final
views; the reports are ``build/r06_noeco/reports/NAME.txt``.

=================  =======  ==================================================
Check              Verdict  Figures
=================  =======  ==================================================
xcheck             pass     2,632 clk and 464 cfg_clk edges, no unknown
                            control output, ID read 4d535645
scan-shift         pass     8 chains (7 on clk up to 1,822 flops, 1 on cfg_clk
                            of 83), 12,835 flops, every chain returns the
                            pattern
loop-report        pass     41 of 41 loops meet setup at SS; worst 72.2 ps
                            (pooling), worst lane 121.0 ps; insertion at the
                            farthest lane (channel 4, frame 1, 247.7 um from
                            the clk pin) 312.1 to 316.5 ps
clock-report       fail     clk at SS: insertion 354.4 ps (limit 350), skew
                            87.8 ps (limit 80); TT 285.1 / 76.8 ps; FF
                            247.5 / 71.9 ps; cfg_clk 93.9 / 6.5 ps at SS;
                            both modes alike; no clock slew limit in the SDC
vt-report          pass     SLVT 341 of 88,537 cells, 0.39% (limit 25%)
outline-report     pass     starting utilization 52.9%, placed 57.3%; floorplan
                            and scan targets met
=================  =======  ==================================================

The clock report takes the late arrivals with the SDC's 5% derate, so
without it the insertion delay at SS would read about 337.5 ps and the
skew about 83.6 ps; the limits are judged on the derated figures.

Clock report at SS, func mode (excerpt)::

    Mode   Corner Clock     Sinks  Unclocked  Min (ps) Mean (ps)  Max (ps) Skew (ps)
    func   ss     clk       12758          0     266.6     309.5     354.4      87.8
    func   ss     cfg_clk      83          0      87.4      90.6      93.9       6.5
    func   tt     clk       12758          0     208.2     243.0     285.1      76.8
    func   ff     clk       12758          0     175.6     205.9     247.5      71.9

Sign-off
========

``signoff run signoff/moira_sve.toml -D run=build/r06_noeco --record`` ran
every group, both modes and SS, TT and FF, on these views (flow commit
4908cfd, about 26 minutes). It ended ``SIGNOFF FAIL`` with 24 checks passed,
4 failed (drc, slack, clocks, electrical) and 6 not applicable. Each
failing item has since a row in ``signoff/pending``. The run wrote
``runs/signoff.csv``.

===========  =======  ===========================================================
Check        Verdict  Items
===========  =======  ===========================================================
lock         pass     the limits equal the locked copy
design       pass     14 of 14
bench        pass     16 of 16
coverage     pass     3 of 3
mutants      pass     2 of 2; six survivors, each argued in signoff/pending
gatesim      pass     24 of 24, synthesized and final netlists
size         pass     2 of 2
equiv        pass     6 of 6
rtl          pass     7 of 7; 623 of 40,048 points rest on random cycles
                      (restructured multiplier products)
structure    pass     7 of 7
crossings    pass     7 of 7
placement    pass     4 of 4
macros       pass     15 of 15
grid         pass     7 of 7
routing      pass     6 of 6 (R04's M4 fault is gone)
lvs          pass     7 of 7 (metal and vias traced to the cells' pins)
power        pass     82.37 mW on the workload at SS (57.0 mW of it the
                      SRAMs' stated power)
ir           pass     VDD 1.72% (10.9 mV), VSS 1.71% (10.8 mV), limit 2%;
                      estimates, since they rest on the abstract SRAM views
drc          fail     one V1.S.2 fault in the 101 windows the deck ran, inside
                      a clock gate (ICGx8DC); 49,173 markers in 20 rules that
                      stock blocks break too are not judged
slack        fail     setup -60.7 ps at SS (one endpoint); hold -11.0 ps at FF
                      (132 endpoints) and -1.3 ps at TT (one endpoint), both
                      modes
clocks       fail     clock edges of 75.0 ps at TT against 60 ps at 16 register
                      clock pins, both modes
electrical   fail     24 pins over the 320 ps slew limit at SS, one at TT
corners      pass     11 of 11
parasitics   pass     3 of 3
sdc          pass     21 of 21
constrained  pass     19 of 19
exceptions   pass     3 of 3
goals        pass     live calls 672.2 (at least 570), core 45,271.4 um2
===========  =======  ===========================================================

Not applicable: frozen (nothing frozen), antenna (the kit has no antenna
rules), rebuilt (no committed view), levels (no hardened block inside),
faults (none listed), record (first record written).

There is one level, so flat timing across a hierarchy does not apply.

Open after R06
==============

* The ECO stage: its route must get past DRT-1231. A clean route of its
  repair would close the setup, hold and slew items above, on the
  estimates of its repair.
* Clock insertion (354.4 ps) and skew (87.8 ps) at SS, and the 75 ps
  clock edges at TT behind copied clock gates.
* The V1.S.2 fault that the router makes at the CLK pin of ICGx8DC.
