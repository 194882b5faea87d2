Runs 32 to 34: release 1.2
==========================

Run 31 met both power targets but failed sign-off on the clock-pin slew
below the collecting word gates and on one capacitance pin, and missed the
ECO's hold target at fast by 11 ps (runs/r31-table-loop.rst). Run 32 is the
recording run of the flow with the three fixes that followed: clones for
gates whose registers are spread out, the ECO's worst-slack reading, and a
fourth ECO round.

Build
-----

Run 32 is ``make signoff SIGNOFF_FLAGS=--record RUN_LABEL="run 32"`` in a
clean checkout at 58de44b. The stages up to placement were copied from run
31's build, since their inputs are the same (16c8292 and 58de44b differ only
in the clock tree and ECO scripts and in documents), and the clock tree,
global route, detailed route and ECO ran at 95aa30e, which has the same
flow as 58de44b. A second clean checkout of 58de44b, built from an empty
build folder at the same thread counts, gave byte-equal databases from the
clock tree to the ECO, the same final netlist and DEF, and a GDS that
differs only in its date records (KLayout's layout comparison finds the
two identical).

Clock tree and routing
----------------------

The clock tree stage made 1,034 gate clones against 659 in run 31, and read
-0.03 ns of setup (run 31: -0.06 ns). Global routing had no overflow and
read -0.04 ns of setup and +0.03 ns of hold; detailed routing ended with no
violation.

ECO
---

The first round found a new chain of repair buffers on the mapper's sum
logic and removed it, buffered 42 long routed wires and one worst pin, and
lengthened the clock chains of TABLE_B and TABLE_G::

    eco: round 1, setup -0.416 ns at slow, hold -0.058 ns at fast (-0.172 ns at slow), 44 slew and capacitance misses
    eco: 27 repair buffers within 56.8 um removed, rebuffer16026 to rebuffer14575
    eco: 42 strong buffers on long routed wires
    eco: u_table_b.u_sram clocked 0.098 ns ahead of its registers, chain buffer 3 added
    eco: u_table_g.u_sram clocked 0.082 ns ahead of its registers, chain buffer 3 added
    eco: round 2, setup 0.120 ns at slow, hold 0.055 ns at fast (0.028 ns at slow), 1 slew and capacitance misses
    eco: 1 strong buffers on long routed wires
    eco: round 3, setup 0.170 ns at slow, hold 0.061 ns at fast (0.064 ns at slow), 0 slew and capacitance misses
    eco: after, setup 0.170 ns at slow, hold 0.061 ns at fast (0.064 ns at slow), 0 slew and capacitance misses

Round 3 met every target, so the fourth round was not needed. The ECO's
last extraction and the sign-off agree within 1 ps on the worst setup
(+0.170 against +0.16995 ns) and hold (+0.061 against +0.06055 ns).

Sign-off
--------

Every check of the three items that run 31 failed passed::

    PASS slew/func/typ_1p20V_25C: 118.54 ps (at most 150), u_plane_writer.write_data[2][21]$_DFFE_PP_/CLK; 0 of 10103 pins over
    PASS capacitance/func/slow_1p08V_125C: 0 pins over; worst u_plane1.dout[27]$_DFF_P_/Q 299.8 fF (at most 300)
    SIGNOFF FAIL sfc (not signed off): 27 passed; failed: clocks, electrical, record; open: rebuilt; not applicable: frozen, levels, faults

