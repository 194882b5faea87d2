Runs 35 to 41: spare cells in the base and ECO 1
================================================

Release 1.3 puts spare cells into the base layout and makes the APL band
hysteresis as a metal-only change on it (specification, section Spare cells
and ECO 1). Runs 35 and 36 are the first builds of the base with spares.
Run 35 also carried the first trials of the ECO stage, which found four
faults of the stage and one of the spare plan (design review R7-10).

Builds
------

Run 35 is ``make views`` in a clean checkout at d642ae4, with the ECO
stage's pin margin (cc22e56) pulled in before that stage ran. Its spare
groups were spread over the boxes of the budget controller's and the
registers' flip-flops, and tied after the design's tie sharing. Run 36 is
``make views`` in a clean checkout at 7205643, where the spares are tied as
they are created and the placement stage checks for unconstrained endpoints
after stitching again (the check after tie sharing had counted 1,302 tied
macro and spare pins as unconstrained in a CI rehearsal). Its final stage
ran again at beb6aa9, which connects the supply pins of the dont_touch
spares (below). The stages up to the grid of both runs are those of the
same inputs.

Placement and spares
--------------------

The placement stage added 54 groups, 1,242 spare cells and 378 tie cells of
their own, and stitched the 54 spare flip-flops into the chains, which came
out at 1,269 and 1,270 flip-flops (10,154 in all). Within 250 um of the
budget controller's and the registers' boxes it counted::

    within reach sg13g2_nand2_1    160, ECO 1 needs  48
    within reach sg13g2_nor2_1     160, ECO 1 needs  34
    within reach sg13g2_a21oi_1    120, ECO 1 needs  46
    within reach sg13g2_o21ai_1    120, ECO 1 needs  52
    within reach sg13g2_inv_1      120, ECO 1 needs  39
    within reach sg13g2_xnor2_1     40, ECO 1 needs  10
    within reach sg13g2_xor2_1      40, ECO 1 needs   3
    within reach sg13g2_buf_4       40, ECO 1 needs  10
    within reach clk_px             26, ECO 1 needs   7
    within reach hclk               14, ECO 1 needs   4

The first try tied the spare inputs into the design's shared tie cells, and
the wire repair stopped on a tie net whose spare load it could not buffer
(``RSZ-3006``, ``Load pin 'spare_grid_50_nand2_0/A' is dont_touch``). Each
group now has tie cells of its own beside it, kept out of repair.

The clock tree read -0.02 ns of setup and global routing -0.17 ns with no
overflow in both runs; detailed routing ended with no violation.

ECO stage and the pin margin
----------------------------

The ECO stage now counts every pin above 88% of its own load or slew limit
as a miss and buffers it like a violation, since run 32 ended with the
PLANE capture flops at 299.8 fF of 300 fF. Its rounds::

    run 35: round 1, setup -0.666 ns at slow, hold -0.098 ns at fast (-0.108 ns at slow), 132 slew and capacitance misses
    run 35: round 2, setup 0.144 ns at slow, hold 0.051 ns at fast (0.120 ns at slow), 7 slew and capacitance misses
    run 35: round 3, setup 0.149 ns at slow, hold 0.053 ns at fast (0.117 ns at slow), 1 slew and capacitance misses
    run 35: round 4, setup 0.188 ns at slow, hold 0.053 ns at fast (0.119 ns at slow), 0 slew and capacitance misses
    run 36: round 1, setup -0.958 ns at slow, hold -0.124 ns at fast (-0.183 ns at slow), 139 slew and capacitance misses
    run 36: round 2, setup 0.152 ns at slow, hold 0.052 ns at fast (0.096 ns at slow), 4 slew and capacitance misses
    run 36: round 3, setup 0.152 ns at slow, hold 0.054 ns at fast (0.102 ns at slow), 5 slew and capacitance misses
    run 36: round 4, setup 0.151 ns at slow, hold 0.054 ns at fast (0.092 ns at slow), 0 slew and capacitance misses

``checks/pin_margin.tcl`` on run 35's final database with the ECO's last
slow extraction passed: the worst load 0.859 of its limit
(``u_table_r.dout[4]``, 257.8 of 300 fF), the worst output slew 0.766 and
the worst input slew 0.878 (``u_errors.u_sram/A_DIN[59]``). On release
1.2's layout with the sign-off's extraction the same check fails at 0.999
and 0.941.

Run 35's final layout holds 44,840 cells: 1,242 spare cells and 378 spare
tie cells, and 43,220 others against release 1.2's 43,409.

Sign-off of run 35's base
-------------------------

The sign-off (``signoff run signoff/sfc.toml`` at 4ec8081 on run 35's
build) passed 28 groups with the spares in place and no entry for them:
among them equivalence, crossings, structure, the gate-level bench (24 of
24), electrical, slack, clocks, DRC and LVS, and ``record``, whose 19
figures lie within 2% of release 1.2's::

    power_mw=101.21 setup_slack_ns=0.18761 hold_slack_ns=0.053397 synth_cells=25667
    SIGNOFF FAIL sfc (not signed off): 28 passed; failed: grid, ir, rebuilt; not applicable: frozen, levels, faults

