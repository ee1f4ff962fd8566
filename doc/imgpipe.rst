imgpipe image pipeline
======================

imgpipe filters a stream of pixels through three cascaded 2-D FIR stages and
writes the results, packed four to a word, to a memory-side interface. Each
stage keeps the earlier lines of the frame in single-port SRAMs
(fakeram7_256x32), four pixels a word. The packed words cross to the memory
clock through an asynchronous FIFO with Gray-coded pointers. Filter settings
are written on a register bus and reach the pixel clock through a four-phase
request and acknowledge handshake. A clock mux built of kit cells lets a test
clock run the pixel side in place of the pixel clock.

The block is parameterized. The full block and the reduced one used in CI
differ only in their parameters.

========== ====== ======= =============================================
Parameter  Full   Reduced Meaning
========== ====== ======= =============================================
STAGES     3      1       filter stages in cascade
TAPS       5      3       window size, TAPS x TAPS
PIX        8      2       pixel width in bits, unsigned
COEF       6      3       coefficient width in bits, signed
FIFO_LOG2  3      2       FIFO depth is 2^FIFO_LOG2 words
========== ====== ======= =============================================

Each stage has TAPS-1 line stores, so the full block holds twelve SRAMs and
the reduced one holds two. The reduced block is the module imgpipe_reduced,
which instantiates imgpipe with the reduced parameters.

Clocks
------

========= ================ ============================================
Clock     Period           Use
========= ================ ============================================
pix_clk   1000 ps (full),  pixel side, selected when test_mode is 0
          500 ps (reduced)
test_clk  as pix_clk       pixel side, selected when test_mode is 1
mem_clk   500 ps           FIFO read side and the memory-side port
bus_clk   1000 ps          register bus and the holding registers
========= ================ ============================================

The pixel period is set by the flow (PIX_PERIOD, in ps) and read by the
constraints, so the figures above are the present ones. Every clock has a
setup uncertainty of 20 ps and a hold uncertainty of 10 ps. The constraints
place pix_clk and test_clk in physically exclusive groups, since the mux
passes only one of them. test_mode must be static while the pixel side runs,
because the mux is a plain AO22 and glitches when its select changes. Every
pixel-side control flip-flop, the FIFO write side and the request
synchronizer are reset by pix_rst_n, and the memory side runs on mem_clk. To
change test_mode, hold pix_rst_n low for four cycles of every clock, change
test_mode, and hold pix_rst_n low for four more cycles of the newly selected
clock. The words in the FIFO are lost.

Ports
-----

=================== ====== ========= ==========================================
Port                Dir    Clock     Description
=================== ====== ========= ==========================================
pix_clk             in               pixel clock
test_clk            in               test clock
test_mode           in     static    1 selects test_clk for the pixel side
pix_rst_n           in     pixel     synchronous reset, active low
in_valid            in     pixel     input pixel valid
in_ready            out    pixel     input pixel accepted when in_valid is high
in_sof              in     pixel     first pixel of a frame
in_pixel[PIX-1:0]   in     pixel     input pixel, unsigned
mem_clk             in               memory-side clock
mem_rst_n           in     mem_clk   synchronous reset, active low
out_valid           out    mem_clk   output word valid
out_ready           in     mem_clk   output word taken when out_valid is high
out_word[4*PIX-1:0] out    mem_clk   four output pixels, the first in the low bits
bus_clk             in               register bus clock
bus_rst_n           in     bus_clk   synchronous reset, active low
bus_valid           in     bus_clk   request valid
bus_ready           out    bus_clk   request accepted when bus_valid is high
bus_write           in     bus_clk   1 for a write, 0 for a read
bus_addr[7:0]       in     bus_clk   word address
bus_wdata[15:0]     in     bus_clk   write data
bus_rvalid          out    bus_clk   read data valid
bus_rdata[15:0]     out    bus_clk   read data
=================== ====== ========= ==========================================

