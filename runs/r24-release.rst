Run 24: release 1.0
===================

Run 24 is the release run of release 1.0: ``make signoff`` from a clean
checkout of commit 8db6917, in a build folder that started empty, with the
sign-off command's release bars (``--release``). It prints SIGNOFF PASS,
every own check passes, and ``make signoff`` exits 0.

What changed since run 23
-------------------------

Only the views stage and the views' checks. The flow scripts up to the final
database are those of run 23 (commit 9e27604), and run 24 rebuilt the same
databases byte for byte: the synthesized netlist and ``floorplan.odb``,
``scan.odb``, ``grid.odb``, ``place.odb``, ``cts.odb``, ``groute.odb``,
``routed.odb`` and ``eco.odb`` are equal to run 23's (compared with
``cmp``). Every figure of the sign-off report equals run 23's except the RTL
simulation's time.

- Early timing models. ``write_timing_model`` keeps one clock-to-output
  table for each output, that of the latest path. ``flow/views.tcl`` now
  also writes ``sfc_CORNER_early.lib``, the same library with each
  clock-to-output table moved by the earliest path's arrival less the latest
  one's, measured in the same session for each launching clock edge and
  output transition, without derates and without a load on the pin. The
  model check reads it with ``read_liberty -min``. On run 23's database the
  check went from 4 misses (the hold of ``px_ready`` and ``mv_ready`` at slow
  and fast, 0.18 to 0.97 ns optimistic) to a pass.
- The views of run 23's database (abstract, the six models, the three
  constraint files) are committed under ``views/`` and held to the rebuilt
  ones by the sign-off's ``[[rebuilt]]`` entries.

The run in two invocations
--------------------------

The first invocation was ``make signoff SIGNOFF_FLAGS="--release --record"
RUN_LABEL="run 24"``. It built every stage, and the sign-off command then
refused the flags before any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release is held to the record of an earlier run (run 23, in
``runs/signoff.csv``), and a recording run is a run of its own. The second
invocation, ``make signoff SIGNOFF_FLAGS=--release RUN_LABEL="run 24"`` in
the same checkout and build folder, found every stage up to date, ran no
flow stage again, and ran the sign-off, the own checks and the maps. The
figures below are from the second invocation.

Sign-off (``build/signoff/sfc``, ``--release``)
-----------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  crossings    11 of 11 items passed, 496 s
    PASS  equiv        6 of 6 items passed, 533 s
    PASS  placement    3 of 3 items passed, 807 s
    PASS  power        5 of 5 items passed, 1003 s
    PASS  antenna      1 of 1 items passed, 1037 s
    PASS  grid         7 of 7 items passed, 1128 s
    PASS  bench        17 of 17 items passed, 1147 s
    PASS  parasitics   3 of 3 items passed, 1153 s
    PASS  electrical   28 of 28 items passed, 1153 s
    PASS  slack        63 of 63 items passed, 1159 s
    PASS  corners      15 of 15 items passed, 1169 s
    PASS  routing      6 of 6 items passed, 1290 s
    PASS  macros       11 of 11 items passed, 1336 s
    PASS  coverage     3 of 3 items passed, 1341 s
    PASS  gatesim      24 of 24 items passed, 1370 s
    PASS  exceptions   3 of 3 items passed, 1444 s
    PASS  constrained  26 of 26 items passed, 1444 s
    PASS  clocks       33 of 33 items passed, 1444 s
    PASS  sdc          34 of 34 items passed, 1445 s
    PASS  ir           2 of 2 items passed, 1535 s
    PASS  mutants      2 of 2 items passed, 1592 s
    PASS  rtl          7 of 7 items passed, 1600 s
    PASS  lvs          11 of 11 items passed, 1692 s
    PASS  drc          3 of 3 items passed, 1760 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sfc: 31 passed; not applicable: frozen, levels, faults

Notes the command printed, in part::

    drc:      the kit's extra rules were not run: this is a release of over 10,000 cells
    drc:      density was not checked
    drc, lvs: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    equiv:    compared only with scan_en = 0, scan_mode = 0
    rtl:      not a full proof: 22 of 34250 compare points rest on 20000 random cycles
    power:    activity comes from a run without cell delays, so glitch power is left out
    mutants:  survivor 14 (all): rtl/sfc_tap.sv:140 ... survivor 99 (control): rtl/sfc_mbist.sv:184

Figures (``report.json``)::

    setup_slack_func_slow_1p08V_125C_ns   0.001739   (u_mbist.g_wide[9].u_collar.fail)
    setup_slack_func_typ_1p20V_25C_ns     1.945385
    setup_slack_func_fast_1p32V_m40C_ns   2.227017
    setup_slack_shift_slow_1p08V_125C_ns 13.810817
    hold_slack_func_fast_1p32V_m40C_ns    0.043659
    hold_slack_func_slow_1p08V_125C_ns    0.052046
    hold_slack_shift_fast_1p32V_m40C_ns   0.043685
    clock_slew_ps                        88.779
    power_mw                            112.468    (macros 40.65, clock 32.04)
    ir_drop_pct                           0.379    (4.548 mV)
    placed_cells                      38861
    cell_area_um2                   1011805.6
    utilisation_pct                      56.9
    wire_length_um                  4701225
    drc_violations                        0
    router_violations                     0
    lines_percent / branches_percent     98.56 / 98.69
    mutants_percent / control            96.7 / 95.0

Own checks and maps (same invocation)
-------------------------------------

