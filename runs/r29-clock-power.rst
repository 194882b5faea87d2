Runs 29 and 30: clock power
===========================

Release 1.1 drew 125.1 mW at the peak workload over its traffic, of which
33.4 mW in the clock network. We measured where that power goes on release
1.1's own routed database (run 28) before changing anything, then changed
the clock tree's buffer sizes, the plane writer's collecting bank and the
corrector's window. Run 29 built the changed design and stopped in its ECO
stage. Run 30 adds a balance of the TABLE macros' clocks.

Power window
------------

The workload run (``test=workload``) spends its first 52.4 us on bus setup,
before the first pixel. Release 1.1's figure was averaged over the whole run.
The specification now states the power over the run's traffic, from the
clock edge of the first pixel transfer to the end of the cycle of the last
plane word (``from_ns`` and ``to_ns`` in ``signoff/sfc.toml``). ``make
check-power-window`` runs the workload with the sign-off's seed and fails
when the configuration states other edges. We read release 1.1 again in that
window with ``signoff run --only power,ir`` on run 28's build::

    note: activity is counted from 52431.6 to 511547 ns of the run's 511548
    figures: power_mw=125.14

This is the baseline of release 1.2. The drop and current maps are made at
the windowed figure, which is the higher of the two.

=================================  ============  =============
sign-off power group (typical)     whole run     traffic window
=================================  ============  =============
total                              112.48 mW     125.14 mW
clock network                      32.03 mW      33.36 mW
registers                          34.72 mW      37.29 mW
logic                              5.08 mW       5.56 mW
macros                             40.65 mW      48.94 mW
static drop, VDD                   0.38%         0.41%
=================================  ============  =============

Where the clock power goes
--------------------------

``flow/clock_power.tcl`` walks each clock from its pin through buffers and
gates, sets every clock pin's activity from the clock rate and the duty of
the gates above it, and sums the instance power at typical. On run 28's
final database with its extraction and the windowed activity it gives
33.35 mW, against 33.36 mW in the sign-off's clock group::

    clock network: 4606 cells (878 dummy loads), internal 20.57 mW, switching 12.78 mW, total 33.35 mW

Nearly all of it is clk_px (32.9 mW; hclk 0.4 mW, tck 0.1 mW):

============================  =====  =========  =============  ==============
clk_px cells (run 28)         count  cell       loads each     power
============================  =====  =========  =============  ==============
tree buffers                  2,595  buf_8      4.6            25.42 mW
delay buffers                 248    buf_8      1.4            3.31 mW
dummy loads                   785    mostly     none           1.45 mW
                                     inv_1
macro clock buffers           94     buf_8      1.1            0.99 mW
clock gates and clones        348    slgcp_1    1              1.15 mW
long-wire and split buffers   22     buf_16, 8  2.2            0.59 mW
============================  =====  =========  =============  ==============

By level, the tree is 20 deep. Levels 1 to 9 are the trunk from the south
pin to the centre, and levels 16 to 18 hold most of the leaves::

    clock  level buffers gates dummy macro  loads    pin_pf   wire_pf    int_mw     sw_mw
    clk_px    15     297    96    13    14   1250     7.274     4.521     2.336     1.576
    clk_px    16     560   101    27    14   2619    14.544     7.033     3.311     2.940
    clk_px    17    1041    35   170    12   5142    19.044     8.036     7.408     3.874
    clk_px    18     406    11   420     8   1831     5.969     3.074     2.776     0.948
    clk_px    19      83    10    96     3    360     1.100     0.548     0.400     0.155

The wire load is derived from each net's switching power and rate, the pin
load is the Liberty's. A full tree at eight loads a buffer needs about 1,450
buffers. The extra ones come from these places:

- 1,919 leaf buffers drive the 9,356 register clock pins of clk_px, 4.9
  each, where 1,170 would do at eight. The tree builder splits each gated
  branch in halves, so a clone with 20 registers gets four leaves, and the
  50 um cluster limit cut the ungated clusters.