All three data ports use valid-ready handshakes. A transfer happens on a
rising edge at which both valid and ready are high. A valid request must be
held, with its data, until it is taken. Note that bus_ready depends
combinationally on bus_write, because writes are refused during a commit
while reads are not.

Pixel processing
----------------

Pixels arrive in raster order. A line is WIDTH pixels long and a frame is a
whole number of lines. in_sof marks the first pixel of a frame. It is taken
only at column 0 and ignored on any other pixel. Lines sent after a reset and
before the first in_sof count as lines of a frame that started at the reset.

Each stage computes, for every pixel it takes, a causal TAPS x TAPS window
that ends at that pixel. Tap i = r*TAPS + c has line age r (0 is the current
line) and column age c (0 is the current pixel). A tap outside the frame reads
0. Line age r is inside the frame once r lines of the frame are complete, and
column age c once the column index is at least c. The stage output is

    out = clamp( (sum over taps of coef[i] * pixel[i]) >>> shift, 0, 2^PIX - 1 )

with unsigned pixels, signed coefficients and an arithmetic shift. Each
stage gives exactly one output per input pixel, in order. A stage adds four
cycles of latency (the window register and three pipeline registers) and
stalls as a whole when its output is not taken. The first in_sof of a frame
passes down the cascade with its pixel.

With out_ready high the block takes one pixel per pixel cycle, except that
in_ready falls for three cycles near the start of each line when WIDTH mod 4
is 1, and for one cycle when it is 2, because a line-store word holds four
pixels.

With the reset configuration the centre tap is 1 and all others are 0, so a
stage delays the image by TAPS/2 lines and TAPS/2 columns, with zeros along
the top and left edges.

The packer puts four consecutive stage outputs into one word, the first in
bits PIX-1:0, and writes it into the FIFO. Words do not align to frames, so
a frame whose pixel count is not a multiple of four shares its last word with
the next frame.

Registers
---------

Registers are 16-bit words at word addresses. Writes go to holding registers
in the bus domain, and a commit copies every holding register into the pixel
domain at once. Reads return the holding registers. Unmapped addresses read 0
and ignore writes.

=============== ========== ======== ==============================================
Address         Name       Access   Content
=============== ========== ======== ==============================================
0x00            CTRL       R/W      write bit 0 = 1 to start a commit; reads bit 0 = busy
0x01            WIDTH      R/W      bits 9:0, pixels per line, 8 to 1024
0x04 + s        SHIFT s    R/W      bits 3:0, right shift of stage s
0x20*(s+1) + i  COEF s, i  R/W      bits COEF-1:0, signed coefficient of tap i of stage s
=============== ========== ======== ==============================================

A width of 1024 is written as 0x400, and since only bits 9:0 are kept it reads
back as 0. A CTRL write with bit 0 clear has no effect, and CTRL bits 15:1
read 0. Bits that the table does not name (SHIFT bits 15:4, COEF bits above
COEF-1) are dropped on a write and read 0, except that a coefficient reads
back sign-extended to 16 bits. For the full
block the coefficients of stage s lie at 0x20*(s+1) to 0x20*(s+1)+24.

The pixel-side configuration after a pixel reset is width 16, shift 0 and
the identity kernel in every stage. The holding registers are not reset, so
after power-up you must write every holding register before the first commit.

To change the configuration:

1. Wait until every pixel sent has left the filter stages. The configuration
   is used by pixels in flight, and a change mid-frame mixes two settings.
2. Write WIDTH, every SHIFT and every COEF that differs from the holding
   registers.
3. Write 1 to CTRL and read CTRL until busy is 0.
4. Start the next frame with in_sof. A new width is only valid from a frame
   start, at column 0.

While busy is 1 the bus refuses writes (bus_ready is low for a write) and
reads go on. A read returns bus_rdata with bus_rvalid high in the cycle after
the read is taken.

Resets
------

