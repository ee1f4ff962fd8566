entcoder entropy coder
======================

entcoder codes a stream of symbols, bytes in the full block, with a canonical
Huffman code and packs the codes into fixed-width words. You load the code
over a register bus as one length per symbol. The core builds the codes from
those lengths, refuses a set of lengths that is not a prefix code, and keeps
the codes in a table of flip-flops, since the block has no SRAM. Each symbol
is looked up in the table and its code is appended to an accumulator, which
sends a word out whenever a word's worth of bits is ready. At the end of a
frame the accumulator is flushed, so each frame starts in a new word. The
words cross to an output clock through an asynchronous FIFO with Gray-coded
pointers, and a new table reaches the core clock through a four-phase request
and acknowledge handshake. A clock mux built of kit cells lets a test clock
run the core in place of the core clock.

The block is parameterized. The full block and the reduced one differ only in
their parameters.

========== ==== ======= ===============================================
Parameter  Full Reduced Meaning
========== ==== ======= ===============================================
SYMBOLS    256  32      alphabet size N, a power of two from 4 to 256
MAX_LEN    12   7       maximum code length L in bits
WORD       32   16      output word width W in bits, a power of two from 8 to 128
FIFO_LOG2  3    2       output FIFO depth is 2^FIFO_LOG2 words
========== ==== ======= ===============================================

The parameters must satisfy log2(SYMBOLS) < MAX_LEN <= 15 and MAX_LEN <=
WORD. A symbol is SYM_BITS = log2(SYMBOLS) bits wide (8 and 5). A length in
the core table takes LEN_BITS = floor(log2(MAX_LEN)) + 1 bits, the width of
the number MAX_LEN (4 and 3). out_bits is BITS_W = log2(WORD) + 1 bits wide
(6 and 5). The core codes one symbol per cycle. The reduced block is the
module entcoder_reduced, which instantiates entcoder with the reduced
parameters.

Clocks
------

========= ================ ============================================
Clock     Period           Use
========= ================ ============================================
core_clk  690 ps (full),   core, selected when test_mode is 0
          330 ps (reduced)
test_clk  as core_clk      core, selected when test_mode is 1
out_clk   500 ps           FIFO read side and the output port
bus_clk   1000 ps          register bus and the holding registers
========= ================ ============================================

The core periods are derived in section Timing. The flow sets the core period
(CORE_PERIOD, in ps) and the constraints read it. Each clock has a setup
uncertainty of 20 ps and a hold uncertainty of 10 ps. The constraints place
core_clk and test_clk in physically exclusive groups, since the mux passes
only one of them.

test_mode must be static while the core runs, because the mux is a plain AO22
and glitches when its select changes. To change it, assert core_rst_n and
out_rst_n and wait four cycles of every clock. Then change test_mode and hold
both resets for four more cycles of the newly selected clock and of out_clk.
A glitch then reaches only flip-flops that are held in reset. out_rst_n is
needed as well because the FIFO write side runs on the muxed clock and is not
reset by core_rst_n. The words in the FIFO are lost.

Ports
-----

======================= ====== ========= ==========================================
Port                    Dir    Clock     Description
======================= ====== ========= ==========================================
core_clk                in               core clock
test_clk                in               test clock
test_mode               in     static    1 selects test_clk for the core
core_rst_n              in     core      synchronous reset, active low
in_valid                in     core      input beat valid
in_ready                out    core      input beat accepted when in_valid is high
in_symbol[SYM_BITS-1:0] in     core      symbol of the beat
in_last                 in     core      last beat of a frame
in_empty                in     core      the beat carries no symbol, in_symbol is ignored
out_clk                 in               output clock
out_rst_n               in     out_clk   synchronous reset, active low
out_valid               out    out_clk   output word valid
out_ready               in     out_clk   output word taken when out_valid is high
out_word[WORD-1:0]      out    out_clk   packed bits, the first in bit WORD-1
out_bits[BITS_W-1:0]    out    out_clk   number of valid bits, from bit WORD-1 down
out_first               out    out_clk   first word of a frame
out_last                out    out_clk   last word of a frame
out_error               out    out_clk   on a last word, the frame had a symbol without a code
out_table[1:0]          out    out_clk   the table that coded the frame
bus_clk                 in               register bus clock
bus_rst_n               in     bus_clk   synchronous reset, active low
bus_valid               in     bus_clk   request valid
bus_ready               out    bus_clk   request accepted when bus_valid is high
bus_write               in     bus_clk   1 for a write, 0 for a read
bus_addr[7:0]           in     bus_clk   word address
bus_wdata[15:0]         in     bus_clk   write data
bus_rvalid              out    bus_clk   read data valid
bus_rdata[15:0]         out    bus_clk   read data
======================= ====== ========= ==========================================

All three data ports use valid-ready handshakes. A transfer happens on a
rising edge at which both valid and ready are high. A valid request must be
held, with its data, until it is taken. Note that bus_ready depends
combinationally on bus_write, because writes are refused during a commit
while reads are not.

Input beats
-----------

A beat carries one symbol, or none when in_empty is 1. in_last marks the last
beat of a frame. A frame therefore ends either with in_last on its last symbol
or with an empty beat that has in_last set, and an empty frame is a single
empty beat with in_last. An empty beat without in_last has no effect. The
first beat after a core reset, and each beat after one with in_last, starts
a new frame. Frames have no length limit.

Codes
-----

A table gives each symbol a length from 0 to MAX_LEN, where 0 means that the
symbol has no code. The codes follow from the lengths by the canonical rule of
the DEFLATE Compressed Data Format Specification version 1.3, section 3.2.2.
With count[l] symbols of length l, the first code of length l is

    first[1] = 0,   first[l] = 2 * (first[l-1] + count[l-1])

and the symbols of length l get the codes first[l], first[l] + 1 and so on,
in increasing symbol order. A decoder therefore needs only the lengths.

The core refuses a table in which a length exceeds MAX_LEN, or in which
first[l] + count[l] > 2^l at any length l. The second test is the Kraft
inequality taken length by length. A table that fails it is over-subscribed
and cannot be a prefix code. Lengths 1, 1 and 2 are an example, since the two
1-bit codes 0 and 1 begin every 2-bit code. The core checks each length, not
only the last, because a sum that has failed at a short length can wrap in the
builder's registers and pass at MAX_LEN. A table that leaves codes unused is
accepted, and so is a table in which no symbol has a code.

