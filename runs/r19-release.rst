Runs 19 and 20: the ECO's missing parasitics, DRC and a scan chain
=====================================================================

Run 19 is the first ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout (commit 903175f), with every stage from synthesis to the GDS and the
whole sign-off. Run 20 repeats it on commit c89cdc4, after the faults that
run 19 found.

Why the ECO round repaired nothing
-----------------------------------

Up to run 18 the ECO stage reported its timing "on the extracted layout",
but the timer never saw the extraction: in OpenROAD 26Q2,
``extract_parasitics`` fills the database and leaves the timer on its wire
load until the SPEF is written and read back. Read that way, run 18's final
database gave exactly sign-off's figure on the plane writer's path::

    _22555_/Y (sg13g2_o21ai_1)  cap 0.36 pF  slew 5.30 ns  delay 4.12 ns
    slack -2.99 ns       (sign-off's SPEF read into OpenROAD)
    _22555_/Y            cap 0.01 pF  slew 0.16 ns  delay 0.21 ns
    slack +5.03 ns       (extract_parasitics alone)

The ECO stage now writes and reads the SPEF before it times, repairs the
design rules and setup with margins for sign-off's slow corner (capacitance
times 1.12), repairs hold with 0.1 ns, repairs the design rules again after
hold repair (delay cells had been left driving macro inputs over their 0.6 ns
slew limit), and routes the block again. The global route stage also repairs
slew and capacitance on its own routes now. On run 17's routed database the
first round read -1.07 ns of setup, -0.12 ns of hold and 151 rule misses.

DRC
---

Run 18's layout, through the main rules of the kit's deck (19 minutes):
TV1.a 112 and TV1.b 336 markers at the macro side edges, and NW.b1 2 under
the vector buffers. In run 17, NW.b1 (1,032) and M2.b (5,164) also ran along
the seams of the macros that stood back to back. Three causes were found:

- A TopMetal1 strap that crossed a macro side edge got two TopVia1 arrays,
  one from the macro's Metal5 mesh and one from a rail's via stack, which
  overlapped. The straps are now centred 40 um plus a multiple of 45 um from
  the core's left edge, and the vector buffers are placed 123.36 um apart so
  that every macro edge is at least 3 um clear of a strap. Measured on the
  grid alone, the overlapping or close TopVia1 pairs went from 296 to 0.
- The SRAM's n-well and Metal2 reach its outline, so pairs now stand one row
  apart.
- A row 2.18 um below a vector buffer was kept by the 2 um halo, and its
  n-well came 1.6 um from the macro's. The halo above and below macros is
  now 2.5 um.

The extra rules of the deck are left out, as a release run of over 10,000
cells does. On run 17 they ran for more than 90 minutes without finishing.

Run 19
------

=================  ==========================================================
stage              result
=================  ==========================================================
placement          10,100 scan flops in 8 chains, 4 lockup latches, 55%
clock tree         272 gate clones, one buffer split for fanout, 33 buffers
                   on 28 clock wires over 500 um, 872 hold buffers; setup
                   -0.01 ns, hold +0.05 ns (placement parasitics)
global route       no overflow; 101 buffers for 73 slew and 43 capacitance
                   misses, 136 hold buffers; setup -0.07 ns, hold -0.04 ns
detailed route     0 violations, 4.88 m of wire, 87 then 8 antenna nets
ECO, round 1       extracted: setup -0.33 ns, hold -0.13 ns, 55 rule misses;
                   after repair and a new route: setup -0.39 ns, hold
                   +0.02 ns
ECO, round 2       after repair and a new route: setup -0.40 ns, hold
                   +0.05 ns, 3 antenna nets left after three rounds
=================  ==========================================================

The sign-off (``signoff run signoff/sfc.toml -j 8 --record``, 22 minutes)
passed design, size, structure, equiv, bench (12 runs), coverage (98.6% of
lines, 98.7% of branches), placement, power (111.9 mW), lvs, grid, macros,
gatesim (24 of 24), ir (0.38%), routing, mutants, parasitics, corners,
exceptions, constrained, sdc and goals. DRC on the main rules found no
marker, and the clock-pin slew was 83 ps. It failed on:

