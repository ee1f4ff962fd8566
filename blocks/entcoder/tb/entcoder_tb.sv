// Entropy coder testbench

`timescale 1ns/1ps

module entcoder_tb;

`ifdef ENTCODER_REDUCED
  localparam int SYMBOLS = 32, MAX_LEN = 7, WORD = 16;
  localparam string VARIANT = "reduced";
  localparam real DEFAULT_CORE_PERIOD = 0.33;
`else
  localparam int SYMBOLS = 256, MAX_LEN = 12, WORD = 32;
  localparam string VARIANT = "full";
  localparam real DEFAULT_CORE_PERIOD = 0.69;
`endif
  localparam int SYM_BITS = $clog2(SYMBOLS);
  localparam int BITS_W = $clog2(WORD) + 1;
  localparam int LEN_REGISTERS = SYMBOLS / 4;
  localparam logic [15:0] PARAMS_VALUE = 16'((WORD << 8) | (SYM_BITS << 4) | MAX_LEN);
  localparam int BUILD_ACCEPT = 2 * SYMBOLS + MAX_LEN + 8;
  localparam int BUILD_REFUSE = SYMBOLS + MAX_LEN + 5;
  localparam string VECTORS = "blocks/entcoder/tb/vectors/";

  localparam real OUT_PERIOD = 0.5;
  localparam real BUS_PERIOD = 1.0;
  localparam real RESET_HOLD = 6.0 * BUS_PERIOD;
  localparam real NEVER = 1.0e15;

  localparam int STIM_SIZE = 16384;
  localparam int EXPECT_SIZE = 8192;
  localparam int MAX_TABLES = 128;
  localparam int MAX_FRAMES = 4096;
  localparam int MAX_SYMBOLS = 65536;
  localparam int MAX_WORDS = 32768;
  localparam int IDLE_LIMIT = 4000;
  localparam real TIME_LIMIT_NS = 400000.0;

  // Inputs change on falling edges. Ready and valid are sampled a little
  // later, once the logic that reads the new inputs has settled.
  localparam real SETTLE = 0.05;

  // stimulus operations
  localparam logic [3:0] OP_BEAT = 4'h1, OP_WRITE = 4'h2, OP_COMMIT = 4'h3, OP_WAIT = 4'h4,
                         OP_WAIT_IDLE = 4'h5, OP_DRAIN = 4'h6, OP_CORE_RESET = 4'h7, OP_OUT_RESET = 4'h8,
                         OP_BUS_RESET = 4'h9, OP_READ = 4'hA, OP_SETUP = 4'hB, OP_OUT_HOLD = 4'hC,
                         OP_FILL = 4'hD, OP_MODE = 4'hE, OP_END = 4'hF;
  localparam logic [3:0] EXP_WORD = 4'h0, EXP_FRAME = 4'h1, EXP_END = 4'hF;
  localparam int ACCEPT = 0, REFUSE = 1, EITHER = 2;

  // registers
  localparam logic [7:0] CTRL = 8'h00, STATUS = 8'h01, PARAMS = 8'h02, LEN_BASE = 8'h40;

  // bus requests
  localparam int BUS_NONE = 0, BUS_WRITE = 1, BUS_REFUSED_WRITE = 2, BUS_READ = 3, BUS_COMMIT = 4,
                 BUS_WAIT_IDLE = 5, BUS_RESET = 6;

  // table states
  localparam int TABLE_PENDING = 0, TABLE_ACTIVE = 1, TABLE_DEAD = 2;

  logic                core_clk = 1'b0, test_clk = 1'b0, out_clk = 1'b0, bus_clk = 1'b0;
  logic                test_mode = 1'b0;
  logic                core_rst_n = 1'b0, out_rst_n = 1'b0, bus_rst_n = 1'b0;
  logic                in_valid = 1'b0, in_last = 1'b0, in_empty = 1'b0;
  logic [SYM_BITS-1:0] in_symbol = '0;
  logic                in_ready;
  logic                out_valid;
  logic                out_ready = 1'b0;
  logic [WORD-1:0]     out_word;
  logic [BITS_W-1:0]   out_bits;
  logic                out_first, out_last, out_error;
  logic [1:0]          out_table;
  logic                bus_valid = 1'b0, bus_write = 1'b0;
  logic [7:0]          bus_addr = '0;
  logic [15:0]         bus_wdata = '0;
  logic                bus_ready, bus_rvalid;
  logic [15:0]         bus_rdata;

`ifdef ENTCODER_REDUCED
  entcoder_reduced dut (.*);
`else
  entcoder dut (.*);
