Seabed-SFC interface
====================

The block ``sfc`` has three functional streams in the pixel clock (pixels in
from the west, motion vectors from the north, bit planes out to the east), a
configuration word for the panel timing generator, an AHB-Lite slave on the
fabric clock for registers and table loads, and an IEEE 1149.1 TAP for memory
BIST. This note gives what is seen at those ports. The function behind them and
the numbers that go with it are in the specification, which we cite by section.

Every data and handshake port is registered at its pin, behind one buffer
that the layout puts at the pin. The exceptions are these:

- The AHB slave's inputs pass one level of decode before their register.
- ``px_ready`` and ``mv_ready`` are registers that pass one gate, which masks
  them during a pixel reset.
- ``px_valid`` also feeds the ``px_ready`` register through the ready logic,
  besides its own pin register, within the same input budget.

The clock pins feed their trees directly, and the reset and scan control pins
reach their synchronisers and buffer trees through a buffer.

Clocks and resets
-----------------

The three clocks (``clk_px``, ``hclk`` and ``tck``) are asynchronous to each
other. Their periods, the reset synchronisation and the minimum reset lengths
are given in the specification, section Clocks and resets. Each port below
belongs to exactly one clock, and no port accepts a transfer while the logic
behind it is in reset.

Ports
-----

Pixel domain
~~~~~~~~~~~~

============  =====  =====  =======  ===============================================
port          dir    width  clock    meaning
============  =====  =====  =======  ===============================================
clk_px        in     1               pixel clock, 120 MHz
rst_px_n      in     1      async    pixel-domain reset, low active
px_valid      in     1      clk_px   pixel on px_data
px_ready      out    1      clk_px   block takes a pixel in this cycle
px_data       in     24     clk_px   R in 23:16, G in 15:8, B in 7:0
px_sof        in     1      clk_px   first pixel of a frame (read at column 0)
px_eol        in     1      clk_px   last pixel of a line (not read: a line ends at column 1023)
px_eof        in     1      clk_px   last pixel of a frame (read at column 1023)
mv_valid      in     1      clk_px   vector on mv_data
mv_ready      out    1      clk_px   block takes a vector in this cycle
mv_data       in     16     clk_px   vx in 15:8, vy in 7:0, signed quarter pixels
mv_sof        in     1      clk_px   first vector of a frame
pw_valid      out    1      clk_px   plane word on pw_data, taken unconditionally
pw_ready      in     1      clk_px   receiver has room (latent, see below)
pw_data       out    64     clk_px   bit p of output pixels 64w to 64w+63
pw_plane      out    6      clk_px   plane p, 0 to 41
pw_line       out    10     clk_px   output line y
pw_word       out    4      clk_px   word w, 0 to 15
cfg_word      out    32     clk_px   configuration of the next frame
cfg_valid     out    1      clk_px   cfg_word is new in this cycle
============  =====  =====  =======  ===============================================

Bus domain
~~~~~~~~~~

=============  =====  =====  ======  ===========================================
port           dir    width  clock   meaning
=============  =====  =====  ======  ===========================================
hclk           in     1              fabric clock, 60 MHz
hresetn        in     1      async   bus-domain reset, low active
ahb_hsel       in     1      hclk    slave select
ahb_haddr      in     16     hclk    byte address
ahb_htrans     in     2      hclk    IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite     in     1      hclk    write
ahb_hsize      in     3      hclk    transfer size, only 2 (word) is legal
ahb_hburst     in     3      hclk    ignored
ahb_hprot      in     4      hclk    ignored
ahb_hwdata     in     32     hclk    write data, in the data phase
ahb_hready     in     1      hclk    bus ready, from the interconnect
ahb_hreadyout  out    1      hclk    this slave's ready
ahb_hresp      out    1      hclk    1 for ERROR
ahb_hrdata     out    32     hclk    read data
=============  =====  =====  ======  ===========================================

Test
~~~~

==========  =====  =====  ======  ============================================
port        dir    width  clock   meaning
==========  =====  =====  ======  ============================================
tck         in     1              test clock, 20 MHz
trst_n      in     1      async   TAP reset, low active
tms         in     1      tck     mode select, sampled on the rising edge
tdi         in     1      tck     data in, sampled on the rising edge
tdo         out    1      tck     data out, changes on the falling edge
scan_mode   in     1      static  1 in scan test, bypasses the reset
                                  synchroniser
