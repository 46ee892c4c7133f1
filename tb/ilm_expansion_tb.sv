// ============================================================================
// ilm_expansion_tb.sv : self-checking bench of the expansion partition alone
// ============================================================================
//
// Drives the four lkpK_* buses of ilm_expansion directly and checks the
// resK_* buses against a reference written from the specification (sections
// 3.2, 3.5, 4.4, 4.7, 5, 6 and 9) and the partition ports (interface, 5.2).
// Slots are formed as the slice sends them, except that punts and drops come
// with lkp_bind_valid set half of the time: a punted or dropped header keeps
// its received window and depth, with strip 0 and next hop 0, through both
// partitions (specification, 4.7), and the expansion pushes a binding list
// only for a forward result (sections 4.4 and 5), so the outcome of such a
// slot is defined by its kind alone. The top's bench cannot send it, since
// the slice never sets bind_valid with a punt or drop.
//
// Each command is sent on lane 0 and one cycle later on lanes 1 to 3, as the
// north station copies it (section 6.2), with the respond bit set only in the
// lane that returns the response (section 6.4). Binding words are written
// through commands, both encoded (write) and with errors (raw write), before
// any push reads them.
//
// The reference keeps each lane's binding copy and mode register in slot
// order: a slot sees every command that entered its lane before it (sections
// 3 and 6.3). A slot sampled at edge t gives its result at edge t + 6
// (stages 9 to 15, section 8); a lane with no slot entering stage 15 keeps
// its payload (section 9).
//
// Plusargs: +seed=N (default 1), +period_ns=P (default 0.888).