Power at the workload over its traffic is 101.21 mW against release 1.2's
101.55 mW. The sign-off's power of each instance gives the spare cells
0.242 mW, nearly all of it in the 54 clocked flip-flops; the share of the
clock tree buffers that reach them is not split out. It failed the grid
check::

    fail pins: 3132 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_budget_08_nand2_3/VDD, ...

These are the supply pins of the 1,566 dont_touch spare cells (all but the
flip-flops), which ``global_connect`` passes over. For the same reason the
drop analysis could not run (``the current of spare_budget_08_nand2_3 ...
cannot be counted, since their supply pins are on no supply net``). The final stage now lifts
the flag around its ``global_connect`` (beb6aa9), and run 36's final stage
ran again with it. ``rebuilt`` fails as expected, since the committed views
are release 1.2's.

Sign-off of run 36's base
-------------------------

Run 36's sign-off (``signoff run signoff/sfc.toml`` at beb6aa9) failed
``rebuilt`` alone, since the committed views are release 1.2's; the grid and
drop checks pass with the spares' supply pins connected::

    SIGNOFF FAIL sfc (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, faults

``checks/pin_margin.tcl`` on its final database with the sign-off's slow
extraction passed::

    pin_margin: capacitance worst 0.876 of limit at u_plane1.dout[36]$_DFF_P_/Q (262.79 fF / 300.00 fF), 41894 pins
    pin_margin: slew worst 0.753 of limit at _24209_/Y (1888.88 ps / 2507.40 ps), 45058 pins
    pin_margin: input slew worst 0.870 of limit at u_plane1.u_sram/A_DIN[15] (517.91 ps / 595.20 ps), 118482 pins
    PASS pin_margin: every pin within 0.90 of its capacitance limit and 0.90 of its slew limit

======================================  =================  =================
figure (sign-off)                       release 1.2        run 36
                                        (run 32)
======================================  =================  =================
power at the workload, typical          101.55 mW          101.17 mW
clock network                           22.52 mW           21.83 mW
registers                               22.15 mW           22.39 mW
logic                                   7.93 mW            8.01 mW
macros                                  48.94 mW           48.94 mW
setup at slow                           +0.170 ns          +0.151 ns
hold at fast                            +0.061 ns          +0.054 ns
hold at slow                            +0.064 ns          +0.092 ns
clock-pin slew at typical               119 ps             120 ps
worst load against its limit            299.8 of 300 fF    262.8 of 300 fF
static drop, VDD                        0.33%              0.33%
placed cells                            43,409             44,841
spare cells and their tie cells         \-                 1,242 and 378
mutants caught of 30 / of 20            30 / 19            29 / 19
line and branch coverage                98.75 / 98.89%     98.75 / 98.89%
======================================  =================  =================

Every own check passed on run 36's build: the scan shift through the eight
chains (41,158 bits compared, the spares included), the four-state reset on
the synthesised and final netlists, the grid current (worst 28.5% of the
limit, Metal1, at 1.25 times the load), no TopMetal2, the outline and scan
targets, the abstract, the timing models (-41 to +43 ps of the block's),
the netlist against the DEF and GDS, the eight MBIST fault cases on the RTL
and the final netlist, the pin margin and the power window. The abstract,
power window and map scripts ran at abfd45b, which reads the ``[power]``
table from ``signoff/sfc_common.toml``; at beb6aa9 they still looked for it
in ``signoff/sfc.toml`` and could not run.

The mutant survivors are 14 (the TAP's Test-Logic-Reset decode) and 111 (a
collecting word's valid term), both listed in the README. The record check
held all 19 main figures within 2% of release 1.2's. Run
36 is not the base of release 1.3, since its spare groups are the spread
ones that ECO 1's timing cannot use (below).

ECO 1 trials on run 35
----------------------

The first trial, on run 35's routed database, stopped in detailed routing::

    [ERROR DRT-0222] Pin spare_registers_30_tielow_0/L_LO is not visited by any guide

The stage had started the incremental global route after its edits, so the
global router saw no changed net. It now starts before the first edit. The
second trial, on the final database, routed and passed its antenna rounds,
but the final stage could not read its own SPEF::

    [ERROR STA-1670] build/sfc_eco1/final/sfc.spef line 43414, syntax error

A fanout branch net had been named after an escaped bus bit
(``eco1_u_regs\.phase_index\_4\__branch_...``). New nets now take letters,
digits and underscores only. The third trial bound 232 logic cells, 11
registers and 11 fanout buffers, joined two spare diodes (one on a base tie
net that the router had moved aside), and routed with no violation.

Its sign-off trial with the ECO configuration (no views committed) failed
``frozen`` on nine layer items and passed the seven kept items (ports, pins,
pin order, outline, placement, base layers and clock tree)::

    fail layer/Metal1: 1577 changes: _00343_ (Via1_YY new at 1300.32 63.42), ...

The frozen table had listed the signal layers as the ones allowed to change,
while the sign-off reads ``layers`` as the layers that must not change. It
now lists the grid's top layers (TopVia1 to TopMetal2), and the frozen check
alone on the same layout passed 11 of 11 items::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3080

The stage had joined or cut 416 nets; the router moved the others aside.
The same sign-off trial on the ECO 1 layout (stopped after the slack
check) passed equivalence of the reconnected netlist against the
synthesised patched RTL (6 of 6 items), lock, design, size, structure,
antenna, placement, bench, routing, crossings, coverage, parasitics and LVS.
Besides ``frozen`` and ``rebuilt`` it failed the grid check on the spares'
supply pins (its final stage predates the fix above), setup, and fanout::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst _21366_/X 12 (at most 8)
    fail setup/func/slow_1p08V_125C: -8.1885 ns (at least 0), spare_budget_05_sdfrbpq_0/Q to u_budget.band[1]$_DFFE_PP_/D; 13 of 23658 endpoints miss, by 31.85 ns in all

``_21366_`` drives ``u_regs.settings_reset_n``, to which the stage had
joined the four HYSTERESIS flip-flops' reset pins directly. Reset pins now
join within the fanout limit like every other load.

ECO 1's timing on the extracted layout missed setup by far::

    whole block: setup -8.188 ns at slow, hold 0.053 ns at fast and 0.121 ns at slow
    u_budget.threshold_counted[0]           -3.825     0.459     1.336
    u_budget.band[1]                        -8.188     0.579     1.741
    u_regs.ahb_hrdata[24]                    7.561     0.691     2.058

The band path from ``apl`` through the 9-bit sum and the compares is 15
drive-1 gates, and they were bound alternately to the budget controller's
and the registers' groups, 100 to 300 um apart, so most gates drove 50 to
120 fF of wire at 0.6 to 1.6 ns each. Binding by logic depth beside each
gate's drivers brought the estimate on placement to -5.4 ns, still short,
because the groups themselves stood 90 um and more apart. Packing the 22
budget groups and the 14 register groups on a 30 um lattice round the
middle of each unit's flip-flops (trial placement at the commit after
beb6aa9) gave, with ideal clocks and placement estimates::

    band[1]               +0.571 ns
    band[0]               +0.425 ns
    threshold_counted[2]  +1.852 ns

This is design review R7-10. The base with packed groups has not been built
yet, so ECO 1 is not signed off.

Run 37
------

Run 37 is ``make views`` in a clean checkout at 02c57e3, with the packed
groups; its stages up to the grid were taken from run 36's build, since
their inputs are the same. It read -0.01 ns of setup after the clock tree
and -0.16 ns at global route with no overflow, and detailed routing ended
with no violation. It was stopped before its ECO stage, and its routed
database is kept for the next build of the base.

A trial of ECO 1 on run 37's routed database (before the base's own ECO
stage, and without the antenna rounds) bound the patch a mean 50 um from
the drivers of its inputs and routed it with no violation. On its
extraction the band path improved from -8.188 to -0.996 ns at slow, still
short of the +0.10 ns target, while the counted bits read +0.164 to
+0.933 ns and every ECO register's hold is +0.35 ns or more::

    u_budget.threshold_counted[0]            0.164     0.488     1.445
    u_budget.band[0]                        -0.996      0.44     1.322
    u_budget.band[1]                        -0.869       0.5     1.496

One fanout buffer took the THRESHOLDS clock gate's enable pin as the load
it moved, which puts a buffer into a gating path; the stage should move a
data load instead. Both are left for the next attempt.

Second ECO 1 trial on run 37
----------------------------

The first trial's band path had two causes. Its 15 gates were bound one
after another beside the drivers of their inputs, so that each gate took
the nearest free spare left and the path wandered over the register groups
(stages of 20 to 80 fF), and the 9-bit sum of apl and HYSTERESIS stood
ahead of the 9-bit compares. Two changes were made:

- The compare is split at the nibble (specification, section Spare cells
  and ECO 1). The patch is 262 cells and 12 gates deep from ``apl`` to the
  band registers, against 232 cells and 15 gates. Yosys's SAT proof of the
  new ``eco/eco1/logic.sv`` against the old one passed, and failed on a
  copy with the H = -1 term off by one.
- The ECO stage gives each patch cell a place where its nets pull it, with
  the longest paths pulling hardest, binds the cells from the longest paths
  down and moves them twice more towards their bound neighbours. A fanout
  branch now moves a patch pin, or else a base data pin, never a clock gate's
  enable. The stage also counts the free spares within 250 um of the budget
  controller and the registers against twice what the patch takes.

The trial ran on the same routed database, without the antenna rounds,
since that database predates the base's own antenna repair. Within reach
the patch takes 56 of 174 NAND2, 45 of 173 NOR2, 47 of 129 A21OI, 51 of
130 O21AI, 46 of 130 inverters, 11 of 43 XNOR2, 6 of 43 XOR2, 7 of 29
``clk_px`` and 4 of 14 ``hclk`` flip-flops, and 9 buffers went to fanout
branches. The stage joined or cut 459 nets and detailed routing ended with
no violation. On its extraction (``eco/eco_timing.tcl``)::

    u_budget.threshold_counted[0]            1.382      0.47     1.377
    u_budget.threshold_counted[1]            1.075     0.351     0.991
    u_budget.threshold_counted[2]            1.282      0.48     1.426
    u_budget.band[0]                         0.277     0.366     1.073
    u_budget.band[1]                         0.404     0.423     1.236

================================  ==============  ==============
ECO register, setup at slow       first trial     second trial
================================  ==============  ==============
``u_budget.band[0]``              -0.996 ns       +0.277 ns
``u_budget.band[1]``              -0.869 ns       +0.404 ns
``threshold_counted``, worst      +0.164 ns       +1.075 ns
hold at fast, worst ECO register  +0.352 ns       +0.351 ns
patch cells / depth               232 / 15        262 / 12
================================  ==============  ==============

The whole-block figures of both trials (-0.155 ns setup, -0.089 ns hold)
are the base's before its own ECO stage. The global-route estimate that the
stage now reports read +1.465 ns for ``band[0]``, about 1.2 ns better than
the extracted layout, as it did for the first binding (+0.101 against
-0.996 ns), so it serves to compare bindings only.

Run 37's ECO stage
------------------

The base's ECO stage was first started on run 37's routed database with
eight route threads in place of the Makefile's fourteen. Since detailed
routing repeats exactly only at one thread count, a release run from a clean
checkout would not have rebuilt that layout, so it was stopped in its second
round and started again with the default thread counts.

That run stopped in its third round (setup +0.163 ns at slow, hold +0.030 ns
at fast), in the design repair that follows hold repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7623/X' and net 'net7623' at grid (946800, 910800): found route to 1 pins, expected 2

The resizer builds a repaired net's tree from its global route, and this
net's route inside the incremental global route reached one of its two
pins. Design repair inside the incremental route now catches that error,
ends and restarts the incremental route so that every changed net has a
route again, and runs once more; a second stop is reported and left to the
next round's extraction. A rerun of the third round alone from the second
round's database could not show the fix, because a fresh session stopped
earlier on EST-0104 (inconsistent parasitics state) in the table clock
balancing, so the stage ran again whole from the routed database.

With that change the stage ran to its end, but the error came back on the
same net at every repair, before and after the routes were brought up to
date, so the refresh mended nothing. The round's four hold cells, judged
at +0.061 ns on estimates, read +0.010 ns at fast once extracted
(``u_plane_writer.hold_bank[170]``, scan data), and the fourth round's hold
repair, run after a refresh, saw +0.061 ns again and added nothing::

    eco: round 3, setup 0.163 ns at slow, hold 0.030 ns at fast (0.160 ns at slow), 0 slew and capacitance misses
    eco: round 4, setup 0.163 ns at slow, hold 0.010 ns at fast (0.159 ns at slow), 0 slew and capacitance misses
    eco: after, setup 0.163 ns at slow, hold 0.010 ns at fast (0.159 ns at slow), 0 slew and capacitance misses

The stage now reports the stop and goes on without the refresh. That
change has not run yet.

Run 37's sign-off
-----------------

``make signoff-run`` on run 37's final layout (the stage as above, at
9af4f48) passed 29 groups and failed ``record`` only because nothing failed
under its pending row any more, which is now removed; ``rebuilt`` stays open
(views not committed)::

    figures: ... power_mw=101.15 ... setup_slack_ns=0.1634 hold_slack_ns=0.010262 ...
    SIGNOFF FAIL sfc (not signed off): 29 passed; failed: record; open: rebuilt; not applicable: frozen, levels, faults