After a core reset the table is the identity code. Each symbol has length
SYM_BITS, so its code is the symbol itself.

A symbol whose length is 0 adds no bits to the stream, and the frame's last
word then has out_error set. The decoded frame lacks those symbols.

Bitstream format
----------------

The codes of one frame form one bit string, each code sent most significant
bit first. The string is cut into words of WORD bits, and its first bit is
bit WORD-1 of the frame's first word. All words but the last of a frame hold
WORD valid bits. The last word holds the remaining 0 to WORD bits at its top,
and its low bits are 0. Frames never share a word.

=========== ============================================================
Field       Content
=========== ============================================================
out_word    the packed bits, first in bit WORD-1, padded with 0
out_bits    number of valid bits from bit WORD-1 down, WORD in each word
            but a frame's last, 0 to WORD in the last
out_first   1 on the first word of a frame
out_last    1 on the last word of a frame
out_error   1 on the last word of a frame in which a symbol without a code
            was dropped, 0 on all other words
out_table   the tag of the table that coded the frame, the same on all
            words of a frame (see below)
=========== ============================================================

The tag is 0 for the identity table that the core builds after a reset.
Each commit that the core accepts gives the new table the next tag in the
cycle 1, 2, 3, 1, and the first commit after a core reset gets 1. Tag 0
therefore always names the identity table, and tags 1 to 3 name the last
three accepted commits since the core reset. The tag is taken with the code
at the lookup and travels with each beat through the packer, so a frame's
words carry the tag of the table that coded its beats.

A frame gives at least one word. A frame without bits (an empty frame, or
one whose symbols all lack codes) gives one word with out_bits 0 and both
out_first and out_last set. A frame whose bits fill its last word exactly,
so that the last beat brings fill + n to WORD, ends with that one full word,
marked out_last, and no word of 0 bits follows it. If the bits fill a word
exactly before the last beat and that beat adds no bits (an empty beat or a
symbol without a code), the beat adds a word of 0 bits marked out_last.

To decode, you collect the top out_bits bits of each word from out_first to
out_last and decode them with the lengths of the table that out_table names.
You keep the lengths of each tag's table until every frame coded with it has
been decoded. The tags are unambiguous under the rule in section Registers
(at most two commits while a frame sent before the first is undelivered).
The frame ends where the last word's valid bits end. After an output reset
you discard words up to the next out_first. A word with out_first that arrives
while a frame is still open means that a core reset cut the open frame, and
you discard that frame.

With the identity table of the full block, the frame 0x12, 0x34, 0x56, 0x78
gives the word 0x12345678 with out_bits 32 and both flags set, and the frame
0x12 gives 0x12000000 with out_bits 8.

Pipeline and rates
------------------

The core is a pipeline of four parts.

1. The input slice, a two-entry skid buffer, registers each beat at the port.
2. The lookup stage reads the table at in_symbol through a SYMBOLS-to-1 mux
   and registers the code, left-aligned to MAX_LEN bits, with its length.
3. The packer merges the code into its accumulator of ACC = WORD + MAX_LEN - 1
   bits and writes each finished word into the FIFO.
4. The FIFO carries the words to out_clk, where the output slice, another
   skid buffer, registers them at the port.

The packer holds fill bits, fewer than WORD, at the top of the accumulator.
For a beat of code length n it places the code below them, giving fill + n
bits. If that is at least WORD, the top WORD bits go out as a word and the rest
move to the top. At the last beat of a frame the bits left go out as the last
word. When the last beat brings fill + n to exactly WORD, that word is the
last word and nothing is left. When the last beat leaves more than WORD bits,
the full word goes out in that cycle and the last word in the next, and the
packer takes no beat in between. Each word takes its out_table from the beat
that completes it (for the second word of a flush, from the last beat).

The packer takes a beat only while the FIFO has room for a word, whether or
not the beat completes one. That keeps the adder of fill and n out of the
ready path. It costs throughput only while the FIFO is full, when the output
limits the rate anyway.

======================== =====================================================
Rate                     Value
======================== =====================================================
input                    one beat per core cycle
input stalls             a table build of at most 2N + L + 8 core cycles (532
                         full, 79 reduced) after each core reset and each
                         commit, one cycle for a frame whose last beat leaves
                         more than WORD bits, and back-pressure
words into the FIFO      at most one per core cycle
words out                at most one per out_clk cycle
======================== =====================================================

In the worst case all symbols have codes of MAX_LEN bits. The full block then
packs 12 bits per core cycle, which is 0.375 words per cycle or 0.54 words per
ns at 690 ps, and the output takes 2 words per ns at 500 ps. Such a stream runs
at one symbol per core cycle with in_ready high throughout, as long as
out_ready is high. The reduced block packs 7 of 16 bits per 330 ps cycle,
which is 1.33 words per ns. Frames of one symbol each give one word per beat,
1.45 words per ns in the full block, which the output still takes. A core
clock faster than out_clk would fill the FIFO with such frames, and in_ready
would then pace the input at the output's rate.

When out_ready is low, the output slice fills, then the FIFO, then the
packer and the lookup stage hold their beats, the input slice fills and
in_ready falls. No stage drops or overwrites a word or a beat, so nothing is
lost at any rate.

Registers
---------

Registers are 16-bit words at word addresses. Writes of lengths go to holding
registers in the bus domain, and a commit has the core build its table from
them. Reads return the holding registers as written. A bit that the tables
below do not name reads 0. A write to STATUS, to PARAMS or to an unmapped
address is taken and has no effect, and an unmapped address reads 0.

========= ======== ====== ==========================================================
Address   Name     Access Content
========= ======== ====== ==========================================================
0x00      CTRL     R/W    bit 0 reads busy, a write with bit 0 set starts a commit
0x01      STATUS   R      bit 0 LOADED, bit 1 REFUSED, bits 3:2 TABLE, bits 5:4 COMMITS
0x02      PARAMS   R      bits 3:0 MAX_LEN, bits 7:4 log2(SYMBOLS), bits 15:8 WORD
0x40 + k  LEN k    R/W    bits 4j+3:4j, length of symbol 4k + j, for k below SYMBOLS/4
========= ======== ====== ==========================================================

