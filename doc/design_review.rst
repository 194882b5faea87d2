Design review
=============

Before design work began, the architecture of the block was given to reviewers
who had no part in it, together with the requirements and nothing else. They
worked concrete cases through it and reported only faults that they could show
with a failing case (DR-1 to DR-11). A second review of the reset, commit and
flush rules, made the same way, found five more (R2-1 to R2-5). Each finding
was fixed in the architecture and in the specification. A third review, of the
changes made while taking the design to layout (clock gate clones, the MBIST
engine's reset, the placement of the table loops and port buffers, and the
narrower rail stacks), found four more (R3-1 to R3-4). Faults found in the
layout runs and the hand-off views are R4-1 to R4-7, and those found in the
hand-off of release 1.0, read as the chip takes it, are R5-1 to R5-4. The
clock power changes of release 1.2 (the addressed collecting bank, the
window ring with its slot gates and the clock tree's buffer sizes) were
reviewed the same way by a reviewer who had no part in them, who ran the
release 1.1 and changed plane writer and corrector side by side under random
resets, bubbles, flushes and back-pressure for about two million cycles at
each of four seeds with ``WINDOW_COLUMNS`` at 13, 15, 17 and 25, and found no
difference at any output or macro pin. That harness is not kept in the
repository. The review's findings are R6-1 to R6-3, and R6-4 is a fault
that run 29 found in the changed layout. The change that closed R6-4, the
TABLE macros' read data registers on the free-running clock, was reviewed
the same way: its reviewer ran both forms of the RTL side by side on the
unchanged bench at three seeds, in Verilator and in Icarus from unknown
start-up values, found no difference, and reported R6-5 to R6-9.

Release 1.3 adds spare cells to the base layout and makes the APL band
hysteresis as a metal-only change on it (ECO 1). The plan was first read
against the requirements and the released documents, and its five faults
(EC-1 to EC-5 below, with the tests named for them) were fixed before any of
it was built. The change and the spare-cell plan were then reviewed by a
reviewer who had no part in them, who parsed the release 1.2 netlist and
layout for the cut nets, fanouts and unit boxes and synthesised the
hysteresis logic alone onto the spare types, and reported R7-1 to R7-9. That
reviewer ran no flow stage, timing analysis or simulation. R7-10 is a fault
of the spare plan that the ECO 1 trials on run 35 found, and R7-11 one that
ECO 1 on runs 37 and 39 found.

Release 1.4 folds ECO 1 into the RTL and mends four faults of release 1.3:
``px_ready`` falling one cycle after a line's last transfer, the settings
snapshot cleared by ``hresetn`` during an MBIST test, the MBIST status read
as a mix of old and new bits, and a scan enable that no sign-off mode timed.
A reviewer who had no part in the repairs worked them through, simulated
``sfc_pixel_in`` alone over about 4,000 lines with gaps, short and long
frames and resets, the snapshot under every order of the two resets and a
test, and each change of the MBIST status, and timed the placed database of
run 43 with ideal clocks, and reported R8-1 to R8-4.

Bench runs are named by their ``+test=`` value in ``tb/sfc_tb.sv``. A run
that sends frames compares each port word and ``cfg_word`` with the reference
model, and in every run the receiver fails on a fifth word after a fall of
``pw_ready``. The table says where a case is exercised. Pass and fail results
are kept with the runs.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1 End of frame not visible
     - With only ``px_sof`` and ``px_eol`` the last line of a frame looks like
       any other, so its flush waits for the next ``px_sof``. The new frame
       starts on the old page, and the last line of the final frame never
       comes out.
     - serious
     - ``px_eof`` marks the last pixel of a frame. The flush and the budget
       decision start there, and the next ``px_sof`` waits for both.
     - ``frames`` (six frames at minimum blanking, the last with no
       ``px_sof`` after it) and ``workload``
   * - DR-2 Table writes lost on a pixel reset
     - Writes answered OKAY wait in the FIFO during a line. A pixel-only
       reset that clears the FIFO drops them, and software is never told.
     - serious
     - Only ``hresetn`` clears the FIFO. Under ``rst_px_n`` the drain pauses,
       and new table writes get ERROR.
     - ``reset_px`` (16 writes queued in a line before the reset reach the
       tables) and ``reset_all`` (``rst_px_n`` swept over a drain write)
   * - DR-3 Restart on memories overwritten by MBIST
     - After MBIST in mid-line the plane writer streams test background as
       valid words, and later frames are coded from background tables.
     - serious
     - The pixel domain is held in reset from the start until one idle cycle
       after ``A_BIST_EN`` falls. Table writes get ERROR, ``TABLES_INVALID``
       is set, and the streams restart at the next ``px_sof`` and ``mv_sof``.
     - ``mbist_midline`` (ports quiet from 12 cycles after the start, tables
       reloaded, later frames match) and ``mbist``
   * - DR-4 Asynchronous reset at the macro inputs
     - A reset during March C- or a drain write drops ``A_BIST_EN``,
       ``A_MEN`` or ``A_WEN`` at any phase of the clock and can write a
       partial address into a table that must survive.
     - serious
     - Every macro control input comes from a flop with a synchronous reset.
       An aborted test lowers both enables for a cycle before and after
       ``A_BIST_EN`` changes. A TAP reset clears only the tck side.
     - Wrapper assertions (no access at the edge that samples an
       ``A_BIST_EN`` change or the edge before), ``mbist`` (abort),
       ``reset_tap`` (``trst_n`` during MBIST) and ``reset_all``. Planned:
       ``rst_px_n`` during a March C- run.
   * - DR-5 Snapshot of mixed settings
     - The centres take four writes. A frame end between the second and the
       third snapshots a set that software never wrote.
     - minor
     - A COMMIT bit. The set is snapshotted at the first frame end after it,
       and the pending bit clears then.
     - ``frames`` (a centre write without COMMIT must not reach the next
       frame) and ``reset_all`` (resets swept over the commit handshake)
   * - DR-6 Plane buffer regions too small
     - PLANE0 and PLANE1 hold 11 planes a line (176 words) and PLANE2 and
       PLANE3 hold 10 (160). A region of 168 words lets planes 40 and 41
       overrun the other line.
     - minor
     - Address bit 8 selects the line. The drain is scheduled at 11 writes
       and at most 16 reads per macro per 32 cycles.
     - ``workload`` and ``frames`` (planes 40 and 41 of consecutive lines)
   * - DR-7 Five words in flight on ``pw_``
     - A read enable loaded from a register after the ``pw_ready`` capture
       flop lets five words arrive after a fall, so any added stage overflows
       the receiver.
     - minor
     - The captured ``pw_ready`` gates ``A_MEN`` and ``A_REN`` of the plane
       macros directly. The port pipeline has exactly four stages.
     - ``backpressure`` (random ``pw_ready`` and a 900-cycle stall), with the
       word count after each fall in every run
   * - DR-8 Supply bars crossing on TopMetal1
     - A horizontal TopMetal1 bar for each rail along an edge crosses every
       strap of the other rail on the same layer.
     - serious
     - Each tap ends in a short TopMetal1 fork over its own rail's straps.
       VDD and VSS groups interleave, the other rail's straps stop short of a
       fork, and Metal5 spreads current between groups.
     - ``flow/grid.tcl`` (forks, ``check_power_grid`` on both rails).
       Planned: the drop analysis at placement (``flow/ir.tcl``) with each
       part of the IR budget, and the sign-off grid and routing checks.
   * - DR-9 South taps over the current limit
     - Half the macro current and the control logic sit in the south. Each
       south tap carries about 65 mA at 1.25 times the load, 87% of the
       TopMetal1 limit on a 5 um path.
     - serious
     - At least 8 um of TopMetal1 for the first 50 um from each south tap,
       and a budget of 52 mA per south tap at the workload's power.
     - ``flow/grid.tcl`` (20 um taps into 30 um forks). Planned: an
       electromigration check on the per-segment currents that
       ``flow/ir.tcl`` writes, scaled to 1.25 times the load.
   * - DR-10 Error loop against the macro input rule
     - With the table address taken from a register, ``r(x)`` first reaches
       pixel x+3, so the 7/16 term at x+2 cannot be applied.
     - serious
     - The TABLE address is formed in the cycle after the read and drives
       ``A_ADDR`` directly, a stated exception with about 7 ns at slow. It
       is placed between the strip's pin rows, and the TABLE macros get no
       early clock.
     - Every bench run with frames (the model uses the x+2 kernel). Planned: placed
       timing at slow with the slack of this path, recorded under ``runs/``.
   * - DR-11 Hold at the macro inputs understated
     - The slow Liberty gives 1.05 to 1.14 ns of hold on ``A_DIN``, ``A_BM``
       and ``A_ADDR`` at real slews, so each input net needs about two delay
       cells, some 1,700 in all.
     - minor
     - Delay ahead of the fanout on shared nets, constant pins tied, and the
       hold cells counted in the cell estimate.
     - Planned: hold at slow and fast after the clock tree in every mode,
       with the hold-cell count in the run record.
   * - R2-1 Pixel reset near a frame boundary
     - A reset after the next frame's ``mv_sof`` pairs that frame's pixels
       with the wrong vectors, or leaves the pixel input waiting for vectors
       that never come.
     - serious
     - After a pixel reset the pixel input discards pixels until the vector
       unit has accepted an ``mv_sof`` and starts at the next ``px_sof``.
       Each ``mv_sof`` must transfer after the previous frame's ``px_sof``
       and before its own.
     - ``reset_px`` (a reset in the last eight lines of a frame, after the
       next ``mv_sof``)
   * - R2-2 Settings written during a commit
     - A settings write after COMMIT and before the snapshot lands part way
       through the copy, so the pixel domain takes a torn set.
     - minor
     - Settings writes get ERROR and change nothing while COMMIT_PENDING is
       high, and software can read the pending bit.
     - ``frames`` (a write while pending gets ERROR and the register keeps
       its value)
   * - R2-3 Reset assertion at the macro inputs
     - An asynchronous assertion of ``rst_px_n`` changes macro inputs
       between clock edges and violates their setup and hold.
     - serious
     - ``rst_px_n`` is synchronised on both edges and used as a synchronous
       reset in the whole pixel domain, the FIFO read side included. That
       side takes its own reset from ``hresetn`` through a synchroniser.
     - ``reset_px``, ``reset_all`` and the wrapper assertions
   * - R2-4 Delayed reset release on the bus and the TAP
     - A release delayed by a synchroniser loses the first AHB transfer
       after ``hresetn`` and leaves the TAP a state behind the tester.
     - serious
     - ``hresetn`` and ``trst_n`` reset their domains directly. ``hresetn``
       is released synchronously to hclk, and ``trst_n`` rises while
       ``tms`` is high. Recovery and removal are timed.
     - ``reset_bus`` (a write in the first cycle after the reset),
       ``reset_tap`` (IDCODE right after ``trst_n``). Planned: recovery and
       removal in sign-off timing.
   * - R2-5 Flush into a streaming plane buffer
     - The last-line flush fills a plane-buffer half whose previous line is
       still being read out under back-pressure.
     - serious
     - The flush starts only when its plane-buffer half is free.
     - ``backpressure`` (a 900-cycle ``pw_ready`` stall that ends after
       ``px_eof``)
   * - R3-1 MBIST start meeting a pixel reset
     - A start shifted into MBIST_CTRL while ``rst_px_n`` is low, or taken by
       the engine up to six cycles before the reset, leaves the TAP's request
       high, since the TAP drops it only when it sees busy. The engine needs
       the request low once before it starts again, so every later start is
       ignored until MBIST_CTRL is written with bit 0 low or the TAP passes
       Test-Logic-Reset.
     - minor
     - The TAP ends every MBIST_CTRL request exactly 8 ``tck`` cycles after
       Update-DR, whatever busy shows, so the engine always sees it fall. The
       interface (sections TAP and Where requests meet) states that a start
       meeting a pixel reset is dropped and is shifted in again.
     - ``mbist_reset`` (a start during the reset, and the reset swept over
       the first cycles of a test, each followed by a normal start that must
       run)
   * - R3-2 TABLES_INVALID clear during a pixel reset that ended a test
     - A pixel reset during a test drops busy at once while the hold stays
       high, so a clear of TABLES_INVALID written during the reset takes
       effect while MBIST_ACTIVE still reads 1, against the interface.
     - minor
     - A clear of TABLES_INVALID has no effect while the ``hclk`` copy of
       the hold, which MBIST_ACTIVE reads, is high.
     - ``invalid_clear`` (a clear during a pixel reset that ends a test)
   * - R3-3 Original clock gate left away from its group
     - The clone step gives the first group of registers to the original
       gate but leaves the gate where global placement put it. The MBIST
       collars' gate drives one collar up to a millimetre away, so that
       branch grows deeper than the others.
     - minor
     - The original gate now moves to its own group's centroid like the
       clones.
     - The clock tree stage writes each gate's farthest register to
       ``reports/cts_gates.txt``. No clone or split gate is farther than
       about 92 um from a register of its group (a trial of the stage on
       run 17's placement).
   * - R3-4 Port note in the interface
     - The interface said every port is registered behind a buffer, which is
       not true of the clock, reset and scan control pins.
     - minor
     - The interface now names data and handshake ports only.
     - Reading of the interface.
   * - R4-1 TABLE macros clocked after their capture registers
     - The tree builder put the macros on a tree of their own and balanced
       it with delay buffers. In the routed layout of run 20 TABLE_B was
       clocked 0.53 ns and ERRORS 0.37 ns after their capture registers, so
       the read path lost that much at slow.
     - serious
     - The macros' clock pins are left out of the tree and hung on the net
       that feeds their capture registers' clock gate, through buffers added
       until the macro's clock arrives with the registers'.
     - The clock tree stage's macro table (``reports/cts_macro_clocks.txt``):
       every macro within 0.04 ns of its capture registers at slow and fast
       (run 21).
   * - R4-2 Capture registers away from the macro pins
     - Timing-driven placement pulled the TABLE and ERRORS capture flops
       towards the mapper loop, 110 to 180 um from their pins on average and
       up to 357 um, behind repair buffers (run 20), against the plan's rule
       of a capture flop at each pin.
     - serious
     - Each capture flop is placed in front of its own pin and held there
       through global placement.
     - Run 21: every capture flop 13 to 16 um from its pin on average.
   * - R4-3 Hold repaired at one corner
     - The ECO stage timed and repaired the slow corner only, and sign-off
       found hold misses of -0.108 ns at fast on LINE3 ``A_DIN`` (run 20).
     - serious
     - The ECO stage loads slow and fast in one session, reads the extracted
       layout into each corner and repairs hold at both.
     - The stage's report of one long net at both corners, and the hold
       figures at fast of the run record.
   * - R4-4 ECO timing above sign-off's
     - The ECO stage read the nominal extraction, while sign-off scales the
       capacitance by 1.12 at slow and 0.88 at fast. Its setup read 0.1 ns
       better than sign-off's (run 20).
     - minor
     - The stage and every earlier stage use sign-off's scaling.
     - The correlation table of the run record.
   * - R4-5 ECO routing moved the repaired wires
     - An incremental route once stopped on a non-orthogonal wire, so the
       stage routed the whole block again, and the wires that its repair had
       been sized for moved (21 slew and 53 capacitance misses in run 20).
       The non-orthogonal wires came from an extraction in the same session,
       which rewrites the routed wires.
     - serious
     - Extraction runs in a session of its own, and the ECO routes only the
       nets whose pins changed or moved.
     - A trial on run 20's routed layout: 546 nets routed again with no
       router violation, and sign-off's antenna check passed.
   * - R4-6 Antenna net that diodes did not mend
     - Net ``_02636_`` kept a Metal2 ratio of 276 with six diodes beside its
       gate (run 20): the router joined the diodes only on a higher layer,
       where they do not count for the Metal2 run.
     - minor
     - Global routing holds Metal2 back (adjustment 0.5), so long vertical
       runs go to Metal4, and the ECO keeps the routed wires, so a repaired
       net is not routed anew.
     - Sign-off's antenna check.
   * - R4-7 Timing model limits
     - The Liberty model writer keeps one clock-to-output table (the late
       one), sets the 5% derates aside, and took the constraints' input
       driver into every input.
     - minor
     - The models are written without the driving cell. Each corner gets
       an early model as well, whose clock-to-output tables are moved to the
       earliest path, for ``read_liberty -min``. The integration notes give
       the derates' loss at each input, which the chip must take.
     - The own timing-model check, which reads the early model for the
       early paths: it failed on the hold of ``px_ready`` and ``mv_ready``
       with the late model alone (runs 22 and 23) and passes with both
       (run 24).
   * - R5-1 Setup and hold margins below the ECO's own target
     - Release 1.0 closed at +0.002 ns of setup at slow (the fail flop of
       an MBIST collar) and +0.044 ns of hold at fast, below the ECO stage's
       target of +0.05 ns. The stage judged its repairs from placement
       estimates of the nets that it changed. A pin swap judged to reach
       +0.122 ns came out at +0.002 ns once routed, and on run 24's layout a
       315 um scan stitch whose other loads setup repair had buffered away
       was estimated at 0.054 pF and extracted at 0.033 pF, so its hold was
       judged at 0.06 ns and came out at 0.027 ns.
     - serious
     - Setup repair aims at 0.15 ns and swaps no pins, hold repair aims at
       0.06 ns, the stage's targets are +0.10 ns of setup at slow and
       +0.05 ns of hold at slow and fast, and up to three rounds run, each
       judged on the extraction of what the round before it routed.
     - Sign-off's setup and hold in every mode at slow and fast, and the
       correlation of the ECO's last extraction with sign-off (run record of
       release 1.1).
   * - R5-2 MBIST never saw a faulty memory
     - Every bench run expected all fourteen fail bits clear, so nothing
       showed that a collar's compare, its sticky fail bit or the bit's path
       to the TAP work. The narrow collars' read enable in the
       read-then-write March elements could be inverted without any run
       failing.
     - serious
     - The fault bench ``sfc_fault_tb`` places stuck-at faults inside the
       macro models (output pins stuck at 0 and 1, single cells stuck at 0,
       two macros at once) and checks that exactly the faulty macros' fail
       bits are set. The RTL is unchanged.
     - ``make check-mbist-fault`` on the RTL and the final netlist, and the
       sign-off's mutant check, where the fault bench runs as an extra bench
       and ``narrow_cell0`` catches the read-enable mutant.
   * - R5-3 Via current limits without a source
     - The electromigration check read the LEF's cut-layer figures as
       milliamperes a via, which the LEF format would read as a density.
     - minor
     - The figures are those of the SG13G2 Process Specification, section
       Maximum Current Densities, which gives them per via and rates them
       for 11 years at 105 C. The integration notes cite it and ask the chip
       to derate for a hotter junction.
     - Reading of the LEF against the document's table.
   * - R5-4 A sign-off run edited tracked files
     - ``make signoff`` ran ``maps``, which rewrote ``runs/maps.rst``, the
       four maps and ``doc/generated/power.rst`` with the run's label.
     - minor
     - ``make maps`` writes into the build folder and ``make maps-commit``
       copies the maps into the tree for a release commit.
     - ``git status`` after the release run of release 1.1.
   * - R6-1 Clock buffer sizes changed after the tree was balanced
     - The first form of the change swapped every buf_8 of the built tree to
       the smallest size that held 0.17 ns of slew at slow. A buf_2 is 35 to
       86 ps slower than a buf_8 at 20 to 49 fF, so each branch slowed by a
       different amount. Replayed on release 1.1's tree, the TABLE_G macro's
       clock moved from 0.09 ns after its address register to 0.38 ns
       before it, the address loop read -0.44 ns of setup at slow, and the
       worst hold was -0.37 ns.
     - serious
     - The tree builder is given buf_2 for its sink clusters and buf_4 for
       its segments, so it balances the sizes that it places, and nothing
       is resized after it. The tree's branches keep the root's buf_8.
     - The clock tree stage's macro clock report (on release 1.1's
       placement the TABLE macros came 0.03 to 0.07 ns after their address
       registers at slow), and sign-off's setup, hold and clock checks in
       every mode at slow and fast on the recording run of release 1.2,
       which has not been made.
   * - R6-2 The sizing loop could stop with a slew over its target
     - The loop ran four passes and skipped a buf_8 that still exceeded the
       target without failing. In the replay the last pass still changed two
       buffers whose drivers were not checked again.
     - minor
     - The sizing step was removed with R6-1.
     - Sign-off's clock-pin slew at typical on the recording run of
       release 1.2, which has not been made.
   * - R6-3 Documents described the shift registers
     - The specification still described a shifting collecting bank and
       window and a staging gate of 1,302 registers, the sign-off
       configuration named a make target that does not exist, and the clock
       tree stage named the window slice's gate as its reference.
     - minor
     - The specification's sections Corrector, Plane buffers, Clock trees
       and Size and the comments follow the new design.
     - Reading of the documents against the RTL.
   * - R6-4 TABLE macros clocked ahead of their address registers
     - With buf_2 sink clusters the error loop's lane registers, on the
       ungated tree, arrived up to 0.37 ns after the TABLE macros' capture
       registers, which sit below a clock gate. Balanced to the capture
       registers alone, the macros came 0.08 to 0.19 ns ahead of their
       address registers at the clock tree stage, and once routed TABLE_R
       came 0.45 ns ahead of the register that starts its worst address
       path, because its clock path, which ends in a chain of seven buf_2,
       ran 0.62 ns faster than its estimate and the register's only 0.26 ns
       faster. The ECO could not hold the loop and stopped at -0.423 ns
       (run 29).
     - serious
     - The balance to the mean of the capture and address registers (run
       30) moved the macros too little. A TABLE macro's clock is now
       balanced to the latest register that starts one of its address
       paths, at the clock tree stage and in each ECO round, and the TABLE
       capture registers take the free-running clock (R6-5).
     - The ECO's rounds and sign-off's setup at slow. In run 31 every TABLE
       address path read +0.09 to +0.33 ns on the first extraction, and the
       loop's worst endpoint after the ECO read +0.197 ns at slow (run
       record of run 31), and +0.170 ns in run 32.
   * - R6-5 Ungated TABLE capture registers lose the loop's skew
     - The TABLE capture registers also start paths into the lane's
       ``sum``, ``e7_last`` and ``spread_r`` registers in the same cycle.
       Below their gate they were clocked about 0.3 ns before those
       registers. On the free-running tree they arrive with them or later,
       and on run 31's first extraction ``u_lane_r.e7_last`` fell from
       +0.736 to -0.185 ns and ``u_lane_r.sum`` from +0.040 to -0.093 ns
       (run 30 against run 31). The macro's balance does not move these
       paths.
     - serious
     - No change to the tree. The ECO's repair closed these endpoints, and
       the loop's lane registers read +0.197 ns and more after it. Keeping
       the gate would have kept the skew, and with it the late capture side
       that run 29's first round read at +0.007 ns.
     - The ECO's rounds of run 31 (round 2: every endpoint but one delay
       chain above +0.12 ns) and sign-off's setup at slow.
   * - R6-6 TABLE chain hung on part of the capture registers
     - The chain hangs on the input net of the leaf buffer of the first
       capture register found, which clocks 46, 48 and 13 of the 64 capture
       registers of TABLE_R, TABLE_G and TABLE_B in run 31. The others hang
       on up to five other nets and spread by 0.29 to 0.37 ns at the clock
       tree stage, and the macro's balance reads none of them.
     - minor
     - None in the flow. The read path, set by the earliest capture
       register, kept 0.59 to 0.72 ns at slow on run 31's first extraction.
       The comments and the specification say what is shared.
     - The clock tree stage's macro report (``cap_min``) and sign-off's
       setup at slow.
   * - R6-7 Hold at the TABLE inputs after the later clock
     - A later TABLE clock lowers hold at the macro's inputs. Replayed on
       run 30's layout, TABLE_B's BIST inputs read -0.076 ns at fast. A
       hold cell between the address multiplexer and ``A_ADDR[6:0]`` would
       add its delay to the DR-10 path.
     - minor
     - The ECO's hold repair mends the inputs in the same round as the
       balance.
     - Sign-off's hold at fast, and the hold cells between the address
       logic and ``A_ADDR`` on run 31's final database: one, on TABLE_B's
       ``A_ADDR[8]``, a page bit outside the loop.
   * - R6-8 Unread scan enable in the ungated wrapper
     - With ``GATED_CAPTURE`` 0 the wrapper leaves ``scan_en`` unread, and
       ``verilator --lint-only -Wall`` reports it, while the RTL waives its
       other unread inputs. In scan capture the 192 TABLE capture registers
       now load the macro's output on every capture pulse.
     - minor
     - Closed in release 1.3's base, whose ungated wrapper waives the
       unread input. Scan capture is not simulated by the project.
     - The sign-off's design check, which passes.
   * - R6-9 Documents described the gated TABLE capture
     - The specification counted 14 read capture gates, hung every macro on
       its capture gate's net and balanced the TABLE macros to a mean, and
       the README, R6-4 and the clock tree stage's comments said the same.
     - minor
     - The specification's section Clock trees, R6-4, the README and the
       comments follow the change.
     - Reading of the documents against the RTL and the flow.
   * - EC-1 A netlist difference finds no small change
     - Synthesis flattens the block and maps it in one ABC run, so every
       logic cell of the patched netlist gets a new name. The difference
       against the base is the whole input cone of each changed register,
       mapped to cells (a221oi, nand3) that no spare group holds.
     - serious
     - ECO 1's logic is a small module cut at named registers and nets of
       the base, synthesised alone onto the spare types and bound to
       nearby spares.
     - The ECO configuration's equivalence and rtl checks of the
       reconnected netlist against the synthesised patched RTL, and the
       ECO stage's list of bound spares.
   * - EC-2 Spare flops with every input tied cannot join a chain
     - A spare flop with a tied clock stops the stitcher's clock lookup.
       Added after stitching, ECO 1's four ``hclk`` and seven ``clk_px``
       flops would need chain links and lockup latches that a metal-only
       change cannot add.
     - serious
     - Spare flops are clocked by their own domain's ungated clock and
       stitched into the eight chains. Only data and reset are tied.
     - ``make check-scan-shift`` through every chain and the chain
       balance on the base and ECO 1 layouts.
   * - EC-3 No antenna repair fits a metal-only change
     - Every antenna repair of the flow inserts diodes or buffers, which
       the frozen check counts as added cells. A HYSTERESIS bit runs from
       the registers to the snapshot flop, a long net of the kind that
       needed diodes before (503 in run 32).
     - serious
     - Spare groups hold a diode. The ECO gives a moved base net its base
       wire back, routes any other net that breaks the rule again on
       changed guides or joins a spare diode to it (R7-11), and runs no
       repair that inserts cells.
     - The ECO configuration's antenna check with its frozen group
       passing (no cell added): both pass on run 41's ECO 1 layout.
   * - EC-4 A 90% capacitance target cannot be read from the sign-off
       report
     - The sign-off prints only the pin with the least slack in fF.
       Limits run from 0.3 to 4.8 pF, so a buf_4 at 1.10 of 1.2 pF (92%)
       is not the pin printed.
     - serious
     - An own check at slow reads every output pin's load and slew
       against its own limit and fails above 90%.
     - ``make check-pin-margin`` on the base and ECO 1 layouts, and its
       bad input in ``make checks-bad``.
   * - EC-5 Hysteresis on the band misreads thresholds out of order
     - With T1 = 0xC0, T2 = 0x40, T3 = 0x80 and HYSTERESIS 10, apl 0x90
       gives band 2, and a next apl of 0xB8 counts T1 if the band alone
       is kept, giving band 3 where apl never reached T1. An 8-bit sum
       wraps at apl 250 plus 10.
     - serious
     - One bit per threshold records whether it counted at the last
       decision, and the sum is taken in 9 bits.
     - ECO 1's hysteresis bench: thresholds out of order, apl alternating
       across a threshold, and HYSTERESIS 15 with apl near 255.
   * - R7-1 Fanout limit of 8 on the cut nets
     - Synthesised alone, the patch gives ``snapshot_valid`` 33 loads and
       ``apl[5]`` 11. In the base these nets already end in buffer trees
       with 5 to 9 free loads, and behind the port buffers of
       ``ahb_hwdata[25]`` and ``[27]`` every net holds 8 loads. The plan
       counted no buffers.
     - serious
     - The ECO joins each patch input to the net of the base's buffer
       tree that has a free load nearest to it, and drives the patch's
       own nets of more than 8 loads through spare buf_4 cells. ECO 1's
       needs count 10 buffers.
     - The sign-off's electrical check (fanout) on ECO 1's layout.
   * - R7-2 Too few spares within reach
     - The 24 groups first planned in the budget controller and the
       registers give 96 NAND2 and 72 NOR2, against 116 and 104 for twice
       ECO 1's needs. Only 26% of the row area lies within 250 um of the
       two units, so few grid groups count.
     - serious
     - 36 groups at the two units (22 in the budget controller, 14 in the
       registers) and a mix of 23 cells with four NAND2 and four NOR2.
       The placement stage counts each type within reach and stops below
       twice the need.
     - The placement stage's count (``reports/spares.txt``) on the base
       run.
   * - R7-3 dont_touch on spare flops stops the run
     - Stitching, tie sharing and the clock tree builder reconnect the
       spare flops' pins, and each stops with ODB-0370 on a dont_touch
       instance.
     - serious
     - Spare logic is dont_touch from tie sharing on; spare flops are
       fixed but free. ECO 1 clears dont_touch on a spare before it joins
       it.
     - The base run through the clock tree, and ECO 1's stage.
   * - R7-4 Unlisted crossing from spare flops
     - The HYSTERESIS path runs from four spare ``hclk`` flops to four
       spare ``clk_px`` flops whose output nets the stitcher names
       ``scan_q_*``. No crossing entry matches, so the crossings check
       fails.
     - serious
     - ECO 1 renames each bound flop's output net after its RTL register
       (``u_regs.set_thresholds[24]`` to ``[27]``,
       ``u_budget.snap_thresholds[24]`` to ``[27]``), which the settings
       entry covers and equivalence matches.
     - The ECO configuration's crossings and equivalence checks.
   * - R7-5 Cut list against the netlist
     - ``u_regs.phase_word`` is merged into ``phase_index``. The read
       data flops' D folds the read multiplexer and the hold into one
       gate, so a patch that decodes the word alone returns HYSTERESIS
       for a read at 0x1018 (a table window). The pixel-domain reset has
       no named net, and the reset synchroniser alone leaves the counted
       bits set across an MBIST test.
     - minor
     - Cuts are made at register pins and named nets found in the base's
       netlist, the read term takes the read data flops' present D net
       and adds HYSTERESIS under the register read of THRESHOLDS, and the
       reset is formed from the synchroniser and the MBIST hold.
     - Equivalence of ECO 1's netlist, and the hysteresis bench's read of
       0x1018 and MBIST test between two decisions.
   * - R7-6 Counted bits must clear through their data input
     - An asynchronous clear on a spare flop's reset pin differs from the
       patched RTL, whose pixel domain clears synchronously, and
       equivalence compares resets.
     - minor
     - ``clk_px`` spares keep their reset pin tied and clear through D.
       Only the HYSTERESIS registers use the settings reset.
     - Equivalence, and the hysteresis bench's pixel-domain reset between
       two decisions.
   * - R7-7 Hysteresis with an invalid snapshot
     - After a commit of HYSTERESIS 15, both resets together return the
       thresholds to 0xC08040, but snapshot flops without a reset still
       hold 15.
     - minor
     - HYSTERESIS in use is 0 while the snapshot is not valid.
     - The hysteresis bench's case with both resets after a commit, and
       equivalence.
   * - R7-8 The flow's route steps add cells
     - The detailed route and ECO stages repair antennas with diodes,
       repair timing with buffers and place fill again, which the frozen
       check counts as added cells and changed base layers.
     - minor
     - ECO 1 has a route step of its own: incremental global route, the
       touched nets' wires removed, detailed route. It runs no repair
       that inserts cells and no fill step.
     - The ECO configuration's frozen check (cells_added 0, cells_moved
       0).
   * - R7-9 Power of the spare flops not given
     - The plan said their clock power is given under Power, which had no
       figure. From the typical Liberty a clocked spare flop takes about
       3 uW.
     - minor
     - The figure comes from the base's sign-off power against release
       1.2.
     - The sign-off's power check on the base, in the specification's
       section Power.
   * - R7-10 Spare groups too far apart for ECO 1's band logic
     - The band logic is 15 drive-1 gates deep from ``apl`` to the band
       register. With the budget controller's groups spread over the box of
       its flip-flops, 90 um and more apart, each gate drove 40 to 120 fF of
       wire, and the path read -8.2 ns of setup at slow routed (run 35's
       ECO 1 trial) and -5.4 ns on placement estimates with binding by logic
       depth. The reach of 250 um counted the spares but not their spacing.
     - serious
     - The budget controller's and the registers' groups are packed on a
       lattice of 30 um pitch round the middle of each unit's flip-flops, and
       the ECO places each patch cell where its nets pull it and binds the
       longest paths first. The compare is split at the nibble, so the
       path is 12 gates deep. On run 37's routed layout the band path then
       read +0.277 ns at slow, extracted.
     - ECO 1's timing (``make eco1-timing``) and the sign-off's setup at
       slow on the ECO 1 layout of a base built with the packed groups.
       On run 39's ECO 1 layout it reads +0.171 ns.
   * - R7-11 Base nets moved aside by the ECO's router
     - To make room for the patch, the detailed router moves base nets
       aside (2,999 in run 39), and a moved net can end in a long run at a
       gate far from every spare diode: ``net9767`` on run 37's ECO 1
       layout, and ``net8168`` on run 39's, a Metal4 run at a ratio of 240
       against 200.
     - serious
     - A moved base net in violation, with its pins as the base had
       them, gets its base wire back at its first repair, held FIXED
       through the antenna rounds, and the changed nets on it are routed
       again; each round runs in a process of its own, since the router
       writes its own copy of a net back within one process (run 40). Any
       other net in violation is routed again on changed guides, with a
       spare diode within 100 um from its third repair.
     - The ECO configuration's antenna check, which failed on run 39's
       ECO 1 layout on ``net8168`` alone and passes on run 41's (eight
       base wires given back, 8, 3, 1 and 0 nets in violation by round).
   * - R8-1 Shift mode's hold exception rests on an unstated capture rule
     - With ``scan_en`` free in shift mode, paths from one clock tree into
       another that end on a functional D pin keep no hold check, because
       the scan test is to pulse one clock in a capture cycle. If a test
       program pulses the three clocks together, as the shift does, 678
       ``hclk`` to ``clk_px`` endpoints (the snapshot registers, -0.91 ns)
       and two ``tck`` to ``clk_px`` synchroniser stages (-1.58 ns) miss hold
       at slow on run 43's placement.
     - serious
     - The interface description (section Clocks and resets, scan) and the
       integration notes (Scan, Left to the chip) state it as a rule of the
       test program: exactly one of ``clk_px``, ``hclk`` and ``tck`` pulses
       in a capture cycle. Repairing some 680 endpoints by up to 1.6 ns of
       hold for a capture that the rule excludes was not taken.
     - Shift mode's exceptions in the sign-off's timing groups.
   * - R8-2 Resets close together clear the snapshot
     - ``hresetn`` released, then ``rst_px_n`` asserted 1 to 10 ns later:
       the pins are never low together, but the synchronised resets
       overlap in ``clk_px`` and the snapshot returns to its reset values
       (up to about 25 ns in this order, about one ``clk_px`` cycle in the
       other).
     - minor
     - No RTL change. The interface description (Settings and commit)
       gives the window of one ``hclk`` cycle plus three ``clk_px``
       cycles in which the snapshot may be kept or reset.
     - The snapshot run of ``tb/sfc_repairs_tb.sv``, which holds the two
       resets apart by more than the window.
   * - R8-3 The locked bench does not fail on the two interface faults
     - ``tb/sfc_tb.sv`` excuses a ``px_ready`` that falls once after a
       transfer made before its line is admitted, which is release 1.3's
       fault, and no bench case asserts ``hresetn`` during an MBIST test.
       All locked runs pass on release 1.3's RTL.
     - minor
     - The locked bench stays as it is. A bench of its own,
       ``tb/sfc_repairs_tb.sv``, fails on release 1.3's RTL on both.
     - Runs admission and snapshot of ``tb/sfc_repairs_tb.sv``, in the
       sign-off's bench, coverage and mutant groups and on the final
       netlist (``make check-extra-benches``).
   * - R8-4 px_valid is no longer only registered at its pin
     - ``px_valid`` reaches the ``px_ready`` register through two buffers
       and six gate levels (1.75 ns from the pin on the placement), which
       the interface description's sentence on pin registers did not list.
     - minor
     - The sentence lists it. The path keeps +2.06 ns of setup at slow on
       the placement estimate within the 3.75 ns input budget.
     - The sign-off's setup and port budget checks.