Every domain has its own synchronous reset, active low. You must hold each
reset for at least four cycles of every clock that it crosses into. No port
accepts a transfer while the logic behind it is in reset: in_ready and
bus_ready are low, and out_valid is low, for as long as their own reset is
asserted. A port takes a request at the first edge at which its reset is
high, so no port has a hold-off. The three resets can be asserted alone, in
any order and in the middle of traffic.

============ ============================================= =======================================
Reset        Clears                                        Keeps
============ ============================================= =======================================
pix_rst_n    the filter pipelines, line store state,       the holding registers, the bus side
             frame position, pixel-side configuration      and the words already read from the
             (to the reset values), packer and both sides  FIFO
             of the FIFO
mem_rst_n    both sides of the FIFO                        the filter pipelines, the packer
                                                           and the configuration
bus_rst_n    the commit request, busy, bus_rvalid and      the holding registers and the
             bus_rdata                                     pixel-side configuration
============ ============================================= =======================================

Pixel reset. The pixel stream starts again from column 0, line 0 of a new
frame. The words in the FIFO, the pixels in the stages and a partly filled
packer word are discarded. The FIFO read side enters reset through a
synchronized copy of pix_rst_n, so out_valid can stay high for up to three
memory cycles after pix_rst_n falls and those words are still valid.

A commit whose request the pixel side has not yet taken when the pixel reset
asserts takes effect after the reset ends, and busy stays high until then.
Pixels sent before busy clears can be processed with either configuration.
A commit that the pixel side has already taken is overwritten by the reset
values, even though busy may still be high when the reset asserts. You must
therefore commit again after any pixel reset unless the reset values are
wanted.

Memory reset. The FIFO is emptied and out_valid goes low at once. The FIFO
write side enters reset two or three pixel cycles later, through a
synchronizer. While the write side is in reset the packer holds its word and
the pixel pipeline stalls, then it resumes. The words in the FIFO and any
written before the write side sees the reset are lost, at most 2^FIFO_LOG2 +
4 words (12 in the full block, 8 in the reduced one). The words after the
gap continue the stream in order, with none repeated.

Bus reset. A commit in progress is abandoned on the bus side. Whether the
pixel side takes it depends on how far the request had travelled, so you
should not assert a bus reset during a commit. The holding registers keep
their values and read back unchanged after the reset.

Clock crossings
---------------

Every crossing goes through a two-flop synchronizer (sync2) or carries data
held stable by one. The constraints bound each crossing with
set_max_delay -ignore_clock_latency and remove its hold check, rather than
cutting it. The FIFO crossings are bounded by the memory period and the
register crossings by the pixel period. Each reset's path from its port to the
synchronizer on the far side of the FIFO is bounded by one pixel period, and
that bound counts the port's input delay (set_max_delay from pix_rst_n to
mem_clk and from mem_rst_n to the pixel clocks). A reset is held for at least
four cycles of every clock, so the far synchronizer sees it held for at least
three pixel periods.

======================= ===================== ============================= ============
Signal                  From, to              Scheme                        Bound
======================= ===================== ============================= ============
u_cfg.req               bus, pixel            synchronizer u_req_sync       pixel period
u_cfg.ack_pix           pixel, bus            synchronizer u_ack_sync       pixel period
u_cfg.hold_*            bus, pixel            held while busy, taken on     pixel period
                                              the synchronized request
u_fifo.wr_gray          pixel, memory         Gray pointer, u_wr_ptr_sync   500 ps
u_fifo.rd_gray          memory, pixel         Gray pointer, u_rd_ptr_sync   500 ps
u_fifo.store            pixel, memory         read only once the            500 ps
                                              synchronized pointer shows it
pix_rst_n               pixel, memory         synchronizer u_pix_rst_sync   pixel period
                                                                            from the port
mem_rst_n               memory, pixel         synchronizer u_mem_rst_sync   pixel period
                                                                            from the port
======================= ===================== ============================= ============

"Pixel" means pix_clk and test_clk alike. The holding registers are stable
from the CTRL write until the acknowledge returns, which is at least two pixel
cycles longer than the bound, so the bound leaves margin on that path.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. Every data input
is driven by a BUFx2_ASAP7_75t_R and every output drives 2 fF.