`endif

  wire cclk = test_mode ? test_clk : core_clk;

  // run settings
  string     test_name;
  string     clock_mode;
  int        seed;
  real       core_period;
  bit        started = 1'b0;
  bit        finished = 1'b0;

  logic [31:0] stim [STIM_SIZE];
  logic [47:0] expected [EXPECT_SIZE];
  int          expect_header [MAX_FRAMES];
  int          expect_frames = 0;

  task automatic fail(string message);
    if (finished)
      return;
    finished = 1'b1;
    $display("[%t] %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // xorshift generators, one for each thread
  int unsigned core_random, out_random, bus_random;

  function automatic int unsigned step(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit core_chance(int percent);
    core_random = step(core_random);
    return (core_random % 100) < percent;
  endfunction

  function automatic bit out_chance(int percent);
    out_random = step(out_random);
    return (out_random % 100) < percent;
  endfunction

  function automatic int unsigned bus_pick(int unsigned range);
    bus_random = step(bus_random);
    return bus_random % range;
  endfunction

  // progress and counts
  int stim_index = 0;
  int beats_taken = 0, words_taken = 0, words_discarded = 0, requests_done = 0, bus_accesses = 0;
  int frames_delivered = 0, frames_lost = 0, frames_compared = 0, symbols_checked = 0;

  // tables: the identity after each core reset and every commit written
  int      table_count = 0;
  int      table_length [MAX_TABLES][SYMBOLS];
  int      table_tag [MAX_TABLES];
  int      table_state [MAX_TABLES];
  realtime table_start [MAX_TABLES];
  realtime table_end [MAX_TABLES];
  int      table_first [MAX_TABLES][MAX_LEN+1];
  int      table_number [MAX_TABLES][MAX_LEN+1];
  int      table_offset [MAX_TABLES][MAX_LEN+1];
  int      table_sorted [MAX_TABLES][SYMBOLS];

  // the commit written and not yet settled
  int      pending = -1;
  int      pending_outcome;
  realtime pending_taken;
  bit      pending_open;
  realtime pending_close;
  bit      pending_bus_reset;
  int      pending_reset_edges;
  realtime pending_reset_write;
  realtime commit_time [MAX_TABLES];
  int      commits_written = 0;

  // core state as STATUS must show it once busy reads 0
  bit       status_loaded = 1'b0, status_refused = 1'b0, status_stable = 1'b0;
  bit [1:0] status_tag = 2'd0, status_commits = 2'd0;

  // frames sent
  int      sent_count = 0;
  int      sent_start [MAX_FRAMES];
  int      sent_length [MAX_FRAMES];
  realtime sent_time [MAX_FRAMES];
  int      sent_number [MAX_FRAMES];
  bit      sent_cut [MAX_FRAMES];
  int      sent_symbol [MAX_SYMBOLS];
  int      symbol_count = 0;
  bit      frame_open = 1'b0;
  int      numbered_frames = 0;
  int      losable_below = 0;
  int      matched = 0;
  int      frames_before_reset = 0;

  // words taken and frames received
  logic [WORD-1:0] rx_data [MAX_WORDS];
  int              rx_bits [MAX_WORDS];
  logic [2:0]      rx_flags [MAX_WORDS];
  logic [1:0]      rx_table [MAX_WORDS];
  int              rx_count = 0;
  bit              rx_open = 1'b0;
  int              rx_frame_start = 0;
  int              recv_start [MAX_FRAMES];
  int              recv_words [MAX_FRAMES];
  realtime         recv_time [MAX_FRAMES];
  int              recv_count = 0;
  int              recv_head = 0;

  // requests between threads
  int          bus_request = BUS_NONE;
  logic [7:0]  bus_request_addr;
  logic [15:0] bus_request_data;
  int          bus_request_flags;
  bit          out_hold = 1'b0, out_hold_auto = 1'b0;
  int          out_reset_requests = 0;
  bit          out_reset_fill = 1'b0;
  bit          out_reset_held = 1'b0, out_reset_asserted = 1'b0;
  int          in_stall = 25, out_stall = 35;
  bit          long_stalls = 1'b1;
  bit          check_ready_armed = 1'b0, check_ready = 1'b0;
  bit          first_after_reset = 1'b0;

  logic        shadow_known [256];
  logic [15:0] shadow [256];

  // tables

  function automatic int next_tag(int tag);
    return tag % 3 + 1;
  endfunction

  function automatic void prepare_table(int t);
    int count;
    count = 0;
    for (int l = 0; l <= MAX_LEN; l++)
      table_number[t][l] = 0;
    for (int s = 0; s < SYMBOLS; s++)
      if (table_length[t][s] > 0 && table_length[t][s] <= MAX_LEN)
        table_number[t][table_length[t][s]]++;
    table_first[t][0] = 0;
    table_first[t][1] = 0;
    for (int l = 2; l <= MAX_LEN; l++)
      table_first[t][l] = 2 * (table_first[t][l-1] + table_number[t][l-1]);

    // symbols sorted by length, then by symbol
    for (int l = 1; l <= MAX_LEN; l++) begin
      table_offset[t][l] = count;
      for (int s = 0; s < SYMBOLS; s++)
        if (table_length[t][s] == l)
          table_sorted[t][count++] = s;
    end
  endfunction

  function automatic int new_table(realtime start, bit identity);
    int t;
    if (table_count >= MAX_TABLES)
      return -1;
    t = table_count++;
    for (int s = 0; s < SYMBOLS; s++)
      table_length[t][s] = identity ? SYM_BITS : int'((shadow[LEN_BASE + s / 4] >> (4 * (s % 4))) & 16'hF);
    table_tag[t] = 0;
    table_state[t] = identity ? TABLE_ACTIVE : TABLE_PENDING;
    table_start[t] = start;
    table_end[t] = NEVER;
    prepare_table(t);
    return t;
  endfunction

  // End every table in use but keep, for frames first sent from now on.
  function automatic void end_tables(int keep, realtime at);
    for (int t = 0; t < table_count; t++)
      if (t != keep && table_state[t] == TABLE_ACTIVE && table_end[t] > at)
        table_end[t] = at;
  endfunction

  function automatic bit same_lengths(int a, int b);
    for (int s = 0; s < SYMBOLS; s++)
      if (table_length[a][s] != table_length[b][s]) return 1'b0;
    return 1'b1;
  endfunction

  // decoding

  int decoded [MAX_SYMBOLS];
  int decoded_count;
  string decode_error;

  function automatic bit decode(int t, int first_word, int words);
    int code, length, index, bits;
    logic [WORD-1:0] data;
    decoded_count = 0;
    code = 0;
    length = 0;
    for (int w = first_word; w < first_word + words; w++) begin
      data = rx_data[w];
      bits = rx_bits[w];
      for (int position = 0; position < bits; position++) begin
        code = (code << 1) | int'(data[WORD-1-position]);
        length++;
        index = code - table_first[t][length];
        if (index >= 0 && index < table_number[t][length]) begin
          decoded[decoded_count++] = table_sorted[t][table_offset[t][length] + index];
          code = 0;
          length = 0;
        end else if (length == MAX_LEN) begin
          decode_error = $sformatf("no code matches at bit %0d of word %0d", position, w - first_word);
          return 1'b0;
        end
      end
    end
    if (length != 0) begin
      decode_error = $sformatf("the frame ends %0d bits into a code", length);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Compare a decoded frame with the symbols of sent frame s under table t.
  function automatic bit same_symbols(int t, int s, bit error, output string message);
    int position;
    bit dropped;
    position = 0;
    dropped = 1'b0;
    for (int i = sent_start[s]; i < sent_start[s] + sent_length[s]; i++) begin
      if (table_length[t][sent_symbol[i]] == 0) begin
        dropped = 1'b1;
      end else begin
        if (position >= decoded_count) begin
          message = $sformatf("%0d symbols decoded, more sent", decoded_count);
          return 1'b0;
        end
        if (decoded[position] != sent_symbol[i]) begin
          message = $sformatf("symbol %0d decodes as %0d, %0d was sent", position, decoded[position],
                              sent_symbol[i]);
          return 1'b0;
        end
        position++;
      end
    end
    if (position != decoded_count) begin
      message = $sformatf("%0d symbols decoded, %0d sent with codes", decoded_count, position);
      return 1'b0;
    end
    if (dropped != error) begin
      message = $sformatf("out_error is %b, expected %b", error, dropped);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Compare the words of received frame r with the model's words for sent frame s.
  task automatic compare_words(int r, int s);
    int header, words, start;
    bit tag_known;
    logic [47:0] entry;
    header = expect_header[sent_number[s]];
    words = int'(expected[header][43:24]);
    tag_known = expected[header][21];
    if (!expected[header][20])
      return;
    if (words != recv_words[r])
      fail($sformatf("frame %0d has %0d words, the model gives %0d", sent_number[s], recv_words[r], words));
    start = recv_start[r];
    for (int w = 0; w < words; w++) begin
      entry = expected[header + 1 + w];
      if (entry[47:44] != EXP_WORD)
        fail($sformatf("expected stream entry %0d is not a word", header + 1 + w));
      if (WORD'(entry[31:0]) !== rx_data[start + w] || entry[37:32] != 6'(rx_bits[start + w])
          || entry[40:38] !== rx_flags[start + w] || (tag_known && entry[42:41] !== rx_table[start + w]))
        fail($sformatf("frame %0d word %0d is %h bits %0d flags %b table %0d, the model gives %h bits %0d flags %b table %0d",
                       sent_number[s], w, rx_data[start + w], rx_bits[start + w], rx_flags[start + w],
                       rx_table[start + w], WORD'(entry[31:0]), entry[37:32], entry[40:38], entry[42:41]));
    end
    frames_compared++;
  endtask

  // Match received frame r with the oldest sent frame that it can be. Only
  // frames whose first beat came before the end of a reset may be lost.
  task automatic match_frame(int r);
    int s, tag, last, found, candidates;
    int candidate [4];
    bit error, ok;
    string message;
    tag = int'(rx_table[recv_start[r]]);
    last = recv_start[r] + recv_words[r] - 1;
    error = rx_flags[last][2];
    forever begin
      // fail() ends the run only at the end of the time step
      if (finished)
        return;
      s = matched;
      if (s >= sent_count)
        fail($sformatf("a frame of %0d words with table %0d arrived that was never sent", recv_words[r], tag));

      // tables that could have coded the frame, by its tag
      candidates = 0;
      for (int t = 0; t < table_count; t++)
        if (table_state[t] == TABLE_ACTIVE && table_tag[t] == tag && table_start[t] <= recv_time[r]
            && table_end[t] > sent_time[s]) begin
          found = 0;
          for (int c = 0; c < candidates; c++)
            if (same_lengths(candidate[c], t)) found = 1;
          if (!found && candidates < 4)
            candidate[candidates++] = t;
        end
      if (candidates > 1 && s >= losable_below)
        fail($sformatf("frame %0d: %0d tables with tag %0d could have coded it", sent_number[s], candidates, tag));

      ok = 1'b0;
      message = $sformatf("no table with tag %0d was in use", tag);
      if (!sent_cut[s])
        for (int c = 0; c < candidates && !ok; c++) begin
          if (!decode(candidate[c], recv_start[r], recv_words[r]))
            message = decode_error;
          else
            ok = same_symbols(candidate[c], s, error, message);
        end
      if (ok) begin
        if (sent_number[s] >= 0)
          compare_words(r, s);
        symbols_checked += decoded_count;
        frames_delivered++;
        matched++;
        return;
      end
      if (s >= losable_below)
        fail($sformatf("frame %0d (sent %0d, %0d symbols, %0d words, table %0d): %s", sent_number[s], s,
                       sent_length[s], recv_words[r], tag, message));
      $display("[%t] frame %0d (sent %0d) lost in a reset", $realtime, sent_number[s], s);
      frames_lost++;
      matched++;
    end
  endtask

  // The plan's tag rule: at most two commits while a frame sent before the
  // first is undelivered, and none while a frame sent before a core reset is.
  task automatic check_tag_rule();
    int oldest, later;
    oldest = -1;
    for (int s = matched; s < sent_count && oldest < 0; s++)
      if (!sent_cut[s]) oldest = s;
    if (oldest < 0)
      return;
    if (oldest < frames_before_reset)
      fail("the stimulus commits while a frame sent before a core reset is undelivered");
    later = 0;
    for (int c = 0; c < commits_written; c++)
      if (commit_time[c] >= sent_time[oldest]) later++;
    if (later >= 2)
      fail("the stimulus writes a third commit while a frame is undelivered");
  endtask

  // settings and clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "frames";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("mode=%s", clock_mode))
      clock_mode = "func";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = DEFAULT_CORE_PERIOD;
    $timeformat(-9, 2, " ns", 12);
    core_random = 32'h9E3779B9 ^ seed;
    out_random = 32'h7F4A7C15 ^ (seed * 3);
    bus_random = 32'h94D049BB ^ (seed * 7);

    $readmemh({VECTORS, VARIANT, "_", test_name, ".stim"}, stim);
    $readmemh({VECTORS, VARIANT, "_", test_name, ".exp"}, expected);
    if (stim[0][31:28] != OP_BEAT)
      fail({"no stimulus for ", VARIANT, "_", test_name});
    for (int i = 0; i < EXPECT_SIZE; i++) begin
      if (expected[i] === 'x || i == EXPECT_SIZE - 1)
        fail({"the expected stream for ", VARIANT, "_", test_name, " has no end"});
      if (expected[i][47:44] == EXP_END)
        break;
      if (expected[i][47:44] == EXP_FRAME) begin
        if (int'(expected[i][19:0]) != expect_frames)
          fail($sformatf("expected frame %0d is out of order", expect_frames));
        expect_header[expect_frames++] = i;
      end
    end

    // the identity table that the first reset builds
    void'(new_table(0.0, 1'b1));
    foreach (shadow_known[i]) shadow_known[i] = 1'b0;
    $display("entcoder_tb: %s %s, %s mode, seed %0d, core period %0.3f ns, %0d frames expected", VARIANT,
             test_name, clock_mode, seed, core_period, expect_frames);
    started = 1'b1;
  end

  // The unselected core clock runs at an unrelated period, so that a mux
  // that passes it breaks the run.
  initial begin
    wait (started);
    #0.07;
    forever #((test_mode ? 1.37 * core_period : core_period) / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (started);
    #0.19;
    forever #((test_mode ? core_period : 1.29 * core_period) / 2.0) test_clk = ~test_clk;
  end

  initial begin
    wait (started);
    #0.13;
    forever #(OUT_PERIOD / 2.0) out_clk = ~out_clk;
  end

  initial begin
    wait (started);
    #0.31;
    forever #(BUS_PERIOD / 2.0) bus_clk = ~bus_clk;
  end

  // ports held off in reset
  always @(posedge cclk) begin
    if (started && !core_rst_n && in_ready)
      fail("in_ready is high during the core reset");
    if (check_ready && !in_ready)
      fail($sformatf("in_ready fell in the worst-case frame after %0d beats", beats_taken));
  end

  // A word written after an output reset passes the write side's reset
  // synchronizer (two core edges), the write pointer's synchronizer (two
  // out_clk edges) and the output slice, so out_valid stays low for the
  // first four out_clk edges. A word seen earlier was written before.
  int out_quiet = 4;
  always @(posedge out_clk) begin
    if (started && !out_rst_n && out_valid)
      fail("out_valid is high during the output reset");
    if (started && out_rst_n && out_quiet < 4) begin
      if (out_valid)
        fail($sformatf("out_valid is high at edge %0d after the output reset, before a new word can arrive",
                       out_quiet + 1));
      out_quiet++;
    end
  end

  int bus_edges_out_of_reset = 0;
  always @(posedge bus_clk) begin
    if (started && !bus_rst_n) begin
      bus_edges_out_of_reset = 0;
      if (bus_ready)
        fail("bus_ready is high during the bus reset");
    end else if (started) begin
      if (bus_edges_out_of_reset < 2 && bus_valid && bus_ready)
        fail($sformatf("a request is taken at edge %0d after the bus reset", bus_edges_out_of_reset + 1));
      if (bus_edges_out_of_reset < 1000)
        bus_edges_out_of_reset++;
    end
  end

  // read data one cycle after each accepted read, and only then
  bit rvalid_due = 1'b0;
  always @(negedge bus_clk) begin
    if (started && bus_rvalid !== rvalid_due)
      fail($sformatf("bus_rvalid is %b, expected %b", bus_rvalid, rvalid_due));
    rvalid_due = 1'b0;
  end

  // watchdog
  initial begin
    int last_progress, idle_cycles, progress;
    wait (started);
    last_progress = -1;
    idle_cycles = 0;
    forever begin
      @(negedge cclk);
      if ($realtime > TIME_LIMIT_NS)
        fail("watchdog: the run is over its time limit");
      progress = beats_taken + words_taken + requests_done;
      if (progress != last_progress) begin
        last_progress = progress;
        idle_cycles = 0;
      end else if (++idle_cycles > IDLE_LIMIT) begin
        fail($sformatf("watchdog: nothing moved for %0d core cycles at stimulus entry %0d (%0d beats, %0d words, %0d of %0d frames matched, %0d received)",
                       IDLE_LIMIT, stim_index, beats_taken, words_taken, matched, sent_count, recv_count));
      end
    end
  end

  // input side: beats and frames

  task automatic record_beat(logic [SYM_BITS-1:0] symbol, bit last, bit empty, bit numbered, realtime offered);
    if (!frame_open) begin
      if (sent_count >= MAX_FRAMES)
        fail("too many frames for the bench");
      sent_start[sent_count] = symbol_count;
      sent_length[sent_count] = 0;
      sent_time[sent_count] = offered;
      sent_cut[sent_count] = 1'b0;
      sent_number[sent_count] = numbered ? numbered_frames : -1;
      if (numbered)
        numbered_frames++;
      if (numbered && sent_number[sent_count] >= expect_frames)
        fail($sformatf("frame %0d is not in the expected stream", sent_number[sent_count]));
      sent_count++;
      frame_open = 1'b1;
    end
    if (!empty) begin
      sent_symbol[symbol_count++] = int'(symbol);
      sent_length[sent_count - 1]++;
    end
    beats_taken++;
    if (last) begin
      frame_open = 1'b0;
      check_ready = 1'b0;
      if (sent_number[sent_count - 1] >= 0 && expected[expect_header[sent_number[sent_count - 1]]][22])
        fail($sformatf("frame %0d ended, the model has it cut by a reset", sent_number[sent_count - 1]));
      if (pending >= 0 && pending_open && pending_close == 0.0)
        pending_close = $realtime - core_period / 2.0;
    end
  endtask

  task automatic send_beat(logic [SYM_BITS-1:0] symbol, bit last, bit empty, bit numbered);
    bit fire, first;
    realtime offered;
    first = first_after_reset;
    first_after_reset = 1'b0;
    if (!first)
      while (core_chance(in_stall)) begin
        in_valid = 1'b0;
        @(negedge cclk);
      end
    if (check_ready_armed && !frame_open) begin
      check_ready_armed = 1'b0;
      check_ready = 1'b1;
    end
    in_valid = 1'b1;
    in_symbol = symbol;
    in_last = last;
    in_empty = empty;
    offered = $realtime;
    do begin
      #SETTLE;
      fire = in_ready;
      if (first && !fire)
        fail("the beat presented in the first cycle after the core reset is not taken");
      @(negedge cclk);
    end while (!fire);
    in_valid = 1'b0;
    in_last = 1'b0;
    in_empty = 1'b0;
    record_beat(symbol, last, empty, numbered, offered);
  endtask

  // One-beat frames while in_ready is high, until it has stayed low. Each
  // beat is offered only in a cycle in which in_ready is already high, so
  // that none has to be held against a full input slice.
  task automatic fill(logic [SYM_BITS-1:0] symbol);
    int low, sent;
    realtime offered;
    low = 0;
    sent = 0;
    while (low < 40) begin
      #SETTLE;
      if (in_ready) begin
        in_valid = 1'b1;
        in_symbol = symbol;
        in_last = 1'b1;
        in_empty = 1'b0;
        offered = $realtime;
        @(negedge cclk);
        in_valid = 1'b0;
        in_last = 1'b0;
        record_beat(symbol, 1'b1, 1'b0, 1'b0, offered);
        sent++;
        low = 0;
      end else begin
        low++;
        @(negedge cclk);
      end
    end
    $display("[%t] %0d one-beat frames fill the pipeline", $realtime, sent);
  endtask

  task automatic bus_call(int kind, logic [7:0] address, logic [15:0] data, int flags, bit wait_done);
    while (bus_request != BUS_NONE) @(negedge cclk);
    bus_request_addr = address;
    bus_request_data = data;
    bus_request_flags = flags;
    bus_request = kind;
    if (wait_done)
      while (bus_request != BUS_NONE) @(negedge cclk);
  endtask

  // Core reset with a beat offered through it, which must not be taken, and
  // the next beat of the stimulus presented in the first cycle after it.
  task automatic core_reset(int index, bit with_commit, int mode);
    int t;
    logic [31:0] next;
    next = stim[index + 1];
    if (next[31:28] != OP_BEAT)
      fail($sformatf("stimulus entry %0d resets the core and no beat follows", index));
    in_valid = 1'b1;
    in_symbol = SYM_BITS'(core_random);
    in_last = 1'b1;
    in_empty = 1'b0;
    core_rst_n = 1'b0;
    if (mode >= 0)
      $display("[%t] core and output reset after %0d beats, %0d frames matched, test_mode to %0d", $realtime,
               beats_taken, matched, mode);
    else
      $display("[%t] core reset after %0d beats, %0d frames matched", $realtime, beats_taken, matched);
    if (frame_open) begin
      sent_cut[sent_count - 1] = 1'b1;
      if (sent_number[sent_count - 1] >= 0 && !expected[expect_header[sent_number[sent_count - 1]]][22])
        fail($sformatf("frame %0d is cut by a reset that the model does not have", sent_number[sent_count - 1]));
      frame_open = 1'b0;
    end
    t = new_table($realtime, 1'b1);
    if (t < 0)
      fail("too many tables for the bench");
    status_loaded = 1'b0;
    status_refused = 1'b0;
    status_tag = 2'd0;
    status_commits = 2'd0;
    status_stable = 1'b0;

    // A mode change holds the output reset as well, and changes test_mode
    // only once both resets have been held for a while.
    if (mode >= 0) begin
      out_reset_held = 1'b1;
      wait (out_reset_asserted);
    end
    #(RESET_HOLD);
    if (mode >= 0) begin
      test_mode = mode[0];
      #(RESET_HOLD);
    end
    if (with_commit) begin
      bus_call(BUS_COMMIT, 8'h00, 16'h0001, ACCEPT, 1'b1);
      #(2.0 * BUS_PERIOD);
    end
    @(negedge cclk);

    in_symbol = next[SYM_BITS-1:0];
    in_last = next[8];
    in_empty = next[9];
    end_tables(t, $realtime);
    if (with_commit) begin
      // The core builds the committed table before it codes the first beat,
      // so the frame offered across the release carries the first tag.
      if (pending < 0 || pending_outcome != ACCEPT)
        fail("the commit written in the core reset is not pending as accepted");
      table_state[pending] = TABLE_ACTIVE;
      table_tag[pending] = next_tag(0);
      end_tables(pending, $realtime);
    end
    core_rst_n = 1'b1;
    frames_before_reset = sent_count;
    losable_below = sent_count;
    first_after_reset = 1'b1;
    out_reset_held = 1'b0;
  endtask

  // Wait until every frame sent has been matched, or lost to a reset once
  // nothing has arrived for a while.
  task automatic drain();
    int quiet, seen;
    if (pending >= 0)
      fail("the stimulus drains with a commit unsettled");
    quiet = 0;
    seen = rx_count;
    while (matched < sent_count) begin
      @(negedge out_clk);
      if (rx_count != seen) begin
        seen = rx_count;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > 400 && recv_head == recv_count && matched < losable_below) begin
        $display("[%t] frame %0d (sent %0d) lost in a reset", $realtime, sent_number[matched], matched);
        frames_lost++;
        matched++;
        quiet = 0;
      end
    end

    // The input side works from falling core edges.
    @(negedge cclk);
  endtask

  initial begin
    logic [31:0] entry;
    wait (started);

    // leave the first reset with the first beat presented
    entry = stim[0];
    in_valid = 1'b1;
    in_symbol = entry[SYM_BITS-1:0];
    in_last = entry[8];
    in_empty = entry[9];
    #(RESET_HOLD);
    @(negedge cclk);
    core_rst_n = 1'b1;
    first_after_reset = 1'b1;

    for (int index = 0; index < STIM_SIZE; index++) begin
      entry = stim[index];
      stim_index = index;
      if (entry === 'x)
        fail($sformatf("stimulus entry %0d is unreadable", index));
      case (entry[31:28])
        OP_BEAT:
          send_beat(entry[SYM_BITS-1:0], entry[8], entry[9], 1'b1);
        OP_WRITE:
          bus_call(entry[24] ? BUS_REFUSED_WRITE : BUS_WRITE, entry[23:16], entry[15:0], 0, 1'b1);
        OP_READ:
          bus_call(BUS_READ, entry[23:16], entry[15:0], 0, 1'b1);
        OP_COMMIT:
          bus_call(BUS_COMMIT, 8'h00, 16'h0001, int'(entry[4:0]), 1'b1);
        OP_WAIT:
          repeat (int'(entry[15:0])) @(negedge cclk);
        OP_WAIT_IDLE:
          bus_call(BUS_WAIT_IDLE, 8'h00, 16'h0000, 0, 1'b1);
        OP_DRAIN: begin
          while (bus_request != BUS_NONE) @(negedge cclk);
          drain();
        end
        OP_CORE_RESET:
          core_reset(index, entry[0], -1);
        OP_MODE:
          core_reset(index, 1'b0, int'(entry[0]));
        OP_OUT_RESET: begin
          out_reset_fill = entry[0];
          out_reset_requests++;
        end
        OP_BUS_RESET:
          bus_call(BUS_RESET, entry[23:16], entry[15:0], int'(entry[27:25]), entry[24]);
        OP_SETUP: begin
          in_stall = int'(entry[7:0]);
          out_stall = int'(entry[15:8]);
          check_ready_armed = entry[16];
          long_stalls = !entry[17];
        end
        OP_OUT_HOLD: begin
          out_hold = entry[0];
          out_hold_auto = entry[1];
        end
        OP_FILL:
          fill(entry[SYM_BITS-1:0]);
        OP_END: begin
          while (bus_request != BUS_NONE) @(negedge cclk);
          drain();
          repeat (100) @(negedge cclk);
          if (rx_open || recv_head != recv_count)
            fail("words arrived after the last frame");
          if (test_mode != (clock_mode == "test"))
            fail($sformatf("the run ends with test_mode %b in %s mode", test_mode, clock_mode));
          $display("[%t] %0d beats, %0d frames delivered, %0d lost in resets, %0d compared word by word",
                   $realtime, beats_taken, frames_delivered, frames_lost, frames_compared);
          $display("[%t] %0d symbols decoded, %0d words taken, %0d discarded after resets, %0d bus accesses",
                   $realtime, symbols_checked, words_taken, words_discarded, bus_accesses);
          if (!finished) begin
            finished = 1'b1;
            $display("BENCH PASS");
            $finish;
          end
          forever @(negedge cclk);
        end
        default:
          fail($sformatf("stimulus entry %0d has an unknown operation %h", index, entry));
      endcase
      requests_done++;
    end
    fail("the stimulus has no end");
  end

  // output side: take words and split them into frames

  task automatic take_word(logic [WORD-1:0] data, int bits, logic first, logic last, logic error,
                           logic [1:0] tag);
    int w;
    if (rx_count >= MAX_WORDS)
      fail("too many words for the bench");
    w = rx_count++;
    rx_data[w] = data;
    rx_bits[w] = bits;
    rx_flags[w] = {error, last, first};
    rx_table[w] = tag;
    words_taken++;

    // format of every word
    if (bits > WORD)
      fail($sformatf("word %0d has out_bits %0d", w, bits));
    if (!last && bits != WORD)
      fail($sformatf("word %0d has out_bits %0d before the last word of its frame", w, bits));
    if (bits < WORD && (data & ((WORD'(1) << (WORD - bits)) - 1)) != 0)
      fail($sformatf("word %0d (%h, %0d bits) has nonzero padding", w, data, bits));
    if (error && !last)
      fail($sformatf("word %0d has out_error without out_last", w));

    // split into frames
    if (first) begin
      if (rx_open) begin
        $display("[%t] a frame of %0d words without out_last is discarded", $realtime, w - rx_frame_start);
        words_discarded += w - rx_frame_start;
      end
      rx_open = 1'b1;
      rx_frame_start = w;
    end else if (!rx_open) begin
      words_discarded++;
      return;
    end else if (tag != rx_table[rx_frame_start]) begin
      fail($sformatf("word %0d has out_table %0d inside a frame of table %0d", w, tag, rx_table[rx_frame_start]));
    end
    if (last) begin
      recv_start[recv_count] = rx_frame_start;
      recv_words[recv_count] = w - rx_frame_start + 1;
      recv_time[recv_count] = $realtime;
      recv_count++;
      rx_open = 1'b0;
    end
  endtask

  task automatic out_reset(bit fill_first);
    if (fill_first) begin
      out_ready = 1'b0;
      repeat (80) @(negedge out_clk);
    end
    $display("[%t] output reset, %0d words taken", $realtime, words_taken);
    out_rst_n = 1'b0;
    if (rx_open) begin
      words_discarded += rx_count - rx_frame_start;
      rx_open = 1'b0;
    end
    #(RESET_HOLD);
    @(negedge out_clk);
    out_ready = out_chance(50);
    @(negedge out_clk);

    // out_ready high in the first cycle after the reset
    out_ready = 1'b1;
    out_rst_n = 1'b1;
    out_quiet = 0;
    losable_below = sent_count;
  endtask

  initial begin
    int stall, low;
    bit fire;
    logic [WORD-1:0] data;
    int bits;
    logic first, last, error;
    logic [1:0] tag;
    wait (started);
    #(RESET_HOLD);
    @(negedge out_clk);
    out_ready = 1'b1;
    out_rst_n = 1'b1;
    out_quiet = 0;
    stall = 0;
    low = 0;
    forever begin
      @(negedge out_clk);

      if (out_reset_requests > 0) begin
        out_reset(out_reset_fill);
        out_reset_requests = 0;
        continue;
      end
      if (out_reset_held) begin
        out_rst_n = 1'b0;
        out_ready = 1'b0;
        if (rx_open) begin
          words_discarded += rx_count - rx_frame_start;
          rx_open = 1'b0;
        end
        out_reset_asserted = 1'b1;
        while (out_reset_held) @(negedge out_clk);
        out_ready = 1'b1;
        out_rst_n = 1'b1;
        out_quiet = 0;
        losable_below = sent_count;
        out_reset_asserted = 1'b0;
        continue;
      end

      // stalls, with a long one now and then to fill the FIFO
      if (out_hold) begin
        out_ready = 1'b0;
        low = in_ready ? 0 : low + 1;
        if (out_hold_auto && low > 60) begin
          $display("[%t] output released with the pipeline full", $realtime);
          out_hold = 1'b0;
        end
      end else if (stall > 0 && long_stalls) begin
        stall--;
        out_ready = 1'b0;
      end else if (long_stalls && out_chance(2)) begin
        stall = 40;
        out_ready = 1'b0;
      end else begin
        out_ready = !out_chance(out_stall);
      end

      #SETTLE;
      fire = out_valid && out_ready;
      data = out_word;
      bits = int'(out_bits);
      first = out_first;
      last = out_last;
      error = out_error;
      tag = out_table;
      if (fire)
        take_word(data, bits, first, last, error, tag);
    end
  end

  // checker: frames are matched once every commit that could have coded them has settled
  initial begin
    wait (started);
    forever begin
      @(negedge out_clk);
      while (recv_head < recv_count && (pending < 0 || table_start[pending] > recv_time[recv_head])) begin
        match_frame(recv_head);
        recv_head++;
      end
    end
  end

  // register bus

  function automatic logic [15:0] read_value(logic [7:0] address);
    if (address >= LEN_BASE && address < 8'(LEN_BASE + LEN_REGISTERS))
      return shadow[address];
    if (address == PARAMS)
      return PARAMS_VALUE;
    return 16'd0;
  endfunction

  task automatic bus_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] read_data,
                            output int edges);
    bit fire;
    bus_valid = 1'b1;
    bus_write = write;
    bus_addr = address;
    bus_wdata = data;
    edges = 0;
    do begin
      #SETTLE;
      fire = bus_ready;
      rvalid_due = fire && !write;
      @(negedge bus_clk);
      edges++;
    end while (!fire);
    bus_valid = 1'b0;
    bus_write = 1'b0;
    read_data = bus_rdata;
    if (write) begin
      shadow[address] = data;
      shadow_known[address] = 1'b1;
    end else if (!bus_rvalid) begin
      fail($sformatf("no bus_rvalid after the read of %h", address));
    end
    bus_accesses++;
  endtask

  task automatic bus_read_check(logic [7:0] address, logic [15:0] expected_data);
    logic [15:0] value;
    int edges;
    bus_access(1'b0, address, 16'd0, value, edges);
    if (value !== expected_data)
      fail($sformatf("read of register %h gave %h, expected %h", address, value, expected_data));
  endtask

  // Offer a write for a few cycles; busy must refuse it.
  task automatic refused_write(logic [7:0] address, logic [15:0] data, int cycles);
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_addr = address;
    bus_wdata = data;
    repeat (cycles) begin
      #SETTLE;
      if (bus_ready)
        fail($sformatf("a write of %h to %h is taken while busy", data, address));
      @(negedge bus_clk);
    end
    bus_valid = 1'b0;
    bus_write = 1'b0;
  endtask

  function automatic logic [15:0] status_value();
    return {10'd0, status_commits, status_tag, status_refused, status_loaded};
  endfunction

  // Settle the pending commit from STATUS read once busy is 0.
  task automatic settle(logic [15:0] value, realtime idle);
    bit built, accepted;
    realtime earliest, latest, base;
    int build;
    if (value[15:6] != 0)
      fail($sformatf("STATUS reads %h", value));
    if (pending < 0) begin
      if (value != status_value())
        fail($sformatf("STATUS reads %h, expected %h", value, status_value()));
      status_stable = 1'b1;
      return;
    end

    built = value[5:4] == status_commits + 2'd1;
    accepted = built && !value[1];
    case (pending_outcome)
      ACCEPT: if (!accepted) fail($sformatf("STATUS reads %h after a commit that must be accepted (was %h)",
                                            value, status_value()));
      REFUSE: if (!built || !value[1])
                fail($sformatf("STATUS reads %h after a commit that must be refused (was %h)", value, status_value()));
      EITHER: ;
      default: fail($sformatf("the stimulus gives commit outcome %0d", pending_outcome));
    endcase
    if (accepted) begin
      if (value != {10'd0, status_commits + 2'd1, 2'(next_tag(status_tag)), 2'b01})
        fail($sformatf("STATUS reads %h after an accepted commit (was %h)", value, status_value()));
      table_state[pending] = TABLE_ACTIVE;
      table_tag[pending] = next_tag(status_tag);
      end_tables(pending, idle);
      status_loaded = 1'b1;
      status_refused = 1'b0;
      status_tag = 2'(next_tag(status_tag));
      status_commits++;
    end else begin
      if (built && value != {10'd0, status_commits + 2'd1, status_tag, 1'b1, status_loaded})
        fail($sformatf("STATUS reads %h after a refused commit (was %h)", value, status_value()));
      if (!built && value != status_value())
        fail($sformatf("STATUS reads %h after a dropped commit, expected %h", value, status_value()));
      table_state[pending] = TABLE_DEAD;
      if (built) begin
        status_refused = 1'b1;
        status_commits++;
      end
    end

    // A build that a bus reset did not stop holds the write after the reset
    // until it ends; a dropped commit leaves it to the third edge.
    if (pending_bus_reset) begin
      if (!built && pending_reset_edges != 3)
        fail($sformatf("the write after the bus reset is taken at edge %0d with the commit dropped",
                       pending_reset_edges));
      if (built) begin
        build = value[1] ? BUILD_REFUSE : BUILD_ACCEPT;
        base = pending_open ? pending_close : pending_taken;
        earliest = base + build * core_period;
        latest = pending_taken + (build + 5) * core_period + 6.0 * BUS_PERIOD + BUS_PERIOD;
        if (pending_reset_edges <= 3 || pending_reset_write < earliest)
          fail($sformatf("the write after the bus reset is taken at edge %0d (%t), before the build ends (%t)",
                         pending_reset_edges, pending_reset_write, earliest));
        if (!pending_open && pending_reset_write > latest)
          fail($sformatf("the write after the bus reset is taken at %t, past %t", pending_reset_write, latest));
        $display("[%t] the write after the bus reset waited for the build, taken at edge %0d", $realtime,
                 pending_reset_edges);
      end
    end
    if (accepted)
      $display("[%t] commit accepted, STATUS %h", $realtime, value);
    else if (built)
      $display("[%t] commit refused, STATUS %h", $realtime, value);
    else
      $display("[%t] commit dropped, STATUS %h", $realtime, value);
    pending = -1;
    status_stable = 1'b1;
  endtask

  task automatic wait_idle();
    logic [15:0] value;
    int polls, edges;
    bit taken;
    realtime idle;
    polls = 0;
    do begin
      // Offer a harmless write for one cycle. Once one is taken, busy must read 0.
      bus_valid = 1'b1;
      bus_write = 1'b1;
      bus_addr = PARAMS;
      bus_wdata = 16'h0000;
      #SETTLE;
      taken = bus_ready;
      @(negedge bus_clk);
      bus_valid = 1'b0;
      bus_write = 1'b0;

      bus_access(1'b0, CTRL, 16'd0, value, edges);
      if (taken && value[0])
        fail("a write was taken while busy was high");
      if (value[15:1] != 0)
        fail($sformatf("CTRL reads %h", value));
      if (++polls > 5000)
        fail("the commit never finished");
    end while (value[0]);
    idle = $realtime;
    bus_access(1'b0, STATUS, 16'd0, value, edges);
    settle(value, idle);
  endtask

  task automatic commit(int outcome, bit wait_done, bit check_refusal);
    logic [15:0] value;
    int edges;
    if (pending >= 0)
      fail("the stimulus commits before the last commit settled");
    check_tag_rule();
    pending = new_table($realtime, 1'b0);
    if (pending < 0)
      fail("too many tables for the bench");
    commit_time[commits_written++] = $realtime;
    pending_outcome = outcome;
    pending_open = frame_open;
    pending_close = 0.0;
    pending_bus_reset = 1'b0;
    status_stable = 1'b0;
    bus_access(1'b1, CTRL, 16'h0001, value, edges);
    pending_taken = $realtime - BUS_PERIOD / 2.0;
    if (check_refusal)
      refused_write(PARAMS, 16'h0000, 3);
    if (wait_done)
      wait_idle();
  endtask

  // Bus reset with a write offered through it, which must not be taken, and
  // a write and a read in the first cycles after it.
  task automatic bus_reset(logic [7:0] address, logic [15:0] data, int flags);
    logic [15:0] value;
    int edges;
    bit fire;
    if (flags[0])
      commit(flags >> 1, 1'b0, 1'b0);
    if (pending >= 0)
      $display("[%t] bus reset with a commit in flight", $realtime);
    else
      $display("[%t] bus reset", $realtime);
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_addr = PARAMS;
    bus_wdata = 16'h0000;
    bus_rst_n = 1'b0;
    status_stable = 1'b0;
    repeat (6) @(negedge bus_clk);
    bus_addr = address;
    bus_wdata = data;
    bus_rst_n = 1'b1;
    bus_access(1'b1, address, data, value, edges);
    if (pending < 0 && edges != 3)
      fail($sformatf("the write after the bus reset is taken at edge %0d, not the third", edges));
    if (pending >= 0) begin
      pending_bus_reset = 1'b1;
      pending_reset_edges = edges;
      pending_reset_write = $realtime - BUS_PERIOD / 2.0;
    end

    // the read must be taken at the next edge
    bus_valid = 1'b1;
    bus_write = 1'b0;
    #SETTLE;
    fire = bus_ready;
    if (!fire)
      fail("the read after the write that follows the bus reset is not taken at the next edge");
    bus_access(1'b0, address, 16'd0, value, edges);
    if (value !== read_value(address))
      fail($sformatf("read of register %h after the bus reset gave %h, expected %h", address, value,
                     read_value(address)));
    if (pending < 0)
      status_stable = 1'b1;
  endtask

  task automatic background_read();
    logic [7:0] address;
    logic [15:0] value;
    int edges;
    case (bus_pick(5))
      0: address = 8'(bus_pick(256));
      1: address = bus_pick(2) == 0 ? PARAMS : CTRL;
      2: address = STATUS;
      default: address = 8'(LEN_BASE + bus_pick(LEN_REGISTERS));
    endcase
    if (address == STATUS) begin
      if (status_stable && pending < 0)
        bus_read_check(STATUS, status_value());
    end else if (address == CTRL) begin
      if (pending < 0)
        bus_read_check(CTRL, 16'h0000);
      else begin
        bus_access(1'b0, CTRL, 16'd0, value, edges);
        if (value[15:1] != 0)
          fail($sformatf("CTRL reads %h", value));
      end
    end else if (address >= LEN_BASE && address < 8'(LEN_BASE + LEN_REGISTERS)) begin
      if (shadow_known[address])
        bus_read_check(address, read_value(address));
    end else begin
      bus_read_check(address, read_value(address));
    end
  endtask

  initial begin
    logic [15:0] value;
    int kind, edges;
    wait (started);

    // leave the first reset with a write presented, then read PARAMS
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_addr = PARAMS;
    #(RESET_HOLD);
    @(negedge bus_clk);
    bus_rst_n = 1'b1;
    bus_access(1'b1, PARAMS, 16'h0000, value, edges);
    if (edges != 3)
      fail($sformatf("the first write after reset is taken at edge %0d, not the third", edges));
    bus_read_check(PARAMS, PARAMS_VALUE);

    forever begin
      @(negedge bus_clk);
      kind = bus_request;
      case (kind)
        BUS_WRITE:
          if (bus_request_addr == CTRL && bus_request_data[0])
            fail("the stimulus writes CTRL outside a commit");
          else
            bus_access(1'b1, bus_request_addr, bus_request_data, value, edges);
        BUS_REFUSED_WRITE:
          refused_write(bus_request_addr, bus_request_data, 4);
        BUS_READ:
          bus_read_check(bus_request_addr, bus_request_data);
        BUS_COMMIT:
          commit(bus_request_flags & 3, bus_request_flags[4], 1'b1);
        BUS_WAIT_IDLE:
          wait_idle();
        BUS_RESET:
          bus_reset(bus_request_addr, bus_request_data, bus_request_flags);
        default:
          if (bus_pick(3) == 0) background_read();
      endcase
      if (kind != BUS_NONE) begin
        requests_done++;
        bus_request = BUS_NONE;
      end
    end
  end

endmodule
