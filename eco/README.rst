Metal-only ECOs
===============

The scripts and patches here run at commit 8411f7f (release 1.3), whose RTL
the patches change, and are outside the build and CI. The sections of the
specification and the interface description cited below are those of that
commit.

The base layout of release 1.3 holds 54 groups of spare cells (specification,
section Spare cells and ECO 1). A change of function after the base is frozen
is made on the base's final database by binding a small patch netlist to free
spares and routing the changed nets again. The base's sources and scripts
stay as they are, so ``make`` still rebuilds the base's database, and each
ECO keeps its RTL, model and bench changes as patches that ``make`` applies
to a copy in the build folder.

Flow
----

==========================  ===================================================
file                        contents
==========================  ===================================================
``eco/patch_synth.tcl``     synthesis of an ECO's logic alone onto the spare
                            logic types (Yosys, slow Liberty)
``eco/metal_eco.tcl``       the ECO stage: reads the patch netlist and the cut
                            table, binds, connects and routes
``eco/antenna_round.tcl``   one round of the stage's antenna repair, or its
                            end (spare table, ``eco.odb``), each run by make
                            in a process of its own
``eco/eco_procs.tcl``       procedures that both share (free spares, names,
                            joining a pin to a net)
``eco/design_copy.py``      ``design.json`` of the patched copy
``eco/eco1/``               ECO 1: its patches, logic and cut table
==========================  ===================================================

The stage works on the base's final database:

- Each cell of the patch netlist and each new register is given a place
  where its nets pull it, between the base's drivers, the cut registers and
  the other patch cells. A net pulls harder the longer the longest path
  through its cells, so that a deep path lies along a line from its sources
  to its register. The cells and registers then take the free spare of their
  type nearest that place, the registers first (one to a group) and then the
  cells from the longest paths down, and two passes move each to a nearer
  free spare where its bound neighbours now pull it. A new register takes a
  spare flop on its own clock domain's tree.
- Before binding, the stage counts the free spares of each type within 250 um
  of the budget controller's and the registers' flops and stops when any is
  less than twice what the patch takes.
- A new register's output net is renamed after the RTL register, so that the
  sign-off's equivalence and crossing checks match it. Its reset pin is joined
  to the named reset net where the RTL register has an asynchronous reset,
  and stays tied otherwise.
- A cut register's D pin leaves its present net for the patch output. The
  base logic behind it stays in place and drives nothing.
- Every net keeps to the kit's fanout limit of 8. A patch pin joins the net
  of the base net's buffer tree that has a free load nearest to it. Where the
  whole tree is full, a spare buffer takes the pin and one load of the
  nearest net: a patch pin already there if there is one, else the nearest
  base load that is not a clock pin or a clock gate's pin.
- The touched nets lose their wires and are routed again by incremental
  global routing and detailed routing on Metal1 to Metal5. Setup at slow to
  each ECO register on the global routes goes into the report ahead of the
  detailed route. It is a first look only: on run 37's routed layout it read
  about 1.1 ns better than the extracted layout after detailed routing.
- A base net that then breaks the antenna rule with its pins as the base
  had them, but with a wire that the router moved aside for a new net, gets
  its base wire back from the base's database, which passed the rule. The
  wire is written as FIXED until the antenna rounds end, so that the
  router draws around it, and the nets whose changed wires lie on it or
  closer than the layer's spacing lose their wires and are routed again.
  A trial on run 39's ECO layout gave net8168 its base wire back (two nets
  beside it rerouted, a tie net and a clock net that the ECO had already
  moved) and left it within the rule, with two other nets in violation for
  the next round. Each antenna round runs in a process of its own, since
  the detailed router keeps its own copy of each net that it has routed
  from one call to the next and writes that back over a wire set by
  script: run 40, with the rounds in the stage's process, ended with its
  base wires back but with wires of other nets closer to them than the
  spacing rule allows.
- Any other net that breaks the antenna rule is routed again on changed
  guides, in up to five rounds. At its first repair a violation on Metal3 or above keeps the net on that
  layer and below, so that its run meets the driver there. After that its
  runs up to the layer in violation go two layers up between the gcells of
  its pins, so that each gate sees only its own stub. From its third repair
  on, a net takes the nearest free spare diode if it lies within 100 um of
  the gate. The router can still leave its guides where it must, so what is
  left after five rounds is reported and left to the sign-off's antenna
  check.

The stage adds, moves and removes no cell and places no fill. No repair
command of the flow runs in it, since each of them inserts cells. The
sign-off's frozen check holds the result to the base: ports, pins and their
order, outline, placement, base layers and the clock tree, with only the
signal layers and their vias allowed to change.

The stage writes ``reports/eco1_bind.txt`` in the ECO's build folder: each
spare count within reach, each bound cell with its spare, path length and
distance from its place, the registers, the fanout buffers,
each antenna repair, the spares of each type before and after, and the
nets joined or cut.

ECO 1: band hysteresis
----------------------

The change is given in the specification, section Frame budget, and in the
interface description, THRESHOLDS.

==========================  ===================================================
file                        contents
==========================  ===================================================
``eco1/rtl.patch``          ``set_thresholds`` and ``snap_thresholds`` widened
                            to 28 bits, ``threshold_counted[2:0]`` and the
                            band rule
