Run 43: release 1.4, the repaired RTL laid out
==============================================

Release 1.4 takes ECO 1's band hysteresis into the RTL and mends four faults
of release 1.3 (README, section Release 1.4). Each one changes the RTL or the
constraints, so the block was laid out again from synthesis in one run.

The faults
----------

``px_ready``
    The ready register was loaded from the line and frame state behind the
    pin registers. A pixel transferred at the pin is counted there one cycle
    later, so the ready of the next cycle was decided without the transfer
    that completed the line. With ``px_valid`` held high, column 0 of the
    next line was taken in the cycle after column 1023, and ready then fell
    for about 19 cycles in mid-line. At a frame end the next frame's
    ``px_sof`` pixel was taken before the flush and the decision. The ready
    decision now adds the pixels in the skid slots and the transfer at the
    pin (``px_valid`` and ``px_ready``) to the column count, so ready falls
    in the cycle after the line's 1024th transfer.

Snapshot
    ``u_budget`` cleared the snapshot on its reset together with
    ``hresetn``, and its reset is the datapath reset, which the MBIST
    engine's hold also drives. ``hresetn`` during a test or its exit then
    counted as both resets. The snapshot now clears on the synchronised
    ``rst_px_n`` and ``hresetn`` together.

MBIST status
    Busy, done and the fail bits crossed into ``tck`` through one 16-bit
    two-flop synchroniser whose bits resolve one by one, and Capture-DR took
    them as they stood. Busy falls and done rises at the same ``clk_px``
    edge, so a capture in the cycle between their arrivals read busy 0 and
    done 0 after a completed test. The TAP now keeps the last sample and
    takes a word into the held status only when two successive samples
    agree.

Scan enable
    ``constraints/shift.sdc`` held ``scan_en`` at 1 and ``func.sdc`` at 0, so
    no sign-off mode timed its tree. Shift mode now leaves it free with the
    10 ns budget of every port in that mode.

Each fault has a test that fails on release 1.3's RTL (8411f7f) and passes
on the repaired RTL, in Verilator, with the RTL alone::

    admission, 1.3:  px_ready low after 1 pixels of line 1, frame 0 ... BENCH FAIL
    snapshot, 1.3:   cfg_word 0x00027f4e (frame 0) gives count 14, 5 expected ... BENCH FAIL
    status, 1.3:     done one tck cycle behind busy, test 0: MBIST_STATUS captured
                     busy 1 with done 1 (7 errors, TAP 0) ... BENCH FAIL
    admission, snapshot, status on e9f2b2d: BENCH PASS

The status bench in Icarus on release 1.3's RTL read busy 0 with done 0
after a completed test. The bench for the scan enable is the sign-off's
shift mode itself.

The run
-------

Run 43 is ``make views`` at e9f2b2d in a build folder that started empty,
at the Makefile's thread counts (eight for the flow, 14 for detailed
routing and the ECO stage). No later commit of this release changes an
input of the flow (RTL, constraints, flow scripts). Synthesis began at 01:11
and the views were written at 03:28. The ECO stage ran beside a CI
rehearsal, which slowed it. ``make views-commit`` copied the views into the
tree before the sign-off, and ``make signoff SIGNOFF_FLAGS=--record
RUN_LABEL="run 43"`` then signed the layout off and ran every own check.

The flow met its stage targets on the first run:

==========================  =====================================
stage                       result
==========================  =====================================
synthesis                   25,770 cells
placement                   setup 0 ns (estimate), 55% utilization
clock tree                  setup -0.29 ns (``u_mapper.u_lane_g.sum[4]``,
                            behind 22 repair buffers in a row)
global route                no overflow, setup -0.11 ns
detailed route              0 violations after the last iteration
ECO, round 1                setup +0.041 ns, hold -0.038 ns at fast,
                            155 slew and capacitance misses; 32 chained
                            repair buffers removed, 322 cells added
ECO, round 4 (last)         setup +0.184 ns at slow, hold +0.055 ns at
                            fast and +0.117 ns at slow, no miss
==========================  =====================================

Sign-off
--------

