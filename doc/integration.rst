==============================
Moira-SVE integration notes
==============================

1 Block
=======

Moira-SVE is a speaker-verification embedding engine hardened as one flat
ASAP7 macro, ``moira_sve``, clocked at 1.125 GHz. The chip places 16
copies of it. These notes give what the chip's top level needs to place,
clock, power and time the macro without changing any of its budgets. The
function, the port list and the register map are given in the
specification and in the interface specification.

The figures of sections 4, 5 and 9 to 11 were measured on release
1.3's final layout, run R16 (flow commit 9a74cfc, RTL commit 2a32f8a),
with parasitics extracted by the kit's rules. Figures that rest on the
kit's abstract or typical-only SRAM views are marked as estimates. R16 is
signed off: its sign-off ended ``SIGNOFF PASS``, with setup met by 12.3 ps
at SS and hold by 5.1 ps at FF inside the macro, and every check of the
project passes, among them the clock limits of section 4; every port path
meets its budget at SS, TT and FF in the ``func`` mode (section 5).

2 Views
=======

The views handed over are listed in the following table. ``make views``
builds them from the final database into ``build/moira_sve/views/``, and
``make signoff`` builds them too. None of them is committed.

===========================  =================================================
View                         Content
===========================  =================================================
moira_sve.gds                Final layout of the macro, filled, as signed off
moira_sve.lef                Abstract: outline, signal pins with their layers,
                             VDD and VSS on M8 and M9, obstructions on M1 to M9
moira_sve_SS.lib,            Timing models at each corner from the extracted
moira_sve_TT.lib,            layout, one timer session a corner, with port
moira_sve_FF.lib             timing and the clock pins' insertion delay
moira_sve.v                  Final Verilog netlist, scan chains included
moira_sve_power.v            The same with power pins, for the chip's LVS
moira_sve_SS.spef (TT, FF)   Extracted parasitics; one set of extraction
                             rules serves every corner of the kit
moira_sve_func.sdc,          Stand-alone constraints of each mode, with the
moira_sve_shift.sdc          mean clock arrivals written out as values
===========================  =================================================

The timing models leave the block's 5% OCV derate aside, since the timer
writes them without it. Their input setup and hold checks therefore read
larger than flat timing of the same netlist: on R06, ``wgt_tvalid`` setup
read 94.5 ps in the model against 40.1 ps flat, and ``feat_tlast`` hold
30.6 ps against 0.3 ps. Outputs read slightly pessimistic. The budgets
hold in both, but the chip must not use slack beyond them.

``make integration-check`` reads only the LEF, the SS and FF models and the
``func`` constraints, as the top level would. It places the macro in a
larger die, checks every pin against the side and layer of section 3,
checks that the M8 and M9 straps of VDD and VSS can be reached from the
macro's edges, and times each port against its budget at SS (setup) and
FF (hold). ``make integration-check-fault`` moves ``res_tvalid`` to the
west edge of a copy of the LEF and passes only when the check fails on it.

The kit provides the SRAMs only as abstract views with a typical Liberty
model. Their cells in the GDS are empty.

3 Placement and pins
====================

The outline, fixed at RTL freeze and the same in every run since R06, is a rectangle of 276.048 by
172.530 um (47,626.6 um2), with its origin at the lower left corner. It
holds a core of 269.136 by 168.210 um and a margin of 3.456 um on the east
and west sides and 2.16 um on the north and south sides. The margin holds
the pins and no cells, so top-level cells may abut the outline.

The macro is placed unrotated or mirrored. It contains SRAM macros and
standard cells of a FinFET kit, whose transistor gates all run in one
direction, so only R0, MX, MY and R180 are legal. The edges and positions
in these notes hold for R0.

Signal routing inside the macro uses M1 to M7 over the whole outline, and
M8 and M9 carry its supply straps. The top level therefore routes no
signal across the macro and reaches it only at its pins. Inside, the four
256x256 SRAMs stand in a row along the north edge and the two smaller
SRAMs in a column at the east edge (specification, section 8.2).

The signal pins are grouped by interface in the following table, as
placed in run R16 (the same since R06). The span gives the centres of the first and the last
pin along the edge, in um from the lower left corner of the outline.

=================  ==========================================  =====  ====  ===========================
Interface          Ports                                       Edge   Pins  Span (um)
=================  ==========================================  =====  ====  ===========================
Features in        feat_tdata, feat_tuser, feat_tlast,         north  72    x = 131.148 to 137.964
                   feat_tvalid, feat_tready
Weight tiles in    wgt_tdata, wgt_tlast, wgt_tvalid,           north  67    x = 83.532 to 89.868
                   wgt_tready
Results out        res_tdata, res_tlast, res_tvalid,           east   67    y = 27.948 to 34.284
                   res_tready