==========================  ===============  ===============
figure (sign-off)           run 36           run 37
==========================  ===============  ===============
spare groups                spread           packed, 30 um
power at the workload       101.17 mW        101.15 mW
setup at slow               +0.151 ns        +0.163 ns
hold at fast                +0.054 ns        +0.010 ns
==========================  ===============  ===============

Hold at fast misses the base's target of +0.05 ns (pending row
``base_hold``). The own checks did not run on this layout.

ECO 1 on run 37's final layout
------------------------------

``make eco1-views`` bound and routed the patch on run 37's final database
and stopped in its antenna rounds::

    eco: the nearest free spare diode to _21121_ on net9767 is spare_grid_49_diode_0, over 100 um away

``net9767`` is a base net that the router moved aside (the base's final
database had no antenna violation), and no spare group lies within 100 um
of its gate. The stage has to mend such a net by routing it again, on other
layers, before it looks for a diode. Neither that nor ECO 1's sign-off has
run.

Run 37's ECO stage again, five rounds
-------------------------------------

Without the refresh after RSZ-0074, and with a fifth round allowed
(a270123), the stage ran again on run 37's routed database at the default
thread counts. Its first three rounds repeated the earlier run's figures
exactly, and the fourth and fifth rounds read the same hold at fast::

    eco: round 4, setup 0.163 ns at slow, hold 0.010 ns at fast (0.159 ns at slow), 0 slew and capacitance misses
    eco: round 5, setup 0.163 ns at slow, hold 0.010 ns at fast (0.159 ns at slow), 0 slew and capacitance misses