scan_en     in     1      shift   1 while the chains shift
scan_in     in     8      shift   chain inputs
scan_out    out    8      shift   chain outputs
==========  =====  =====  ======  ============================================

In shift mode the tester drives ``clk_px``, ``hclk`` and ``tck`` from one
20 MHz source. In a capture cycle, with ``scan_en`` low, exactly one of the
three clocks pulses, because paths from one clock tree into another are not
timed for hold in capture. ``scan_mode`` and ``scan_en`` are held low in
functional use.

Pixel input
-----------

``px_`` is an ordinary valid/ready port. A pixel is transferred at a rising
edge of ``clk_px`` at which ``px_valid`` and ``px_ready`` are both high. The
source may raise and drop ``px_valid`` at any time, and the block never
requires the data to be held.

``px_ready`` is admitted by line. It rises for a line only when the block can
take all 1024 pixels of it, and then stays high until the line is complete, so
a line is never interrupted by the block. It falls in the cycle right after
the transfer of the line's 1024th pixel and rises again when the next line is
admitted. A ``px_sof`` pixel is never transferred before the previous frame's
flush and budget decision are done. The conditions for admission are in the
specification, section Flow control, and the minimum horizontal and vertical
blanking that give a stall-free source are in its section Blanking.
The meaning of the markers, and which pixels are discarded, follow the
specification, section Picture geometry. A frame ends at the line with
``px_eof`` or after 768 lines, whichever comes first.

After ``rst_px_n`` or an MBIST test, the block discards pixels until the
vector port has accepted an ``mv_sof``, and the first frame then starts at the
next ``px_sof``.

Motion vectors
--------------

``mv_`` is an ordinary valid/ready port with the same transfer rule as the
pixel input. One vector is sent per 8 x 8 block in raster order of blocks, and
``mv_sof`` marks the first vector of a frame. ``mv_ready`` is high while the
buffer for the next block row has room. The ordering of ``mv_sof`` against
``px_sof``, and the time by which each block row must have arrived, are given
in the specification, section Motion vectors. After a reset of the pixel
domain or an MBIST test, vectors are discarded until ``mv_sof``.

Plane write output
------------------

``pw_`` is a stream with a latent ready. A word is taken by the receiver in
every cycle in which ``pw_valid`` is high, whatever ``pw_ready`` is in that
cycle. When ``pw_ready`` is low at the pin in cycle t, at most four more
words leave, in cycles t to t+3, and none after that until ``pw_ready`` is
high again. This is one word inside the receiver's allowance of five
(specification, section Port pipeline and latent ready). Words of a line leave in order of plane, 0 to 41, and within a
plane in order of word, 0 to 15. The word format is in the specification,
section Plane writer.

``pw_valid`` is low while the pixel domain is in reset or an MBIST test runs,
except that a word already in the port register may leave in the first cycle
of the reset.
After an MBIST test no word leaves before the first line of the next frame.

Configuration word
------------------

At every frame end the budget controller picks the next frame's page and
count (specification, section Frame budget). One cycle after the decision,
``cfg_valid`` is high for exactly one cycle, and ``cfg_word`` carries the
fields given there. ``cfg_word`` holds its value until the next ``cfg_valid``.

The decision comes at most 200 ``clk_px`` cycles after the transfer of the
frame's last pixel, well inside the vertical blanking. The frame number
restarts at 0 after ``rst_px_n`` and after an MBIST test, and ``cfg_word``
reads 0 until the first frame after such a reset has ended.

AHB-Lite slave
--------------

The slave takes 32-bit single transfers. ``haddr[1:0]`` is ignored, and bursts
are handled as a sequence of singles. An address phase is taken at a rising
edge of ``hclk`` at which ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are high. IDLE and BUSY transfers get a zero-wait OKAY.

=========================================  ==========================================
transfer                                   response
=========================================  ==========================================
register write                             OKAY, no wait state
register read                              one wait state, then OKAY with the data
table write, FIFO has room                 OKAY, no wait state
table write, FIFO full                     wait states until there is room, then OKAY
read of a table window or unused address   one wait state, then OKAY with 0
write to an unused address or to ID        OKAY, no effect
any rule below broken                      ERROR
=========================================  ==========================================

An ERROR is the usual two-cycle response: ``ahb_hreadyout`` low and
``ahb_hresp`` high in the first cycle, both high in the second. No wait state
comes before it, except for a table write that has waited on a full FIFO.
Nothing is written by a transfer that gets ERROR. The rules are:

- ``ahb_hsize`` must be 2 at every address.
- A write to the settings set (0x010 to 0x02C and 0x040 to 0x07C) is
  refused while COMMIT_PENDING is high, and also in the address phase that
  follows a COMMIT write directly.
- A table write is refused while PIXEL_RESET is high. A table write already
  waiting on a full FIFO is refused when PIXEL_RESET rises, so the bus never
  waits on a pixel domain that is held in reset.

A register takes a written value at the end of the write's data phase. A read
returns the register's value at the end of the first data-phase cycle, which
is the cycle after the address phase.

Register map
------------

All registers are 32 bits wide. Bits not listed read 0 and ignore writes.

======  ==========  ======  ===========  ===========================================
addr    name        access  reset        contents
======  ==========  ======  ===========  ===========================================
0x000   ID          RO      0x53464301   block identifier
0x004   CONTROL     RW      0            bit 0 COMMIT
0x008   STATUS      RO/W1C  see below    state bits, one sticky
0x010   FRAME_TIME  RW      0xFFFFFF     23:0 frame time in ``clk_px`` cycles
0x014   LINE_TIME   RW      0            15:0 addressing time of one line of one
                                         subfield, ``clk_px`` cycles
0x018   THRESHOLDS  RW      0xC08040     T1 in 7:0, T2 in 15:8, T3 in 23:16,
                                         HYSTERESIS in 27:24
0x01C   COUNTS      RW      0x080A0C0E   subfield count of page 0 in 3:0,
                                         page 1 in 11:8, page 2 in 19:16,
                                         page 3 in 27:24
0x020   SUSTAIN0    RW      0            23:0 sustain time of APL band 0
0x024   SUSTAIN1    RW      0            23:0 sustain time of APL band 1
0x028   SUSTAIN2    RW      0            23:0 sustain time of APL band 2
0x02C   SUSTAIN3    RW      0            23:0 sustain time of APL band 3
0x040   CENTERS     RW      0            16 words, see below
to
0x07C
======  ==========  ======  ===========  ===========================================

HYSTERESIS is the band hysteresis in APL levels, 0 to 15 (specification,
section Frame budget). It belongs to the settings set, so a commit snapshots
it with the thresholds.

CENTERS holds the 14 temporal centres of each page (specification, section
Displacements). Word k of page p is at 0x040 + 16p + 4k and holds centre s = 4k
+ b in byte b, bits 8b+7 to 8b. Word 3 of a page holds centres 12 and 13 in
bytes 0 and 1, and its bytes 2 and 3 read 0.

CONTROL reads COMMIT_PENDING in bit 0. Writing 1 to bit 0 requests a settings
snapshot. Writing 0 does nothing, and so does writing 1 while COMMIT_PENDING
is already high.

======  ===============  ======  =====  ====================================================
bit     name             access  reset  meaning
======  ===============  ======  =====  ====================================================
0       COMMIT_PENDING   RO      0      a commit is requested and not yet acknowledged
1       TABLES_INVALID   W1C     0      an MBIST test has overwritten the tables
2       PIXEL_RESET      RO      --     pixel domain in reset or held by MBIST
3       MBIST_ACTIVE     RO      --     the MBIST engine holds the pixel domain
4       FIFO_EMPTY       RO      1      every accepted table write has been taken
======  ===============  ======  =====  ====================================================

The state bits of STATUS are seen through synchronisers in ``hclk``. Each
delay counts ``hclk`` edges up to the edge that ends a STATUS read's first
data-phase cycle.

- COMMIT_PENDING rises in the cycle after the COMMIT write's data phase. It
  falls two to three ``hclk`` cycles after the pixel domain has dropped its
  acknowledge, which it does once it has seen the request fall.
- PIXEL_RESET rises within two ``hclk`` cycles after ``rst_px_n`` falls and
  falls within seven ``hclk`` cycles after it rises, since the MBIST engine's
  exit sequence runs after every pixel reset. For an MBIST test it follows
  MBIST_ACTIVE with one more cycle.
- MBIST_ACTIVE follows the MBIST engine's hold of the pixel domain with two to
  three ``hclk`` cycles of delay. The engine holds it during a test, during a
  pixel reset, and during the exit sequence that ends either. During a pixel
  reset the hold lasts from the third ``clk_px`` edge after ``rst_px_n`` falls
  to the fifth edge after it rises.