The three groups failed only on their pending rows, which the run found to
cover nothing (``fail pending/*: nothing fails under the pending row
sfc:clocks: remove the row``), and ``rebuilt`` was open because the
committed views were still release 1.1's. The run wrote the record
(``runs/signoff.csv``), whose figures the release run is held to. After
the run, its views, maps and generated tables were committed, and
``signoff/pending`` was emptied.

The capacitance pin stands 0.2 fF under its limit. The ECO reads it at the
slow corner of its own extraction and counts it as met.

The own checks passed on run 32's build: scan shift through the eight
chains (40,932 bits), the four-state reset on the synthesized and final
netlists, electromigration (worst 28.9% of the limit, Metal1), no
TopMetal2, the outline and scan targets, the abstract, the timing models
(-42 to +41 ps of the block's), netlist against GDS, the MBIST fault cases
on the RTL and the final netlist, and the power window. ``make checks-bad``
then ran on the same build, and each of the ten checks failed on its bad
input.

Bench, coverage and mutants were counted with the fault bench, as a
recording run does: lines 98.75% and branches 98.89% (98.6% and 98.7% by
the bench alone), 30 of 30 mutants of the whole draw and 19 of 20 of the
control draw. The survivor, number 110, holds the valid term of a
collecting word's gate enable at 1, like survivor 111 of run 31.

Before and after
----------------

The power figures are the sign-off's own groups over the traffic window.
The clock buffers and levels are read by ``flow/clock_power.tcl`` on the
final database with the sign-off's typical extraction and activity, which
gives the sign-off's clock network figure to 0.01 mW.

====================================  ============  ============  ============
figure                                release 1.1   run 31        run 32
                                      (run 28)
====================================  ============  ============  ============
total power (typical)                 125.14 mW     98.18 mW      101.55 mW
                                                                  (-18.9%)
clock network                         33.36 mW      19.28 mW      22.52 mW
                                                                  (-32.5%)
registers                             37.29 mW      22.16 mW      22.15 mW
logic                                 5.56 mW       7.80 mW       7.93 mW
macros                                48.94 mW      48.94 mW      48.94 mW
static drop, VDD                      0.41%         0.33%         0.33%
grid current, worst share of limit    32.2%         28.3%         28.9%
setup at slow                         +0.186 ns     +0.197 ns     +0.170 ns
hold at fast                          +0.053 ns     +0.039 ns     +0.061 ns
hold at slow                          +0.071 ns     +0.153 ns     +0.064 ns
clock-pin slew at typical             89 ps         396 ps        119 ps
worst capacitance at slow             \-            300.9 fF      299.8 fF
cells                                 38,902        42,713        43,409
clock tree buffers, all clocks        4,098         4,808         5,593
clock gate clones                     285           659           1,034
hold cells                            1,394         2,453         1,766
====================================  ============  ============  ============

The clock network by clock, from the same script:

======  ========================  ==========================  ==============
clock   buffers, clones, dummy    pin and wire capacitance    power
        loads (run 31, run 32)    (run 31, run 32)            (run 31, 32)
======  ========================  ==========================  ==============
clk_px  3,616, 720, 771;          59.7 and 61.4 pF;           18.88 mW;
        4,317, 1,066, 722         68.9 and 47.7 pF            21.85 mW
hclk    360, 40, 100;             7.8 and 3.6 pF;             0.33 mW;
        451, 69, 104              8.7 and 3.7 pF              0.60 mW
tck     28, 0, 2; the same        0.5 and 0.6 pF              0.07 mW
======  ========================  ==========================  ==============

The clones cost 3.2 mW of the clock network against run 31, where the
clock tree stage's estimate had put 3.2 mW on run 31's placement. The
clk_px tree's wire fell by 13.7 pF, while its buffers and clone pins rose
by 9.2 pF and its levels fell from 23 to 22. Hold cells fell by 687, most
of it at the clock tree stage, whose database held 1,269 against 1,986 in
run 31. The cause was not traced.

Run 34: the release bars
------------------------

The record, views, maps, generated tables and pictures of run 32 were
committed in edb0722, with an empty pending list. Run 34 is ``make signoff
SIGNOFF_FLAGS=--release RUN_LABEL="run 34"`` on the second clone above:
built from an empty build folder at 58de44b, whose stage inputs are those
of edb0722, and fast-forwarded to edb0722 before the command. It rebuilt
the views and ran the sign-off and the own checks::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sfc: 31 passed; not applicable: frozen, levels, faults

Every figure equals run 32's record (power 101.55 mW, setup +0.16995 ns,
hold +0.06055 ns), every own check passed, ``make signoff`` exited 0 and
the checkout was left unchanged. With the release bars the bench alone
counts: lines 98.58% and branches 98.71%, 29 of 30 mutants of the whole
draw and 18 of 20 of the control draw. The survivors are 14 (the TAP's
Test-Logic-Reset decode, as in earlier draws), 99 (the narrow collars'
March read enable, which only the fault bench catches) and 111 (a
collecting word's valid term, run 31's survivor).

Run 33: the release run
-----------------------

Run 33 is ``make signoff SIGNOFF_FLAGS=--release RUN_LABEL="run 33"`` from
a clean checkout of edb0722 in a build folder that started empty. Every
database from synthesis to the final one is byte for byte equal to run
32's; the final SPEF differs only in its date line. The sign-off::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sfc: 31 passed; not applicable: frozen, levels, faults

Every own check passed, ``make signoff`` exited 0 and the checkout was
left unchanged. The bench alone gave lines 98.58% and branches 98.71%, 30
of 30 mutants of the whole draw and 18 of 20 of the control draw; the
survivors are 99 (the narrow collars' March read enable, which only the
fault bench catches) and 110 (a collecting word's valid term). Run 34's
draw, on the same design, had left survivor 14 as well.