The hold repair of the fourth round started from the extraction's worst
endpoint and ended with nothing inserted::

        0 |       0 |       0 |            0 |    +0.0% |   0.010 |   0.000 | u_plane_writer.hold_bank[170]$_DFF_P_/SCD
    final |       0 |       0 |            0 |    +0.0% |   0.061 |   0.000 | u_line2.u_sram/A_DIN[41]

So the estimates were not the cause. The repair passes over two endpoints
in every round from the second on, and a trial that it undoes leaves the
path timed on its placement estimate, which reads 0.061 ns. On the fourth
round's extraction the two endpoints were:

====================================================  ==========  ==============
endpoint                                              hold, fast  setup, slow
====================================================  ==========  ==============
``u_plane_writer.hold_bank[170]`` scan data (driven   +0.010 ns   +7.099 ns
by ``u_pixel_in.lines[0]``, seven loads)
``u_table_g.u_sram/A_ADDR[0]`` (``place7566``, a      +0.034 ns   +0.631 ns
buf_8 that drives it alone)
====================================================  ==========  ==============

This run, run 38, was stopped in its final step, since its layout was
run 37's. Each round now takes the endpoints under the hold target on its
extraction, and after the stock repair gives a buf_2 to each one that was
under the target on the previous round's extraction too and whose pin is
still on the same net. The buf_2 goes before the pin, or before the buffer
that drives the pin alone, and is swapped for dlygate4sd1 and then
dlygate4sd3 while hold is 30 ps short of the target, as long as setup at
slow stays above the target with the repair's margin (3a1627f). A
dlygate4sd1 on ``A_ADDR[0]`` itself had gained 10 ps in a trial on the
fourth round's extraction, since the SRAM's hold time grows with its
input slew.