A write to CTRL with bit 0 clear has no effect, and CTRL bits 15:1 read 0.
PARAMS reads 0x208C in the full block and 0x1057 in the reduced one. Its
fields hold every parameter set that section Parameters allows, since MAX_LEN
is at most 15, log2(SYMBOLS) at most 8 and WORD at most 128. The LEN
registers lie at 0x40 to 0x7F in the full block and at 0x40 to 0x47 in the
reduced one. The length fields are four bits wide whatever MAX_LEN is, so a
length over MAX_LEN can be written and reads back, and the core refuses it at
the commit.

========= ===========================================================
Bit       Meaning
========= ===========================================================
LOADED    a committed table is in use, 0 after a core reset
REFUSED   the last commit that the core finished was refused and the
          table before it is kept, 0 after a core reset
TABLE     the tag of the table that the core codes with now, which new
          frames carry in out_table, 0 after a core reset
COMMITS   the number of commits, accepted or refused, that the core has
          finished since its reset, modulo 4
========= ===========================================================

The holding registers are not reset, so after power-up you must write all
LEN registers before the first commit. The identity build after a core reset
never reads them.

To load a table:

1. Write every LEN register that differs from the holding registers.
2. Write 1 to CTRL and read CTRL until busy is 0.
3. Read STATUS. COMMITS has advanced by one. If REFUSED is 1, the table was
   refused and the one before it is still in use.

While busy is 1 the bus refuses writes (bus_ready is low for a write) and
reads go on. A read returns bus_rdata with bus_rvalid high in the cycle after
the read is taken.

The core changes all its status bits in one cycle, at the end of a commit's
build or at the first core_clk edge at which core_rst_n is low, and at no
other time. The bus side synchronizes them bit by bit, so a STATUS read
within three bus_clk cycles of such a change can return a mix of old and new
bits. busy falls at least one bus_clk cycle after the last of them has
settled. A STATUS read taken after busy has read 0 therefore returns a state
that the core had, unless the first core_clk edge at which core_rst_n was low
came within the three bus_clk cycles before the read.

Commits
-------

The core takes a request when it sees it in the core domain, has no
acknowledge out, and is not building or ends the identity build in that
cycle. In that cycle it raises its active flag (u_build.active), and it keeps
the flag up through the wait for the frame end, the count step, the check step
and the write step, until the build ends. The core starts the count of a
committed table only while active is set. Its read register (u_build.read_len)
loads a holding register on every core edge, and the build uses that value
only while it reads (read_valid), which a committed build does only while
active is set.

The build has three steps. The core reads the lengths one symbol per cycle
and counts them (N + 2 cycles), then computes first[l] for each length and
checks the table (L + 2 cycles), and if the table passes it reads the lengths
again and writes one table entry per cycle (N + 4 cycles). A build of an
accepted table thus takes 2N + L + 8 cycles, and a refused one N + L + 5. A
refused table leaves the table in use untouched. The identity build after a
core reset takes the same steps with all lengths set to SYM_BITS, and it
neither raises active nor changes the status.

When the build ends the core lowers active, updates STATUS in the same cycle,
and raises the acknowledge if the request is still high in the core domain.
It lowers the acknowledge once the request falls. A request that a bus reset
has withdrawn gets no acknowledge.

A commit takes effect between frames. Once the core has taken the request,
it waits until the lookup stage has taken the last beat of the frame in
progress, if one is open, then builds the table while it takes no beat, and
codes all later beats with the new table. An empty beat without in_last does
not open a frame. A frame is therefore coded with one table from its first
beat to its last. Frames whose first beat you send after busy reads 0 use the
new table (or the old one if REFUSED is 1). A frame sent earlier can use the
table of any commit written while its beats wait in the input slice, because
they can wait there under back-pressure, and its out_table tells which. A
frame whose last word has come out before you write CTRL was coded with the
old table. If a frame stays open because its last beat does not come, the
commit waits and busy stays 1.

You may write at most two commits while a frame sent before the first of
them is undelivered (its last word not yet taken at the output port). A third
accepted commit would give its table the tag of that frame's table. A core
reset starts the tags again, so after a core reset you must not write a
commit until every frame sent before the reset has been delivered or cut.

You can write a commit while the core is in reset. The bus side takes it and
busy stays 1. After the reset the core builds the identity table and then the
committed one, before it codes the first beat.

Resets
------

Each domain has a synchronous reset of its own, active low. You must hold
each reset for at least four cycles of each of the three clocks. No port
accepts a transfer while the logic behind it is in reset. in_ready and
bus_ready are low, and out_valid is low, for as long as their own reset is
asserted. bus_ready also stays low for the first two bus_clk edges at which
bus_rst_n is high, so the earliest request is taken at the third. No other
reset has such a hold-off. The three resets can be asserted alone, in any
order and in the middle of traffic.

============ ================================================= ==================================
Reset        Clears                                            Keeps
============ ================================================= ==================================
core_rst_n   the input slice, lookup stage, frame state,       the holding registers, the bus
             packer and its partial word, the table builder    side, the FIFO, the output slice
             and active, the table (rebuilt as the identity    and the words in them
             code), LOADED, REFUSED, TABLE, COMMITS and the
             acknowledge
out_rst_n    both sides of the FIFO and the output slice       the core pipeline, the packer and
                                                               the table
bus_rst_n    the commit request, busy, the hold-off,           the holding registers, the table,
             bus_rvalid, bus_rdata and the bus-side            the status in the core and a build
             synchronizers                                     that the core has taken
============ ================================================= ==================================

Core reset. The frame in progress is cut. The packer's partial word is
discarded, the packer writes no word while core_rst_n is low, and the next
beat starts a new frame. The FIFO and the output slice are not reset, and the
words already written drain to the port in order. The FIFO write pointer is
kept on purpose. Clearing it while the read side runs would be a jump of
several bits in its Gray code, which could show the read side a frame that it
has already read. A consumer thus sees the cut frame's earlier words without
out_last, followed by a new frame with out_first. Frames whose last word was
written before the reset arrive whole. The input slice takes beats from the
first cycle after the reset, and the lookup stage takes them once the
identity build has finished, 2N + L + 8 cycles after the reset ends, or, with
a commit pending, once the committed build that follows it has finished.

A commit whose acknowledge the bus side has not yet seen when the core reset
asserts is built after the reset, because its request is still high. The core
builds it right after the identity build, before it codes the first beat. A commit
that was already acknowledged is lost, since the reset brings back the
identity table. LOADED then reads 0, and you must commit again.

