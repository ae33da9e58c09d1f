=========
Flow runs
=========

Every run that decided something is listed in the following table, with
its record. Setup figures are at SS and hold figures at FF, both with 5%
OCV and 27 ps of clock uncertainty. Area is the standard-cell area without
taps and macros. A dash marks a figure that the run's last stage does not
give. The RTL column gives the commit of the RTL, and each record names
the commit of the flow.

=====  =======  ==============  ========  =========  ========  ========  =====  =========  ============================
Run    RTL      Stage reached   WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area       Record
                                                     (ps)                       (um2)
=====  =======  ==============  ========  =========  ========  ========  =====  =========  ============================
R00    b999b17  Synthesis       -         -          -         -         -      10,122.8   r00_frames.rst
R01    b999b17  Repair          -70.7     -791.0     5.3       -         -      11,405.6   r01_trial_placement.rst
R02    a513217  Repair          0.8       0.0        5.3       -         -      11,617.5   r02_pipelined_placement.rst
R03    a513217  Global route    -58.5     -17,991.0  -128.3    0         -      12,365.0   r03_first_route.rst
R04    a513217  Final views     -53.2     -          -43.1     0         1      12,441.9   r04_routed.rst
R05    a513217  Route repair    -43.0     -3,987.9   -11.0     0         -      12,730.4   r05_route_repair.rst
R06    a513217  Final views     -60.7     -60.7      -11.0     0         0 (1)  12,552.3   r06_full_pass.rst
R07    a513217  Global route    -77.4     -7,432.2   -4.1      0         -      12,392.9   r07_clock_and_margins.rst
R07a   a513217  Detailed route  +14.7     0.0        -8.9      0         0      12,755.5   r07_clock_and_margins.rst
R08    a513217  Sign-off        -0.3      -0.3       -1.0      0         (2)    12,748.8   r08_clean_signoff.rst
R08b   a513217  Sign-off (3)    +9.0      0.0        +5.2      0         -      12,748.4   r09_clean_signoff.rst
R09    a513217  Sign-off        +9.0      0.0        +5.2      0         0 (4)  12,748.4   r09_clean_signoff.rst
R08c   a513217  ECO (5)         +10.4     -          +8.05     -         0      -          r09_clean_signoff.rst
R10    a513217  Sign-off        +9.0      0.0        +5.2      0         0 (4)  12,748.4   r10_clean_signoff.rst
R10w   a513217  Sign-off (6)    +10.4     0.0        +6.8      0         0 (4)  12,751.8   r10_clean_signoff.rst
R10h   a513217  GDS (7)         +9.0      0.0        +5.2      0         0      12,748.4   r10_clean_signoff.rst
R11    a513217  Sign-off        +9.0      0.0        +5.2      0         0 (4)  12,748.4   r11_eco1.rst
R11e   ECO 1    ECO route (8)   -         -          -         -         321    -          r11_eco1.rst
R11f   ECO 1    ECO route (9)   -         -          -         -         330    -          r11_eco1.rst
R11g   ECO 1    ECO route (10)  -         -          -         -         312    -          r11_eco1.rst
R11p   a513217  Probe (11)      -         -          -         -         82     -          r11_eco1.rst
R11x   ECO 1    Sign-off (12)   +6.4      0.0        +5.2      0         0 (4)  12,768.3   r11_eco1.rst
R12    e37faad  Route (13)      +20.2     0.0        +11.0     0         -      12,727.2   r13_release_1_3.rst
R13    e353ff5  Sign-off (14)   +10.8     0.0        +5.4      0         0      12,845.1   r13_release_1_3.rst
R14    e353ff5  ECO (15)        +16.2     0.0        +5.3      0         100    12,847.4   r14_release_1_3.rst
R15    2a32f8a  Sign-off (16)   +14.1     0.0        +5.4      0         0 (4)  12,806.6   r15_release_1_3.rst
R16    2a32f8a  Sign-off (17)   +12.3     0.0        +5.1      0         0 (4)  12,801.0   r16_release_1_3.rst
=====  =======  ==============  ========  =========  ========  ========  =====  =========  ============================

