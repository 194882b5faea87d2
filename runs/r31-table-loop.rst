Run 31: the TABLE loop on the clock power design
================================================

Runs 29 and 30 built the clock power changes and stopped in the ECO on the
DR-10 loop (runs/r29-clock-power.rst). Both halves of the loop had moved.
The TABLE macros were clocked ahead of the lane registers that start their
address paths, and their capture registers, below the read data's clock
gate, were clocked differently from the lane registers that they feed. Run
31 is the third attempt at the loop and the recording run of the changed
design.

Change
------

- The TABLE macros' read data registers take the free-running clock, with
  no gate (``GATED_CAPTURE`` of ``sfc_sram_512x64``, 0 for TABLE_R, TABLE_G
  and TABLE_B). A TABLE macro is read in 89% of the window's cycles, so the
  gate saved little. The macro then hangs on the net that feeds the leaf
  buffer of one of its capture registers.
- A TABLE macro's clock is balanced to the latest register that starts one
  of its address paths (``macro_balance_point`` in
  ``flow/macro_clocks.tcl``), at the clock tree stage and in each ECO
  round. The mean of the capture and address registers had left TABLE_R
  0.56 ns ahead of its worst address path's lane register in run 30.

The RTL change was reviewed by a reviewer who had no part in it (design
review R6-5 to R6-9). Run side by side with the release 1.1 form on the
unchanged bench, all twelve runs at seeds 1 to 3 (865,000 to 877,000 clk_px
cycles each), the two matched at every output and macro pin in every cycle,
and a broken form that captured in the read cycle failed 11 of the 12 runs.

Clock tree and routing
----------------------

The clock tree stage put the TABLE macros after their address registers'
mean and 0.02 to 0.14 ns before or after the latest one::

    macro                  cap   drv |   A_CLK cap_min cap_avg cap_max drv_min drv_avg drv_max clk-cap clk-drv
    u_table_b.u_sram        64    82 |   3.500   3.187   3.415   3.552   3.139   3.335   3.635   0.085   0.166
    u_table_g.u_sram        64    82 |   3.584   3.215   3.469   3.507   3.215   3.410   3.608   0.115   0.174
    u_table_r.u_sram        64    82 |   3.681   3.451   3.477   3.503   3.239   3.441   3.658   0.204   0.240

The chains are three or four buf_2 long, against seven in runs 29 and 30.
Global routing had no overflow and read -0.17 ns of setup (runs 29 and 30:
-0.34 and -0.50 ns), and detailed routing ended with no violation.

ECO
---

The ECO's first round closed every TABLE address path (+0.09 to +0.33 ns on
the first extraction) but read -0.404 ns on ``u_mapper.u_lane_g.sum[3]``.
That path runs through 28 ``rebuffer`` cells of buf_1 in a row, all within
57 um, which the setup repair at global route had left between two gates of
the lane's sum logic::

    2    0.208    6.653 ^ _17442_/Y (sg13g2_nand3b_1)
    1    0.185    6.838 ^ rebuffer16640/X (sg13g2_buf_1)
    ...
    1    0.139   10.365 ^ rebuffer16592/X (sg13g2_buf_1)
    1    0.173   10.539 v _17572_/Y (sg13g2_nand3_1)
                 -0.404   slack (VIOLATED)

The placement stage removes such chains since run 6 (runs/r03-rebuffer-chains.rst),
and the global route stage does not. The ECO's repair could not mend it
(round 2: -0.426 ns, all other endpoints above +0.12 ns), so that ECO was
stopped. Each round now removes chains of four or more single-fanout repair
buffers within 100 um before its repair. Removed on the first extraction,
the path read +0.16 ns and its hold +0.85 ns. Done inside the incremental
global route, the removal stopped the next edit with ``[ERROR GRT-0703] No
segment was found in the routing that connects to the pin position``, so it
now runs before the incremental route starts. A trial on the routed layout
then routed the merged net with no violation.

The third ECO, at commit 46b8d0c, ran from the same routed database::

    eco: round 1, setup -0.404 ns at slow, hold -0.063 ns at fast (-0.008 ns at slow), 40 slew and capacitance misses
    eco: 28 repair buffers within 57.2 um removed, rebuffer16640 to rebuffer16592
    eco: u_table_b.u_sram clocked 0.093 ns ahead of its registers, chain buffer 3 added
    eco: round 2, setup 0.125 ns at slow, hold 0.038 ns at fast (0.151 ns at slow), 0 slew and capacitance misses
    eco: u_table_g.u_sram clocked 0.060 ns ahead of its registers, chain buffer 3 added
    eco: round 3, setup 0.197 ns at slow, hold 0.031 ns at fast (0.153 ns at slow), 0 slew and capacitance misses
    eco: after, setup 0.197 ns at slow, hold 0.039 ns at fast (0.153 ns at slow), 0 slew and capacitance misses

Setup is above the ECO's target of +0.10 ns. The loop's worst endpoints
on the ECO's last extraction are ``u_mapper.u_lane_g.sum[13]`` (+0.197 ns)
and TABLE_G's ``A_ADDR[2]`` (+0.331 ns), and ``sum[3]`` reads +0.338 ns. Hold at fast misses
the target of +0.05 ns on one endpoint, ``u_plane_writer.hold_bank[332]``,
a collecting word register's output straight into the hold bank. Round 3's
hold repair judged its new hold cell at 0.060 ns on the estimate, the
extraction read 0.039 ns, and no round was left to repair it again. The
next endpoint reads 0.057 ns.

Sign-off
--------