Output reset. The FIFO read side and the output slice are reset by out_rst_n
itself, so out_valid goes low at once and their words are lost. The FIFO
write side enters reset two or three core cycles later, through a
synchronizer, and the words written before it does are lost too. While the
write side is in reset it reports full, so the packer holds its beat and the
core stalls, then it resumes. The frame in progress goes on without its
earlier words and without out_first, so a consumer discards it. A frame
whose first beat is accepted after out_rst_n rises is delivered whole.

Bus reset. The request, busy and the bus-side synchronizers are cleared. The
core can still take the request for up to three core cycles after bus_rst_n
falls, because the request reaches it through a synchronizer. If active has
risen by then, the core builds the table from the holding registers, which
the bus cannot write before the build ends, and it raises no acknowledge. If
active has not risen, the commit is dropped. The outcome is settled before
bus_rst_n rises, because every reset lasts at least four cycles of each clock,
and from the end of the hold-off busy follows active. Once busy reads 0,
COMMITS tells whether the commit was built, and REFUSED and TABLE give its
result. The holding registers keep their values and read back unchanged.

Clock crossings
---------------

Each crossing goes through a two-flop synchronizer (sync2) or carries data
held stable by one. The constraints bound each crossing by the core period
with set_max_delay -ignore_clock_latency and remove its hold check, rather
than cutting it. They hold no multicycle or false path inside one clock.

============================= ========= ================================= ===========
Signal                        From, to  Scheme                            Bound
============================= ========= ================================= ===========
u_regs.req                    bus, core synchronizer u_req_sync           core period
u_build.ack                   core, bus synchronizer u_ack_sync           core period
u_build.active                core, bus synchronizer u_active_sync        core period
u_build.status                core, bus synchronizer u_status_sync, six   core period
                                        bits
u_regs.hold_len               bus, core held from the CTRL write until    core period
                                        busy falls, loaded on every core
                                        edge and used only while a build
                                        reads, with active set
u_fifo.wr_gray                core, out Gray pointer, u_wr_ptr_sync       core period
u_fifo.rd_gray                out, core Gray pointer, u_rd_ptr_sync       core period
u_fifo.store                  core, out read only once the synchronized   core period
                                        pointer shows it
out_rst_n                     out, core synchronizer u_out_rst_sync       core period
============================= ========= ================================= ===========

"Core" means core_clk and test_clk alike. On the bus side, busy is the OR of
the request, the synchronized acknowledge, the synchronized active flag and a
copy of that flag one bus_clk cycle later. The active flag keeps busy high
through a build that outlives a bus reset, and the two edges of bus_ready's
hold-off after a bus reset let its synchronizer settle first. The late copy
keeps busy high until the status bits, which change in the cycle in which
active falls, have settled.

The holding registers are written at the latest in the bus_clk cycle before
the CTRL write, and the builder first reads them at least two core cycles
after the request reaches the core. Every read of a build comes before the
build ends, in the count step for a refused table and in the count and write
steps for an accepted one. busy falls at least three bus_clk cycles after the
build ends. Between the CTRL write and that fall the bus refuses writes, so
the builder never uses a value that it loaded in a cycle in which the holding
register could change.

Reused modules
--------------

The block reuses imgpipe's sync2, async_fifo and skid_buffer modules
unchanged and relies on these properties of them, which hold in their
present code.

============ ==================================================================
Module       Property
============ ==================================================================
sync2        two flip-flops cleared by its own reset. A change at d reaches q
             at the second or third rising edge after it.
async_fifo   Gray pointers, each through one sync2. A word written at a write
             edge shows as rd_valid within three read clock edges, and an entry
             freed by a read is seen by the write side within three write
             clock edges. wr_ready is low while wr_rst_n is low, so the FIFO
             reports full while its write side is in reset. rd_valid is low
             while rd_rst_n is low. Each reset clears only its own side's
             pointers and synchronizer. The store is not reset, and rd_data
             is read from it without a register.
skid_buffer  in_ready is its reset ANDed with an empty spare entry, and
             out_valid its reset ANDed with a full main entry, so both are low
             while its reset is low, even when the buffer is empty. Both
             otherwise leave flip-flops. It passes one beat per cycle when the
             output is not stalled.
============ ==================================================================

The input slice is reset by core_rst_n, which therefore gates in_ready, and
the output slice by out_rst_n, which gates out_valid.

Sizes
-----

The table holds N entries of MAX_LEN + LEN_BITS bits, the code left-aligned
to MAX_LEN bits and its length. That is 256 x 16 = 4,096 flip-flops in the
full block and 32 x 10 = 320 in the reduced one.

The accumulator holds up to WORD - 1 bits between beats and takes a code of up
to MAX_LEN bits, so it needs ACC = WORD + MAX_LEN - 1 bits (43 full, 22
reduced). Since MAX_LEN <= WORD, fill + n stays below 2 WORD and a beat
finishes at most one full word. What is left after it is fewer than MAX_LEN
bits, which is why a frame's flush needs at most one extra cycle.

The builder keeps one register per length, 12 of them in the full block, each
with its own incrementer. Each counts the symbols of its length, up to N =
256, then holds first[l], and counts up from it as the write step hands out
the codes. As long as no shorter length has failed, first[l] <= 2^l, so
first[l] + count[l] <= 2^l + N < 2^(MAX_LEN+1) and MAX_LEN + 1 = 13 bits hold
it (8 bits in the reduced block). The check is pipelined one length behind,
so one more sum can be formed after a failure. Refusal is sticky, and a sum
that wraps after it does not matter.

An entry that the read side frees can be read again only after a round trip.
The new read pointer reaches the write side, and the write into the entry
follows, within three core cycles. The new write pointer then reaches the read
side, and the read follows, within three out_clk cycles. That is 3 x 690 + 3 x
500 = 3,570 ps, or 7.14 out_clk cycles. An entry can thus carry a new word
every 3,570 ps at the latest, and the read side can take a word on every
out_clk cycle when the FIFO holds at least 8 entries. The full block's depth
of 8 meets that. The reduced block's depth of 4 carries 4 words
per 3 x 330 + 3 x 500 = 2,490 ps, or 1.61 words per ns, which is above its
worst-case rate of 1.33 words per ns. The testbench shows this figure to be
optimistic (section Verification). A FIFO entry holds the word with its
sideband, WORD + BITS_W + 5 = 43 bits (26 reduced).

Timing
------