=================================== ========= ============== ==============
Ports                               Clock     Input delay    Output delay
=================================== ========= ============== ==============
pix_rst_n, in_valid, in_sof,        pixel     0 to 25% of    0 to 25% of
in_pixel, in_ready                            the period     the period
mem_rst_n, out_ready, out_valid,    mem_clk   0 to 125 ps    0 to 125 ps
out_word
bus_rst_n, bus_valid, bus_write,    bus_clk   0 to 250 ps    0 to 250 ps
bus_addr, bus_wdata, bus_ready,
bus_rvalid, bus_rdata
=================================== ========= ============== ==============

Modes and dont-touch
--------------------

The constraints read SIGNOFF_MODE. In func mode test_mode is held at 0 by
case analysis and in test mode at 1. With neither, as in the stock flow, both
clocks reach the pipeline so that timing repair covers both modes.

The owner's dont-touch set contains the clock mux (u_clkmux, u_clkmux_sel)
and every synchronizer flop (``*_sync.meta*`` and ``*_sync.q*``). These cells
must keep their names, sizes and threshold flavours through any later
optimization.

Verification
------------

The reference model (blocks/imgpipe/model/imgpipe_model.py) takes pixels with
their in_sof flags and returns the packed words. gen_vectors.py beside it
writes the stimulus and expected words for each testbench run into
blocks/imgpipe/tb/vectors, and those of drop 2 into blocks/imgpipe2/tb/vectors.
You regenerate them with::

    python3 blocks/imgpipe/model/gen_vectors.py

The testbench (blocks/imgpipe/tb/imgpipe_tb.sv) reads those files, drives
every port at its own clock period with random stalls on both data ports,
and compares every output word with the expected stream. Define
IMGPIPE_REDUCED to build it around imgpipe_reduced. It fails at the first
mismatch, at a port that accepts a transfer during its reset, at a bus read
that returns a wrong value, and when nothing moves for 4000 pixel cycles.

========================== ===========================================================
Run                        Content
========================== ===========================================================
+test=frames_a +seed=1     frames of width 8 to 24 with random kernels, one without
                           in_sof at the start, stray in_sof flags
+test=frames_b +seed=2     as above, with one frame of width 1024
+test=pix_reset +seed=3    pixel resets in mid-frame, two close together, a commit
                           written while the pixel reset is held
+test=mem_reset +seed=4    three memory resets with a full FIFO, pass-through kernel
+test=bus_reset +seed=5    two bus resets during pixel traffic and bus reads, then
                           read-back of the holding registers and a new commit
+test=test_mode +seed=6    frames with test_mode = 1, test_clk at the pixel period
+mode=test                 and pix_clk at an unrelated period
========================== ===========================================================

After every reset the testbench presents a transfer in the first cycle after
the reset ends. The pixel period comes from +period_ns. The other clocks run
at 500 ps and 1000 ps, at phase offsets to the pixel clock. The model has its
own tests (test_imgpipe_model.py, run with pytest).

Drop 2
------

Drop 2 is a later netlist drop of the block, with the top module imgpipe2. Its
third filter stage has a window of six rows by five columns, where drop 1 has
five by five, so it keeps five earlier lines in five line stores and the block
holds thirteen SRAMs. The first two stages, the packer, the FIFO, the register
bus and the clock mux are those of drop 1, and the ports, clocks, resets,
clock crossings, port budgets, modes and dont-touch set are as described above.

Each stage now has its own number of rows, and the number of columns is common
to all stages.

========== ========= =============================================
Parameter  Drop 2    Meaning
========== ========= =============================================
STAGES     3         filter stages in cascade
ROWS       5, 5, 6   lines in the window of each stage
COLS       5         columns in the window of every stage
PIX        8         pixel width in bits, unsigned
COEF       6         coefficient width in bits, signed
FIFO_LOG2  3         FIFO depth is 2^FIFO_LOG2 words
========== ========= =============================================