Run 39: the base with the hold cells
------------------------------------

Run 39 is the ECO stage at 3a1627f on run 37's routed database, at the
default thread counts, with the final stage and the views. The second and
third rounds each put two buf_2 on such endpoints, and the fourth round's
extraction met every target::

    eco: sg13g2_buf_2 before u_plane_writer.hold_bank[170]$_DFF_P_/SCD for u_plane_writer.hold_bank[170]$_DFF_P_/SCD, hold 0.111 to 0.160 ns, setup 6.642 ns at slow
    eco: sg13g2_buf_2 before u_regs.set_thresholds[13]$_DFF_PN0_/D for u_regs.set_thresholds[13]$_DFF_PN0_/D, hold 0.065 to 0.110 ns, setup 6.946 ns at slow
    eco: sg13g2_buf_2 before place7566/A for u_table_g.u_sram/A_ADDR[0], hold 0.069 to 0.093 ns, setup 0.603 ns at slow
    eco: sg13g2_buf_2 before load_slew11606/A for u_line3.u_sram/A_BIST_ADDR[2], hold 0.280 to 0.319 ns, setup 6.532 ns at slow
    eco: round 4, setup 0.162 ns at slow, hold 0.061 ns at fast (0.161 ns at slow), 0 slew and capacitance misses

The "before" figures are the estimates after the stock repair, which read
0.05 to 0.25 ns above the extraction on these paths. The rule does not
look at them, so ``A_BIST_ADDR[2]``, which the stock repair may have
mended upstream, got a buf_2 as well; the next extraction judges each cell.

``make signoff-run`` on run 39's final layout::

    figures: ... power_mw=101.15 ... setup_slack_ns=0.16243 hold_slack_ns=0.060709 ...
    SIGNOFF OPEN sfc (not signed off): 30 passed; open: rebuilt; not applicable: frozen, levels, faults