The estimate uses about 20 ps per simple gate level at the slow corner, 80 ps
for clock-to-Q plus setup (the top of the range of 60 to 80 ps), the late
derate of 5% on all of it, a wire allowance of 10% of the gate delay and the
setup uncertainty of 20 ps. A path of k levels thus takes
1.05 x (80 + 20k) + 2k + 20 ps. The select and broadcast nets of the table
fan out to thousands of pins, and the buffer levels they need are counted at
a fanout of about eight per level. A register that holds under back-pressure
has an enable select in front of it, which counts as one level.

.. list-table::
   :header-rows: 1
   :widths: 70 10 10

   * - Path, full block, core clock
     - Levels
     - ps
   * - lookup: symbol register, select buffers (4, fanout 2,048), 256:1 mux (8), enable select (1), lookup register
     - 13
     - 403
   * - builder read: index counter, select buffers (3, fanout 512), 64:1 word mux (6), 4:1 field mux (2), identity select (1), read register
     - 12
     - 380
   * - packer data: fill register, buffers (2), shifter (5), merge (1), write data buffer (1), FIFO entry enable select (1)
     - 10
     - 334
   * - packer fill: fill register, 6-bit add of fill and length (5), buffers (2), accumulator select (1), enable select (1)
     - 9
     - 311
   * - ready: FIFO full compare (3), packer and lookup ready (2), buffers (2), enable select (1)
     - 8
     - 288
   * - builder count: one-hot length register, buffer (1), per-length 13-bit incrementer (4), load and enable selects (2)
     - 7
     - 265
   * - check sum: pick register, 13-bit adder (6), code select (1), code and sum registers
     - 7
     - 265
   * - check compare: sum register, 13-bit compare with the limit register (5), refusal (1)
     - 6
     - 242
   * - pick: one-hot length register, buffer (1), 12:1 AND-OR select (5), pick register
     - 6
     - 242
   * - table write: write index, 8-to-256 decode (3), buffer (1), enable select (1); entry register, buffers (3), enable select (1)
     - 5
     - 219

The lookup is the longest path. At 403 ps it sets the full block's planned
core period at 420 ps, with 17 ps (4%) of estimated margin. The pipeline that
meets it has the table lookup alone in one stage, between the input slice's
register and the lookup register, and the packer's shift and merge in the
next. The builder registers the length that it reads, its one-hot decode,
the code that it picks and the entry that it writes, so that no step of the
build shares a stage with the 256:1 length mux. Each length register has its
own incrementer, so the count needs no shared 12:1 select on a widely loaded
select bit. The check adds the picked count to the running code in one stage
and compares the registered sum with 2^l in the next. In the reduced block
the 32:1 lookup (3 buffer levels, 5 mux levels and the enable select) and the
packer data path (4 shifter levels) take 311 ps each, which sets its planned
period at 330 ps. The register read on the bus side (3 buffer and 7 mux
levels) takes 334 ps after the 250 ps input budget, against the bus period
of 1000 ps.

These figures are a plan. The full block was then taken through the stock
flow to the clock tree (``python3 tools/flow.py entcoder rvt --period P
--cores 6 --target cts``), first at the planned 420 ps and then at 560 ps.
The slack after the tree comes from an OpenSTA session on 4_cts.odb with the
flow-mode constraints, placement parasitics and the slow corner. The figure
before repair is the first line of the repair after the tree in its log.

====== ============== ============= ========= ========== ============================
Period WNS before the WNS after the TNS after Failing    Worst endpoints
       repair         tree          the tree  endpoints
====== ============== ============= ========= ========== ============================
420 ps -186.2 ps      -120.8 ps     -34.5 ns  2,177      lookup_code, lookup_len,
                                                         u_build.read_len,
                                                         u_fifo.store, u_build.entries
560 ps -118.4 ps      -11.9 ps      -0.61 ns  141        u_fifo.store, u_pack.acc,
                                                         lookup_code
====== ============== ============= ========= ========== ============================

At 420 ps the lookup's data path took 467 ps from clock to D, or 490 ps with
setup and uncertainty, against the 403 ps estimated above, and the tree
added 79 ps of skew between the input slice and the lookup register. The core clock reaches 5,114 sinks through the mux
with a latency of 250 to 330 ps. Paths that the plan put at 5 to 12 levels
(the builder's length read, the FIFO store write, the accumulator, the ready
path into the input slice and the table writes) failed by 42 to 68 ps. At 560 ps the repair after the
tree ended at +0.02 ps in the flow's log, and the detailed placement that
follows it cost the last 12 ps.

Between the two runs the slack after the tree rose by 0.78 ps per ps of
period, less than one because the repair works harder at the shorter
period. The routed worst slack is expected to lie close to the figure after
the tree. From 560 ps at that rate, a period of 600 ps gives -11.9 + 0.78 x
40 = +19 ps, or 3.2% of the period, and at one ps per ps it gives +28 ps
(4.7%). The core period of the full block was therefore set at 600 ps.

The routed run at 600 ps did not bear this out. Its worst setup slack at
SS is -38.99 ps with the RVT primary Vt, on 58 endpoints of the table's
write decode, and -60.26 ps with LVT, on the lookup. Routing therefore
cost about 58 ps more than the estimate after the tree showed. At the rate
of 0.78 ps per ps, a routed slack of +5% needs a period of about 690 ps,
and the full block's core period was set there (CORE_PERIOD in the flow
settings and the constraints' default).

At 690 ps the routed worst setup slack at SS is +4.02 ps with RVT, on the
lookup, and +2.78 ps with LVT, far below the 70 ps forecast, because the
stock power recovery at global route spends the added slack down to about
+0.1 ps on its estimates before routing. The RVT result, at +0.6% of the
period, is the block's baseline. A longer period would be spent in the same
way, so it would not bring the routed slack nearer +5%. The
reduced block's 330 ps is still the planned figure.

Cell estimate
-------------

The count uses these figures for ASAP7:

- a flip-flop with an enable or a synchronous reset is 2 cells, and one with
  both is 3,
- a 2:1 mux bit is 1 cell, so a K:1 mux costs K - 1 cells per bit,
- an adder bit is 3 cells and an incrementer bit 2,
- a decoder to K outputs is K cells plus a predecode of about 2 sqrt(K).