module ilm_expansion_tb;

  // ==========================================================================
  // Constants of the specification
  // ==========================================================================

  localparam int LANES     = 4;
  localparam int N         = pilica_pkg::MAX_BIND_LABELS;
  localparam int DATA_BITS = 20 * N + 18;
  localparam int CHECKS    = 7;
  localparam int CHECK_LSB = 120;
  localparam int PARITY    = 127;
  localparam int LATENCY   = 6;
  localparam int RING      = 16;
  localparam int CYCLES    = 3000;
  localparam int REPORT_LIMIT = 12;

  localparam logic [1:0] FORWARD  = 2'd0;
  localparam logic [1:0] PUNT     = 2'd1;
  localparam logic [1:0] DROP     = 2'd2;
  localparam logic [1:0] RESPONSE = 2'd3;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_RAW   = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_BAD   = 2'd3;

  localparam logic [2:0] T_NODE      = 3'd0;
  localparam logic [2:0] T_ADJACENCY = 3'd1;
  localparam logic [2:0] T_BINDING   = 3'd2;
  localparam logic [2:0] T_RANGE     = 3'd3;
  localparam logic [2:0] T_MODE      = 3'd4;

  localparam logic [19:0] IMPLICIT_NULL = 20'd3;

  typedef struct packed {
    logic         valid;
    logic [1:0]   kind;
    logic [255:0] stack;
    logic [3:0]   depth;
    logic [3:0]   strip;
    logic [15:0]  next_hop;
    logic [31:0]  handle;
    logic [7:0]   flags;
  } result_t;

  typedef struct packed {
    logic         valid;
    logic [1:0]   kind;
    logic [255:0] stack;
    logic [3:0]   depth;
    logic [3:0]   strip;
    logic [15:0]  next_hop;
    logic [31:0]  handle;
    logic [7:0]   flags;
    logic         bind_valid;
    logic [7:0]   bind_index;
    logic [7:0]   ttl;
    logic [2:0]   tc;
  } slot_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;

  logic         lkp_valid      [LANES];
  logic [1:0]   lkp_kind       [LANES];
  logic [255:0] lkp_stack      [LANES];
  logic [3:0]   lkp_depth      [LANES];
  logic [3:0]   lkp_strip      [LANES];
  logic [15:0]  lkp_next_hop   [LANES];
  logic [31:0]  lkp_handle     [LANES];
  logic [7:0]   lkp_flags      [LANES];
  logic         lkp_bind_valid [LANES];
  logic [7:0]   lkp_bind_index [LANES];
  logic [7:0]   lkp_ttl        [LANES];
  logic [2:0]   lkp_tc         [LANES];

  wire          res_valid      [LANES];
  wire  [1:0]   res_kind       [LANES];
  wire  [255:0] res_stack      [LANES];
  wire  [3:0]   res_depth      [LANES];
  wire  [3:0]   res_strip      [LANES];
  wire  [15:0]  res_next_hop   [LANES];
  wire  [31:0]  res_handle     [LANES];
  wire  [7:0]   res_flags      [LANES];

  wire  [11:0]  scan_out;

  ilm_expansion dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out),

    .lkp0_valid      (lkp_valid[0]),
    .lkp0_kind       (lkp_kind[0]),
    .lkp0_stack      (lkp_stack[0]),
    .lkp0_depth      (lkp_depth[0]),
    .lkp0_strip      (lkp_strip[0]),
    .lkp0_next_hop   (lkp_next_hop[0]),
    .lkp0_handle     (lkp_handle[0]),
    .lkp0_flags      (lkp_flags[0]),
    .lkp0_bind_valid (lkp_bind_valid[0]),
    .lkp0_bind_index (lkp_bind_index[0]),
    .lkp0_ttl        (lkp_ttl[0]),
    .lkp0_tc         (lkp_tc[0]),
    .res0_valid      (res_valid[0]),
    .res0_kind       (res_kind[0]),
    .res0_stack      (res_stack[0]),
    .res0_depth      (res_depth[0]),
    .res0_strip      (res_strip[0]),
    .res0_next_hop   (res_next_hop[0]),
    .res0_handle     (res_handle[0]),
    .res0_flags      (res_flags[0]),

    .lkp1_valid      (lkp_valid[1]),
    .lkp1_kind       (lkp_kind[1]),
    .lkp1_stack      (lkp_stack[1]),
    .lkp1_depth      (lkp_depth[1]),
    .lkp1_strip      (lkp_strip[1]),
    .lkp1_next_hop   (lkp_next_hop[1]),
    .lkp1_handle     (lkp_handle[1]),
    .lkp1_flags      (lkp_flags[1]),
    .lkp1_bind_valid (lkp_bind_valid[1]),
    .lkp1_bind_index (lkp_bind_index[1]),
    .lkp1_ttl        (lkp_ttl[1]),
    .lkp1_tc         (lkp_tc[1]),
    .res1_valid      (res_valid[1]),
    .res1_kind       (res_kind[1]),
    .res1_stack      (res_stack[1]),
    .res1_depth      (res_depth[1]),
    .res1_strip      (res_strip[1]),
    .res1_next_hop   (res_next_hop[1]),
    .res1_handle     (res_handle[1]),
    .res1_flags      (res_flags[1]),

    .lkp2_valid      (lkp_valid[2]),
    .lkp2_kind       (lkp_kind[2]),
    .lkp2_stack      (lkp_stack[2]),
    .lkp2_depth      (lkp_depth[2]),
    .lkp2_strip      (lkp_strip[2]),
    .lkp2_next_hop   (lkp_next_hop[2]),
    .lkp2_handle     (lkp_handle[2]),
    .lkp2_flags      (lkp_flags[2]),
    .lkp2_bind_valid (lkp_bind_valid[2]),
    .lkp2_bind_index (lkp_bind_index[2]),
    .lkp2_ttl        (lkp_ttl[2]),
    .lkp2_tc         (lkp_tc[2]),
    .res2_valid      (res_valid[2]),
    .res2_kind       (res_kind[2]),
    .res2_stack      (res_stack[2]),
    .res2_depth      (res_depth[2]),
    .res2_strip      (res_strip[2]),
    .res2_next_hop   (res_next_hop[2]),
    .res2_handle     (res_handle[2]),
    .res2_flags      (res_flags[2]),

    .lkp3_valid      (lkp_valid[3]),
    .lkp3_kind       (lkp_kind[3]),
    .lkp3_stack      (lkp_stack[3]),
    .lkp3_depth      (lkp_depth[3]),
    .lkp3_strip      (lkp_strip[3]),
    .lkp3_next_hop   (lkp_next_hop[3]),
    .lkp3_handle     (lkp_handle[3]),
    .lkp3_flags      (lkp_flags[3]),
    .lkp3_bind_valid (lkp_bind_valid[3]),
    .lkp3_bind_index (lkp_bind_index[3]),
    .lkp3_ttl        (lkp_ttl[3]),
    .lkp3_tc         (lkp_tc[3]),
    .res3_valid      (res_valid[3]),
    .res3_kind       (res_kind[3]),
    .res3_stack      (res_stack[3]),
    .res3_depth      (res_depth[3]),
    .res3_strip      (res_strip[3]),
    .res3_next_hop   (res_next_hop[3]),
    .res3_handle     (res_handle[3]),
    .res3_flags      (res_flags[3])
  );

  // ==========================================================================
  // Random numbers (xorshift64, so that a seed gives the same run anywhere)
  // ==========================================================================

  logic [63:0] rng_state;

  function automatic logic [31:0] random32();
    logic [63:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state = x;
    return x[63:32];
  endfunction

  function automatic int below(input int count);
    return int'(random32() % 32'(count));
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) value[32 * w +: 32] = random32();
    return value;
  endfunction

  function automatic logic [127:0] random128();
    logic [127:0] value;
    for (int w = 0; w < 4; w++) value[32 * w +: 32] = random32();
    return value;
  endfunction

  // ==========================================================================
  // SEC-DED code of the binding word (specification, 3.2)
  // ==========================================================================

  // Column of data bit i: the i-th integer from 3 upward that is not a power
  // of two
  int unsigned column [DATA_BITS];

  initial begin : columns
    int unsigned value;
    value = 3;
    for (int i = 0; i < DATA_BITS; i++) begin
      while ((value & (value - 1)) == 0) value++;
      column[i] = value;
      value++;
    end
  end

  function automatic logic [CHECKS-1:0] checks_of(input logic [127:0] word);
    logic [CHECKS-1:0] check;
    check = '0;
    for (int i = 0; i < DATA_BITS; i++)
      if (word[i]) check ^= CHECKS'(column[i]);
    return check;
  endfunction

  // Parity over the covered bits: data, check bits and the parity bit
  function automatic logic parity_of(input logic [127:0] word);
    return ^{word[PARITY:CHECK_LSB], word[DATA_BITS-1:0]};
  endfunction

  // An ordinary write: check bits and parity computed by the top; the bits
  // outside the code are 0
  function automatic logic [127:0] encode(input logic [127:0] data);
    logic [127:0] word;
    word = '0;
    word[DATA_BITS-1:0] = data[DATA_BITS-1:0];
    word[CHECK_LSB +: CHECKS] = checks_of(word);
    word[PARITY] = ^word[PARITY-1:0];
    return word;
  endfunction

  localparam int NONE = 0, SINGLE = 1, DOUBLE = 2;

  function automatic int decode(input logic [127:0] word, output logic [127:0] data);
    logic [CHECKS-1:0] syndrome;
    logic              parity;
    data     = '0;
    data[DATA_BITS-1:0] = word[DATA_BITS-1:0];
    syndrome = word[CHECK_LSB +: CHECKS] ^ checks_of(word);
    parity   = parity_of(word);
    if (!parity) return syndrome == '0 ? NONE : DOUBLE;
    if ((syndrome & (syndrome - 1'b1)) == '0) return SINGLE;
    for (int i = 0; i < DATA_BITS; i++) begin
      if (32'(syndrome) == column[i]) begin
        data[i] = !data[i];
        return SINGLE;
      end
    end
    return DOUBLE;
  endfunction

  // ==========================================================================
  // Reference: binding copy and mode register of each lane
  // ==========================================================================

  logic [127:0] binding  [LANES][256];
  logic [7:0]   mode_ttl [LANES];
  logic [2:0]   mode_tc  [LANES];

  // Indices written on every lane, for the slots that read them
  int           known_index [$];

  function automatic logic [31:0] lse(input logic [19:0] label, input logic [2:0] tc,
                                      input logic s, input logic [7:0] ttl);
    return {label, tc, s, ttl};
  endfunction

  // Result of a slot entering the lane, in slot order
  function automatic result_t expect_slot(input int lane, input slot_t slot);
    result_t      result;
    logic [31:0]  word;
    logic [127:0] data;
    logic [127:0] stored;
    int           outcome;
    int           count;
    int           kept;
    int           remainder;
    logic [7:0]   ttl;
    logic [2:0]   tc;
    logic [19:0]  label;
    logic         ttl_pipe;
    logic         tc_pipe;
    logic [1:0]   op;
    logic [2:0]   table_code;
    logic         respond;
    logic [7:0]   index;

    result          = '0;
    result.valid    = 1'b1;
    result.kind     = slot.kind;
    result.stack    = slot.stack;
    result.depth    = slot.depth;
    result.handle   = slot.handle;
    result.flags    = slot.flags;
    result.strip    = 4'd0;
    result.next_hop = 16'd0;

    case (slot.kind)
      FORWARD: begin
        if (!slot.bind_valid) begin
          // Without a push the strip count is d = p + r (section 5)
          result.strip    = slot.strip + slot.depth;
          result.next_hop = slot.next_hop;
        end else begin
          stored  = binding[lane][slot.bind_index];
          outcome = decode(stored, data);
          if (outcome == DOUBLE) begin
            // Drop with reason 10 and flag 6, carrying the remainder
            result.kind     = DROP;
            result.flags    = (slot.flags & 8'h80) | 8'h40 | 8'd10;
          end else begin
            count = 0;
            while (count < N && data[20 * count +: 20] != IMPLICIT_NULL) count++;
            ttl_pipe  = data[20 * N + 16];
            tc_pipe   = data[20 * N + 17];
            ttl       = ttl_pipe ? mode_ttl[lane] : slot.ttl - 8'd1;
            tc        = tc_pipe ? mode_tc[lane] : slot.tc;
            remainder = int'(slot.depth);
            kept      = remainder < 8 - count ? remainder : 8 - count;
            result.stack = '0;
            for (int i = 0; i < count; i++) begin
              label = data[20 * i +: 20];
              result.stack[224 - 32 * i +: 32] = lse(label, tc, i == count - 1 && remainder == 0, ttl);
            end
            for (int i = 0; i < kept; i++)
              result.stack[224 - 32 * (count + i) +: 32] = slot.stack[224 - 32 * i +: 32];
            // An empty list pops and forwards: the remainder's entry 0 takes
            // W - 1 and C in the uniform models (section 4.4)
            if (count == 0 && kept > 0) begin
              if (!ttl_pipe) result.stack[224 +: 8] = ttl;
              if (!tc_pipe)  result.stack[233 +: 3] = tc;
            end
            result.depth    = 4'(count + kept);
            result.strip    = slot.strip + 4'(kept);
            result.next_hop = data[20 * N +: 16];
            if (outcome == SINGLE) result.flags[7] = 1'b1;
          end
        end
      end

      PUNT, DROP: begin
        // Received window and depth, strip 0 and next hop 0 (section 4.7)
      end

      RESPONSE: begin
        word       = slot.stack[255:224];
        op         = word[31:30];
        table_code = word[29:27];
        respond    = word[23];
        index      = word[7:0];
        result.valid = respond;
        result.depth = 4'd15;
        if (op == OP_BAD) result.flags[3:0] = 4'd12;
        if (op == OP_WRITE || op == OP_RAW) begin
          if (table_code == T_BINDING) begin
            binding[lane][index] = slot.stack[223:96];
          end
          if (table_code == T_MODE) begin
            mode_ttl[lane] = slot.stack[96 +: 8];
            mode_tc[lane]  = slot.stack[104 +: 3];
          end
        end
        if (op == OP_READ && respond && table_code == T_BINDING) begin
          stored = binding[lane][index];
          outcome = decode(stored, data);
          result.stack[223:96] = stored;
          result.flags[7] = outcome == SINGLE;
          result.flags[6] = outcome == DOUBLE;
        end
        if (op == OP_READ && respond && table_code == T_MODE)
          result.stack[223:96] = {117'd0, mode_tc[lane], mode_ttl[lane]};
      end
    endcase
    return result;
  endfunction

  // ==========================================================================
  // Slots as the slice forms them
  // ==========================================================================

  int unsigned handles;

  function automatic slot_t blank_slot(input logic [1:0] kind);
    slot_t slot;
    slot            = '0;
    slot.valid      = 1'b1;
    slot.kind       = kind;
    handles++;
    slot.handle     = handles * 32'h9E3779B1;
    slot.bind_index = 8'(random32());
    slot.ttl        = 8'(random32());
    slot.tc         = 3'(random32());
    return slot;
  endfunction

  function automatic logic [7:0] known();
    if (known_index.size() == 0) return 8'(random32());
    return 8'(known_index[below(known_index.size())]);
  endfunction

  // Window of the given number of entries, 0 beyond them
  function automatic logic [255:0] window(input int entries);
    logic [255:0] stack;
    stack = random256();
    for (int i = entries; i < 8; i++) stack[224 - 32 * i +: 32] = '0;
    return stack;
  endfunction

  // Forward without a push: swap (p 0), pop and forward (p 1, 2) or end of stack
  function automatic slot_t forward_slot();
    slot_t slot;
    int    popped;
    int    entries;
    slot     = blank_slot(FORWARD);
    popped   = below(3);
    entries  = below(9 - popped);
    if (popped == 0 && entries == 0) entries = 1;
    slot.stack    = window(entries);
    slot.depth    = 4'(entries);
    slot.strip    = 4'(popped);
    slot.next_hop = 16'(random32());
    slot.flags[7] = chance(20);
    if (popped == 1 && entries == 0 && chance(50)) begin
      slot.flags[5] = 1'b1;
      slot.next_hop = '0;
    end
    slot.bind_index = 8'(random32());
    return slot;
  endfunction

  // Push of a binding list: p 1 or 2, remainder r = d - p, W of at least 2
  function automatic slot_t push_slot();
    slot_t slot;
    int    popped;
    int    entries;
    slot            = blank_slot(FORWARD);
    popped          = 1 + below(2);
    entries         = below(9 - popped);
    slot.stack      = window(entries);
    slot.depth      = 4'(entries);
    slot.strip      = 4'(popped);
    slot.flags[7]   = chance(15);
    slot.bind_valid = 1'b1;
    slot.bind_index = known();
    slot.ttl        = 8'(2 + below(254));
    return slot;
  endfunction

  // Punt or drop: the received window as it arrived, junk beyond the depth
  // included; bind_valid set half of the time
  function automatic slot_t stop_slot(input logic [1:0] kind);
    slot_t slot;
    slot       = blank_slot(kind);
    slot.stack = random256();
    if (kind == PUNT) begin
      slot.depth = 4'(below(15));
      slot.flags = {chance(15), 3'b000, 4'(1 + below(9))};
    end else if (chance(50)) begin
      slot.depth = 4'd15;
      slot.flags = 8'd3;
    end else begin
      slot.depth = 4'(below(9));
      slot.flags = 8'h40 | 8'd10 | (chance(15) ? 8'h80 : 8'h00);
    end
    slot.bind_valid = chance(50);
    slot.bind_index = known();
    return slot;
  endfunction

  // Command slot: command word in 255:224, W in 223:96, 0 below
  function automatic slot_t command_slot(input logic [31:0] word, input logic [127:0] data);
    slot_t slot;
    slot       = blank_slot(RESPONSE);
    slot.stack = {word, data, 96'd0};
    slot.depth = 4'd15;
    return slot;
  endfunction

  function automatic logic [31:0] command_word(input logic [1:0] op, input logic [2:0] table_code,
                                              input logic [1:0] lane, input logic [8:0] index);
    return {op, table_code, lane, 1'(random32()), 1'b0, 14'd0, index};
  endfunction

  // Binding data: a list of length 0 to N ended by implicit null, a next hop
  // and the model bits; slots after the null are any labels
  function automatic logic [127:0] binding_data(input int length);
    logic [127:0] data;
    logic [19:0]  label;
    data = '0;
    for (int i = 0; i < N; i++) begin
      if (i == length) begin
        label = IMPLICIT_NULL;
      end else if (i < length) begin
        label = chance(10) ? 20'(below(16)) : 20'(random32());
        if (label == IMPLICIT_NULL) label = 20'd2;
      end else begin
        label = chance(30) ? IMPLICIT_NULL : 20'(random32());
      end
      data[20 * i +: 20] = label;
    end
    data[20 * N +: 18] = 18'(random32());
    return data;
  endfunction

  // Word of a raw write: encoded data with errors, or junk outside the code
  function automatic logic [127:0] damaged(input logic [127:0] word);
    int kind;
    int first;
    int second;
    kind = below(7);
    first  = below(DATA_BITS + CHECKS + 1);
    second = below(DATA_BITS + CHECKS + 1);
    first  = first  < DATA_BITS ? first  : CHECK_LSB + first  - DATA_BITS;
    second = second < DATA_BITS ? second : CHECK_LSB + second - DATA_BITS;
    case (kind)
      0, 1:    word[first] = !word[first];
      2:       begin word[first] = !word[first]; if (second != first) word[second] = !word[second]; end
      3:       word[CHECK_LSB + below(CHECKS)] ^= 1'b1;
      4:       word[PARITY] = !word[PARITY];
      5:       begin
                 // any syndrome with either parity
                 word[CHECK_LSB +: CHECKS] ^= CHECKS'(random32());
                 if (chance(50)) word[PARITY] = !word[PARITY];
               end
      default: for (int b = DATA_BITS; b < CHECK_LSB; b++) word[b] = 1'(random32());
    endcase
    return word;
  endfunction

  // ==========================================================================
  // Checking
  // ==========================================================================

  int      errors;
  int      checked;
  int      stops_with_bind;
  int      pushes;
  int      responses;
  bit      judging;

  logic    ring_slot  [LANES][RING];
  result_t ring_want  [LANES][RING];
  result_t last_seen  [LANES];

  task automatic problem(input int cycle, input int lane, input string text);
    errors++;
    if (errors <= REPORT_LIMIT) $display("MISMATCH cycle %0d lane %0d %s", cycle, lane, text);
  endtask

  function automatic result_t seen(input int lane);
    result_t result;
    result.valid    = res_valid[lane];
    result.kind     = res_kind[lane];
    result.stack    = res_stack[lane];
    result.depth    = res_depth[lane];
    result.strip    = res_strip[lane];
    result.next_hop = res_next_hop[lane];
    result.handle   = res_handle[lane];
    result.flags    = res_flags[lane];
    return result;
  endfunction

  // Outputs after edge cycle - 1: the slot sampled at edge cycle - 1 - LATENCY
  task automatic observe(input int cycle);
    result_t got;
    result_t want;
    int      entry;
    entry = (cycle - 1 - LATENCY) % RING;
    for (int k = 0; k < LANES; k++) begin
      got = seen(k);
      if (judging && cycle > LATENCY) begin
        if (ring_slot[k][entry]) begin
          want = ring_want[k][entry];
          if (got.valid !== want.valid) begin
            problem(cycle, k, $sformatf("valid expected %0d seen %0d (handle %h)", want.valid, got.valid, want.handle));
          end else if (want.valid) begin
            checked++;
            if (got.kind !== want.kind)
              problem(cycle, k, $sformatf("kind expected %0d seen %0d (handle %h)", want.kind, got.kind, want.handle));
            if (got.stack !== want.stack)
              problem(cycle, k, $sformatf("stack expected %h seen %h", want.stack, got.stack));
            if (got.depth !== want.depth)
              problem(cycle, k, $sformatf("depth expected %0d seen %0d", want.depth, got.depth));
            if (got.strip !== want.strip)
              problem(cycle, k, $sformatf("strip expected %0d seen %0d", want.strip, got.strip));
            if (got.next_hop !== want.next_hop)
              problem(cycle, k, $sformatf("next_hop expected %h seen %h", want.next_hop, got.next_hop));
            if (got.handle !== want.handle)
              problem(cycle, k, $sformatf("handle expected %h seen %h", want.handle, got.handle));
            if (got.flags !== want.flags)
              problem(cycle, k, $sformatf("flags expected %h seen %h", want.flags, got.flags));
          end
        end else begin
          // No slot entered stage 15: no result and the payload holds
          if (got.valid !== 1'b0)
            problem(cycle, k, "valid without a slot");
          if (got[$bits(result_t)-2:0] !== last_seen[k][$bits(result_t)-2:0])
            problem(cycle, k, "payload changed with no slot entering it");
        end
      end
      last_seen[k] = got;
    end
  endtask

  // ==========================================================================
  // Driving
  // ==========================================================================

  slot_t pending [LANES];

  task automatic idle(input int lane, input bit junk);
    lkp_valid[lane]      = 1'b0;
    lkp_kind[lane]       = junk ? 2'(random32()) : '0;
    lkp_stack[lane]      = junk ? random256() : '0;
    lkp_depth[lane]      = junk ? 4'(random32()) : '0;
    lkp_strip[lane]      = junk ? 4'(random32()) : '0;
    lkp_next_hop[lane]   = junk ? 16'(random32()) : '0;
    lkp_handle[lane]     = junk ? random32() : '0;
    lkp_flags[lane]      = junk ? 8'(random32()) : '0;
    lkp_bind_valid[lane] = junk ? 1'(random32()) : '0;
    lkp_bind_index[lane] = junk ? 8'(random32()) : '0;
    lkp_ttl[lane]        = junk ? 8'(random32()) : '0;
    lkp_tc[lane]         = junk ? 3'(random32()) : '0;
  endtask

  task automatic drive(input int cycle, input int lane, input slot_t slot);
    int entry;
    entry = cycle % RING;
    ring_slot[lane][entry] = slot.valid;
    if (!slot.valid) return;
    lkp_valid[lane]      = 1'b1;
    lkp_kind[lane]       = slot.kind;
    lkp_stack[lane]      = slot.stack;
    lkp_depth[lane]      = slot.depth;
    lkp_strip[lane]      = slot.strip;
    lkp_next_hop[lane]   = slot.next_hop;
    lkp_handle[lane]     = slot.handle;
    lkp_flags[lane]      = slot.flags;
    lkp_bind_valid[lane] = slot.bind_valid;
    lkp_bind_index[lane] = slot.bind_index;
    lkp_ttl[lane]        = slot.ttl;
    lkp_tc[lane]         = slot.tc;
    ring_want[lane][entry] = expect_slot(lane, slot);
    if (slot.kind == FORWARD && slot.bind_valid) pushes++;
    if ((slot.kind == PUNT || slot.kind == DROP) && slot.bind_valid) stops_with_bind++;
    if (slot.kind == RESPONSE && ring_want[lane][entry].valid) responses++;
  endtask

  // Slots of one cycle: a command on lane 0 reaches lanes 1 to 3 one cycle
  // later, and those lanes carry nothing else in that slot
  task automatic step(input int cycle, input slot_t lane0, input slot_t others [LANES], input bit junk);
    slot_t copy;
    for (int k = 0; k < LANES; k++) begin
      idle(k, junk);
      ring_slot[k][cycle % RING] = 1'b0;
    end
    drive(cycle, 0, lane0);
    for (int k = 1; k < LANES; k++) begin
      if (pending[k].valid) drive(cycle, k, pending[k]);
      else                  drive(cycle, k, others[k]);
    end
    for (int k = 1; k < LANES; k++) pending[k] = '0;
    if (lane0.valid && lane0.kind == RESPONSE) begin
      for (int k = 1; k < LANES; k++) begin
        copy = lane0;
        // The respond bit is set only in the lane that returns the response
        copy.stack[255:224] = respond_word(lane0.stack[255:224], k);
        pending[k] = copy;
      end
    end
  endtask

  // A write or bad command is acknowledged on lane 0, a read on its lane
  function automatic logic [31:0] respond_word(input logic [31:0] word, input int lane);
    word[23] = word[31:30] == OP_READ ? 32'(word[26:25]) == lane : lane == 0;
    return word;
  endfunction

  function automatic slot_t command(input logic [31:0] word, input logic [127:0] data);
    return command_slot(respond_word(word, 0), data);
  endfunction

  function automatic slot_t random_command();
    logic [31:0]  word;
    logic [127:0] data;
    logic [7:0]   index;
    int           choice;
    choice = below(100);
    index  = 8'(random32());
    if (choice < 30) begin
      word = command_word(OP_WRITE, T_BINDING, 2'(random32()), {1'(random32()), index});
      data = encode(binding_data(below(N + 1)));
    end else if (choice < 45) begin
      word = command_word(OP_RAW, T_BINDING, 2'(random32()), {1'(random32()), index});
      data = damaged(encode(binding_data(below(N + 1))));
    end else if (choice < 60) begin
      word = command_word(OP_READ, T_BINDING, 2'(random32()), {1'(random32()), known()});
      data = '0;
    end else if (choice < 70) begin
      word = command_word(chance(50) ? OP_WRITE : OP_RAW, T_MODE, 2'(random32()), 9'(random32()));
      data = random128();
    end else if (choice < 78) begin
      word = command_word(OP_READ, T_MODE, 2'(random32()), 9'(random32()));
      data = '0;
    end else if (choice < 86) begin
      // bad command: the top has set op 3 in every copy
      word = command_word(OP_BAD, 3'(random32()), 2'(random32()), 9'(random32()));
      data = random128();
    end else begin
      // node, adjacency and range commands pass through the partition
      word = command_word(2'(below(3)), 3'(below(2)) == 0 ? T_NODE : (chance(50) ? T_ADJACENCY : T_RANGE),
                          2'(random32()), 9'(random32()));
      data = random128();
    end
    return command(word, data);
  endfunction

  function automatic slot_t random_slot();
    int choice;
    choice = below(100);
    if (choice < 20) return '0;
    if (choice < 40) return forward_slot();
    if (choice < 70) return push_slot();
    if (choice < 85) return stop_slot(PUNT);
    return stop_slot(DROP);
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  real period_ns;
  int  seed;
  int  cycle;

  task automatic edge_and_check();
    @(negedge clk);
    cycle++;
    observe(cycle);
  endtask

  task automatic issue(input slot_t lane0, input slot_t others [LANES], input bit junk = 0);
    step(cycle, lane0, others, junk);
    edge_and_check();
  endtask

  task automatic quiet(input int cycles, input bit junk = 0);
    slot_t none [LANES];
    for (int k = 0; k < LANES; k++) none[k] = '0;
    for (int i = 0; i < cycles; i++) issue(none[0], none, junk);
  endtask

  task automatic reset_mode_model();
    for (int k = 0; k < LANES; k++) begin
      mode_ttl[k] = 8'd255;
      mode_tc[k]  = 3'd0;
    end
  endtask

  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    reset_mode_model();
    quiet(cycles);
    rst_n = 1'b1;
  endtask

  initial begin : run
    slot_t        none   [LANES];
    slot_t        others [LANES];
    logic [127:0] data;
    logic [31:0]  word;
    int           length;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h9E3779B97F4A7C15 ^ 64'(seed) * 64'hBF58476D1CE4E5B9;
    if (rng_state == '0) rng_state = 64'd1;

    clk     = 1'b0;
    rst_n   = 1'b0;
    errors  = 0;
    checked = 0;
    cycle   = 0;
    handles = 0;
    judging = 1'b0;
    pushes  = 0;
    responses = 0;
    stops_with_bind = 0;
    for (int k = 0; k < LANES; k++) begin
      none[k]    = '0;
      pending[k] = '0;
      idle(k, 1'b0);
      for (int e = 0; e < RING; e++) ring_slot[k][e] = 1'b0;
    end
    reset_mode_model();
    $display("ilm_expansion_tb: seed %0d, %0d binding labels, %.3f ns", seed, N, period_ns);

    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
      begin
        #(real'(CYCLES + 2000) * period_ns);
        $display("BENCH FAIL watchdog: not finished after %0d cycles", CYCLES + 2000);
        $finish;
      end
    join_none

    // Reset, then judge every output from the first cycle after it
    apply_reset(6);
    quiet(3);
    judging = 1'b1;
    quiet(LATENCY + 2);

    // Every list length, written and pushed on every lane with both models
    for (int index = 0; index < 64; index++) begin
      length = index % (N + 1);
      data   = binding_data(length);
      data[20 * N + 16] = index[2];
      data[20 * N + 17] = index[3];
      others = none;
      issue(command(command_word(OP_WRITE, T_BINDING, 2'd0, 9'(index)), encode(data)), none);
      known_index.push_back(index);
    end
    quiet(2);
    for (int i = 0; i < 64; i++) begin
      for (int k = 1; k < LANES; k++) others[k] = push_slot();
      issue(push_slot(), others);
    end

    // Punts and drops with bind_valid, next to pushes of the same entries
    for (int i = 0; i < 64; i++) begin
      for (int k = 1; k < LANES; k++) others[k] = i % 2 ? push_slot() : stop_slot(k % 2 ? PUNT : DROP);
      issue(i % 2 ? stop_slot(PUNT) : stop_slot(DROP), others);
    end

    // Mode registers, then pushes with the pipe models
    issue(command(command_word(OP_WRITE, T_MODE, 2'd0, 9'd0), {117'd0, 3'd5, 8'd77}), none);
    for (int k = 0; k < LANES; k++)
      issue(command(command_word(OP_READ, T_MODE, 2'(k), 9'd0), '0), none);
    for (int i = 0; i < 32; i++) begin
      for (int k = 1; k < LANES; k++) others[k] = push_slot();
      issue(push_slot(), others);
    end

    // Raw writes with errors, read back on every lane and pushed
    for (int index = 64; index < 128; index++) begin
      issue(command(command_word(OP_RAW, T_BINDING, 2'd0, 9'(index)),
                    damaged(encode(binding_data(index % (N + 1))))), none);
      known_index.push_back(index);
    end
    quiet(2);
    for (int index = 64; index < 128; index++)
      issue(command(command_word(OP_READ, T_BINDING, 2'(index), 9'(index)), '0), none);
    for (int i = 0; i < 64; i++) begin
      for (int k = 1; k < LANES; k++) others[k] = push_slot();
      issue(push_slot(), others);
    end

    // Random traffic with commands, idle inputs carrying junk
    for (int i = 0; i < CYCLES - 700; i++) begin
      for (int k = 1; k < LANES; k++) others[k] = random_slot();
      issue(chance(12) ? random_command() : random_slot(), others, 1'b1);
      if (i % 400 == 399) begin
        // the tables survive a reset, the mode registers return to 255 and 0
        quiet(LATENCY + 4);
        apply_reset(4);
        quiet(2);
      end
    end
    quiet(LATENCY + 4);

    $display("checked %0d results: %0d pushes, %0d punts and drops with bind_valid, %0d responses",
             checked, pushes, stops_with_bind, responses);
    if (checked == 0 || stops_with_bind == 0 || pushes == 0) begin
      errors++;
      $display("ERROR the run checked too little");
    end
    if (errors > REPORT_LIMIT) $display("%0d errors in total, the first %0d shown", errors, REPORT_LIMIT);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL ilm_expansion_tb seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