``rebuilt`` stays open until the views are committed with the recording
run. ``make own-checks`` on the same build passed every check: scan shift
through 8 chains of 1,269 and 1,270 flops (41,158 bits compared), four-state
reset on the synthesised and final netlists, EM (worst Metal1 at 29.3% of
the limit), no TopMetal2, outline and floorplan targets, abstract, timing
model (-40 to +45 ps of the block's slack), netlist against GDS, the MBIST
fault cases on the RTL and the final netlist, every pin within 90% of its
load and slew limits at slow (worst 0.872 of a load limit at
``u_plane0.dout[13]`` and 0.763 of a slew limit), and the power window.

=====================  ===============  ===============
figure (sign-off)      run 37           run 39
=====================  ===============  ===============
power at the workload  101.15 mW        101.15 mW
setup at slow          +0.163 ns        +0.162 ns
hold at fast           +0.010 ns        +0.061 ns
hold at slow           \-               +0.161 ns
static drop            \-               0.33%
placed cells           \-               44,726
=====================  ===============  ===============

Every base target is met on run 39: SIGNOFF OPEN with only ``rebuilt``,
setup +0.162 ns, hold +0.061 ns at fast, power 0.4% under release 1.2's
101.55 mW, and every pin within 90% of its limits.

ECO 1's antenna rounds
----------------------

Trials on the layout of the second ECO 1 trial (run 37's routed database,
antenna rounds left out, 14 nets in violation), each with one detailed
route at four threads:

==========================================  ==========  =================
repair                                      left        new on base nets
==========================================  ==========  =================
wires removed and routed again              10 of 14    2
guides kept to the layer in violation       8 of 14     2
(Metal3 and up), others routed again
then Metal2 runs lifted to Metal4 between   4 of 8      1
the pins, Metal3 and up kept again
==========================================  ==========  =================

The nets that kept their violation had left their guides: net14250 held
five Metal4 segments and a Metal5 one off Metal3 guides, so its driver
still joined the run above Metal3. The stage now keeps a net to the layer
in violation at its first repair, lifts its runs up to that layer two
layers between its pins after that, tries a spare diode within 100 um from
the third repair, and after five rounds reports what is left for the
sign-off's antenna check (e470901). A full trial of the stage on run 37's
final layout at four threads went from 8 nets to 3, and stopped at the
third round on a gate name that it looked up without its escapes, which
is mended.

ECO 1 on run 39
---------------

``make eco1-views`` on run 39's final layout at e470901 bound 273 spares,
joined or cut 459 nets and took no spare diode. The antenna rounds went
from 8 nets to 4, 1, 1, 1 and 1::

    eco: 1 nets still break the antenna rule after five rounds (net8168)

``net8168`` is a base net to the D input of
``u_mbist.g_wide[8].u_collar.bist_background``, which the router moved
aside. It reads a cumulative ratio of 240 on Metal4 against 200, and since
Metal4 is the top vertical signal layer it was kept to Metal4 three more
times with no change; no free spare diode lies within 100 um of its gate.

``make eco1-signoff-run`` on that layout::

    fail nets: 1 nets break an antenna rule: net8168 on Metal4 at u_mbist.g_wide[8].u_collar.bist_background$_DFF_P_/D (ratio 239.97, at most 200.00)
    fail pending/*: nothing fails under the pending row sfc-eco1:slack: remove the row
    figures: ... power_mw=101.16 ... setup_slack_ns=0.17067 hold_slack_ns=0.053209 ...
    SIGNOFF FAIL sfc-eco1 (not signed off): 28 passed; failed: antenna, slack; open: rebuilt, record; not applicable: levels, faults

The equivalence of the reconnected netlist against the synthesised patched
RTL passed, and so did the frozen group: no cell added, removed, resized or
moved, ports, pins, outline, placement, base layers and clock tree
unchanged, and 2,999 nets routed again. ``slack`` failed only on its stale
pending row, which is now removed: setup and hold meet the base's targets
in every mode and corner.

=========================  ===================  ===================
figure (sign-off)          run 39 base          run 39 ECO 1
=========================  ===================  ===================
power at the workload      101.15 mW            101.16 mW
setup at slow              +0.162 ns            +0.171 ns
hold at fast               +0.061 ns            +0.053 ns
hold at slow               +0.161 ns            +0.162 ns
static drop                0.33%                0.33%
wire length                5.024 m              5.052 m
antenna violations         0                    1 (net8168)
spares used                \-                   273 of 1,242, no diode
=========================  ===================  ===================

ECO 1's antenna check is the one target missed (pending row
``sfc-eco1:antenna``); two attempts have missed it, the stop on a diode out
of reach on run 37's layout and these guide changes.

The spares that ECO 1 took and left, from the stage's report
(``reports/eco1_bind.txt``)::

    spare                    before   used   left
    sg13g2_sdfrbpq_1:clk_px      40      7     33
    sg13g2_sdfrbpq_1:hclk        14      4     10
    sg13g2_nand2_1              216     56    160
    sg13g2_nor2_1               216     45    171
    sg13g2_o21ai_1              162     51    111
    sg13g2_a21oi_1              162     47    115
    sg13g2_inv_1                162     46    116
    sg13g2_xnor2_1               54     11     43
    sg13g2_xor2_1                54      6     48
    sg13g2_buf_4                 54      9     45
    sg13g2_mux2_1                54      0     54
    sg13g2_antennanp             54      0     54
    nets joined or cut: 459

``make eco1-own-checks`` on the same build passed every check: scan shift
through the eight chains (41,158 bits compared), four-state reset on the
patched synthesis and the ECO netlist, EM (Metal1 29.3%), no TopMetal2,
outline and floorplan targets, abstract, timing model (-40 to +45 ps),
netlist against GDS, the eight MBIST fault cases on the RTL and the ECO
netlist, and every pin within 90% of its limits (worst 0.872 of a load
limit, 0.763 of a slew limit). ``make eco1-timing`` on the extracted layout
met the base's targets at every ECO register::

    whole block: setup 0.171 ns at slow, hold 0.053 ns at fast and 0.162 ns at slow
    u_budget.band[0]                         0.171     0.403     1.181
    u_budget.band[1]                         0.475     0.416     1.216
    u_budget.threshold_counted[1]             1.11     0.332     0.932

The band path, which missed by 8.188 ns on run 35's trial layout, now sets
the block's worst setup slack at +0.171 ns.

``runs/r39-layout.png`` is run 39's final base layout, drawn by ``make
picture``.

ECO 1's third antenna attempt: base wires (runs 40 and 41)
-----------------------------------------------------------

``net8168``'s report on run 39 shows what the router changed: the net's gate
side (both collar flops, a Metal4 column of about 220 um and Metal3 to the
second flop) reaches its driver only on Metal5, and the ECO's route climbs
to Metal5 for a 1 um jog near the driver instead of near the gates, so
100 um more of Metal3 and 86 um of Metal4 hang on the gates (cumulative
ratio 98.1 on Metal3 plus 141.2 on Metal4). The base wire had passed the
rule. The nearest free spare diode lies 283 um from the nearer gate, so a
diode is out of reach. The stage now gives a base net in violation whose
pins the ECO left, and whose wire the router moved, its base wire back from
the base's database at its first repair, written as FIXED so that the
router draws around it, and takes the wires off the changed nets that lie
on it or closer than the layer's spacing (e4da6d8). A trial on run 39's ECO
layout (one detailed route at 14 threads) left ``net8168`` on its base wire
and within the rule, with two other nets in violation for the next round.

Run 40 is that stage on run 39's base. Its reports showed every held net
in violation again in rounds 2 to 5 with its round-1 ratio (``net8168``
302.61 each time), and the end of the stage wrote the base wires back over
what the router had left. Trials found the cause: within one process the
detailed router keeps its own copy of each net that it has routed and
writes that copy back, so a wire set by script between two of its calls is
lost; read fresh in a new process, a FIXED wire stays where it is. Run 40's
layout was not signed off.

Each antenna round now runs in a process of its own, and the stage's
shared procedures sit in ``eco/eco_procs.tcl`` (1feda6f). Run 41 is that
stage on run 39's base::

    antenna round 1: net8168 given its base wire back, held; 2 nets beside it lose their wires: ...
    antenna round 1: net9767, net14250, net14262, net16477 given their base wires back (2, 2, 3, 4 nets beside)
    antenna round 1: _00343_, eco1_read_data_next_2_ kept to Metal4, u_budget.threshold_counted[2] to Metal3
    antenna round 2: tie_sg13g2_tiehi_472_net and net14377 given their base wires back (0 and 8 nets beside)
    antenna round 2: u_budget.threshold_counted[2] lifted two layers between its pins
    antenna round 3: tie_sg13g2_tiehi_1046_net given its base wire back (3 nets beside)
    eco: antenna round 5 not needed
    eco: 273 spares bound, 459 nets joined or cut

The rounds found 8, 3, 1 and 0 nets in violation, and each detailed route
ended with no routing violation. The nets that lost their wires beside a
base wire include three clock nets that the ECO had already moved.

Runs 40 and 41 also showed that ECO 1's views had not followed its
database: the inner make that builds them took the database itself as done
(``-o``), so the final stage did not run again and the first sign-off of
run 41 judged run 39's ECO layout (the same ratio on ``net8168`` and the
same figures). The inner make now takes only the base's stages ahead of the
database as done (e6241ef), and run 41's final stage and views ran again.

The recording run
-----------------

The recording run is ``make signoff-run SIGNOFF_FLAGS=--record`` on run 39's
base at e6241ef, and ``make eco1-signoff-run SIGNOFF_FLAGS=--record`` on run
41's ECO 1 at c207187 (a first one at e6241ef failed only on the stale
``sfc-eco1:antenna`` and ``sfc-eco1:record`` pending rows, which that commit
removes), each with the own checks on the same build::

    SIGNOFF OPEN sfc (not signed off): 29 passed; open: rebuilt; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN sfc-eco1 (not signed off): 30 passed; open: rebuilt; not applicable: levels, faults, record

``rebuilt`` was open in both, since the views were committed after it
(``make views-commit``, ``make eco1-views-commit`` and ``make
maps-commit``, with the maps labelled run 39). ECO 1's frozen group passed
11 of 11 items: no cell added, removed, resized or moved, ports, pins, pin
order, outline, placement, base layers, clock tree, TopMetal1 and TopMetal2
unchanged, and 3,033 nets routed again. Its antenna check passed.

=========================  ===================  ===================
figure (sign-off)          run 39 base          run 41 ECO 1
=========================  ===================  ===================
power at the workload      101.15 mW            101.16 mW
setup at slow              +0.162 ns            +0.157 ns
hold at fast               +0.061 ns            +0.053 ns
static drop (1.25x, VDD)   0.413%               0.419%
wire length                5.024 m              5.052 m
cells, cell area           44,726, 1.0898 mm2   the same cells
antenna violations         0                    0
spares used                \-                   273 of 1,242, no diode
nets routed again          \-                   3,033
worst load, slew (slow)    0.872, 0.763         0.872, 0.764
=========================  ===================  ===================

Every own check passed on both builds (``make own-checks`` and ``make
eco1-own-checks``): scan shift through the eight chains (41,158 bits
compared), four-state reset on the synthesised and final netlists (ECO 1:
the patched synthesis and the ECO netlist), EM (Metal1 29.3%), no
TopMetal2, outline and floorplan targets, abstract, timing model (-40 to
+45 ps), netlist against GDS, the eight MBIST fault cases on the RTL and
the final or ECO netlist, every pin within 90% of its load and slew limits,
and the power window. ``make eco1-timing`` met the base's targets at every
ECO register::

    whole block: setup 0.157 ns at slow, hold 0.053 ns at fast and 0.158 ns at slow
    u_budget.band[0]                         0.157     0.403     1.182
    u_budget.threshold_counted[1]            1.082     0.332     0.932

Every target of release 1.3 is met on these builds. Hold at fast on ECO 1
(+0.053 ns) is 3 ps over the target, the least margin of any figure.


The release run
---------------

Run 42 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
8411f7f, the commit that holds the recording run's views, maps and record,
in a build folder that started empty, at the Makefile's thread counts
(eight for the flow, 14 for detailed routing). It took 4 h 41 min, from
23:52 to 04:33, with the two sign-offs side by side (about 37 minutes)::

    SIGNOFF PASS sfc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS sfc-eco1: 32 passed; not applicable: levels, faults

Both ``rebuilt`` groups passed 10 of 10 items and both ``record`` groups
19 of 19. Every figure of the record came out equal at the record's
precision. The synthesized netlist and the placement, clock tree, global
route and routed databases are byte for byte equal to run 37's, the base's
ECO and final databases to run 39's, and ECO 1's final database to run
41's. So are the abstracts, netlists and slow and fast models of both, and
ECO 1's typical models, which were compared by file. ECO 1's stage again
bound 273 spares and joined or cut 459 nets, and its antenna rounds found
8, 3, 1 and 0 violations, as in run 41.

Every own check passed on both layouts (``make own-checks`` and ``make
eco1-own-checks`` inside ``make signoff``), with the same figures as the
recording run: scan shift 41,158 bits through chains of 1,269 and 1,270
flops, four-state reset on the synthesized and final netlists, EM (Metal1
29.3%, vias 6.1%), no TopMetal2, outline and floorplan targets, abstract,
timing models (-40 to +45 ps), netlist against GDS, the eight MBIST fault
cases, the power window, and the pin margin::

    pin_margin: capacitance worst 0.872 of limit at u_plane0.dout[13]$_DFF_P_/Q (261.50 fF / 300.00 fF), 41869 pins
    pin_margin: slew worst 0.763 of limit at _26548_/Y (1914.22 ps / 2507.40 ps), 45033 pins
    whole block: setup 0.157 ns at slow, hold 0.053 ns at fast and 0.158 ns at slow

``make signoff`` printed no error, and ``git status`` in the checkout was
empty afterwards. The maps that the run wrote into the build folder carry
the label of the build folder, not a run number, and were not committed.

The mutant check of the base left survivors 14, 99 and 111 (29 of 30, 18
of 20 control) and that of ECO 1 survivors 99 and 110 (30 of 30, 18 of 20
control), all of them listed in the README.

``make checks-bad`` ran at 8411f7f on run 39's build while run 42 was
routing, and every own check failed on its bad input, among them the pin
margin check on a load raised to 0.960 of a buf_16's limit::

    FAIL pin_margin: capacitance 0.960 of limit at wire16231/X (4608.00 fF / 4800.00 fF), above 0.90
    FAIL mbist_fault: 2 of 16 runs failed (netlist narrow_dout0, netlist narrow_cell0), 149 s
    FAIL power window: from_ns is 52439.969 in build/sfc/checks/shifted_window.toml, the workload run gives 52431.636
