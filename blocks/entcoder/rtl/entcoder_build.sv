// Code table and its builder

module entcoder_build #(
  parameter  int SYMBOLS  = 256,
  parameter  int MAX_LEN  = 12,
  localparam int SYM_BITS = $clog2(SYMBOLS),
  localparam int LEN_BITS = $clog2(MAX_LEN + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  // commit handshake; req and hold_len come from the bus domain
  input  logic                 req,
  input  logic [SYMBOLS*4-1:0] hold_len,
  output logic                 ack,
  output logic                 active,
  output logic [5:0]           status,
  // lookup side
  input  logic                 frame_open,
  output logic                 stall,
  output logic [1:0]           tag,
  input  logic [SYM_BITS-1:0]  symbol,
  output logic [MAX_LEN-1:0]   code,
  output logic [LEN_BITS-1:0]  length
);

  localparam int N = SYMBOLS;
  localparam int L = MAX_LEN;
  localparam int ENTRY = L + LEN_BITS;
  localparam int COUNT_BITS = L + 1;
  localparam int STEP_BITS = $clog2((N + 4 > L + 2 ? N + 4 : L + 2));

  typedef enum logic [2:0] {IDLE, PENDING, COUNT, CHECK, WRITE} state_t;

  state_t               state;
  logic                 identity;
  logic [STEP_BITS-1:0] step;
  logic                 req_core;

  sync2 u_req_sync (.clk(clk), .rst_n(rst_n), .d(req), .q(req_core));

  // The count of a commit starts in the cycle in which the frame is closed,
  // so that PENDING adds no stall cycle.
  logic start, counting, writing, refuse, issue, build_end;
  logic bad, over;
  assign start     = state == PENDING && !frame_open;
  assign counting  = start || state == COUNT;
  assign writing   = state == WRITE;
  assign stall     = counting || state == CHECK || writing;
  assign refuse    = bad || over;
  assign issue     = (counting || (writing && !refuse)) && step < STEP_BITS'(N);
  assign build_end = writing && (refuse || step == STEP_BITS'(N + 3));

  // read the length of one symbol a cycle
  logic                read_valid;
  logic [3:0]          read_len;
  logic [SYM_BITS-1:0] read_index;

  always_ff @(posedge clk) begin
    read_len   <= identity ? 4'(SYM_BITS) : hold_len[step[SYM_BITS-1:0]*4 +: 4];
    read_index <= step[SYM_BITS-1:0];
  end

  // decode it to one bit per length
  // During the check the same register walks one bit up per cycle and
  // selects the length being checked.
  logic                dec_valid;
  logic [L:0]          onehot;
  logic [LEN_BITS-1:0] dec_len, dec_shift;
  logic [SYM_BITS-1:0] dec_index;

  always_ff @(posedge clk) begin
    if (state == COUNT && step == STEP_BITS'(N + 1))
      onehot <= (L + 1)'(2);
    else if (state == CHECK)
      onehot <= onehot << 1;
    else
      for (int l = 0; l <= L; l++)
        onehot[l] <= read_valid && l != 0 && read_len == 4'(l);
    dec_len   <= LEN_BITS'(read_len);
    dec_shift <= LEN_BITS'(4'(L) - read_len);
    dec_index <= read_index;
  end

  // one register per length: its count, then first[l], then the next code
  logic [COUNT_BITS-1:0] counts [1:L];
  logic [COUNT_BITS-1:0] pick, run_code, sum, sum_q, limit_q;
  logic                  pick_valid, check_sum, check_compare;
  logic [L:0]            sum_onehot;
  logic [LEN_BITS-1:0]   pick_len, pick_shift;
  logic [SYM_BITS-1:0]   pick_index;

  assign sum = run_code + pick;

  always_ff @(posedge clk) begin
    for (int l = 1; l <= L; l++) begin
      if (counting && step == '0)
        counts[l] <= '0;
      else if (check_sum && sum_onehot[l])
        counts[l] <= run_code;
      else if (dec_valid && onehot[l])
        counts[l] <= counts[l] + 1'b1;
    end
  end

  // Pick with a one-hot AND-OR select, which a register then holds.
  logic [COUNT_BITS-1:0] selected;

  always_comb begin
    selected = '0;
    for (int l = 1; l <= L; l++)
      if (onehot[l])
        selected = selected | counts[l];
  end

  always_ff @(posedge clk) begin
    pick       <= selected;
    pick_len   <= dec_len;
    pick_shift <= dec_shift;
    pick_index <= dec_index;
  end

  // check: the sum of one length in a cycle, its compare with 2^l in the next
  always_ff @(posedge clk) begin
    if (state == COUNT)
      run_code <= '0;
    else if (check_sum)
      run_code <= sum << 1;
    sum_onehot <= onehot;
    sum_q      <= sum;
    limit_q    <= COUNT_BITS'(sum_onehot);
  end

  // align each code to the top of its entry
  logic                entry_valid;
  logic [L-1:0]        entry_code;
  logic [LEN_BITS-1:0] entry_len;
  logic [SYM_BITS-1:0] entry_index;

  always_ff @(posedge clk) begin
    entry_code  <= pick[L-1:0] << pick_shift;
    entry_len   <= pick_len;
    entry_index <= pick_index;
  end

  // code table, not reset; the identity build fills it after every reset
  logic [N*ENTRY-1:0] entries;

  for (genvar s = 0; s < N; s++) begin : g_entry
    always_ff @(posedge clk)
      if (entry_valid && entry_index == SYM_BITS'(s))
        entries[s*ENTRY +: ENTRY] <= {entry_code, entry_len};
  end

  assign {code, length} = entries[symbol*ENTRY +: ENTRY];

  // control and status
  logic       loaded, refused;
  logic [1:0] commits;
  assign status = {commits, tag, refused, loaded};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= COUNT;
      identity      <= 1'b1;
      step          <= '0;
      active        <= 1'b0;
      ack           <= 1'b0;
      read_valid    <= 1'b0;
      dec_valid     <= 1'b0;
      pick_valid    <= 1'b0;
      entry_valid   <= 1'b0;
      check_sum     <= 1'b0;
      check_compare <= 1'b0;
      bad           <= 1'b0;
      over          <= 1'b0;
      loaded        <= 1'b0;
      refused       <= 1'b0;
      tag           <= '0;
      commits       <= '0;
    end else begin
      read_valid    <= issue;
      dec_valid     <= read_valid;
      pick_valid    <= dec_valid && writing;
      entry_valid   <= pick_valid;
      check_sum     <= state == CHECK && step < STEP_BITS'(L);
      check_compare <= check_sum;

      // refusal: a length over the maximum, or a length over-subscribed
      if (counting && step == '0) begin
        bad  <= 1'b0;
        over <= 1'b0;
      end else begin
        if (state == COUNT && read_valid && read_len > 4'(L))
          bad <= 1'b1;
        if (check_compare && sum_q > limit_q)
          over <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (req_core && !ack) begin
            active <= 1'b1;
            state  <= PENDING;
          end else if (ack && !req_core) begin
            ack <= 1'b0;
          end
        end
        PENDING: begin
          if (!frame_open) begin
            step  <= STEP_BITS'(1);
            state <= COUNT;
          end
        end
        COUNT: begin
          step <= step + 1'b1;
          if (step == STEP_BITS'(N + 1)) begin
            step  <= '0;
            state <= CHECK;
          end
        end
        CHECK: begin
          step <= step + 1'b1;
          if (step == STEP_BITS'(L + 1)) begin
            step  <= '0;
            state <= WRITE;
          end
        end
        WRITE: begin
          step <= step + 1'b1;
          if (build_end) begin
            step     <= '0;
            state    <= IDLE;
            identity <= 1'b0;
            // A request that waited through the identity build is built
            // next, before the lookup stage can take a beat.
            if (identity && req_core && !ack) begin
              active <= 1'b1;
              state  <= PENDING;
            end
            if (!identity) begin
              active  <= 1'b0;
              ack     <= req_core;
              commits <= commits + 1'b1;
              if (refuse) begin
                refused <= 1'b1;
              end else begin
                loaded  <= 1'b1;
                refused <= 1'b0;
                tag     <= tag == 2'd3 ? 2'd1 : tag + 2'd1;
              end
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
