Runs 26 to 28: release 1.1
==========================

Release 1.1 takes the ECO stage's margins to its own targets, shows MBIST
finding faulty memories, cites the source of the via current limits and
keeps the checkout unchanged during a sign-off run. Run 26 is the recording
run of the new flow (commit f89d11f, ``--record``). Run 27 holds the commit
of that record (f82dd4a) to the release bars on a clone built beside run 26,
and run 28, the release run, does the same from a clean checkout of f82dd4a
in a build folder that started empty.

ECO margins
-----------

Release 1.0 closed at +0.002 ns of setup at slow and +0.044 ns of hold at
fast, below the ECO stage's target of +0.05 ns. We took up the change of
run 25 again (setup repair aimed at 0.15 ns, no pin swaps) and then looked
at why hold still came out short.

On run 24's routed layout the first round repaired hold to 0.060 ns at fast
by its own timing, and the extraction at the start of the second round read
0.027 ns. The endpoint was the scan data pin of a plane writer flop, fed
straight from ``u_pixel_in.lines[7]`` 315 um away. Setup repair had buffered
the flop's eight functional loads away, so the scan stitch was left alone on
the driver. The stage times such a changed net from its placement, with the
platform's single signal wire capacitance of 0.173 fF/um, while the router
had put the long wire on Metal4 and Metal5::

                        fanout  load (pF)  Q delay (ns)  hold slack (ns)
    before round 1           9     0.096         0.256          +0.141
    estimate, round 1        2     0.054         0.198          about +0.06
    extracted, round 2       2     0.033         0.171          +0.027

The estimate is 64% above the extracted load, which makes a short path look
slower, so hold is judged too good. We changed the stage in three ways:

- The hold repair aims at 0.06 ns, 10 ps above the target.
- The targets are +0.10 ns of setup at slow and +0.05 ns of hold at slow and
  fast (the hold check of a round now reads both corners).
- Up to three rounds run. Each is judged on the extraction of what the round
  before it routed and stops the stage once the targets are met, so a net
  that the estimate got wrong is repaired from its routed wire.

A trial of this stage on run 24's routed layout at 6 threads and the ECO of
run 26 at 14 threads gave the same rounds::

    eco: round 1, setup 0.003 ns at slow, hold -0.035 ns at fast (-0.042 ns at slow), 25 slew and capacitance misses
    eco: hold after repair, slow 0.065 ns, fast 0.060 ns
    eco: 205 new cells, 425 nets to route again
    eco: round 2, setup 0.186 ns at slow, hold 0.027 ns at fast (0.076 ns at slow), 0 slew and capacitance misses
    eco: hold after repair, slow 0.076 ns, fast 0.061 ns
    eco: 11 new cells, 23 nets to route again
    eco: round 3, setup 0.186 ns at slow, hold 0.053 ns at fast (0.071 ns at slow), 1 slew and capacitance misses
    eco: 1 new cells, 2 nets to route again
    eco: after, setup 0.186 ns at slow, hold 0.053 ns at fast (0.071 ns at slow), 0 slew and capacitance misses

Round 3 met both timing targets on its extraction and repaired the one
capacitance miss. ``make correlation`` on run 26 puts the ECO's last
extraction beside sign-off for the 20 worst setup endpoints at slow and the
20 worst hold endpoints at fast. No endpoint differs by more than 1 ps::

    setup at slow, func
    u_table_g.u_sram/A_ADDR[6]                                      0.186     0.186   0.000
    hold at fast, func
    u_plane_writer.collect_bank[733]$_DFF_P_/SCD                    0.053     0.053   0.000
    u_plane_writer.collect_bank[943]$_DFF_P_/SCD                    0.059     0.059  -0.000
    u_table_r.u_sram/A_ADDR[4]                                      0.061     0.061   0.000

The worst setup path is now the TABLE_G address path of the error loop
(the design review's DR-10), and the MBIST fail flop of release 1.0 has
+0.380 ns.

MBIST faults
------------

No bench run had ever seen a faulty memory, and the narrow collars' read
enable in the read-then-write March elements survived the mutant check.
The fault bench ``sfc_fault_tb`` places stuck-at faults inside the kit's
macro models through injector modules bound into every macro instance, so
it names no path inside the design and serves the RTL, the flat netlist and
the sign-off's coverage and mutant builds alike (tb/README.rst, Fault
bench). Its eight cases cover output bits stuck at 0 and 1 on a narrow and a
wide macro, single cells stuck at 0 on each kind, and two macros at once.
Each run checks that exactly the faulty macros' fail bits are set, with
busy and done as the interface description gives them.

``make check-mbist-fault`` runs every case on the RTL and on the final
netlist. In run 26::

    PASS rtl narrow_cell0: MBIST_STATUS 0x4002, fail bits of VECTORS0, done after 5244 cycles, 0 s
    PASS netlist narrow_cell0: MBIST_STATUS 0x4002, fail bits of VECTORS0, done after 5244 cycles, 12 s
    PASS netlist pair: MBIST_STATUS 0x8022, fail bits of ERRORS, VECTORS1, done after 5244 cycles, 20 s
    PASS mbist_fault: 8 cases on the RTL and on build/sfc/final/sfc.v, each with exactly its fail bits, 50 s

