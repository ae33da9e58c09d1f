=====================================================
R12 and R13: release 1.3 laid out from its own RTL
=====================================================

Release 1.3 takes ECO 1's minimum utterance length into the RTL and
changes the register port and the result stream under reset
(specification, section 12). It is laid out again from that RTL by the
flow of release 1.2, which is unchanged but for a comment in the
constraints. R12 ran the flow on the first RTL of the change and was
stopped in detailed routing when a review of the change led to a second
RTL commit. R13 is the layout of release 1.3.

Cause
=====

Three defects of the RTL of release 1.2, as patched by ECO 1, were seen
in simulation:

* A write that the core had performed just before a core reset was
  acknowledged to the requester during the reset, and the reset cleared
  it: 17 of the 24 writes of THRESHOLD[0] whose ``reg_ack`` was sampled
  after the core entered its reset read back 0.
* A configuration reset that met ``reg_req`` still raised after its
  acknowledge took it as a new request, performed it with the fields then
  on the pins, and raised a ``reg_ack`` that answered nothing.
* ``res_tvalid`` stayed 1 at the first two clk edges after ``rst_n``
  fell, while AXI4-Stream wants TVALID low from the assertion of ARESETn.

The repairs are RTL changes behind the register and result ports
(commits e37faad and e353ff5), so the layout was built again rather than
patched.

R12: first RTL (commit e37faad)
===============================

R12 is ``make gds`` with 8 threads in a worktree of commit e37faad,
started at 20:25. It was stopped at 22:06 in the first iteration of
detailed routing (80% of it, 15,424 faults), after the review of the
change (design review, section 3) led to commit e353ff5, which no longer
repeats a write that completed an enrolled word and shortens the repeat
window from 8 to 6 clk cycles. Its stages up to route repair, with setup
at SS and hold at FF:

==================  ========  =========  ========  ======  ==========  ======
Stage               WNS (ps)  TNS (ps)   Hold      Cells   Area (um2)  Util.
                                         (ps)                          (%)
==================  ========  =========  ========  ======  ==========  ======
Detailed placement  +11.3     0.0        -11.0     79,772  11,584.4    55.20
Repair              +7.6      0.0        +5.0      80,216  11,616.8    55.27
Clock tree          +1.8      0.0        +4.6      85,648  12,407.6    57.02
Global route        -125.9    -6,155.0   -4.1      85,648  12,407.6    57.02
Route repair        +20.2     0.0        +11.0     89,891  12,727.2    57.72
==================  ========  =========  ========  ======  ==========  ======

The worst paths on the guides after the tree run from ``test_mode``,
which the flow leaves free so that shift paths get hold repair, to the
test enables of clock gates in the context splicer (-125.4 ps). The sign-off's
modes hold ``test_mode`` by case analysis, and route repair met its
margins. On the placed database of R12 the sign-off's crossings check
passed 8 of 8 items, size and structure passed, and the early run passed.

R13: release 1.3 (commit e353ff5)
=================================

R13 is ``make gds`` with 8 threads in a worktree of commit e353ff5 with an
empty ``build/``, started at 21:43. R12 ran beside it until 22:06, and
CI ran beside it from 22:24 to 22:48. Its stages, with setup at SS and
hold at FF, on placement estimates, on the guides and, from detailed
routing on, on extracted parasitics:

==================  ========  =========  ========  ======  ==========  ======
Stage               WNS (ps)  TNS (ps)   Hold      Cells   Area (um2)  Util.
                                         (ps)                          (%)
==================  ========  =========  ========  ======  ==========  ======
Detailed placement  +8.8      0.0        -10.7     80,019  11,603.1    55.24
Repair              +6.2      0.0        +4.9      80,450  11,634.5    55.31
Clock tree          +0.4      0.0        +3.9      86,108  12,492.2    57.20
Global route        -57.3     -3,713.6   -10.5     86,108  12,492.2    57.20
Route repair        +20.0     0.0        +11.7     90,864  12,844.5    57.98
Detailed route      -31.3     -31.3      -8.9      90,864  12,844.5    57.98
ECO, swaps          +10.9     0.0        -5.4      90,864  12,844.5    57.98
==================  ========  =========  ========  ======  ==========  ======

Route repair started its first round at -39.2 ps and -10.5 ps and put in
4,204 hold buffers, and its second, incremental round at +11.2 ps and
+1.3 ps, where it put in 236 more. Its clock report on the guides read
296.4 ps mean insertion and 61.1 ps of skew at SS. Detailed routing took
2 hours 2 minutes on 8 threads (peak 31.0 GB), ended with no violation
after eight passes (28,997, 4,397, 3,094, 89, 9, 6, 6, 0) and laid
954,908 vias. R10's detailed route took 49 minutes on the same 8
threads, with fault counts of the same size in each pass; why R13's took
2.5 times as long (15 hours of CPU time) was not examined.

From the guides to the extracted layout setup fell from +20.0 to
-31.3 ps, on a single endpoint (``u_requantizer.q1_value[5]``, through
a channel select buffer and an AND5 chain, as in R10), and hold at FF
from +11.7 to -8.9 ps, from ``scan_in[0]`` into the first flop of chain
0 (``u_mac_array.lane_activation[28]``). The ECO stage's first branch
made 22 threshold swaps, four of them on the setup path
(``place7616``, ``_085868_``, ``place7680`` and ``_085867_`` to faster
flavours, -31.3 to +16.1 ps on that endpoint) and 18 on hold paths,
which left setup at +10.9 ps and hold at -5.4 ps at FF. The port path
of ``scan_in[0]`` kept that miss, so the stage took its second branch:
hold repair put in 2 buffers, 3 cells changed with 9 beside them, and 12
routed nets were unrouted. The first ECO route stopped at a pin without
an access point (``DRT-1231`` at ``u_context_splicer.bank_row[787]/SE``),
and the stage unrouted the 16 nets around it and routed again.