::

    PASS scan shift: 8 chains of 1263, 1263, 1263, 1263, 1262, 1262, 1262, 1262 flops (10100 in all, 3 lockup latches, 0 inverting), ... 40932 bits compared
    PASS reset X build/sfc/synth/sfc.v: 8 control outputs known in every sample ...
    PASS reset X build/sfc/final/sfc.v: 8 control outputs known in every sample ...
    PASS em: worst share of the limit at 1.25 times the load: Metal1 32.2%, Via1 7.0%, Via2 7.0%, Via3 7.0%, Via4 7.0%, Metal5 15.4%, TopVia1 4.2%, TopMetal1 3.8% (allowed 70%)
    PASS no_topmetal2: top cell sfc, ... none on layer 134
    PASS outline ratio (core 2560.320 x 1969.380 um, 1.3001), die 2658.240 x 2044.980 um, 1.2999
    PASS scan netlist utilization (53.0% of the core, 2673301 um2)
    PASS chains (8 chains of 1262 to 1263 flops)
    PASS abstract_lef: sfc 2658.240 x 2044.980 um, 291 signal pins as placed (west 29, north 19, east 86, south 157), VDD and VSS on 10 TopMetal1 taps, OBS over Metal1 to TopMetal1, nothing on TopMetal2
    PASS timing_model: 544 timed ports at slow and fast, model slack from -37 to +49 ps of the block's, within +50 and -100 ps
    PASS netlist_gds: 38563 instances of 53 masters alike in netlist, DEF and GDS; 585590 fill and diode cells ... alike in DEF and GDS

The target check passed every item (outline, macros, pins, supply pins,
signal layers, scan flops and chains). ``make maps`` wrote the drop and
current maps and ``runs/maps.rst`` of run 24, which equal run 23's.

Margins left
------------

- Setup at slow is +0.002 ns on the MBIST fail flop of collar 9, below the
  ECO stage's own target of +0.05 ns. The path runs through an
  ``a221oi_1`` on 84 fF and a ``nand3_1`` on 130 fF of routed wire, for
  which the kit has no stronger size. The ECO's second round swapped the
  NAND3's inputs and judged the path repaired to +0.122 ns; routed and
  extracted, it came out at +0.002 ns.
- Hold at fast is +0.044 ns, below the ECO target of +0.05 ns.

Run 25: trial of the ECO stage without pin swaps
------------------------------------------------

Run 25 is ``make signoff`` from a clean checkout of commit 81c94bd, which
differs from the release in the ECO stage alone (and leaves the
``[[rebuilt]]`` entries out, since its views differ from the committed
ones). It was a trial, and commit c588de8 takes the change back, so that
the flow and the views of the main line stay the release's.

Cause. A net that the ECO's repair touches loses its extracted parasitics
and is timed from its placement, which leaves out the detours of routed
wire. The release's ECO judged a pin swap on the NAND3 of the fail flop's
path to reach +0.122 ns; routed and extracted it came out at +0.002 ns.
The path's ``a221oi`` and ``nand3`` drive 84 and 130 fF of routed wire and
have no stronger size in the kit, so a buffer is what mends them.

Change (``flow/eco.tcl`` of 81c94bd). The setup repair aims at +0.15 ns
(``setup_repair_margin``) where it aimed at the +0.05 ns target, and swaps no
pins (``-skip_pin_swap``). The hold repair and the ECO targets are
unchanged. A trial of this stage alone on run 23's routed database gave the
same round 1 as run 25.

Its ECO stage::

    eco: round 1, setup 0.003 ns at slow, hold -0.035 ns at fast (-0.042 ns at slow), 25 slew and capacitance misses
    eco: 160 new cells, 334 nets to route again
    eco: round 2, setup 0.187 ns at slow, hold 0.027 ns at fast (0.057 ns at slow), 1 slew and capacitance misses
    eco: 11 new cells, 20 nets to route again
    eco: after, setup 0.187 ns at slow, hold 0.050 ns at fast (0.056 ns at slow), 0 slew and capacitance misses

Round 1 found 9 endpoints below +0.15 ns and resized 3 cells and added 1
buffer for them; the fail flop of collar 9 went from +0.102 to +0.340 ns.
``make correlation`` on run 25: the ECO's slack and sign-off's agree within
1 ps on all 40 endpoints.

The first invocation passed ``--release --record`` and stopped at the same
refusal as run 24's; the second, ``make signoff SIGNOFF_FLAGS=--record
RUN_LABEL="run 25"`` in the same checkout and build folder, ran no flow
stage again::

    SIGNOFF PASS sfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================================  ==============  ==============
figure                                  run 24          run 25
======================================  ==============  ==============
setup slack, slow (ns)                  +0.001739       +0.18652
hold slack, fast (ns)                   +0.043659       +0.049528
hold slack, slow (ns)                   +0.052046       +0.056193
clock-pin slew, typical (ps)            88.8            88.8
power at the workload (mW)              112.468         112.470
IR drop                                 0.379%          0.379%
placed cells                            38,861          38,857
wire length (m)                         4.701           4.702
DRC markers, router markers             0, 0            0, 0
======================================  ==============  ==============

Every own check passed in run 25 as well (scan shift, reset X, EM at
32.2%, TopMetal2, targets, abstract, timing model from -37 to +49 ps,
netlist against GDS), and ``make signoff`` exited 0. Its worst setup
endpoint is TABLE_G's ``A_ADDR[6]``. The record it wrote stays in its own
checkout: adopting the change needs its views committed, the record of a
run of its flow, and a new release run.