Its bad input ties the D pin of VECTORS0's sticky fail flop to 0 in a copy
of the netlist, and the check fails on ``narrow_dout0`` and
``narrow_cell0`` (``make checks-bad``). The sign-off runs the fault bench
as an ``[[extra_bench]]``. In run 26 the mutant check caught 30 of 30 and
20 of 20, and the read-enable mutant was caught by ``narrow_dout0``::

    99,control,caught,sfc_fault_tb.fault=narrow_dout0,"rtl/sfc_mbist.sv:184: '!single && !second' inverted ..."
    note: control: 95.0% by the design's own bench alone, which is what binds at a release

A release run counts the design's own bench alone, where this mutant still
survives (19 of 20 against a bar of 14). The sign-off's gate-level bench
does not run an extra bench, so the fault cases on the final netlist are
the own check's.

Via current limits and the maps
-------------------------------

The technology LEF's current figures are those of the SG13G2 Process
Specification, section Maximum Current Densities, which gives the via
limits per via (Via1 to Via4 0.4 mA, TopVia1 1.4 mA) and rates every limit
for 11 years at 105 C. The electromigration check's reading of a cut-layer
figure as milliamperes a via is therefore the document's, and the
integration notes now ask the chip to derate for a hotter junction.

``make signoff`` used to rewrite ``runs/maps.rst``, the four maps and
``doc/generated/power.rst``. They now go to ``build/sfc/maps`` and
``make maps-commit`` copies them into the tree. After run 26 the only
changed file in its checkout was ``runs/signoff.csv``, which ``--record``
writes.

Run 26, recording run
---------------------

The clone was made at e7ac809 and built through detailed routing while the
changes above were written. Those changes touch no input of the stages up
to routing, and the databases it built (synthesized netlist, floorplan,
scan, grid, place, cts, groute and routed) are equal to run 24's byte for
byte. The clone was then fast-forwarded to f89d11f, and ``make signoff
SIGNOFF_FLAGS=--record RUN_LABEL="run 26"`` rebuilt the ECO stage and
everything after it. It printed SIGNOFF PASS (29 groups; frozen, rebuilt,
levels, faults and record not applicable), every own check passed, and make
exited 0. Its views and ``runs/signoff.csv`` are committed in f82dd4a.

Run 27, release bars
--------------------

Run 27 holds the commit of the record (f82dd4a) to the release bars. Its
clone was made at f89d11f and built through ``make views`` while run 26 ran,
and was then fast-forwarded to f82dd4a, which adds the record, the views and
documents and touches no input of a flow stage. ``make signoff
SIGNOFF_FLAGS=--release RUN_LABEL="run 27"`` ran no stage again. Every
database of run 27 is equal to run 26's (synthesized netlist, every stage's
database, the final database, DEF, netlists and abstract), and its GDS and
SPEF differ from run 26's only in their time stamps (273 GDS records and the
SPEF's date line). The sign-off, in ``build/signoff/sfc``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  bench        17 of 17 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 199 s
    PASS  grid         7 of 7 items passed, 494 s
    PASS  crossings    11 of 11 items passed, 570 s
    PASS  antenna      1 of 1 items passed, 650 s
    PASS  placement    3 of 3 items passed, 705 s
    PASS  power        5 of 5 items passed, 854 s
    PASS  macros       11 of 11 items passed, 1156 s
    PASS  electrical   28 of 28 items passed, 1258 s
    PASS  parasitics   3 of 3 items passed, 1258 s
    PASS  slack        63 of 63 items passed, 1263 s
    PASS  corners      15 of 15 items passed, 1264 s
    PASS  routing      6 of 6 items passed, 1268 s
    PASS  gatesim      24 of 24 items passed, 1318 s
    PASS  ir           2 of 2 items passed, 1318 s
    PASS  lvs          11 of 11 items passed, 1331 s
    PASS  exceptions   3 of 3 items passed, 1364 s
    PASS  clocks       33 of 33 items passed, 1366 s
    PASS  constrained  26 of 26 items passed, 1366 s
    PASS  sdc          34 of 34 items passed, 1366 s
    PASS  rtl          7 of 7 items passed, 1410 s
    PASS  mutants      2 of 2 items passed, 1447 s
    PASS  drc          3 of 3 items passed, 1663 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sfc: 31 passed; not applicable: frozen, levels, faults