- slack: setup -1.10 ns at slow on the MBIST collar gates' enable
  (``u_px_reset.u_sync.q`` through drive-1 fanout buffers on 330 to 370 fF);
  hold -0.053 ns at fast on ``A_BIST_WEN`` of TABLE_B; in shift mode
  -0.84 ns from ``scan_lockup_3`` to ``u_budget.cfg_valid``;
- electrical: 15 slew and 40 capacitance misses at slow, worst
  ``u_table_g.u_sram/A_DIN[13]`` at 2.85 ns;
- antenna: one net at a ratio of 222 (200 allowed);
- crossings: the entry for crossings into ``scan_out`` matched nothing once
  every chain ended on a ``clk_px`` flop;
- rtl, clocks, drc: the pending rows of runs 17 and 18, under which nothing
  failed any more.

``lock`` read N/A, since the release clone had no locked limits beside it.
The CI rehearsal on the same commit compared them and passed.

Of the own checks, four-state reset, electromigration (worst 46.0% of the
limit, Metal1), no TopMetal2 and every target passed. Scan shift failed on
chain 1::

    FAIL chain_1: cycle 1263, scan_out[1] is x, expected 0 (bit 0 of scan_in[1], zeros pattern)
    FAIL chain_1: 1270 wrong bits of 5116, first at cycle 2526

Chain 1 carried the bus and TAP flops and then ``clk_px`` flops. The lockup
latch behind ``tdo``, the one falling-edge flop, was transparent while
``tck`` was high, so it opened only after the next rising edge and added a
bit. Without it the chain was one bit short, since a falling-edge flop
between rising ones is half a stage. The stitching now puts a lockup latch
in front of the falling-edge flop, which makes it a whole stage, and none
behind it. The shift check passed on all eight chains of the placed netlist
with that rule.

Run 20
------

Commit c89cdc4: the latch rule above, one ECO repair round (the second gained
nothing), up to five antenna rounds, no drive-1 buffers in the ECO's repair,
and the crossing entry removed.

=================  ==========================================================
stage              result
=================  ==========================================================
placement          8 chains, 3 lockup latches
clock tree         878 hold buffers; setup -0.01 ns, hold +0.05 ns
global route       no overflow; 100 buffers for 71 slew and 40 capacitance
                   misses, 135 hold buffers; setup -0.16 ns, hold -0.14 ns
detailed route     0 violations, 4.88 m of wire, 105 then 12 antenna nets
ECO                extracted: setup -0.17 ns, hold -0.14 ns, 39 slew and
                   capacitance misses; after repair, a new route and five
                   antenna rounds (194, 35, 8, 3, 2 nets): setup -0.16 ns,
                   hold +0.03 ns, 33 misses
=================  ==========================================================

The sign-off (22 minutes) passed every group that run 19 passed, and also
crossings, rtl, clocks (90 ps), drc (main rules, no marker) and the router
check. Scan shift passed on all eight chains (40,932 bits), and so did every
other own check (electromigration worst 45.8%, Metal1). It failed on:

- slack: setup -0.263 ns at slow, ``u_table_g.dout[21]`` to
  ``u_mapper.u_lane_g.sum[13]``, 30 endpoints; hold -0.108 ns at fast and
  -0.055 ns at typical, ``u_corrector.access_code[35]`` to
  ``u_line3.u_sram/A_DIN[35]``, 34 endpoints at fast, in every mode;
- electrical: 21 slew and 53 capacitance misses at slow, worst
  ``u_corrector.out_bits[27]`` at 2.93 ns and ``place6926`` at 382 fF;
- antenna: ``_02636_`` at a ratio of 276 on Metal2.

=============================  ==========  ==========
figure                         run 19      run 20
=============================  ==========  ==========
setup at slow (ns)             -1.098      -0.263
hold, worst mode (ns)          -0.842      -0.108
slew / capacitance misses      15 / 40     21 / 53
antenna nets                   1           1
DRC markers (main rules)       0           0
scan shift                     chain 1     pass
placed cells                   39,626      39,340
=============================  ==========  ==========

The remaining setup misses sit on the TABLE read path, where the macros
are clocked about 0.7 ns after their capture registers and the capture
registers are not at the pins. The hold misses are at fast only, which the
slow-corner ECO does not see. Both need work in the placement and ECO
stages, not in the sign-off configuration.