Register port      reg_req, reg_we, reg_addr, reg_wdata,       west   79    y = 24.588 to 32.076
                   reg_ack, reg_rdata
Clocks and resets  clk, cfg_clk, rst_n, cfg_rst_n              south  4     x = 5.004 to 11.052
Test               scan_en, test_mode, scan_in, scan_out       south  18    x = 14.124 to 48.396
=================  ==========================================  =====  ====  ===========================

Pins on the north and south edges are on M5, and pins on the east and
west edges on M4. The clock and reset pins lie 2.016 um apart in the
order clk, cfg_clk, rst_n, cfg_rst_n. The exact positions are set by
``flow/moira_sve/pins.tcl`` and can be read from the final DEF. The
supply pins are given in section 9.

4 Clocks
========

Both clocks enter on the south edge within 20 um of the south-west
corner, where the chip's clock spine taps in. ``clk`` runs at 1.125 GHz
(889 ps) and ``cfg_clk`` at 200 MHz (5 ns), asynchronous to it. In scan
shift both run at 100 MHz. Inside the macro, clk runs from a root buffer
at its pin through a trunk of SLVT buffers on M6 and M7 to taps over the
array, below which the tree builder drives the registers and the SRAM
clock pins (specification, section 9). All clock buffers and gates are
SLVT.

The insertion delay of each clock from its pin to the registers in run
R16 is given in the following table. Min, mean, max and skew are taken
midway between the early and the late arrival of each register, which is
how the port budgets of section 5 count (``scripts/port_clock_report.tcl``).
The last two columns are the late arrivals under the SDC's 5% derate, with
the SRAM clock pins included, on which the limits of 350 ps of insertion
delay and 80 ps of skew are judged (``make clock-report``).

=======  ======  ========  =========  ========  =========  =============  ==============
Clock    Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  Late max (ps)  Late skew (ps)
=======  ======  ========  =========  ========  =========  =============  ==============
clk      SS      234.1     254.6      284.8     50.7       312.7          61.6
clk      TT      190.9     205.4      233.6     42.7       256.8          52.3
clk      FF      167.6     180.4      209.6     42.1       231.4          50.9
cfg_clk  SS      70.5      72.5       74.2      3.7        80.2           4.3
cfg_clk  TT      52.9      55.1       56.8      3.9        61.3           4.4
cfg_clk  FF      44.3      46.6       48.4      4.1        52.2           4.6
=======  ======  ========  =========  ========  =========  =============  ==============

At SS the late insertion delay (312.7 ps) and skew (61.6 ps) of clk are
within their limits in R16. To match the neighbouring engines, the top
level takes the mean arrival as the macro's insertion delay: a clk edge
at the pin reaches the average register 254.6 ps later at SS and 180.4 ps
later at FF. The six SRAM clock pins load the tree with the input
capacitance of the typical SRAM view.

5 Port timing
=============

5.1 Budgets
-----------

The budgets in the following table are the time that the top level may
take outside the macro, for inputs and outputs alike. The rest of the
period is left to the macro.

==============  ========  =======  ========  ==================
Interface       Ports     Clock    Budget    Left to the macro
==============  ========  =======  ========  ==================
Features in     feat_*    clk      356 ps    533 ps
Weight tiles    wgt_*     clk      489 ps    400 ps
Results out     res_*     clk      445 ps    444 ps
Register port   reg_*     cfg_clk  2.0 ns    3.0 ns
==============  ========  =======  ========  ==================

Each budget counts from the mean arrival of its clock at the macro's
registers, as the SDC sets it with the register nearest that mean as the
reference pin, not from the clock pin. An input must therefore be stable
at its pin no later than the budget after the clock edge at the macro's
clock pin plus the mean arrival of section 4. An output is valid at its
pin by the period less the budget after the same reference. The minimum
delays are 0 in both directions. The top level must clock the partner
registers of these ports at the mean arrival, so that the macro's
insertion delay stays outside the budgets.

5.2 Port registers
------------------

Every stream input and output and every register port signal is
registered at the port, except ``res_tdata[55]``, which is tied to 0
(interface specification, section 5). ``res_tvalid`` passes one gate after
its register, which ``rst_n`` holds low in a core reset. The clock arrival at the port
registers of each interface in run R16 at SS is given in the following
table, taken midway between early and late as in section 4. The last
column is the largest distance of a port register from its clock's mean
arrival over all registers (254.6 ps for clk and 72.5 ps for cfg_clk).

==============  =========  =========  ================  =========  ================
Interface       Registers  Mean (ps)  Min to max (ps)   Skew (ps)  From mean (ps)
==============  =========  =========  ================  =========  ================
Features in     72         272.1      269.2 to 274.5    5.3        19.9
Weight tiles    133        249.8      242.9 to 273.0    30.1       18.4
Results out     66         251.4      249.4 to 256.8    7.4        5.2
Register port   80         72.5       70.5 to 74.2      3.7        2.1
==============  =========  =========  ================  =========  ================

