Run 17: final layout, ECO round and the first full sign-off
===========================================================

Run 17 is the first layout of the full design taken to GDS by ``make
final``: placement and tree at commit 459607a, routing, ECO and views with
the scripts of 2f54af8. Detailed routing finished clean in four iterations
and 8 minutes at 14 threads, and one antenna round left 14 of 92 nets.

ECO round
---------

The ECO stage extracted the routed database and found hold failing at the
macro inputs::

    eco: before, setup 0.431 ns, hold -0.815 ns
    [INFO RSZ-0046] Found 1006 endpoints with hold violations.
        0 |  0 |  0 |  0 | +0.0% | -0.815 | -134.980 | u_line3.u_sram/A_DIN[17]
    final | 15 |  0 |  0 | +0.1% | -0.031 |   -0.060 | u_mbist.g_wide[1].u_collar.bist_addr[1]$_DFF_P_/SCD

An incremental route of the changed nets then stopped on a diagonal wire
(``DRT-1010``, non-orthogonal wire on ``pw_data[28]``), so the round now
routes the whole block again after its repair, which came out clean, and then
runs antenna rounds (213, 28 and 3 nets). Three faults of the stage were
found afterwards, and run 18 has the fixes:

- The extraction in a session with two corners annotates one of them, so the
  other timed without wires. Read back for each corner it gave setup
  -1.07 ns and hold -0.12 ns on the routed database, but ``repair_timing``
  then stopped with signal 11. The stage now runs in one slow-corner session.
- The database was written after ``extract_parasitics``, which drops the
  router's patches: sign-off's router check found 7,718 Metal2, 1,491 Metal3
  and 548 Metal4 min-area markers on wires that had none after routing.
- Locking the placed cells around legalization turned the FIRM macros into
  PLACED ones, which the target check caught.

Sign-off
--------

``signoff run signoff/sfc.toml -j 12 --record`` on this layout (commit
2f54af8, with the sign-off configuration of 80769bf):

=================  ==================================================
group              run 17
=================  ==================================================
pass               lock, design, size, structure, equiv, bench,
                   crossings, coverage, placement, grid, gatesim
                   (20 of 20, MBIST on the final netlist included),
                   parasitics, power, corners, macros, exceptions,
                   constrained, sdc, mutants, ir, lvs
fail               antenna (1 net), electrical (165 slew, 97
                   capacitance, 1 fanout misses at slow), slack,
                   clocks (259.7 ps at typical), routing (9,757
                   min-area, 5 spacing), rtl (42 registers)
still running      drc when this record was written
=================  ==================================================

The worst paths::

    setup/func/slow_1p08V_125C: -2.1114 ns, u_plane_writer.write_address[1][4]$_DFFE_PP_/Q
      to u_plane_writer.half_written[1]$_SDFF_PP0_/D; 67 of 22856 endpoints miss
    hold/func/slow_1p08V_125C: -0.17427 ns, u_plane_writer.write_data[2][9]$_DFFE_PP_/Q
      to u_plane2.u_sram/A_DIN[9]; 7 of 22194 endpoints miss
    hold/shift/slow_1p08V_125C: -1.2095 ns, u_tap.mbist_abort_req$_DFFE_PN0P_/Q
      to u_mbist.u_request_sync.stage[1]$_DFF_P_/D; 669 of 22855 endpoints miss

The shift-mode hold misses are crossing paths, timed because the three
clocks come from one source in that mode, ending on D pins that the scan
enable does not select. Static drop was 0.29% on VDD and 0.32% on VSS at the
workload's power, fed at the five taps a rail. DRC markers read from the
finished parts of the deck: M2.b 5,164, TV1.a 224, TV1.b 336, NW.b1 1,034,
and 39,988 min-area markers (M2.d, M3.d, M4.d) from the lost patches.

Run 18
------

Run 18 took run 17's routed database through the ECO stage of commit
8993cd8: one slow-corner session, ``repair_design`` ahead of timing repair,
the whole block routed again (clean in six iterations), antenna rounds of
214, 41 and 5 nets, and the database written before the last extraction.
Its sign-off, without the bench, coverage, mutants, DRC and LVS, passed the
router's check and antennas; setup read -2.99 ns (79 endpoints), hold -0.17
ns in func and -1.20 ns in shift, 143 slew and 95 capacitance misses, clock
slew 323.8 ps at 4 pins, the same 42 registers against the RTL, power
111.8 mW at typical and drop 0.32%. The target check passes on every item.

The ECO round's own timing did not match sign-off's: it read setup +0.43 ns
before and -0.455 ns after its repair, where sign-off reads -2.11 ns and
-2.99 ns. Repairing from the sign-off command's parasitics is the next step.


Own checks on the same layout: scan shift PASS (8 chains of 1,262 and 1,263
flops, 40,935 bits compared), four-state reset PASS on the synthesized and
final netlists, electromigration PASS (worst Metal1 30.8%, Via1 to Via4
5.6%, Metal5 11.8%, TopVia1 3.6%, TopMetal1 3.4% of the LEF limit at 1.25
times the load, 70% allowed), no TopMetal2 PASS, and the target check FAIL on
the 14 macros' placement status (PLACED for FIRM), every other target PASS.
