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

The macro measures 276.048 by 172.530 um. In its final layout of run R06
it holds six SRAM macros and 88,537 placed cells, of which 0.39% are SLVT
(341 cells), 62.7% RVT and 36.9% LVT.

2 Views
=======

The views handed over are listed in the following table. Each is built by
make from the block's checkout.

===========================  =================================================
View                         Content
===========================  =================================================
build/moira_sve/final.gds    Final layout of the macro
build/moira_sve/final.def    Final placement and routing
build/moira_sve/final.v      Final Verilog netlist, scan chains included
build/moira_sve/final.spef   Extracted parasitics
constraints/func.sdc         Constraints of the ``func`` mode
constraints/shift.sdc        Constraints of the ``shift`` mode
===========================  =================================================

A LEF abstract and Liberty timing models of the macro are not written by
the flow yet. In run R06 the ECO stage did not complete, so its final views
were written from the routed database by the final stage in a run folder
of their own (``build/r06_noeco``).

The kit provides the SRAMs only as abstract views with a typical Liberty
model. Their cells in the GDS are empty, and the timing and IR figures
that rest on them are estimates.

3 Placement and pins
====================

The macro is placed unrotated. It contains SRAM macros and standard cells
of a FinFET kit, whose transistor gates all run in one direction, so only
R0, MX, MY and R180 are legal. The pin edges below hold for R0.

The pins are grouped by interface in the following table. Pins on the
north and south edges are on M5, and pins on the east and west edges on
M4.

=================  ============================================  =======  =====================================
Interface          Ports                                         Edge     Span
=================  ============================================  =======  =====================================
Features in        feat_tdata, feat_tuser, feat_tlast,           north    over the activation buffers, in the
                   feat_tvalid, feat_tready                               east half of the macro row
Weight tiles in    wgt_tdata, wgt_tlast, wgt_tvalid, wgt_tready  north    over the weight buffers, in the west
                                                                          half of the macro row
Results out        res_tdata, res_tlast, res_tvalid, res_tready  east     below the enrollment memory
Register port      reg_req, reg_we, reg_addr, reg_wdata,         west     the lowest 30 um
                   reg_ack, reg_rdata
Clocks and resets  clk, cfg_clk, rst_n, cfg_rst_n                south    x = 5 to 11 um, 2 um apart
Test               scan_en, test_mode, scan_in, scan_out         south    east of the clock pins
=================  ============================================  =======  =====================================

The exact pin positions are set by ``flow/moira_sve/pins.tcl`` and can be
read from the final DEF.

Signal routing inside the macro uses M1 to M7, and M8 and M9 carry its
supply straps.

4 Clocks
========

Both clocks enter within 20 um of the south-west corner, where the chip's
clock spine taps in. ``clk`` runs at 1.125 GHz and ``cfg_clk`` at 200 MHz,
asynchronous to it. In scan shift both run at 100 MHz. The insertion delay
of clk inside the macro is limited to 350 ps and its skew to 80 ps, to
match the neighboring engines. The figures measured on the final layout of
run R06, with extracted parasitics and the late arrivals under the SDC's
5% derate (``make clock-report``), are given in the following table. The
insertion delay and the skew of clk miss their limits at SS.

=========  ==============  ==========  ==============  ==========
Clock      Insertion, SS   Skew, SS    Insertion, FF   Skew, FF
=========  ==============  ==========  ==============  ==========
clk        354.4 ps        87.8 ps     247.5 ps        71.9 ps
cfg_clk    93.9 ps         6.5 ps      58.0 ps         6.7 ps
=========  ==============  ==========  ==============  ==========

5 Port timing
=============

The budgets in the following table are the time taken outside the macro,
for inputs and outputs alike.

==============  ========  =======
Interface       Clock     Budget
==============  ========  =======
Features in     clk       356 ps
Weight tiles    clk       489 ps
Results out     clk       445 ps
Register port   cfg_clk   2.0 ns
==============  ========  =======

Each budget counts from the mean arrival of its clock at the macro's
registers, not from the clock pin. The macro's insertion delay is
therefore outside the budget, and the top level must clock the partner
registers of these ports at about the same time as the macro's own
registers, which is the arrival at the clock pin plus the insertion delay
of section 4. Every stream input and output is registered at the port,
and the port registers are held near the mean arrival.

The macro's constraints assume that each input, clocks and resets
included, is driven by a BUFx4_ASAP7_75t_R and that each output drives
10 fF. The top level must drive each input at least as strongly and load
each output with no more.

6 Resets
========

Each reset is synchronized inside the macro and may be driven
asynchronously. ``rst_n`` must be held low for at least 32 clk cycles and
``cfg_rst_n`` for at least 8 cfg_clk cycles. Inside the macro, the wire
from each reset pin to its synchronizer is bounded to one period of the
reset's clock.

``rst_n`` is the ARESETn of the feature, weight and result streams. The
feature source, the weight source and the result sink must therefore be
reset together with the macro's core. While the core is in reset,
``feat_tready``, ``wgt_tready`` and ``res_tvalid`` are 0 and register
accesses wait. A core reset abandons the utterance in flight without a
result packet. After it the macro discards feature beats until a start of
utterance and expects L1 tile 0 on the weight stream.

``cfg_rst_n`` clears only the register port. The core keeps computing and
keeps its registers. A register access that meets either reset behaves as
the interface specification, section 7 states.

7 Weight source
===============

The weight source repeats one sequence of tiles for every block of 24
frames: the L1 tiles, then L2, L3, L4 and L5, then the P tiles, without a
gap. It needs to know neither the utterance length nor the block count,
and after a reset it begins again with L1 tile 0. The macro drops the P
tiles after each block that does not end its utterance. Each tile begins with a header, and a tile that does not match
the expected one is dropped and flagged in the error register. The weight
store is across the die, which is why its budget is the largest.

8 Test
======

The macro has 8 scan chains of muxed-D flops. Chains 0 to 6 are on clk
and chain 7 is on cfg_clk. In shift mode both clocks run at 100 MHz,
``scan_en`` and ``test_mode`` are 1 and both resets are held inactive.
``test_mode`` makes the clock gates transparent. In functional mode
``scan_en`` and ``test_mode`` must be 0.

9 Power
=======

The supply pins VDD and VSS are on M9. The macro is signed off for a
static IR drop of at most 2% on each rail at SS, measured from its M9
pins. That limit is this level's share of the chip's budget. Drops in the
levels above add to the macro's own, and the chip's grid from the bumps
to the macro's pins must stay within the share that remains. On the
final layout of run R06 the sign-off measured 82.37 mW on the workload at
SS and a static drop of 1.72% (10.9 mV) on VDD and 1.71% (10.8 mV) on VSS,
fed at the M9 pins. Both rest on the abstract SRAM views, with 8 mW for
each 256x256 macro, 4 mW for the 256x128 and 2 mW for the 256x64 (57.0 mW
in all), and are therefore estimates.

10 Figures to come
==================

The figure in the following table is not yet given for the macro.

============================================  ===========================
Figure                                        Section
============================================  ===========================
LEF abstract and Liberty views                2
============================================  ===========================
