Runs 11 to 14: clock gate clones and the table loop
===================================================

Clock tree
----------

The tree of run 9 spread the ``clk_px`` arrivals at the registers from 2.70
to 3.93 ns at slow. Its log shows why: the tree builder put the 77 clock
gates and the 14 macros on one macro tree, clustered four to a group across
1,569 um, and each gate drove a tree of its own below it. The plane writer's
two staging gates carry 1,302 and 1,351 registers, so their branches were
deep, and the builder matched them by padding every other branch with chains
of up to ten ``delaybuf`` cells::

    [INFO CTS-0011]  Clock net "clk_px" for macros has 91 sinks.
    [INFO CTS-0011]  Clock net "clk_px_regs" for registers has 2379 sinks.
    [INFO CTS-0010]  Clock net "u_plane_writer.hold_clk" has 1351 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.

We tried four trees on the placements of runs 11 and 12 (the first at the
final core size, the second also with the final margins and tracks), each
read at slow with one corner loaded:

==============================================  ===========  =========  ===========  ==========
tree                                            arrivals     clones     tree cells   WNS after
                                                (ns)                                 repair (ns)
==============================================  ===========  =========  ===========  ==========
run 9 (no clones, automatic macro clusters)     2.70-3.93    0          3,189        -0.95
b: macro clusters of 8 within 100 um            2.45-3.48    0          2,699        \-
c: gates over 64 sinks split, 32 per clone      2.30-3.01    277        3,194        \-
d: as c, on run 12                              2.38-3.03    267        \-           -0.65
e: gates over 16 sinks split, 16 per clone      2.73-3.39    1,242      \-           -1.18
==============================================  ===========  =========  ===========  ==========

The stage now builds tree c. Splitting every gate finely (e) made more
clones than the tree could balance and added 513 buffers on the enable nets.
Of the 453 ns of negative slack after tree d, all but 43 endpoints were the
scan enable pins of hclk and tck flops, checked against an 8 ns crossing
bound because the flow times the free scan enable against ``clk_px``. The
flow now leaves its setup unchecked (sign-off times it in shift mode) and
keeps its hold check, counted from the mean clock arrival, which before run
11 it was not: every scan enable pin then showed a false hold miss of the
whole insertion delay, the 10,106 endpoints of run 9.

Table loop
----------

Run 13 placed timing-driven and buffered wires over 400 um. The tree then
closed at -0.03 ns with 1,642 hold cells, but the global route read -3.84 ns
on ``TABLE_R``'s address, -0.19 ns after repair::

    1    0.18    0.29    0.40   10.44 ^ place6462/X (sg13g2_buf_4)
    1    0.02    0.07    0.39   10.83 ^ wire9442/X (sg13g2_buf_4)
                  0.11    0.01   11.14 v u_table_r.u_sram/A_ADDR[5]

Lane R's loop logic sat at y = 930 to 1030 um, in the strip of TABLE_B and
ERRORS, while TABLE_R's pins face the strip at y = 229 to 501 um. The macros
block Metal1 to Metal4 and Metal5 runs across, so the route goes round the
column through the centre, some 700 um that the placer's estimate does not
see. Placement now holds the cells of each table loop (those both after the
table's capture registers and before its address pins, 727 for R and G and
373 for B) in their table's strip during global placement. Run 14 placed
that way at -0.08 ns.

Run 14 also found, in the own checks, that net names repeated instance names
(tie cells and lockup latches), which no Verilog reader accepts, that the scan
outputs kept the tie buffers that drove them before stitching, and that the
MBIST engine had no reset (its state was unknown after reset in four-state
simulation). All three are fixed in commits e4b64e9 and 84c9889.

Not run on these trees: detailed routing, except a trial on tree d.