=========================== ===================================================== ====== =======
Part                        Basis (full block)                                    Full   Reduced
=========================== ===================================================== ====== =======
holding lengths             N x 4 flip-flops with enable                          2,048  256
length decode and read-back N/4 register selects, (N/4 + 3):1 mux of 16 bits      1,136  172
bus control                 read data, request, hold-off, busy, four sync2        120    120
table                       N x 16 flip-flops with enable                         8,192  640
table write decode          8 to 256                                              288    42
lookup mux                  255 x 16                                              4,080  310
builder length read         255 x 4 with the read register                        1,048  146
builder counts and codes    12 x 13 flip-flops with clear and enable, 12          1,433  610
                            incrementers, pick select, check adder and compare,
                            align shifter, entry register, index pipeline,
                            step counter, control and status
input and lookup registers  two 10-bit entries, code, length and flags            100    76
packer                      43-bit accumulator (3 cells a bit), shifter of 117    469    257
                            cells, merge, select, adder, fill and flags
output FIFO                 8 x 43 flip-flops with enable, 8:1 read mux,          1,100  376
                            pointers and their synchronizers
output slice                two 43-bit entries                                    182    114
clock mux, reset sync2      two kit cells and one synchronizer                    6      6
logic                                                                             20,202 3,125
=========================== ===================================================== ====== =======

The flow's buffers are counted from the nets that need them rather than as a
share of the logic. A net with F loads needs about F / 7 buffers at a fanout
of eight per level.

=================================== ====================================== ====== =======
Nets                                Loads (full block)                     Full   Reduced
=================================== ====================================== ====== =======
lookup mux selects                  255 x 16 = 4,080                       580    44
table write data                    16 x 256 = 4,096                       585    46
table write enables                 256 nets of 16 loads, two buffers each 512    32
builder length-read selects         255 x 4 = 1,020                        145    18
holding write data and enables      2 x 1,024                              274    34
bus read selects                    1,056                                  150    23
resets and stage enables            about 700                              100    50
clock tree                          about 6,200 sinks, 15 a buffer         410    53
hold buffers                        3% of the logic                        600    95
buffers                                                                    3,356  395
=================================== ====================================== ====== =======

The hold share is imgpipe's (1,616 hold buffers in its RVT baseline of 49,077
cells, the baseline's run record). The full block comes to about 20,200 +
3,400 = 23,600 cells and the reduced one to about 3,500. The table, its write
decode and its lookup mux make up 12,560 of the 20,202 logic cells, so the
count follows the table's size closely. Synthesis gives the logic and the
buffers that its mapping inserts, and the flow adds the rest. imgpipe's flow
added 6.5% from synthesis to routing, and this block's broadcast nets are
wider than any of imgpipe's, so the flow's share should lie above that.

The two runs to the clock tree of section Timing gave these counts. Tap and
end cells are left out, and synthesis gave the same netlist at both periods.

=============================== ====== ========= ============== ==============
Cells                           Plan   Synthesis Tree at 420 ps Tree at 560 ps
=============================== ====== ========= ============== ==============
flip-flops                      5,900  6,047     6,047          6,047
buffers from synthesis          none   3,633
clock tree                      410              635            631
hold buffers                    600              52             78
all standard cells              23,600 35,549    35,395         34,145
cell area, share of the core             61.2%     64.3%          62.3%
=============================== ====== ========= ============== ==============

The logic is larger than planned because the kit has no mux cell and no
flip-flop with an enable. Synthesis maps each enable as an AO21 with an AND2
or AND3 beside the flip-flop, which makes 3 cells a bit where the plan
counted 2, and a 2:1 mux bit takes about 2 cells where the plan counted 1.
With those two figures the parts above come to about 32,000 cells before
buffers, against 31,916 in the synthesized netlist. Global placement removed
all 3,635 buffers of synthesis and inserted its own, 105 at the ports and
about 950 on some 140 nets with slew or capacitance violations, before its
timing-driven passes. The tree and its repair then added 635 clock cells, 52
hold buffers and 72 inserted or cloned cells, so the count after the tree at
420 ps is 0.4% below synthesis. At 560 ps the timing-driven passes left
fewer buffers, which gives 34,145. The RTL of the frozen baseline
synthesizes to 35,514 cells, and the reduced block to 4,923.

The full block is therefore about 40% above the requirements' figure of
about 25,000 cells. The table, its enables and its lookup mux make up most
of the excess, and they scale with SYMBOLS. By the same figures, SYMBOLS =
128 would give about 20,000 cells after synthesis (not run), but that
narrows in_symbol and is not done here. The size stands as a listed deviation until it is decided.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. Each data input
is driven by a BUFx2_ASAP7_75t_R and each output drives 2 fF.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - core_rst_n, in_valid, in_symbol, in_last, in_empty, in_ready
     - core
     - 0 to 25% of the period
     - 0 to 25% of the period
   * - out_rst_n, out_ready, out_valid, out_word, out_bits, out_first,
       out_last, out_error, out_table
     - out_clk
     - 0 to 125 ps
     - 0 to 125 ps
   * - bus_rst_n, bus_valid, bus_write, bus_addr, bus_wdata, bus_ready,
       bus_rvalid, bus_rdata
     - bus_clk
     - 0 to 250 ps
     - 0 to 250 ps

Modes and dont-touch
--------------------

The constraints read SIGNOFF_MODE. In func mode test_mode is held at 0 by
case analysis and in test mode at 1. With neither, as in the stock flow, both
clocks reach the core so that timing repair covers both modes.

The clock mux is built as in imgpipe, an INVx2_ASAP7_75t_R (u_clkmux_sel) on
test_mode and an AO22x2_ASAP7_75t_R (u_clkmux) that passes core_clk or
test_clk. The owner's dont-touch set contains u_clkmux, u_clkmux_sel and every
synchronizer flop (``*_sync.meta*`` and ``*_sync.q*``). These cells must keep
their names, sizes and threshold flavours through any later optimization.

Verification
------------

The reference model (blocks/entcoder/model/entcoder_model.py) holds both
parameter sets, the register map, the length-limited Huffman builder (package
and merge) that turns symbol frequencies into lengths of at most MAX_LEN, the
canonical code assignment with the core's refusal rules, and the encoder with
the packer bit for bit as above. Its decoder builds its codes from the lengths
apart from the encoder, so that a round trip tests both. You run its tests
with::

    python3 -m pytest blocks/entcoder/model