- 1,040 buffers sit above the leaves, about one for every two leaves.
- 248 delay buffers and 785 dummy loads balance the branches.
- 94 buffers in the macros' clock chains match the macros to their capture
  registers (about seven a macro, since the capture registers sit below a
  clock gate).

Each of these buffers is a buf_8. At 20 to 40 fF a buf_8 spends four times
the internal energy of a buf_2 and loads its driver with 8.6 fF instead of
2.6 fF, which is the largest single waste in the block.

Registers
---------

Per clk_px cycle of the window, 5,675 of the 10,100 registers take a clock
edge, and 4,584 of those (80.8%) hold D equal to Q. By group, from the
activity of each register's clock and output pins (the sign-off's windowed
activity of run 28)::

    group                                    flops  clocked  D=Q    share  mW
    pixel, mapper, vector and capture paths   2184     1744  1572   90.1%  10.34
    window (3 x 13 per code bit)              1638     1562  1112   71.2%  10.46
    plane writer collecting bank              1302     1162   813   70.0%   7.57
    configuration, bus and budget             2495      391   385   98.6%   2.01
    corrector pipeline and selects             397      389   326   83.8%   2.42
    plane writer drain and port                352      345   307   88.9%   1.81
    MBIST engine and TAP                       124       46    46  100.0%   0.24
    plane writer hold bank                    1344       37    23   61.1%   2.40
    MBIST collars                              264        0     0      -    0.04
    total                                    10100     5675  4584   80.8%  37.29

The window and the collecting bank are shift registers: every register moves
one place for each entering column or pixel, so all 2,940 of them are clocked
at the pixel rate although each holds new data once in 13 or 32 columns. The
gates' enable duty in the window bears this out: 0.953 for the 42 window
slice gates and 0.892 for the collecting gate, against 0.028 for the hold
bank. The MBIST collars (duty 0.000) and the settings registers (0.000 to
0.0002) are gated already. The pixel, mapper and vector paths are mostly
registers with an enable, which synthesis builds as a multiplexer in front of
a register clocked every cycle.

Macros
------

Each macro's reads and writes per output line, from the duty of its enables
in the window (48 output lines), match the data flow of the specification,
so no access is left that no output uses::

    macro        reads/line  writes/line   data flow
    TABLE_x          1024.0          0.7   one read a pixel; table writes
    ERRORS            512.0        512.0   one read and one write for two pixels
    LINEn             544.0        256.0   512 reads a line, plus the flush lines
    VECTORSn           63.5          8.0   one read a block, shared by two macros
    PLANE0, 1         176.0        352.0   11 planes x 16 words; 11 halves per 32 pixels
    PLANE2, 3         160.0        320.0   10 planes x 16 words

The macros draw 48.9 mW, set by these accesses.

Long wires
----------