The first sign-off (``make signoff SIGNOFF_FLAGS=--record RUN_LABEL="run
43"``, 21 minutes at 12 jobs) failed one group::

    FAIL  crossings    13 of 14 items passed, 299 s
            fail reset/rst_px_n: in mode shift, rst_px_n reaches
            u_budget.u_centers_gate.u_cell.GATE, which is no flip-flop, ...
            and 821 more
    SIGNOFF FAIL sfc (not signed off): 29 passed; failed: crossings;
            not applicable: frozen, levels, faults, record

With ``scan_en`` held at 1, the scan multiplexers and the clock gates' test
enables had stopped the pixel reset at every register in shift mode. With
``scan_en`` free, ``scan_mode`` bypasses the reset synchroniser and the pin
reaches the synchronous reset logic and the gates' enables directly. In
shift mode the tester drives ``rst_px_n`` with the other held inputs from
the 20 MHz source, and shift.sdc times it against ``clk_px`` with 10 ns of
input delay, so it is a synchronous input there. A crossing entry of scheme
``other`` for shift mode says so (aa77336); the sign-off prints such entries
as not verified. The crossing check alone on the same layout then passed::

    PASS  crossings    15 of 15 items passed, 239 s
            note: listed with a reason, and not verified: other/rst_px_n,
            other/trst_n, other/u_regs.bus_run_delay[2]

The whole sign-off ran again at aa77336 with ``--record``, which wrote
``runs/signoff.csv``::

    PASS  crossings    15 of 15 items passed, 436 s
    PASS  slack        63 of 63 items passed
    ...
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=25756 cell_area_um2=1.0924e+06 wire_length_um=5.0084e+06
        power_mw=101.1 setup_slack_ns=0.18415 hold_slack_ns=0.055464
        timed_endpoints=85321 exceptions=8 excepted_endpoints=6101
    SIGNOFF PASS sfc: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed in the first run's ``make signoff``, on the same
layout::

    PASS scan shift: 8 chains of 1275, 1275, 1275, 1275, 1275, 1275, 1274,
         1274 flops (10198 in all, 3 lockup latches, 0 inverting), ...
         41314 bits compared
    PASS em: worst share of the limit at 1.25 times the load: Metal1 30.2%,
         Via1 4.9%, Via2 4.9%, Via3 4.9%, Via4 5.2%, Metal5 12.8%, ...
    PASS timing_model: 544 timed ports at slow and fast, model slack from
         -37 to +38 ps of the block's, within +50 and -100 ps
    pin_margin: capacitance worst 0.880 of limit at u_errors.dout[4]$_DFF_P_/Q
         (263.97 fF / 300.00 fF), 41871 pins
    pin_margin: slew worst 0.708 of limit at _26090_/Y (1774.62 ps / 2507.40 ps)
    PASS mbist_fault: 8 cases on the RTL and on .../sfc/final/sfc.v, each
         with exactly its fail bits, 97 s
    PASS extra benches: sfc_hysteresis_tb, sfc_repairs_tb, sfc_status_tb,
         6 runs each on the RTL and on build/sfc/final/sfc.v, 412 s

The four-state reset, TopMetal2, outline and floorplan, abstract, netlist
against GDS and power window checks passed as well. ``make checks-bad`` ran
on run 43's build at d9a9efd, and every own check failed on its bad input,
the extra benches on a netlist with one HYSTERESIS register bit stuck among
them::

    FAIL sfc_hysteresis_tb netlist test=bands: ERROR: HYSTERESIS 8: each
         threshold crossed up and down by less than, exactly and more than H:
         frame 15, apl 0x3b, H 8, thresholds 0xc08040, counted 001: ...
    FAIL pin_margin: capacitance 0.960 of limit at place9480/X
         (4608.00 fF / 4800.00 fF), above 0.90
    FAIL netlist narrow_dout0: BENCH FAIL narrow_dout0: fail bits 0x0000,
         expected 0x1000 (1 errors, TAP 0), 56 s
    FAIL power window: from_ns is 52439.969 in .../shifted_window.toml, the
         workload run gives 52431.636

``make notes RUN_LABEL="run 43"`` wrote the drop and current maps
(runs/maps.rst) and the generated tables of the integration notes from the
same build and the second sign-off.

The release run
---------------

Run 44 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
d9a9efd in an empty build folder, at the Makefile's thread counts, from
04:19 to 06:53::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sfc: 31 passed; not applicable: frozen, levels, faults

Every own check passed again, with run 43's figures (pin margin 0.880 and
0.708, EM Metal1 30.2%, timing model -37 to +38 ps, the eight MBIST fault
cases and the extra benches on the final netlist), and ``git status`` in
the checkout was empty afterwards. The synthesized netlist and the placed,
clock tree, global route, routed, ECO and final databases are byte for
byte equal to run 43's. The two GDS files differ as files; we did not
compare them further.

Scan enable
-----------

The sign-off's slack group now times ``scan_en`` in shift mode. Its worst
shift-mode setup is on that net, to the scan enable of ``u_tap.tdo``, a
falling-edge ``tck`` flop with half a period. We read the net's own paths
from the sign-off's extraction with constraints/shift.sdc (OpenROAD,
``report_checks -from scan_en``, not committed)::

    slow  setup  u_tap.tdo$_DFF_NN0_/SCE                             8.48
    slow  setup  u_regs.g_centers_page[1].g_word[1].u_gate.u_cell/SCE 21.38
    slow  hold   u_mapper.queue_data[1][32]$_DFFE_PP_/SCE             1.34
    fast  hold   u_mapper.queue_data[1][32]$_DFFE_PP_/SCE             0.46

At slow the enable reaches its latest pin about 16 ns after the pin
(the tree of repair buffers is built in the functional flow with its setup
left out). That is within the 50 ns shift period with the 10 ns budget.

Figures
-------

=========================  ==================  ==================
figure (sign-off)          run 42 (1.3 base)   run 43
=========================  ==================  ==================
power at the workload      101.15 mW           101.10 mW
setup at slow              +0.162 ns           +0.184 ns
hold at fast               +0.061 ns           +0.055 ns
hold at slow               +0.161 ns           +0.117 ns
static drop, VDD           0.33%               0.32%
EM, Metal1 at 1.25x        29.3%               30.2%
synthesized cells          25,667              25,756
cell area                  1.0898 mm2          1.0924 mm2
timed endpoints            73,718              85,321
scan flip-flops            10,154              10,198
=========================  ==================  ==================

The timed endpoints grow by the shift mode's paths through the free scan
enable. Coverage by the bench alone is 97.9% of lines and 97.8% of
branches (98.58% and 98.71% in run 42), since the new ready and status
logic is reached only by the extra benches; the mutant check by the bench
alone catches 28 of 30 and 18 of 20, and mutant 8 (``column_next`` of the
ready decision) is caught by the repairs bench alone.

Not checked
-----------

- The status bench stops ``clk_px`` for a few cycles to place an MBIST
  start, which the specification does not describe.
- Capture in shift mode across clock trees has no hold check (design review
  R8-1); the chip's test program must pulse one clock per capture cycle.