Run 31 is ``make signoff SIGNOFF_FLAGS=--record RUN_LABEL="run 31"`` from a
clean checkout, with the ECO and the later stages at 46b8d0c (the stages up
to detailed routing are those of 16c8292, whose inputs they share). The
sign-off failed two groups::

    FAIL  electrical   25 of 28 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_plane0.dout[22]$_DFF_P_/Q 300.9 fF (at most 300)
    FAIL  clocks       30 of 33 items passed
        fail slew/func/typ_1p20V_25C: 396.47 ps (at most 150), u_plane_writer.g_collect[26].word[32]$_DFF_P_/CLK; 64 of 10103 pins over
    SIGNOFF FAIL sfc (not signed off): 27 passed; failed: clocks, electrical, record; open: rebuilt; not applicable: frozen, levels, faults

The same lines stand for the shift and MBIST modes. Every other group
passed, among them setup and hold in every mode and corner, DRC, LVS,
antennas, the grid, the drop, the gate-level bench with MBIST and the
bench, coverage and mutants on the RTL. The record that the run wrote is
not committed, since the run failed, and the views were not committed
either.

- Clock-pin slew. Every pin over the limit lies below a collecting word's
  gate. A collecting word's 42 registers feed one bit each of the hold
  bank and are placed with it, over 1,000 to 1,540 um of half-perimeter.
  Below the gate the tree builder made two levels, and one buf_4 leaf
  drives six registers over 470 um (0.268 pF, 0.358 ns of slew at the pin
  on the sign-off's typical extraction). The clock tree stage splits only
  gates of more than 64 registers, and no stage reads clock-pin slew
  before sign-off.
- Capacitance. ``u_plane0.dout[22]`` drives 670 um of wire to a multiplexer
  of the MBIST collar. The ECO's last extraction gave 0.3005 to 0.3009 pF
  against the Liberty limit of 0.3 pF, and its own count of capacitance
  misses was zero (next section), so it put no buffer there.
- Hold at fast, +0.039 ns, is above sign-off's bar but below the ECO's
  target of +0.05 ns (previous section).

The own checks all passed on run 31's build: scan shift through the eight
chains (40,932 bits), the four-state reset on the synthesized and final
netlists, electromigration (worst 28.3% of the limit, Metal1), no
TopMetal2, the outline and scan targets, the abstract, the timing models
(-40 to +39 ps of the block's), netlist against GDS, the MBIST fault cases
on the RTL and the final netlist, and the power window. ``make
checks-bad`` then ran on the same build, and each of the ten checks failed
on its bad input.

====================================  ==================  ==================
figure                                release 1.1         run 31
                                      (run 28, window)
====================================  ==================  ==================
total power (typical)                 125.14 mW           98.18 mW (-21.5%)
clock network                         33.36 mW            19.28 mW (-42.2%)
registers                             37.29 mW            22.16 mW
logic                                 5.56 mW             7.80 mW
macros                                48.94 mW            48.94 mW
static drop, VDD                      0.41%               0.33%
grid current, worst share of limit    32.2% (Metal1)      28.3% (Metal1)
setup at slow                         +0.186 ns           +0.197 ns
hold at fast, at slow                 +0.053, +0.071 ns   +0.039, +0.153 ns
clock-pin slew at typical             89 ps               396 ps
cells                                 38,902              42,713
clock tree buffers, all clocks        4,098               4,808
clock gate clones                     285                 659
hold cells                            1,394               2,453
====================================  ==================  ==================

The power figures are the sign-off's own groups over the traffic window.
Release 1.1's grid current share is that of its own record at its own
(whole-run) power.

Next attempt
------------

The clock tree and ECO changes below are in the flow after run 31. None
of them has run through the whole flow.

- Clock tree. A gate of at most 64 registers is split into clones by 100 um
  tile, like the larger gates, when its registers span more than 1,000 um
  of half-perimeter, which is true of the 31 collecting words and a few
  other gates. Tried at the clock tree stage on run 31's placement
  (placement parasitics, typical corner), no register clock pin was over
  150 ps (worst 113 ps), against 55 pins and 176 ps with the present
  stage. The stage made 1,034 clones against 659, and ``flow/clock_power.tcl``
  with run 31's activity gave 22.06 mW for the clock network against
  18.85 mW; run 31's sign-off read 0.43 mW above that estimate, so about
  22.5 mW, 33% below release 1.1, is expected. The stage's setup read
  -0.03 ns against -0.06 ns. A tree built with ``-distance_between_buffers
  100`` left 41 pins over and read -1.60 ns of setup at the stage. Buffers
  below the gate, which switch only while it is open, would cost less than
  clones and were not tried.
- ECO. A fourth round would judge the last round's hold cells on their
  extraction. The ECO counts slew and capacitance misses with OpenSTA's
  violation counts, which gave 0 on the ECO's last extraction, while the
  worst-pin report of the same session reads the pin as over::

      Pin u_plane0.dout[22]$_DFF_P_/Q ^ (corner slow)
      max capacitance    0.30
      capacitance        0.30
      Slack             -0.00 (VIOLATED)

  The round now also reads the worst slew and capacitance slacks
  (``sta::max_capacitance_check_slack``), and a worst pin that the
  violator list leaves out gets a strong buffer at its driver like the
  listed ones. On run 31's last extraction that step counted the one miss
  and buffered the net, which then read +0.004 pF of slack on its
  placement estimate. The ECO also has a fourth round now. Why the
  round's ``repair_design -cap_margin 20`` left a net at the limit was not
  found.
- No stage before sign-off reads clock-pin slew. The clock tree stage
  should report it at typical.

Not run
-------

- ``make views-commit`` and ``make maps-commit`` were not run for run 31,
  since it failed sign-off. Its maps and views stay in its build folder.
- The clock-pin slew and the capacitance pin were not measured on any
  layout but run 31's.