The 3,161 repair buffers of placement and the 740 long-wire repeaters draw
2.3 mW together (run 28's instance table), since data nets switch far less
than the clock. Moving units against the macro columns would save little
power, and was not tried.

Changes
-------

Three changes follow from the tables above, one for each of the largest
items.

- **Clock buffer sizes** (tree buffers, 25.4 mW; delay buffers, 3.3 mW). The
  tree builder balances with the buffers in its list and had taken buf_8
  everywhere. It is now given buf_2 for the sink clusters, which may span
  80 um, and buf_4 for long segments, with buf_8 at the root, whose size the
  branch buffers take as well. The macro clock chains use buf_2, since a
  macro clock pin loads 3.8 fF.
- **Collecting bank** (1,162 registers clocked a cycle, 70% of them with D
  equal to Q). Pixel x mod 32 is written into word x mod 32, and each of the
  31 words has its own clock gate (enable: a valid pixel with x mod 32 = j).
  Lines are admitted whole, so the 32nd pixel always finds the words of its
  own group.
- **Window** (1,562 registers clocked a cycle, 71% with D equal to Q). The
  window is a ring of 13 slots, and an entering column overwrites the oldest
  slot under that slot's gate. The registered column select is offset into
  the ring by the slot pointer, so the gather multiplexers are unchanged.

The last two are changes of the architecture. They were reviewed by a
reviewer who had no part in them (design review rows R6-1 to R6-3), who also
ran the release 1.1 and new plane writer and corrector side by side under
random resets, bubbles, flushes and back-pressure with no difference at any
output. Both use the existing clock gate wrapper with its test enable, so
they are transparent in scan shift, and MBIST holds every new enable low.

Trials at the clock tree stage
------------------------------

We judged the tree's settings on release 1.1's placement before running the
flow, with ``flow/clock_power.tcl`` on the clock tree database (placement
parasitics, the activity of run 28 over the whole run, in which the clock
tree read 30.2 mW before any change)::

    trial                                            clock mW  hold cells  TABLE clock - address regs
    release 1.1 (buf_2/4/8 listed, buf_8 chosen)        30.22        1028  +0.065 to +0.080 ns
    sink clusters buf_4                                  27.17
    sink clusters buf_2, 80 um                           24.02
    tree as release 1.1, all buffers resized after it    17.85         884  -0.285 to -0.315 ns
    list buf_2 and buf_4, root buf_8, sinks buf_2, 80 um 23.29         932  +0.032 to +0.072 ns
    the same with a buf_4 root                           17.46        1242  +0.072 to +0.098 ns

Resizing after the tree was built gave the lowest figure but left the TABLE
macros' clocks 0.3 ns ahead of the registers that drive their addresses,
which the specification does not allow (R6-1). With a buf_4 root the branch
buffers became buf_4 as well and a register clock pin reached 0.179 ns of
slew at typical on placement parasitics, against the limit of 0.150 ns. The
flow takes the fifth line, whose worst clock-pin slew was 0.129 ns.

Run 29
------

Run 29 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
3392ff9. It reached the ECO stage and stopped there. Synthesis gave 25,537
cells (24,805 in release 1.1) with 104 clock gates. The clock tree stage
split the 13 window slot gates, whose 126 registers each lie across all 42
slices, into clones: 635 clones in all, against 285. It added 1,696 hold
cells (1,028 in run 28).

The stage's macro clock report showed the TABLE macros ahead of the
registers that start their address paths::

    macro                  cap   drv |   A_CLK cap_min cap_avg cap_max drv_min drv_avg drv_max clk-cap clk-drv
    u_table_b.u_sram        64    82 |   3.124   3.112   3.119   3.125   3.112   3.318   3.484   0.005  -0.194
    u_table_g.u_sram        64    82 |   3.311   3.317   3.324   3.337   3.317   3.406   3.496  -0.013  -0.095
    u_table_r.u_sram        64    82 |   3.335   3.333   3.342   3.355   3.335   3.410   3.496  -0.007  -0.075

In release 1.1 the same columns read +0.065 to +0.080 ns. The macros are
balanced to their capture registers, which sit below the read data's clock
gate, while the lane registers of the error loop hang on the ungated tree
and arrive up to 0.37 ns later. The ECO's rounds then went wrong on the
TABLE_R loop::

    eco: round 1, setup 0.007 ns at slow, hold -0.057 ns at fast (-0.004 ns at slow), 38 slew and capacitance misses
    eco: round 2, setup 0.017 ns at slow, hold 0.054 ns at fast (0.122 ns at slow), 2 slew and capacitance misses
    eco: round 3, setup -0.423 ns at slow, hold 0.060 ns at fast (0.122 ns at slow), 0 slew and capacitance misses
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_16838_/Y' and net '_04054_' at grid (831600, 478800): found route to 1 pins, expected 2

Round 1's repair judged the loop at +0.158 ns on its estimates and the
extraction read +0.017 ns. Round 2 put 73 buffers on the loop, and its
extraction read -0.423 ns at ``u_mapper.u_lane_r.sum[4]``, after which the
repair stopped on a net whose global route had lost a pin. The run has no
sign-off.

The worst TABLE_R path on the routed layout with the first round's
extraction shows why. The macro's clock path came out 0.62 ns faster than
at the clock tree stage, and that of the lane register that starts the path
only 0.26 ns faster, so the macro is clocked 0.45 ns ahead of it::

    Startpoint: u_mapper.u_lane_r.result_odd$_DFF_P_
              0.001    3.163 ^ u_mapper.u_lane_r.result_odd$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
              0.028   11.300 v u_table_r.u_sram/A_ADDR[4] (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1    0.112   11.045 ^ clkbuf_macro_u_table_r_u_sram_6/X (sg13g2_buf_2)
              0.001   11.046 ^ u_table_r.u_sram/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                      0.049   slack (MET)

The round's worst setup, +0.007 ns, is on the other half of the same loop,
from TABLE_G's capture registers, below the read data's clock gate, to the
lane's sum register ``u_mapper.u_lane_g.sum[0]`` on the ungated tree. The
balance of run 30 moves the macros' clocks and does not change that half.

Since the ECO stopped, we measured the power of run 29's routed layout
before its ECO: the database of detailed routing went through
``flow/finish.tcl`` in the run's build folder, and ``signoff run --only
power,ir`` read it over the same window. The ECO changes a few hundred
buffers and hold cells, so these figures are close to, but not, those of a
finished layout::

    total 98.56 mW on the run test=workload, mode func, corner typ_1p20V_25C
    figures: power_mw=98.558

==============================  ==================  =========================  ==========
figure                          release 1.1         run 29, routed, no ECO     change
                                (run 28, window)
==============================  ==================  =========================  ==========
total power                     125.14 mW           98.56 mW                   -21.2%
clock network                   33.36 mW            19.78 mW                   -40.7%
registers                       37.29 mW            22.14 mW                   -40.6%
logic                           5.56 mW             7.70 mW                    +38%
macros                          48.94 mW            48.94 mW                   0
static drop, VDD                0.41%               0.32%
registers clocked a cycle       5,675               3,111
of these with D equal to Q      4,584               2,700
clk_px tree buffers             2,595 buf_8         2,238 buf_8, 428 buf_4,
                                                    513 buf_2
clk_px delay buffers            248                 390
clock gates and clones          348                 699
dummy loads                     785                 819
macro clock buffers             94 buf_8            92 buf_2
cells                           38,902              41,881 (routed)
clock tree buffers, all clocks  4,098               4,870
setup at slow, hold at fast     +0.186, +0.053 ns   +0.007, -0.057 ns before
                                                    the ECO (round 1)
==============================  ==================  =========================  ==========

Both power targets of release 1.2 (clock network at least 25% and total power
at least 8% below release 1.1) are met by this layout. The window and the
collecting bank now take 156 clock edges a cycle instead of 2,724. The logic
grew by the 44 new gates' enable decoders and by the hold cells. The
clock gate clones doubled, because each window slot gate's 126 registers
lie across all 42 slices. The tree builder still makes its branch and delay
buffers buf_8, like its root, and it placed more of them: the clock trees
hold 4,870 buffers and dummy loads against 4,098, although they draw 41%
less, since most of the new ones sit below gates that are seldom open. The
block grew by 2,979 cells, most of them hold cells (1,942 against 1,394)
and clock gate clones.

Run 30
------

Run 30 builds commit 8069abb from run 29's build folder, whose stages up to
placement are unchanged, so it starts at the clock tree. Two changes aim at
the TABLE loop:

- The clock tree stage balances a TABLE macro's clock to the mean of its
  capture registers and the registers that start its address paths, not to
  the capture registers alone. At the stage's end TABLE_B and TABLE_G came
  0.105 and 0.087 ns after their capture registers, and TABLE_R stayed
  within half a chain buffer of its mean (clock minus address registers
  -0.075 ns).
- Each ECO round lengthens a TABLE macro's clock chain, one buf_2 at a
  time, while its extracted clock arrives more than half a chain buffer
  ahead of that mean. Tried on run 29's routed layout and its first
  extraction, the step added four buffers (two to TABLE_B, one to each of
  the others) and took TABLE_R's worst address path from +0.05 to +0.11 ns
  on the round's own timing, with the read path of TABLE_R at +0.81 ns and
  hold at its address pins at +0.06 ns::

    eco: u_table_b.u_sram clocked 0.158 ns ahead of its registers, chain buffer 7 added
    eco: u_table_b.u_sram clocked 0.068 ns ahead of its registers, chain buffer 8 added
    eco: u_table_g.u_sram clocked 0.085 ns ahead of its registers, chain buffer 7 added
    eco: u_table_r.u_sram clocked 0.066 ns ahead of its registers, chain buffer 7 added

Run 30's ECO did not hold the loop either. Its first round added one
buffer to TABLE_B's chain and one to TABLE_R's, and the TABLE_R loop stayed
below zero on every extraction::

    eco: round 1, setup -0.143 ns at slow, hold -0.054 ns at fast (-0.016 ns at slow), 31 slew and capacitance misses
    eco: u_table_b.u_sram clocked 0.111 ns ahead of its registers, chain buffer 8 added
    eco: u_table_r.u_sram clocked 0.136 ns ahead of its registers, chain buffer 7 added
    eco: round 2, setup -0.270 ns at slow, hold 0.052 ns at fast (0.118 ns at slow), 0 slew and capacitance misses
    eco: round 3, setup -0.109 ns at slow, hold 0.054 ns at fast (0.118 ns at slow), 0 slew and capacitance misses

The worst endpoints of round 2 are TABLE_R's address pins and the lane's
``e7_last`` register (``u_table_r.u_sram/A_ADDR[1]`` -0.270 ns,
``u_mapper.u_lane_r.e7_last[7]`` -0.205 ns). As in run 29, the repair
judged its buffers on estimates that the extraction did not bear out. The
run was stopped after the third round's extraction, before sign-off, so it
has no power figure of its own.

Next attempt
------------

The DR-10 loop has two halves, and the new tree moved both. From the lane
registers on the ungated tree to a TABLE macro's address, the macro is
clocked ahead of the register that starts the path. From the capture
registers below the read data's clock gate to the lane's sum registers,
the capture side is clocked late. Balancing to the mean of the capture and
address registers moves too little, since the 64 capture registers make up
most of that mean. On run 29's routed layout and first extraction, a trial
that lengthens each TABLE chain until the macro's clock is within half a
buffer of its latest address register added ten buf_2 and gave these
slacks on the round's own timing::

    u_table_r.u_sram/A_ADDR[4]    0.20 (MET)
    u_table_g.u_sram/A_ADDR[6]    0.35 (MET)
    u_table_b.u_sram/A_ADDR[0]    0.80 (MET)
    u_table_r.dout[43]/D          0.71 (MET)     read path
    u_table_r.u_sram/A_DIN[39]   -0.03 (VIOLATED) hold at fast, left to hold repair

The block's worst setup stayed at +0.007 ns on ``u_mapper.u_lane_g.sum[0]``,
the other half. The TABLE capture registers are enabled in 89% of the
window's cycles, so their clock gate saves little while it sets the skew of
that half. The next attempt takes both: the chain balanced to the latest
address register, and the TABLE capture registers on the ungated tree,
which is a change of the RTL and needs its own review.

Not run
-------

- No run of the changed design has passed sign-off, so the hand-off views,
  the maps, the integration notes' tables and the pictures are still release
  1.1's, and electromigration was not checked on the changed layout.
- The own checks (scan shift, four-state reset, MBIST faults on the final
  netlist and the rest) have not run on a netlist of the changed design.
  The bench, coverage and mutants ran on its RTL (CI and our own run).
- The figures of run 29 are of its routed layout before the ECO, which would
  add hold cells and buffers.