The second ECO route ended clean after its passes (421 faults after the
first, then 1, 1 and 0), 61 minutes for both routes (peak 34.8 GB). On
its own extraction the swaps made no further change: setup +10.8 ps at
SS, hold +5.4 ps at FF, worst over the corners. The stage ran from about 01:00
to 02:48, the final stage and the GDS to 02:54. The final report, on the
flow's extraction:

=================  ============
Figure             R13, final
=================  ============
Setup at SS        +10.8 ps
Hold at FF         +5.4 ps
Hold at TT         +12.9 ps
Hold at SS         +18.1 ps
Cells              90,867
Cell area          12,845.1 um2
SLVT cells         1,611 (1.77%)
=================  ============

Sign-off and project checks
===========================

``signoff run signoff/moira_sve.toml -D run=... --record`` started on
R13's build at 02:55 from the project folder with the files of this
record's commit before its last bench change. A first attempt with
``--release --record`` together was refused::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

When this record was written (03:27) the run had printed, in seconds from
its start: lock, size (56), structure (72), design (79), bench (164),
crossings (176), equiv (220), coverage (236), grid (523), placement
(544), lvs (814), electrical (874), parasitics (876), slack 36 of 36
(884), corners (885), macros (1,573), exceptions, constrained, clocks
and sdc (1,726) passed, and::

    FAIL  gatesim      0 of 24 items passed, 1527 s
            fail synth/test=registers: fails from seed1, seed2, ones: BENCH FAIL registers:
            reg_ack rose with no request raised since the last acknowledge (at 3.800 ns, clk cycle 4)

Every gate-level run, of the synthesized and of the final netlist, from
random and from all-one start states, stopped at the same place. The
bench's new check of acknowledges without a request judged ``reg_ack``
from time 0, while the port still held its start state: at the first
cfg_clk edges of the power-on reset, before the reset takes effect at the
third, a random ``cross_req`` and acknowledge complete a handshake. RTL
simulation starts its flops at zero and never showed it. The bench now
starts the check once the configuration reset has taken effect, and
passes 16 of 16 items on the RTL; gatesim has not run again with it.
Later the run printed drc (2,089 s), mutants (2,103 s) and routing
(2,381 s) passed, and::

    FAIL  rtl          5 of 6 items passed, 2442 s
            fail registers: 352 of 13052 registers' next states differ from the RTL:
            u_requantizer.bank_value[1][0], u_requantizer.bank_value[1][10], ... and 347 more

All 352 are requantizer bank flops. Synthesis of the new RTL packs the
bank values into other words, as ECO 1's patched synthesis did (R11's
record), so flops named for one bit of the RTL's bank hold another; the
equiv check against the synthesized netlist passed. The fix, names that
match the RTL register by register or the sign-off's entry for moved
registers, was not made. power, ir and record had not ended when the
session stopped (03:37), and no figure was recorded.

The project checks ran beside it on R13's final database: the four-state
check, the scan shift of all 8 chains (12,876 flops), the loop report (41
of 41 single-cycle, worst +104.9 ps), the clock report (clk at SS 294.2 ps
late insertion and 61.5 ps skew, cfg_clk 79.9 and 2.4 ps), the Vt report
(SLVT 1,611 cells, 1.77%) and the outline report (52.9% starting, 58.0%
placed utilization) passed. The views, the integration check and its
fault case, and the layout picture had not ended.

Second sign-off run: gatesim, power and IR drop
===============================================

``signoff run signoff/moira_sve.toml -j 6 -D run=... --only
gatesim,power,ir`` ran on R13's build from 04:07 to about 04:45 the next
morning, from the project folder at commit 2558749 (the mended bench of
commit 294e356), beside the first stages of R14. It printed::

    PASS  power        4 of 4 items passed, 1910 s
    PASS  gatesim      24 of 24 items passed, 2127 s
    FAIL  ir           1 of 2 items passed, 2281 s
            fail drop/VSS: 2.079 % (at most 2), 13.1 mV at clock_tap_2_0 (135.81, 97.74)
    figures: power_mw=87.46

VDD read 1.926% (12.1 mV) at ``clock_delay_cts_190``, beside the same
spot. The mean drop was 1.5 mV on VSS and 1.9 mV on VDD. The worst point
is the clock hub, in the channel between the activation buffers
``u_abuf0`` and ``u_abuf1``, where the sixteen clock taps (BUFx16f), the
trunk's last buffer and two BUFx24 delay buffers of the tree builder
had been legalized into about 3.5 x 3.5 um: a map of the worst drop in
8 um tiles, read from the check's voltage file, gave 13.1 mV there, 2 to
8.5 mV elsewhere in that channel and in the channel between ``u_wbuf0``
and ``u_wbuf1``, and 1 to 7 mV over the open core. The grid in the
channels is fed from the macro grids at their sides. R10's sign-off had
read 1.80% on VDD and 1.53% on VSS; where its worst point lay was not
looked up. R13 is therefore not signed off; R14 spreads the taps
(``runs/r14_release_1_3.rst``).

Pins and outline
================

The pins and the die of R13's floorplan equal those of release 1.2's flow
at commit 3651d67, built to its floorplan stage for the comparison: the
same 308 pin shapes on the same layers and the same die box, dumped from
both floorplan databases by a scratch OpenROAD script and compared byte
for byte.