At FF the port registers lie within 16.8 ps of the clk mean (180.4 ps)
and 2.3 ps of the cfg_clk mean (46.6 ps), and at TT within 17.7 ps and
2.2 ps. The four clock gates of the result skid buffer, whose enable
comes from ``res_tready``, are left out of the table. The sign-off's
clocks check counts the flops at the ends of the scan chains as port
registers as well. It found every port register within 19.9 ps of the
clk mean at SS in R16, against its bound of 44.5 ps (5% of the period),
the farthest being ``u_feature_ingest.port_user[2]``.

5.3 Port slack
--------------

The worst slack of the port paths at these budgets in run R16 is given in
the following table, setup at SS and hold at FF. The only output of the
feature and weight streams is their ready signal, and the only input of
the result stream is ``res_tready``.

==============  =============  ==============  ============  =============
Interface       Setup in (ps)  Setup out (ps)  Hold in (ps)  Hold out (ps)
==============  =============  ==============  ============  =============
Features in     218.3          272.6           2.4           116.3
Weight tiles    65.1           218.4           7.7           75.4
Results out     32.8           142.5           7.6           61.5
Register port   2,659.4        2,598.6         12.7          54.9
==============  =============  ==============  ============  =============

Inside the macro, hold is met by 5.1 ps at FF and setup by 12.3 ps at SS
in R16. The worst hold path runs from one context-splicer bank register
into the scan input of another, a shift path whose hold check the scan
flop's timing model keeps in the ``func`` mode as well. Timed flat at the
top level, with the chip's clock arriving at the macro's pin and the
chip's parasitics around it, such a margin can read a few ps smaller than
the block alone; the chip's flat timing run should judge the macro's inner
hold paths and not only its ports.

5.4 Drivers and loads
---------------------

The macro's constraints assume that each input, clocks and resets
included, is driven by a BUFx4_ASAP7_75t_R and that each output drives
10 fF. The top level must drive each input at least as strongly and load
each output with no more.

6 Resets
========

Each reset is synchronized inside the macro and may be driven
asynchronously. ``rst_n`` must be held low for at least 32 clk cycles and
``cfg_rst_n`` for at least 8 cfg_clk cycles. At power-up, rst_n must stay
low until cfg_rst_n has been low for 8 cfg_clk cycles with cfg_clk and clk
running. After scan shift, both resets are applied in the same order. Inside the macro, the wires
from each reset pin to its synchronizer, and from ``rst_n`` through the
gate of ``res_tvalid`` to that port, are bounded to one period of the
reset's clock.

``rst_n`` is the ARESETn of the feature, weight and result streams. The
feature source, the weight source and the result sink must therefore be
reset together with the macro's core. ``res_tvalid`` is 0 from the fall
of ``rst_n``, through a gate from the pin, and ``feat_tready`` and
``wgt_tready`` are 0 while the core is in reset. Register accesses wait
for the end of a core reset. A core reset abandons the utterance in flight without a
result packet. After it the macro discards feature beats until a start of
utterance and expects L1 tile 0 on the weight stream.

``cfg_rst_n`` clears only the register port. The core keeps computing and
keeps its registers. A register access that meets either reset behaves as
the interface specification, sections 7 and 8 state.

7 Weight source
===============

The weight source repeats one sequence of tiles for every block of 24
frames: the L1 tiles, then L2, L3, L4 and L5, then the P tiles, without a
gap. It needs to know neither the utterance length nor the block count,
and after a reset it begins again with L1 tile 0. The macro drops the P
tiles after each block that does not end its utterance. Each tile begins
with a header, and a tile that does not match the expected one is dropped
and flagged in the error register. The weight store is across the die,
which is why its budget is the largest.

8 Test
======

The macro has 8 scan chains of muxed-D flops. Chains 0 to 6 are on clk
and chain 7 is on cfg_clk. In shift mode both clocks run at 100 MHz,
``scan_en`` and ``test_mode`` are 1 and both resets are held inactive.
``test_mode`` makes the clock gates transparent. In functional mode
``scan_en`` and ``test_mode`` must be 0.

9 Power
=======

9.1 Pins and grid
------------------

The supply pins VDD and VSS are 14 straps each on M9, 1.6 um wide,
running north to south over the full height of the core at a pitch of
20 um.
In R0 the VSS straps are centred at x = 7.456 + 20k um and the VDD straps
at x = 11.056 + 20k um, for k = 0 to 13. The top level feeds the macro
through these straps, so its own M9 straps over the macro must land on
them.

The layers of the macro's grid are listed in the following table. The
rows marked as over the SRAMs belong to the SRAMs' own grid, which
crosses their M4 supply stripes.