Tap i = r*COLS + c has line age r and column age c, as in drop 1 with COLS in
place of TAPS. A stage has ROWS-1 line stores. The sixth row of the third stage
holds taps 25 to 29, which read the pixels five lines back and read 0 until
five lines of the frame are complete.

The coefficients of stage s still start at 0x20*(s+1), so the third stage's 30
coefficients lie at 0x60 to 0x7D. They read back sign-extended, as in drop 1.

=============== ========== ======== ==============================================
Address         Name       Access   Content
=============== ========== ======== ==============================================
0x20 + i        COEF 0, i  R/W      tap i of stage 0, i from 0 to 24
0x40 + i        COEF 1, i  R/W      tap i of stage 1, i from 0 to 24
0x60 + i        COEF 2, i  R/W      tap i of stage 2, i from 0 to 29
0x7E, 0x7F                 R        unmapped, read 0
=============== ========== ======== ==============================================

After a pixel reset each stage has the identity kernel, with 1 at row ROWS/2
and column COLS/2. A window of six rows has two middle rows, and the identity
tap lies in the older one. In the third stage it is tap 17 (line age 3, column
age 2, address 0x71), so that stage delays the image by three lines and two
columns, and the whole cascade by seven lines and six columns.

Define IMGPIPE_DROP2 to build the testbench around imgpipe2. It then reads its
vectors from blocks/imgpipe2/tb/vectors, which the generator writes from the
model's DROP2 parameters. The runs and their plusargs are those of drop 1, and
three of them go further.

========================== ===========================================================
Run                        Addition in drop 2
========================== ===========================================================
+test=frames_a +seed=1     third-stage kernels with no zero coefficient, and expected
                           words that change when any one of the 30 taps is held at 0
+test=frames_b +seed=2     as frames_a
+test=pix_reset +seed=3    ten lines with the reset configuration after the mid-frame
                           reset, so that the identity kernel's output reaches the port
+test=bus_reset +seed=5    read-back of the sixth row (0x79 to 0x7D) and of 0x7E
========================== ===========================================================

For each of the two frames runs the generator picks the first seed that
reaches all 30 taps, as it does for the distinct words of the memory-reset run.

Drop 2's own sources are in blocks/imgpipe2. The modules that it leaves as they
were are read from drop 1.

=================================== ===================================================
File                                Content
=================================== ===================================================
blocks/imgpipe2/rtl/imgpipe2.sv     top module
blocks/imgpipe2/rtl/filter_stage.sv filter stage with a ROWS x COLS window
blocks/imgpipe2/rtl/cfg_regs.sv     register bus and commit, with rows per stage
blocks/imgpipe/rtl/                 async_fifo.sv, line_store.sv, skid_buffer.sv and
                                    sync2.sv, shared with drop 1
blocks/imgpipe/sdc/imgpipe.sdc      constraints, shared with drop 1
blocks/imgpipe2/flow/config.mk      flow settings, with tapcell.tcl beside it
designs/imgpipe2.json               sources, clocks, resets and testbench
signoff/imgpipe2.toml               sign-off configuration, with its limits in
                                    signoff/imgpipe2.limits.toml
=================================== ===================================================

The flow settings differ from drop 1's in two ways. tapcell.tcl leaves every
row segment narrower than 10.8 um (two pitches of the M5 straps) without cells,
because in drop 1 the 2 um segments between the right SRAM column and the core
edge hold end cells whose VSS is off the grid. The final report's IR-drop
analysis, which drop 1 skips because of those cells, is therefore left on. You
take drop 2 through the stock flow with::

    python3 tools/flow.py imgpipe2 rvt --period 1000

Sign-off reads the results from
build/imgpipe2/$BASE/results/asap7/imgpipe2/base, where BASE is rvt unless you
name the other configuration (-D BASE=lvt). The limits are drop 1's, with a
planned size of 53,000 cells.
