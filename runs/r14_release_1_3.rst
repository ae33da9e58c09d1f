=================================================
R14: release 1.3 with RTL names and spread taps
=================================================

R13, release 1.3's first layout, failed two checks of its sign-off that
the layout itself decides (``runs/r13_release_1_3.rst``): rtl, on the
names of 352 requantizer bank flops, and ir, on the static drop at the
clock hub (2.08% on VSS against 2%). R14 is ``make gds`` again from the
same RTL (commit e353ff5) with two changes of the flow.

Changes
=======

Synthesis (commit 2558749)
--------------------------

Yosys's ``memory`` pass inside ``synth`` had merged the 40 write ports of
the requantizer's bank (40 words of 32 bits, all written at once) into
wide ports, and ``opt_mem_widen`` then widened the memory by a factor of
4 (``Widening base width of memory u_requantizer.bank_value ... by
factor 4`` in R13's synthesis log). ``memory_map`` named the 1,280 flops
``bank_value[0..9][0..127]``, so that a flop named for a word and bit of
the RTL held another, and the sign-off's rtl check, which pairs registers
by name, found 352 next states that differ. Release 1.2's synthesis had
widened other memories but not the bank. ``flow/lib/synth.tcl`` now runs
``proc``, ``opt_clean`` and ``memory -nowiden`` ahead of ``synth``, so
every memory becomes flops word by word before the coarse passes.

A trial synthesis (``make synth`` into a scratch folder) named the bank
``bank_value[0..39][0..31]`` as the RTL does, with 12,875 flops against
R13's 12,876 and a cell area 0.12% larger (23,781.8 against 23,752.7 in
Yosys's own count). The sign-off's rtl check, run on its own (``--only
rtl``) on R14's scan-stitched database (``3_scan.odb``, copied with the
synthesized netlist into a scratch folder), passed 7 of 7 items in 560 s;
627 of 40,172 compare points (multiplier products) rest on its random
runs, as in release 1.2.

Clock taps (commit 3383396)
---------------------------

A second sign-off run on R13 (gatesim, power and ir) found the worst
static drop at the clock hub, where ``flow/moira_sve/clock.tcl`` put all
sixteen taps (BUFx16f) at one point and the legalizer packed them, the
trunk's last buffer and two BUFx24 delay buffers of the tree builder into
about 3.5 x 3.5 um of the channel between ``u_abuf0`` and ``u_abuf1``.
The taps now stand in two columns 5 um apart, rows 2.7 um apart, beside
the hub (``tap_step_x`` and ``tap_step_y`` in
``flow/moira_sve/clock_cells.tcl``): in R14 they span x 130.4 to
135.5 um and y 89.6 to 108.5 um, and the hub stays at (132.9, 99.2) um.

Before routing, a scratch OpenROAD run of ``analyze_power_grid`` on the
clock-tree databases (own settings: SS Liberty, placement parasitics, an
input activity of 0.02, not the sign-off's activity or sources) read the
worst VSS drop in that channel as 19.9 mV on R13 and 12.9 mV on R14. Its
absolute figures are not the sign-off's (its worst point lay elsewhere,
at 41 mV); only the comparison was used.

R13's first stages up to the clock tree were not reused: R14 ran from an
empty ``build/``. The run was started at 04:05 with commit 2558749 and
stopped in route repair at 04:51, when the IR result came in; it was
restarted at 04:51 on commit 3383396 from the clock tree, with
synthesis, floorplan, scan, grid, placement and repair kept, since their
inputs had not changed.

Stages
======

R14 is ``make gds`` with 8 threads in a worktree of commit 3383396
(build folder under ``/var/cache``). CI (``.ci/run`` on a clean clone of
commit 3383396 with HOME empty) ran beside it from 05:07 to 05:33 on six
other cores and passed. The stages, with setup at SS and hold at FF, on
placement estimates, on the guides and, from detailed routing on, on
extracted parasitics:

==================  ========  =========  ========  ======  ==========  ======
Stage               WNS (ps)  TNS (ps)   Hold      Cells   Area (um2)  Util.
                                         (ps)                          (%)
==================  ========  =========  ========  ======  ==========  ======
Detailed placement  -17.9     -135.8     -10.6     80,176  11,632.5    55.30
Repair              -2.8      -7.3       +5.1      80,646  11,666.8    55.38
Clock tree          -0.7      -0.7       +4.4      85,949  12,473.4    57.16
Global route        -61.8     -5,872.2   -9.7      85,949  12,473.4    57.16
Route repair        +20.0     0.0        +12.0     90,898  12,847.4    57.99
Detailed route      +16.2     0.0        -2.2      90,898  12,847.4    57.99
ECO, swaps          +16.2     0.0        +5.3      90,898  12,847.4    57.99
==================  ========  =========  ========  ======  ==========  ======

Global routing ended with no overflow (M2 33.5%, M3 29.1%, M4 26.0% of
resources used after route repair). The clock tree's budget report gave
the trunk 131.5 ps against its budget of 100 ps, as in R13 (132.2 ps), and
the trees 209.4 ps against 220 ps; the sinks' arrivals below the taps
ranged from 286.7 to 340.9 ps (R13: 289.4 to 341.2 ps). Route repair's
clock report on the guides read 299.3 ps mean insertion and 54.4 ps of
skew for clk at SS (R13: 296.4 and 61.1 ps).

Detailed routing ran from 05:31 to 07:45 (1 hour 57 minutes of routing
after pin access, 14.7 hours of CPU time, peak 31.1 GB) and ended with no
violation after passes of 29,515, 4,272, 3,171, 107, 1, 1 and 0 faults,
much as R13's did. On the routed extraction setup was +16.2 ps at SS and
hold -2.2 ps at FF on one endpoint.

ECO stage: stopped with routing markers
=======================================

The ECO stage's threshold swaps (14, all on hold paths) left setup at
+16.2 ps and hold at +5.3 ps, worst over the corners, but 80 nets broke
their Liberty slew limit on the routed extraction (R13 had 95), so the
stage took its wire branch: ``repair_design`` and the repairs changed 3
cells, with 10 beside them, and unrouted 24 routed nets. Its detailed
route stopped at a pin without an access point (``DRT-1231`` at
``u_mac_array.lane_activation[21]/SE``); the stage unrouted the 11 nets
around it and routed again, as in R13. That second route read 444, 204
and 208 faults after its first passes and then 100 in every later pass
up to the router's last (``FLW-0952``, ``make`` error at 09:29,
``reports/9_2_eco_drc.rpt``): 40 metal spacing, 29 shorts, 27
end-of-line keep-outs, 3 end-of-line spacing and 1 cut short. 36 of them
pair a supply net with a clock net (``clknet_0_*`` below the taps, and
``clknet_0_cfg_clk``) at places across the die, such as (19.8, 32.7) um
and (242.4, 121.5) um, which the ECO did not unroute; the other nets with
most markers are two route-repair nets in the hub's channel,
``net11725`` (26) and ``net21704`` (17), around (130 to 137, 128 to
140) um. R11p (``runs/r11_eco1.rst``) saw markers of the first kind when
it routed release 1.2's final database again. Why this route kept them
while R13's second ECO route ended clean was not found. No GDS was
written, and neither the sign-off nor the project checks ran on R14; the
tap change's effect on the IR drop is therefore known only from the
scratch estimate above.

Still to do: an ECO route that ends clean on R14's routed database (for
one, unrouting the supply-marker clock nets too, or meeting the 80 slew
limits by sizing alone without new wires), then the final stage, the GDS,
the whole sign-off with ``--record``, the release run and the project
checks.