(1) No routing fault; the sign-off's DRC deck found one V1.S.2 fault in
R06's GDS (see its record).

(2) No routing fault; see the record for the sign-off's DRC deck.

(3) The ECO stage of commit 14b007d on R08's routed database, then the
final stage, the GDS and the sign-off's slack, electrical and clocks
checks only.

(4) No routing fault; the sign-off's DRC deck found no fault of the
judged rules in its 101 windows.

(5) The ECO's wire branch forced on R08's routed database (floor 20 ps,
repair hold margin 8 ps): 46 hold buffers routed with no fault; figures
of the swaps on its extraction, worst over the corners; not taken to the
final stage.

(6) The ECO's wire branch forced on R10's routed database with the trial
settings of commit 41d2d6d (``ECO_FLOOR=20 ECO_REPAIR_HOLD_MARGIN=8``),
then the rest of ``make signoff``: 46 hold buffers, sign-off passed.

(7) The ECO, final stage and GDS of commit 41d2d6d with the trial settings
empty, on R10's routed database: R10's layout again; sign-off not rerun.

(8) ECO 1's first layout attempt on R11's final database (commit
79fa27c): 189 cells added and 94 removed; its incremental route ended
with 321 markers along clock trunk nets that it had unrouted. The RTL
column names the patch of ``eco/moira_sve_eco1.patch`` on a513217.

(9) ECO 1's second layout attempt (commit b7e2c22), with the clock nets
beside the new cells kept routed: 330 markers, of the same kinds and
places; the large scan-enable nets that gained new pins were rerouted
whole.

(10) ECO 1's third layout attempt (commit 7a0bd15), with the nets whose
low wires ran over a new cell unrouted too, and the nets of the markers
left after a route routed afresh: 312 markers, the same 312 after a
fresh route of every net that they named.

(11) Release 1.2's final database from R11, unpatched, routed again with
one small net unrouted, three iterations: 82 spacing markers between the
clock trunk's rule nets and the rails, which the router did not remove.

(12) ECO 1 routed again from its guides (commits 5678961 and e5c7358):
every wire destroyed, clean route; the release's ECO stage added 33
buffers. Its sign-off (``signoff/moira_sve_eco1.toml``, in the clone's
worktree) failed the clock check: clock slew at TT of 98.1 ps behind the
new clock gate, limit 60 ps.

(13) The flow on the first RTL of release 1.3, stopped in the first
iteration of detailed routing when the RTL changed again; figures of the
route repair stage on the guides.

(14) Release 1.3's first layout: figures of the final report; no
routing fault. Its sign-off failed rtl (352 requantizer bank flops named
for other bits) and gatesim (the bench's power-up judgement of
``reg_ack``); a second run of gatesim, power and ir, with the mended
bench, passed gatesim (24 of 24) and power (87.46 mW) and failed ir
(2.08% on VSS at the clock hub). No record was written.

(15) Release 1.3 again, with synthesis that keeps the RTL's register
names and the clock taps spread beside the hub (flow commits 2558749 and
3383396): figures after the ECO stage's threshold swaps; its ECO route
stopped with 100 routing markers, so no GDS and no sign-off.

(16) Release 1.3 with the register bridge's acknowledge kept through a
core reset (RTL commit 2a32f8a) and route repair repairing slew again
after its incremental route (flow commit e9f548a). Its first ECO stage
stopped with 103 routing markers, 100 of them at clock nets under the
non-default rule; the second, at flow commit 7a319a8 (slew swaps, the
rule of untouched nets lifted for the ECO route), routed clean. Figures of
the sign-off, which failed ir only (2.60% on VDD, 2.03% on VSS at the
clock hub's channel).

(17) R15's flow with the core's M5 straps every 2.7 um (flow commit
9a74cfc), ``make gds`` with 12 threads from the grid stage: placement and
tree as R15's, no global-route overflow, detailed route clean (1 hour 30
minutes), and an ECO stage of threshold swaps alone (10 hold swaps, one
slew swap). Figures of the sign-off, which passed (28 checks; static drop
1.36% on VDD, 1.05% on VSS).