- TABLES_INVALID is set while the engine reports a test as busy, seen through
  a synchroniser in ``hclk``, and stays set until it is cleared. Writing 1 to
  bit 1 clears it only while MBIST_ACTIVE reads 0. A clear written during a
  test, or during a pixel reset that ends one, therefore has no effect. A
  pixel reset without a test leaves the bit unchanged.
- FIFO_EMPTY goes low in the cycle after a table write's data phase and high
  again two to three ``hclk`` cycles after the mapper has taken the last entry.

Settings and commit
-------------------

The settings set is FRAME_TIME to CENTERS. The pixel domain works from its own
snapshot of the set, taken whole when a commit is granted, so a frame never
sees a mixture of old and new values. Software writes the settings, writes 1
to COMMIT and polls COMMIT_PENDING. When it reads 0 the snapshot holds the
new set, and the registers may be written again.

A commit is granted at a frame end, before that frame's decision, so the
decision already uses the new set. After a reset of the pixel domain or an
MBIST test, a commit that is pending before the first frame's ``px_sof`` is
transferred is granted before that frame is admitted, and that frame uses
page 0 of the new set.

Until the first commit after power-on, the snapshot holds the register reset
values. It returns to the reset values only when ``rst_px_n`` and ``hresetn``
are low at the same time, and the MBIST hold of the pixel logic does not
count as a pixel reset for this. Where the two overlap, or miss each other, by
less than one ``hclk`` cycle plus three ``clk_px`` cycles, the snapshot may be
kept or reset. A reset of ``hresetn`` alone, also during an MBIST test or its
exit, keeps it, and so does a reset of ``rst_px_n`` alone.

Table windows
-------------

=================  ======  ==========================================
addr               access  contents
=================  ======  ==========================================
0x1000 to 0x1FFF   WO      TABLE_R entry ``haddr[11:2]``
0x2000 to 0x2FFF   WO      TABLE_G entry ``haddr[11:2]``
0x3000 to 0x3FFF   WO      TABLE_B entry ``haddr[11:2]``
=================  ======  ==========================================

The entry index is ``page * 256 + level`` and the entry format is given in the
specification, section Tables. Reads return 0. A table write is queued in a
FIFO of 16 entries and applied by the mapper in a cycle in which it makes no
lookup. Writes are applied in the order in which they were answered OKAY. A
write answered OKAY is applied even if the pixel domain is reset or tested in
between, and is lost only through ``hresetn``.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0001. After ``trst_n`` or in Test-Logic-Reset, IDCODE is selected.

======  ============  =====  ==================================================
IR      name          DR     contents
======  ============  =====  ==================================================
0001    IDCODE        32     0x10535001
1000    MBIST_CTRL    2      bit 0 start, bit 1 abort; 11 acts as 10;
                             captures 00; acts at Update-DR
1001    MBIST_STATUS  16     bit 0 busy, bit 1 done, bits 15:2 fail[13:0]
1111    BYPASS        1      0; every other code also selects BYPASS
======  ============  =====  ==================================================

Fail bit i of MBIST_STATUS belongs to one macro: 0 TABLE_R, 1 TABLE_G,
2 TABLE_B, 3 ERRORS, 4 to 7 LINE0 to LINE3, 8 to 11 PLANE0 to PLANE3,
12 VECTORS0 and 13 VECTORS1. Done is set when a test completes and is cleared
when the next one starts, and the fail bits are cleared at the start too. A
pixel reset clears done and the fail bits.

A test runs March C- on all 14 macros (specification, section Memory BIST) and
takes about 5,200 ``clk_px`` cycles. It is started by shifting 01 into
MBIST_CTRL and stopped early by shifting 10. Its status is read through
MBIST_STATUS. The TAP synchronises busy, done and the 14 fail bits into
``tck``, and Capture-DR of MBIST_STATUS takes a word only after two
successive ``tck`` samples of the synchroniser agree. A read therefore shows
the state before or after a change, never a mix of the two (busy 0 and done
0 after a completed test, for example). Busy can read 0 for a few ``tck``
cycles after the start.