=====  ===============================  ==========  ==========  ===========
Layer  Use                              Width (um)  Pitch (um)  Direction
=====  ===============================  ==========  ==========  ===========
M1     Cell rails                       0.018       0.54        east-west
M2     Rails doubled over M1            0.018       0.54        east-west
M5     Core straps                      0.120       2.7         north-south
M5     Straps over the SRAMs            0.120       2.7         north-south
M6     Straps                           0.288       5.4         east-west
M7     Core straps to M8                0.544       20          north-south
M7     Straps over the SRAMs to M8      0.544       8           north-south
M8     Straps                           1.6         20          east-west
M9     Straps and supply pins           1.6         20          north-south
=====  ===============================  ==========  ==========  ===========

9.2 Power and IR drop
----------------------

The sign-off of run R16 measured the power and the static IR drop in the
following table at SS, on the testbench's workload of two back-to-back
utterances of 48 frames. The activity comes from a simulation without
cell delays, so glitch power is left out. The SRAMs count with the power
that the specification states for them, 8 mW for each 256x256 macro,
4 mW for the 256x128 and 2 mW for the 256x64, because their abstract views
carry none. Power and IR drop are therefore estimates.

========================================  ======================
Figure                                    Value (R16, SS)
========================================  ======================
Power on the workload                     87.23 mW (estimate)
SRAMs, at their stated power              57.01 mW (estimate)
Clock network                             12.21 mW
Registers                                 8.42 mW
Other logic                               9.59 mW
Static IR drop on VDD                     1.36%, 8.6 mV (estimate)
Static IR drop on VSS                     1.05%, 6.6 mV (estimate)
========================================  ======================

The drops are measured from the M9 pins with ideal supplies there. The
limit of 2% on each rail is this level's share of the chip's budget.
Drops in the levels above add to the macro's own, so the chip's grid from
the bumps to the macro's pins must stay within the share that remains.

10 Threshold-voltage mix
========================

The cells of the final layout of run R16 are counted by threshold flavour
in the following table (``make vt-report``). Taps, fillers and the SRAMs
are left out. The specification allows at most 25% SLVT cells and any
share of LVT. The SLVT cells are mostly the clock tree, its gates and its
balance buffers.

=======  ======  =======
Flavour  Cells   Share
=======  ======  =======
LVT      33,749  37.1%
RVT      55,094  60.5%
SLVT     2,237   2.46%
All      91,080  100%
=======  ======  =======

11 Accumulator loops
====================

The 41 single-cycle loops of the design, the 40 lane accumulators and the
pooling accumulator (specification, section 4.3), are reported by ``make
loop-report`` at SS in the ``func`` mode. On the final layout of run R16
each loop's worst path is a setup check of clk captured one period after
its launch, every loop register has a timed path back into its own D pin,
and none of the 8 exceptions of the constraints reaches a loop. The loop
paths touch no SRAM. The figures are given in the following table.

=========================================  ========================================
Figure                                     Value (R16)
=========================================  ========================================
Loops met in one cycle                     41 of 41
Worst loop slack                           83.7 ps, pooling accumulator
Worst lane slack                           110.6 ps, channel 1, frame 2
Lane farthest from the clk pin             channel 6, frame 3, at 224.1 um
Insertion delay at its 50 flops            269.0 to 278.2 ps, late arrivals with
                                           the SDC's 5% derate
=========================================  ========================================

12 Release 1.3
==============

Release 1.3 (specification, section 12) changes the function of the macro
and leaves its boundary as in release 1.2. What changes for the chip is
listed in the following table.

=======================  ===================================================
Item                     Change
=======================  ===================================================
Register map             MIN_FRAMES at index 0x005, RW, reset 0, [13:0]
                         (interface specification, section 6.1)
Decision beat            Bit 62 is SHORT, and bit 63 (accept) is 0 when
                         SHORT is 1 (interface specification, section 5)
Software                 MIN_FRAMES = 0 keeps release 1.2's behaviour; a
                         value acknowledged before an utterance's first
                         beat applies to that utterance
Resets                   ``res_tvalid`` is 0 from the fall of ``rst_n``; a
                         write acknowledged during a core reset is kept,
                         and an ENROLL half that completed its word before
                         the reset is not performed again; a
                         request acknowledged before a configuration reset
                         is not performed again; clk must run during the
                         configuration reset at power-up (section 6)
Ports, pins and clocks   Unchanged: no new port, and the pins, layers and
                         outline of the LEF are release 1.2's
Power grid               The core's M5 straps stand 2.7 um apart, not
                         5.4 um (section 9.1); the M9 supply pins are
                         unchanged
Views                    Issued again from release 1.3's layout (run R16),
                         a new layout of the whole macro; the figures of
                         sections 4, 5 and 9 to 11 are R16's
=======================  ===================================================