They cover round trips over random tables and frames with empty beats and
symbols without codes, the worst case of 4,096 codes at MAX_LEN, an empty
frame, frames that end on a word boundary, a flush that needs two words, a
table swap between frames, the tag cycle and its restart after a reset,
refused tables (over-subscribed, a length over
MAX_LEN, and a sum that fails early), the DEFLATE example codes, flipped bits
and nonzero padding found by the decoder, the resynchronization after a cut
frame, and the register helpers.

The RTL is in blocks/entcoder/rtl (entcoder, entcoder_regs, entcoder_build,
entcoder_packer and the entcoder_reduced wrapper) and reuses sync2,
async_fifo and skid_buffer from blocks/imgpipe/rtl in place.

gen_vectors.py, beside the model, writes the stimulus (.stim) and the
expected frames (.exp) of every testbench run into blocks/entcoder/tb/vectors,
one pair for each block and run (full_frames.stim, reduced_smoke.exp). The
first line of each file says that the generator wrote it. You regenerate them
with::

    python3 blocks/entcoder/model/gen_vectors.py

The generator runs the model in step with the stimulus and marks each frame
whose words the model fixes. A frame that a commit in flight may or may not
code is not fixed, and neither is a frame sent after a commit whose outcome
the run leaves open. The generator refuses a stimulus that breaks the tag
rule of section Commits. The model's tests (test_gen_vectors.py) check that
the committed vectors are those that the generator writes and that every
fixed frame decodes to the symbols sent.

The testbench (blocks/entcoder/tb/entcoder_tb.sv) reads the vectors of the run
that +test names, drives every port at its own clock with random stalls on
both data ports, and checks the output port on its own. Define
ENTCODER_REDUCED to build it around entcoder_reduced. It splits the words into
frames at out_first and out_last, decodes each frame with the lengths of the
table that its out_table names, and compares the symbols and out_error with
those sent. Where the model fixes a frame's words, it also compares each word
with the model's. A core or output reset may lose only frames whose first beat
was accepted before that reset ended, and all other frames must arrive whole
and in order.

The testbench fails at the first mismatch, at a word whose out_bits, padding,
out_error or out_table breaks section Bitstream format, at a frame that two
tables with its tag could have coded, at a port that accepts a transfer during
its reset, at a bus read that returns a wrong value or whose bus_rvalid does
not come in the cycle after it, at a STATUS read after busy has read 0 that
does not give exactly the state that the commits so far leave, when nothing
moves for 4000 core cycles, and when a run exceeds 400 us. It also fails a
stimulus that breaks the tag rule. A run that passes prints its counts and
then BENCH PASS.

Sign-off refuses a testbench that reaches inside the design, so the
statements of the plan about u_build.active are checked through the ports.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Statement
     - Check at the ports
   * - No holding register changes while active is high.
     - A write offered while busy is high must be refused. The testbench
       decodes every frame with the lengths held at the CTRL write, so a
       write that reached a holding register during a build would show as
       a decode mismatch.
   * - After a bus reset, the write is taken at the third edge if active was
       low at the edge at which bus_rst_n rose.
     - With no commit in flight, the write must be taken at the third edge.
       With one in flight, COMMITS in STATUS, read once busy has fallen,
       tells whether the commit was built. If it was not, the write must
       have been taken at the third edge.
   * - Otherwise the write is not taken while active is high, and it is taken
       within six bus_clk edges after active falls.
     - The write must come after the third edge, and no earlier than one
       build (2N + L + 8 core cycles, or N + L + 5 for a refused table)
       after the CTRL write, or after the port took the last beat of the
       frame that the commit waited on. It must come no later than one
       build, five core cycles and seven bus_clk cycles after the CTRL
       write. That bound is checked only when the commit waited on no
       frame, because the ports do not show when the lookup stage took the
       frame's last beat.
   * - After an output reset, out_valid stays low until a word written after
       the reset arrives.
     - out_valid must be low at the first four out_clk edges after out_rst_n
       rises, at the clock periods of section Clocks. A word written after
       the reset passes the write side's reset synchronizer (two core
       edges), the write pointer's synchronizer (two out_clk edges) and the
       output slice, so it cannot arrive earlier while two core_clk cycles
       last at least one out_clk cycle. A word written before the reset
       that came out later would not be caught by this check.

=================================== ===========================================================
Run                                 Content
=================================== ===========================================================
+test=frames +seed=1                the identity examples of section Bitstream format (full
                                    block), then seven commits of random tables from random
                                    frequencies, frames of 0 to 300 symbols with empty beats,
                                    frames that end on a word boundary, with and without a
                                    last beat that adds no bits, two-word flushes and symbols
                                    without codes
+test=worst +seed=2                 every code at MAX_LEN, one frame of 4,096 symbols with
                                    out_ready held high and in_ready checked high on every
                                    cycle, without the random stalls of the other runs, then
                                    out_ready held low until the FIFO and both slices are
                                    full, and released, then four rounds of twelve frames with
                                    two-word flushes sent into a full FIFO
+test=commit +seed=3                commits with a frame in flight, a commit after an empty
                                    beat without in_last, frames sent back to back, short
                                    frames waiting in a stalled input slice when the request
                                    arrives, frames waiting across two commits, two commits
                                    and then a core reset between frames, refused tables
                                    (over-subscribed, a length over MAX_LEN, a sum that fails
                                    early and one that fails at MAX_LEN), CTRL and LEN writes
                                    while busy, a CTRL write of 0, writes to STATUS, PARAMS
                                    and an unmapped address, read-back of all registers and
                                    of four unmapped addresses
+test=core_reset +seed=4            core resets in mid-frame, during a commit build, during
                                    the identity build, two close together, one with whole
                                    frames in the FIFO and out_ready low, a commit written
                                    while the core reset is held, with a frame offered across
                                    the release that must carry the committed table and tag 1
+test=out_reset +seed=5             output resets with a full FIFO and in mid-frame
+test=bus_reset +seed=6             bus resets during traffic and reads, one during a commit
                                    build, one while a taken commit waits on an open frame,
                                    one in the cycle after the CTRL write, each followed by
                                    the check of the write after it, read-back of the holding
                                    registers and a new commit
+test=test_mode +mode=test +seed=7  frames with test_mode = 1, test_clk at the core period and
                                    core_clk at an unrelated period, after a change of
                                    test_mode under both resets
+test=smoke +seed=8                 the reduced block only: one commit, twenty short frames
                                    with stalls and one reset of each domain, for CI
=================================== ===========================================================