Update-DR of MBIST_CTRL sends the start or abort to the engine as a request
that lasts exactly 8 ``tck`` cycles, whatever busy shows. ``tck`` must keep
running for those cycles (in Run-Test/Idle, for example). A new Update-DR of
MBIST_CTRL starts the 8 cycles again, and ``trst_n`` or Test-Logic-Reset ends
the request at once. The engine takes a start only while it is idle, and only
after it has seen the request low since its last start or pixel reset. A start
that meets a pixel reset or a running test is therefore dropped (section Where
requests meet), and a test stopped by a pixel reset ends through the exit
sequence with done low. When busy and done both read 0 after the request has
ended, no test has run to completion, and software shifts the start again.
The next start then runs normally.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, both outcomes are correct and a
testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - table write and a lookup of the same table
     - The write is applied in a cycle without a lookup, so it never delays a
       pixel. A line that arrives without bubbles sees the table as it was
       when the line started. Within a line that has bubbles, a lookup may see
       the old or the new entry, so the order is free. Software that needs a
       clean change writes a page that the running frame and the next one do
       not use.
   * - two table writes
     - Applied in the order of their OKAY responses.
   * - table write and a full FIFO
     - Wait states until an entry has been taken.
   * - table write and ``rst_px_n`` or an MBIST test
     - ERROR while PIXEL_RESET is high, also for a write already waiting on a
       full FIFO. Writes answered OKAY before that wait in the FIFO and are
       applied after the reset or the test. Because PIXEL_RESET follows the
       pixel domain through a synchroniser, a write in the first two ``hclk``
       cycles of a reset may still get OKAY, and is then applied after it.
   * - table writes and an MBIST test
     - The test overwrites every table and sets TABLES_INVALID. Writes that
       were still queued when the test started are applied after it, but the
       tables must be loaded again in full.
   * - settings write and a pending commit
     - ERROR while COMMIT_PENDING is high and in the address phase directly
       after a COMMIT write. The register keeps its value.
   * - settings write and a COMMIT in the following transfer
     - Both OKAY. The commit carries the new value.
   * - COMMIT and a pending commit
     - The second COMMIT is ignored, with OKAY.
   * - commit and a frame end
     - Granted at that frame end if COMMIT_PENDING rose before the frame's
       ``px_eof`` pixel was transferred, and at the next frame end if it rose
       more than four ``clk_px`` cycles after that transfer. In between, the
       order is free.
   * - commit and the first frame after ``rst_px_n`` or an MBIST test
     - A commit that reaches the pixel domain before the first frame's
       ``px_sof`` is transferred is granted before that frame is admitted. One
       that becomes pending in the two ``clk_px`` cycles before that transfer
       may be granted then or at the end of the first frame (order free), and
       a later one at the end of the first frame.
   * - W1C of TABLES_INVALID and an MBIST test
     - The bit stays set while the test runs. A clear is effective only after
       MBIST_ACTIVE has fallen. A pixel reset that ends a test drops busy at
       once but keeps MBIST_ACTIVE high until its exit sequence is over, and a
       clear written in that time has no effect.
   * - MBIST start during a line
     - The line is dropped, with no further ``pw_`` word of it. The block
       discards pixels and vectors until the next ``mv_sof`` and restarts at
       the next ``px_sof``.
   * - MBIST start and ``rst_px_n``
     - A start whose 8-cycle request overlaps the reset never completes a
       test. Either the engine does not take it, or the reset stops the test
       through its exit sequence with done low. The next start runs
       normally.
   * - MBIST start during a test
     - The start is dropped and the running test goes on. If that test ends
       while the request is still high, the order is free, and a new test may
       start at its end.
   * - ``hresetn`` alone
     - Registers return to their reset values, a transfer in progress is
       dropped without a response, and the FIFO empties on both sides. The
       mapper may still take the entries it reaches in the three ``clk_px``
       cycles in which the reset is synchronised. A pending commit is dropped.
       A commit pending when a frame's ``px_eof`` pixel is transferred may be
       granted or dropped if ``hresetn`` falls within two ``clk_px`` cycles
       after that transfer, and is granted if it falls later. If the pixel
       domain was just copying it, it copies the whole set, never a part. The
       pixel domain keeps its snapshot and goes on. The first address phase
       may come at the first ``hclk`` edge after the release.
   * - ``rst_px_n`` alone
     - As in the specification, section Resets of one domain alone. At the
       bus, table writes get ERROR, queued ones wait, a pending commit stays
       pending, and all registers keep their values.
   * - ``trst_n`` alone
     - The TAP returns to Test-Logic-Reset with IDCODE selected and its copy of
       the MBIST status clears. A running test goes on and its result can be
       read once the status has been synchronised again.
   * - ``rst_px_n`` and ``hresetn`` together
     - Both domains restart from their reset values, including the snapshot
       (section Settings and commit).
