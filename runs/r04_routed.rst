=================================
R04 Clock trunk and routed layout
=================================

Run R04 took the RTL of commit a513217 through the whole flow of commit
a139f94: the test controls arrive at the mean clock arrival, and the clock
stage builds the trunk and the regional trees. It is the first run through
detailed routing.

Clock tree
==========

``scripts/clock_report.tcl`` on the tree (estimated wires) gave::

    Mode   Corner Clock     Sinks  Unclocked  Min (ps) Mean (ps)  Max (ps) Skew (ps)
    func   ss     clk       12758          0     321.1     359.8     389.2      68.1
    func   ss     cfg_clk      83          0      98.8     101.1     103.8       5.0
    func   ff     clk       12758          0     218.8     245.4     285.4      66.7
    FAIL  clk in func at ss: insertion delay 389.2 ps above 350 ps

The skew meets its 80 ps limit at every corner in both modes, but the
insertion delay misses by 39 ps at SS. The trunk to the hub takes 153.9 ps
against a budget of 130 ps, and the trees below the taps 235.3 ps against
220 ps. After the tree the port registers had these slacks at SS and FF
(input, then output)::

    feat_      ss                235.2            278.2
    wgt_       ss                 32.3            121.5
    wgt_       ff                  5.0            111.4
    res_       ss                 12.5            195.7

Global route
============

The guides have no overflow (17.9% of the capacity used), but setup fell
from -7.1 ps to -66.9 ps and hold at FF from +2.9 ps to -57.5 ps against
the placement estimate. The worst setup paths start at the core reset
synchronizer, whose clock arrives late (480.7 ps), and end at the enables
of the copied clock gates in the context splicer::

    480.7  480.7   clock network delay (propagated)
    ...
     88.5  889.0 ^ place9238/Y (BUFx5_ASAP7_75t_L)
     84.7  973.7 ^ place9236/Y (BUFx3_ASAP7_75t_L)
    118.0 1091.8 ^ _106523_/Y (AO21x2_ASAP7_75t_SL)
     88.2 1180.0 ^ u_context_splicer.g_bank[0].g_row[2].u_row_gate.u_icg_1/ENA
   -114.5 1113.0   library setup time
    -66.9   slack (VIOLATED)

Each gate enable drives up to 13 gate copies with a 346 ps slew, which
costs the gate a 114.5 ps setup time. The reset needs its own registered
copy near each unit, and the copied gates need buffered enables.

A repair stage on global-route parasitics was tried on a copy of these
guides (``flow/lib/route_repair.tcl``, added to the flow after this run).
Setup repair alone reached +0.1 ps, and after 2,102 hold buffers and a new
global route the copy stood at -43.0 ps of setup and -11.0 ps of hold,
with 90,858 cells and no overflow.

Detailed route
==============

Detailed routing took 64 minutes on 6 threads, with a peak of 30 GB, and
went from 28,406 violations after its first pass to one in eleven
iterations. The last one is a spacing fault on M4 at the top edge of the
enrollment memory::

    violation type: Metal Spacing
        srcs: inst:u_enroll_mem.u_sram net:pool_mem_rdata\[0\]
        bbox = (255.8720, 86.3520) - (255.8960, 86.4000) on Layer M4

A trial detailed route of an earlier placement (ideal clocks) left the same
single fault at the same place. The pooling memory stands directly on the
enrollment memory, and the lowest read-data pin of the pooling memory lies
within a spacing of the enrollment memory's M4 obstruction. A gap between
the two macros is the fix. The routed wire is 582 mm long.

The flow stops at a routed database with a marker, so the final stage
(fill, views, extraction) was run on a copy of it, with the fillers of
every threshold flavour (the stage had failed with DPL-0050 when offered
the LVT fillers alone). The stage then extracted parasitics with the
kit's rules and reported::

    setup_wns_ss_ps  32.6
    setup_tns_ss_ps  0.0
    hold_wns_ss_ps   -31.6
    hold_wns_ff_ps   -38.6
    hold_tns_ff_ps   -6861.4

Correction: these figures were timed without wire parasitics.
``extract_parasitics`` fills only the database's RC network, and the timer
sees the parasitics once the SPEF is read back, which the stage did not
do. The same final database, timed again with its ``final.spef`` read for
SS and for FF, gives setup -53.2 ps at SS and hold -43.1 ps at FF. The
final stage, the detailed-route report and the project's report scripts
now read the extracted SPEF back. The GDS was streamed from the final DEF.

Some sign-off groups were run on these views (``signoff run ... -D
run=build/moira_sve_r04 --only ...``). The whole sign-off has not been run.

==========  =========  ===========================================================
Check       Verdict    Items
==========  =========  ===========================================================
size        pass       75,248 logic cells against at most 144,000
structure   pass       after res_tdata[55] was listed as a constant output with
                       its reason (it failed once without the entry)
crossings   pass       7 of 7
placement   pass       4 of 4
grid        pass       7 of 7
macros      pass       15 of 15
routing     fail       5 of 6, the M4 spacing fault at u_enroll_mem above
==========  =========  ===========================================================

.. image:: r04_routed.png
   :width: 640
   :alt: Routed moira_sve, run R04

Figures
=======

The stage figures are listed in the following table.

=====================  ==========  ==========  ============  ============
Figure                 Repair      Clock tree  Global route  Route repair
                                                             (copy)
=====================  ==========  ==========  ============  ============
Setup WNS, SS (ps)     -2.7        -7.1        -66.9         -43.0
Setup TNS, SS (ps)     -7.0        -51.1       -16,443.5     -3,987.9
Hold WNS, FF (ps)      5.0         2.9         -57.5         -11.0
Cells                  80,441      86,996      86,996        90,858
Cell area (um2)        11,604.6    12,441.9    12,441.9      12,730.4
Utilization            55.3%       57.1%       57.1%         57.7%
SLVT share             0.0%        0.2%        0.2%          0.5%
=====================  ==========  ==========  ============  ============