``eco1/model.patch``        the reference model's HYSTERESIS field, counted
                            bits and their reset
``eco1/bench.patch``        the THRESHOLDS read-back mask, and the bench top
                            ``sfc_hysteresis_tb``
``eco1/logic.sv``           the ECO's logic alone, cut at named registers and
                            nets of the base
``eco1/cuts.tcl``           the cut table: the base net of each patch input,
                            the new registers and the cut registers
==========================  ===================================================

The cut table names only register output nets, named wires of the RTL and top
ports, never a net that synthesis numbers. ``D:`` before a register's name
means the net now on that register's D pin. The read data bits take that net
and add HYSTERESIS when THRESHOLDS is read. The pixel-domain reset has no
named net, so the logic forms it from the reset synchroniser's output and the
MBIST hold. Until the first snapshot the compares use the reset thresholds,
which need only ``apl[7:6]``.

Synthesised alone, the logic takes 262 cells (56 NAND2, 45 NOR2, 47 A21OI, 51
O21AI, 46 inverters, 11 XNOR2 and 6 XOR2) and is 12 gates deep from ``apl``
to the band registers. Its first form, a 9-bit sum of apl and HYSTERESIS
ahead of 9-bit compares, took 232 cells and was 15 deep, and the base's
spare groups were sized for that (48 NAND2, 34 NOR2, 46 A21OI, 52 O21AI, 39
inverters, 10 XNOR2, 3 XOR2). The nibble split of the compare is derived in
the specification, section Spare cells and ECO 1. The new registers are the four
HYSTERESIS flops on ``hclk`` (``u_regs.set_thresholds[24]`` to ``[27]``, on
the settings reset), four snapshot flops and the three counted bits on
``clk_px``.

The bench patch changes one expectation of the locked bench: the ``ahb``
run's read-back mask of THRESHOLDS becomes 0x0FFF_FFFF, since bits 27:24 now
read back. Every other run is unchanged. The main bench already has its
twelve runs, so the hysteresis test is a top of its own,
``sfc_hysteresis_tb``, written from the changed specification by another
author than the RTL patch's:

=========  ==========================================================================
run        what it checks
=========  ==========================================================================
bands      HYSTERESIS 0 (band is the number of thresholds reached); HYSTERESIS 8 with
           each threshold crossed up and down by less than, exactly and more than H;
           apl alternating 0x3F/0x40 with HYSTERESIS 0 and 10; commits that change
           HYSTERESIS between frames (15, 3, 0, 15); thresholds out of order (T1 0xC0,
           T2 0x40, T3 0x80, HYSTERESIS 10: apl 0x90 and then 0xB8 does not count T1);
           HYSTERESIS 15 with a threshold at 0xFF (apl 250 counts only with the 9-bit
           sum) and thresholds 0xFF, 0xF8, 0xF1
resets     rst_px_n for 32 cycles between two decisions, and an MBIST test between two
           decisions, clear the counted bits and keep the snapshot; hresetn alone after
           a commit of HYSTERESIS 15 keeps it in use while THRESHOLDS reads 0xC08040;
           rst_px_n with hresetn after that commit returns the snapshot to the reset
           values (HYSTERESIS 0); a commit pending at rst_px_n is used by the first
           decision after it; cfg_word reads 0 after each pixel-domain reset
registers  THRESHOLDS reset value 0x00C08040 and read-back of ten values with bits
           27:24 kept and 31:28 read 0; with HYSTERESIS 15 the table windows at 0x1018,
           0x2018 and 0x3018, unused addresses ending in 0x18 and every other register
           read their own values; writes at 0x1018 and 0x0818 leave HYSTERESIS alone; a
           THRESHOLDS write while COMMIT_PENDING gets ERROR and is not taken
=========  ==========================================================================

Every frame is flat, so its apl is its level, and the bench computes every
``cfg_word`` whole from the specification with its own copy of the snapshot,
the pending commit and the counted bits. It does not check the content of the
plane words (only their tags and number), the port rules that the main bench
checks in every cycle, resets or tests in mid-frame, a reset racing a commit,
random pacing or back-pressure. On the base RTL the three runs fail in every
case with HYSTERESIS above 0 and pass where it is 0.

The sign-off runs this top as an ``[[extra_bench]]`` of ``signoff/sfc_eco1.toml``
in its coverage and mutant checks, but not in its bench check and not in a
release run, which counts the main bench alone.

Make targets
------------

=================  ===========================================================
target             result
=================  ===========================================================
``eco1-src``       the patched copy in ``build/sfc_eco1/src``; stops when a
                   patch does not apply
``eco1-synth``     the patched RTL synthesised whole, the equivalence
                   reference
``eco1``           the ECO stage on ``build/sfc/final/sfc.odb``
``eco1-final``     ECO 1's final database, netlists, GDS and timing views
``eco1-views``     every hand-off view of ECO 1, each mode's constraints read
                   back
=================  ===========================================================

``make signoff`` builds the base and ECO 1 and signs off both side by side
(``build/signoff/sfc`` and ``build/signoff/sfc_eco1``), then runs the own
checks on each layout.