A release counts the design's own bench alone for coverage and mutants:
98.6% of lines and 98.7% of branches, 29 of 30 and 19 of 20 mutants, with
survivors 14 (the TAP's Test-Logic-Reset decode of the abort request) and 99
(the March read enable, which the fault bench catches). Every own check
passed, among them::

    PASS em: worst share of the limit at 1.25 times the load: Metal1 32.2%, Via1 7.0%, Via2 7.0%, Via3 7.0%, Via4 7.0%, Metal5 15.5%, TopVia1 4.3%, TopMetal1 3.8% (allowed 70%)
    PASS timing_model: 544 timed ports at slow and fast, model slack from -37 to +49 ps of the block's, within +50 and -100 ps
    PASS mbist_fault: 8 cases on the RTL and on build/sfc/final/sfc.v, each with exactly its fail bits, 53 s

``make signoff`` exited 0, and ``git status`` showed the checkout unchanged.
``make checks-bad`` then ran on run 27's build, and every own check failed on
its bad input, the new one with::

    FAIL netlist narrow_dout0: BENCH FAIL narrow_dout0: fail bits 0x0000, expected 0x1000

Run 28, release run
-------------------

Run 28 is ``make signoff SIGNOFF_FLAGS=--release RUN_LABEL="run 28"`` from a
clean checkout of f82dd4a in a build folder that started empty. It ran from
04:04 to 06:23 (2 h 19 min), beside run 27's sign-off and its notes. Every
database it built is equal to run 27's, and so to run 26's (compared with
``cmp``), and its GDS differs from run 27's only in 273 time-stamp records.
The sign-off, in ``build/signoff/sfc``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  placement    3 of 3 items passed, 204 s
    PASS  crossings    11 of 11 items passed, 492 s
    PASS  bench        17 of 17 items passed, 528 s
    PASS  antenna      1 of 1 items passed, 586 s
    PASS  power        5 of 5 items passed, 832 s
    PASS  grid         7 of 7 items passed, 872 s
    PASS  coverage     3 of 3 items passed, 908 s
    PASS  lvs          11 of 11 items passed, 922 s
    PASS  routing      6 of 6 items passed, 1087 s
    PASS  macros       11 of 11 items passed, 1098 s
    PASS  gatesim      24 of 24 items passed, 1111 s
    PASS  ir           2 of 2 items passed, 1161 s
    PASS  rtl          7 of 7 items passed, 1186 s
    PASS  mutants      2 of 2 items passed, 1214 s
    PASS  parasitics   3 of 3 items passed, 1288 s
    PASS  electrical   28 of 28 items passed, 1288 s
    PASS  slack        63 of 63 items passed, 1293 s
    PASS  corners      15 of 15 items passed, 1297 s
    PASS  exceptions   3 of 3 items passed, 1378 s
    PASS  clocks       33 of 33 items passed, 1378 s
    PASS  constrained  26 of 26 items passed, 1378 s
    PASS  sdc          34 of 34 items passed, 1379 s
    PASS  drc          3 of 3 items passed, 1462 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sfc: 31 passed; not applicable: frozen, levels, faults

Every figure of its report equals run 27's except the RTL simulation's time
and the mutant count over all modules: mutant 14 of that draw was the TAP's
Test-Logic-Reset decode in run 27, which survives, and a constant of the
instruction decode in run 28 (as in run 26), which ``invalid_clear``
catches. So run 28 counts 30 of 30 and 19 of 20, with the March read enable
the one survivor, and run 27 counts 29 of 30 and 19 of 20. Every own check
passed, ``make signoff`` exited 0, and ``git status`` showed the checkout
unchanged::

    PASS timing_model: 544 timed ports at slow and fast, model slack from -37 to +49 ps of the block's, within +50 and -100 ps
    PASS mbist_fault: 8 cases on the RTL and on build/sfc/final/sfc.v, each with exactly its fail bits, 36 s

The pictures, the maps and the generated tables of the integration notes
were made from run 27's build, which run 28 rebuilt byte for byte.

Before and after
----------------

=====================================  ==============  ==============
figure                                 run 24 (1.0)    run 28 (1.1)
=====================================  ==============  ==============
setup at slow, every mode              +0.002 ns       +0.186 ns
hold at fast                           +0.044 ns       +0.053 ns
hold at slow                           +0.052 ns       +0.071 ns
correlation, ECO against sign-off      within 1 ps     within 1 ps
power at the workload                  112.47 mW       112.48 mW
static IR drop, worst rail             0.38%           0.38%
grid current, worst                    32.2% (Metal1)  32.2% (Metal1)
placed cells                           38,861          38,902
cell area (um2)                        1,011,806       1,012,470
wire length (um)                       4,701,225       4,701,860
mutants with the fault bench           \-              30 of 30, 20 of 20
fault cases, RTL and final netlist     \-              8 and 8
=====================================  ==============  ==============

Not checked
-----------

- The ECO's hold margin is judged at the functional mode's constraints. The
  shift and MBIST modes were read only at sign-off.
- The fault bench's cell faults are written back after every clock edge of
  the macro, not forced, since neither simulator forces a word of the
  model's array. A write-through read in the same cycle still returns the
  new data.
- The sign-off's notes stand as in release 1.0: DRC without the kit's extra
  rules and without density, equivalence with scan held off, 22 of 34,250
  compare points resting on random simulation.