After each reset the testbench offers a transfer while the reset is asserted,
which must not be taken, and presents one in the first cycle after the reset
ends. After a core reset it presents a beat, which must be taken at the first
edge. After an output reset it holds out_ready high. After a bus reset it
presents a write of a LEN register and then a read of it. No request may be
taken at the first two edges after bus_rst_n rises, the write must be taken
as the table above sets out, and the read must be taken at the first edge
after the write and return the value written. Each reset is held for 6 ns,
which is at least four cycles of every clock.

The core period comes from +period_ns, and is 690 ps (330 ps reduced) if it
is not given. out_clk runs at 500 ps and bus_clk at 1000 ps, at phase offsets
to the core clock. The core clock that test_mode leaves unselected runs at an
unrelated period, 1.29 times the core period for test_clk in func mode and
1.37 times for core_clk in test mode, so that a mux that passes the wrong
clock breaks the run. A run fails if it ends with a test_mode that does not
match its +mode, which is func unless it is given.

Sign-off's bench check builds the testbench in Verilator and runs every run
that the design description lists, at the description's core period.
designs/entcoder.json lists the first seven runs and
designs/entcoder_reduced.json all eight. You run the check on both blocks
with::

    signoff run signoff/entcoder.toml --only design,bench
    signoff run signoff/entcoder_reduced.toml --only design,bench

A run passes when the testbench prints BENCH PASS. Sign-off keeps the log of
each run in build/signoff/entcoder/bench (entcoder_reduced for the reduced
block).

The smoke run also runs in CI. blocks/entcoder/tb/test_entcoder_smoke.py
builds the reduced testbench in Verilator from the files that
designs/entcoder_reduced.json names, with the kit's Verilog models of the two
clock-mux cells, and runs +test=smoke +seed=8 at the description's 330 ps. It
fails if the build fails or if the run does not end with BENCH PASS within
60 s. make unit and make unit-early run it with the model tests.

Results. The figures below come from the design and bench checks of both
sign-off configurations (``signoff run signoff/entcoder.toml --only
design,bench`` and the same for entcoder_reduced) on the RTL, testbench and
vectors of commit f3e5033. The design check passed 14 of 14 items on each
block. The bench check passed 13 of 13 items on the full block at 690 ps and
14 of 14 on the reduced one at 330 ps, and every run printed BENCH PASS. The
counts are those that each run prints before it passes.
Frames delivered include the one-beat frames that fill the pipeline in
+test=commit, which the model does not number, and only the frames that the
model fixes are compared word by word.

=========== ===== ========= ====== ======== ======= =====
Full block  Beats Frames    Lost   Compared Symbols Words
            taken delivered in     word by  decoded taken
                            resets word
=========== ===== ========= ====== ======== ======= =====
frames      2,491 36        0      36       2,320   463
worst       5,073 55        0      55       5,066   1,939
commit      705   55        1      20       586     166
core_reset  530   22        1      21       447     119
out_reset   1,488 13        3      13       368     296
bus_reset   640   17        0      16       631     140
test_mode   545   12        1      12       497     112
=========== ===== ========= ====== ======== ======= =====

============= ===== ========= ====== ======== ======= =====
Reduced block Beats Frames    Lost   Compared Symbols Words
              taken delivered in     word by  decoded taken
                              resets word
============= ===== ========= ====== ======== ======= =====
frames        3,888 34        0      34       3,588   785
worst         5,007 55        0      55       5,002   2,229
commit        678   45        1      18       616     182
core_reset    537   20        1      19       460     140
out_reset     1,395 11        3      11       271     313
bus_reset     731   15        0      14       694     162
test_mode     474   12        1      12       436     117
smoke         138   19        3      18       98      40
============= ===== ========= ====== ======== ======= =====

In +test=bus_reset the three commits in flight at a bus reset (during a
build, while waiting on an open frame, and in the cycle after the CTRL write)
were all built, and the write after each reset waited for the build. It was
taken at bus_clk edge 302, 372 and 318 after the reset in the full block, and
at 13, 53 and 24 in the reduced one. The core took the request in both
blocks although the bus reset came in the cycle after the CTRL write, so
neither run reached a dropped commit, after which the write must be taken at
the third edge.

Limits of the testbench. The testbench lets every frame sent before a core
reset be lost, while section Resets says that a frame whose last word was
written before the reset arrives whole, because the ports do not show when a
frame's last word was written. In the runs above, each frame lost to a core
reset alone had its earlier words arrive without out_last, which makes it a
frame that the reset cut. The three frames that waited in the FIFO across the
core reset of +test=core_reset all arrived. The table of the first frame
after a core reset is checked only when the commit was written while the
reset was held. After a reset that cuts a commit's build, that frame may
carry either table, so a builder that coded it before the rebuilt commit
would pass.

Two faults put into copies of the RTL pass every run. In the first, the core
raises the acknowledge for a request that a bus reset has withdrawn. The bus
side has already cleared the request, so the stray acknowledge shows at the
ports at most as a busy that lasts a little longer, and the write after the
reset still falls within the window of the table above. In the second, the
second word of a two-word flush takes the tag of the next beat rather than
that of the last beat. The two tags differ only when a commit is built while
a flushing frame's last beat waits in the lookup stage, and no run builds a
commit at such a moment. The testbench therefore checks neither the rule of
section Commits that a withdrawn request gets no acknowledge nor the tag of a
flush's second word (section Pipeline and rates).

The FIFO figure of section Sizes is optimistic. The reduced bench's
+test=worst +seed=2, run outside sign-off with +period_ns and with the core
clock's phase against out_clk moved in 10 ps steps through 500 ps, keeps
in_ready high through the 4,096-symbol frame at every phase at 330 ps and at
310 ps. At 300 ps in_ready falls at the phases at which core_clk edges
coincide with out_clk edges, because a pointer synchronizer then takes its
third edge, as section Reused modules allows. At the bench's own phase it
falls at 295 ps (171 beats into the run) and at 290 ps (251 beats into it). At
295 ps the worst case needs 7 / 16 words per cycle, or 1.48 words per ns, and
the formula of section Sizes gives 4 words per 3 x 295 + 3 x 500 = 2,385 ps, or
1.68 words per ns. The formula thus overstates the rate by at least 13%, and
it puts the lowest period at 244 ps where in_ready holds at every phase only
down to 310 ps. The reduced block's 330 ps therefore has about 6% of margin in
its period for the worst case, not the 26% that the formula implies. The full
block's worst run holds at 600 ps and was not run at shorter periods.
