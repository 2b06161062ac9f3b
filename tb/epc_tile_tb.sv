// Tile sign-off testbench

`timescale 1ns/1ps

module epc_tile_tb;

  // Operation codes
  localparam bit [3:0] OP_NOP = 4'd0;
  localparam bit [3:0] OP_CONFIG = 4'd1;
  localparam bit [3:0] OP_GRAM = 4'd2;
  localparam bit [3:0] OP_UADD = 4'd3;
  localparam bit [3:0] OP_READ = 4'd4;
  localparam bit [3:0] OP_RDV = 4'd5;
  localparam bit [3:0] OP_MAXC = 4'd6;
  localparam bit [3:0] OP_SHIFT = 4'd7;
  localparam bit [3:0] OP_PAIRS = 4'd8;
  localparam bit [3:0] OP_APPLY = 4'd9;
  localparam bit [3:0] OP_TURN = 4'd10;
  localparam bit [3:0] OP_VLOAD = 4'd11;
  localparam bit [3:0] OP_DLOAD = 4'd12;
  localparam bit [3:0] OP_YACC = 4'd13;
  localparam bit [3:0] OP_PACC = 4'd14;
  localparam bit [3:0] OP_RDY = 4'd15;
  localparam string OP_NAMES [16] = '{"NOP", "CONFIG", "GRAM", "UADD", "READ", "RDV", "MAXC", "SHIFT",
                                     "PAIRS", "APPLY", "TURN", "VLOAD", "DLOAD", "YACC", "PACC", "RDY"};

  // Latencies and spacing, in cycles after the operation is on the pins
  localparam int READ_LATENCY = 2;
  localparam int UADD_LATENCY = 6;
  localparam int MAXC_LATENCY = 19;
  localparam int MAXC_QUIET = 15;
  localparam int MAC_WRITE = 5;
  localparam int MAC_REPEAT = 2;
  localparam int SHIFT_CYCLES = 17;
  localparam int SUBSTEPS = 6;
  localparam int PAIR_DELAY = 2;
  localparam int RING_DELAY = 6;
  localparam int APPLY_DRAIN = 6;
  localparam int SINGLE_DRAIN = 9;
  localparam int Y_FORM = 5;
  localparam int Y_READY = 10;
  localparam int P_READY = 5;
  localparam int CORDIC_WAIT = 47;

  // Run lengths
  localparam int POWER_UP_RESET = 6;
  localparam int JUDGE_FROM = 2;
  localparam int TAIL_CYCLES = 40;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int FAIL_LINES = 20;
  localparam int CASE_LINES = 65536;
  localparam int CASE_ROWS = 16384;

  // Number formats
  localparam longint V_ONE = 32767;
  localparam longint C_ONE = 262144;
  localparam longint G_MAX = 64'sh7FFFFFFF;
  localparam longint G_MIN = -64'sh80000000;
  localparam longint T_LIMIT = 64'sh20000000;

  typedef struct {
    longint re;
    longint im;
  } complex_t;

  typedef struct packed {
    logic         reset_n;
    logic [3:0]   index;
    logic         valid;
    logic [3:0]   op;
    logic [3:0]   idx;
    logic [3:0]   sel;
    logic [127:0] data;
  } stimulus_t;

  // Clock
  real  period_ns = 1.01725;
  logic clk = 1'b0;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Design pins
  logic         rst_n = 1'b0;
  logic [3:0]   tile_index = 4'd0;
  logic         bcast_valid = 1'b0;
  logic [3:0]   bcast_op = 4'd0;
  logic [3:0]   bcast_idx = 4'd0;
  logic [3:0]   bcast_sel = 4'd0;
  logic [127:0] bcast_data = 128'd0;
  logic         ring_in_valid = 1'b0;
  logic [3:0]   ring_in_idx = 4'd0;
  logic [3:0]   ring_in_tag = 4'd0;
  logic [95:0]  ring_in_data = 96'd0;
  logic         pair_in_valid = 1'b0;
  logic [3:0]   pair_in_idx = 4'd0;
  logic [95:0]  pair_in_data = 96'd0;
  wire          gather_valid;
  wire  [127:0] gather_data;
  wire          ring_out_valid;
  wire  [3:0]   ring_out_idx;
  wire  [3:0]   ring_out_tag;
  wire  [95:0]  ring_out_data;
  wire          pair_out_valid;
  wire  [3:0]   pair_out_idx;
  wire  [95:0]  pair_out_data;
  wire  [11:0]  scan_out;

  epc_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_index     (tile_index),
    .bcast_valid    (bcast_valid),
    .bcast_op       (bcast_op),
    .bcast_idx      (bcast_idx),
    .bcast_sel      (bcast_sel),
    .bcast_data     (bcast_data),
    .gather_valid   (gather_valid),
    .gather_data    (gather_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_idx    (ring_in_idx),
    .ring_in_tag    (ring_in_tag),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_idx   (ring_out_idx),
    .ring_out_tag   (ring_out_tag),
    .ring_out_data  (ring_out_data),
    .pair_in_valid  (pair_in_valid),
    .pair_in_idx    (pair_in_idx),
    .pair_in_data   (pair_in_data),
    .pair_out_valid (pair_out_valid),
    .pair_out_idx   (pair_out_idx),
    .pair_out_data  (pair_out_data),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  //--------------------------------------------------------------------------
  // Reporting

  int    cycle = 0;
  int    errors = 0;
  string first_error = "";
  int    checked_gather = 0;
  int    checked_pair = 0;
  int    checked_ring = 0;

  // Record a failed check of the design
  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = $sformatf("cycle %0d: %s", cycle, text);
    if (errors <= FAIL_LINES)
      $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  //--------------------------------------------------------------------------
  // Model and plan of a run, worked out before the clock starts

  class tile_plan;

    int    errors = 0;
    string first_error = "";

    // Record a fault of the bench's own schedule
    function void bench_error(int at, string text);
      errors++;
      if (errors == 1)
        first_error = $sformatf("bench, cycle %0d: %s", at, text);
      $display("FAIL bench, cycle %0d: %s", at, text);
    endfunction

    //--------------------------------------------------------------------------
    // Reference arithmetic

    function complex_t cx(longint re, longint im);
      complex_t value;
      value.re = re;
      value.im = im;
      return value;
    endfunction

    function complex_t zero();
      return cx(0, 0);
    endfunction

    function longint rne(longint x, int n);
      if (n == 0)
        return x;
      return (x + (longint'(1) <<< (n - 1))) >>> n;
    endfunction

    function longint sat(longint x, int w);
      longint high = (longint'(1) <<< (w - 1)) - 1;
      longint low = -(longint'(1) <<< (w - 1));
      if (x > high)
        return high;
      if (x < low)
        return low;
      return x;
    endfunction

    function longint scale(longint x, int k);
      longint shifted = 0;
      if (k < 0)
        return rne(x, -k);
      shifted = x <<< k;
      return longint'($signed(shifted[31:0]));
    endfunction

    function int msb(longint x);
      int bits = 0;
      while (x > 1) begin
        x = x >>> 1;
        bits++;
      end
      return bits;
    endfunction

    function longint magnitude(longint x);
      return (x < 0) ? -x : x;
    endfunction

    function complex_t cmul(complex_t a, complex_t b, int n);
      return cx(rne(a.re * b.re - a.im * b.im, n), rne(a.re * b.im + a.im * b.re, n));
    endfunction

    function complex_t mac(complex_t acc, complex_t a, complex_t b, int n);
      complex_t product = cmul(a, b, n);
      return cx(sat(acc.re + product.re, 32), sat(acc.im + product.im, 32));
    endfunction

    function complex_t conj(complex_t a);
      return cx(a.re, -a.im);
    endfunction

    function complex_t neg(complex_t a);
      return cx(-a.re, -a.im);
    endfunction

    function complex_t widen(complex_t a);
      return cx(a.re <<< 8, a.im <<< 8);
    endfunction

    function complex_t narrow(complex_t a);
      return cx(sat(rne(a.re, 8), 16), sat(rne(a.im, 8), 16));
    endfunction

    function complex_t round20(complex_t a);
      return cx(sat(rne(a.re, 10), 20), sat(rne(a.im, 10), 20));
    endfunction

    // Packing
    function logic [31:0] pack16(complex_t a);
      return {a.im[15:0], a.re[15:0]};
    endfunction

    function logic [63:0] pack32(complex_t a);
      return {a.im[31:0], a.re[31:0]};
    endfunction

    function logic [59:0] pack_coefficient(longint c, complex_t s);
      return {s.im[19:0], s.re[19:0], c[19:0]};
    endfunction

    function logic [95:0] pack_row(complex_t v, complex_t g);
      return {pack16(v), pack32(g)};
    endfunction

    //--------------------------------------------------------------------------
    // Random numbers, xorshift32 with a fixed seed for each run

    int unsigned random_state = 32'h9E3779B9;

    function int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random32() % limit);
    endfunction

    function longint random_signed(int bits);
      longint value = {random32(), random32()};
      value = value & ((longint'(1) <<< bits) - 1);
      if (value[bits-1])
        value = value - (longint'(1) <<< bits);
      return value;
    endfunction

    function complex_t random_complex(int bits);
      return cx(random_signed(bits), random_signed(bits));
    endfunction

    function logic [127:0] random128();
      return {random32(), random32(), random32(), random32()};
    endfunction

    // Entries at the corners of the Q1.15 range, or random ones
    function complex_t corner16();
      case (random_below(6))
        0: return cx(-32768, -32768);
        1: return cx(32767, 32767);
        2: return cx(-32768, 32767);
        3: return cx(32767, -32768);
        default: return random_complex(16);
      endcase
    endfunction

    //--------------------------------------------------------------------------
    // Array model, with G and V of every column, the column held at each
    // position and the state of the tile under test

    complex_t gram [16][16];
    complex_t vect [16][16];
    complex_t gram_before [16][16];
    complex_t vect_before [16][16];
    int       top_column [8];
    int       bottom_column [8];
    longint   step_c [8];
    complex_t step_s [8];
    int       width = 16;

    int       dut_index = 0;
    bit       dut_active = 1'b0;
    longint   dut_inverse = 0;
    bit       dut_inverse_set = 1'b0;
    complex_t dut_held [2];
    bit       dut_held_p = 1'b0;
    complex_t dut_t [2];
    complex_t dut_p [2];

    function void clear_model();
      for (int col = 0; col < 16; col++) begin
        for (int row = 0; row < 16; row++) begin
          gram[col][row] = zero();
          vect[col][row] = zero();
          gram_before[col][row] = zero();
          vect_before[col][row] = zero();
        end
      end
      for (int k = 0; k < 8; k++) begin
        top_column[k] = k;
        bottom_column[k] = 8 + k;
        step_c[k] = C_ONE;
        step_s[k] = zero();
      end
      for (int u = 0; u < 2; u++) begin
        dut_held[u] = zero();
        dut_t[u] = zero();
        dut_p[u] = zero();
      end
    endfunction

    function string tile_name(int index);
      return (index < 8) ? $sformatf("t%0d", index) : $sformatf("b%0d", index - 8);
    endfunction

    function int position_of(int index);
      return (index < 8) ? 2 * index : 2 * (index - 8) + 1;
    endfunction

    function bit is_active(int index);
      return position_of(index) < width;
    endfunction

    function int column_of(int index);
      return (index < 8) ? top_column[index] : bottom_column[index - 8];
    endfunction

    function bit keeps_column(int index);
      return index == 0 || width == 2;
    endfunction

    // Tile whose ring output the top wires to this tile's ring input. The
    // top's wiring of t0 is not described, and t0 ignores its ring input, so
    // the bench gives it the rows of b0.
    function int ring_source(int index);
      int k = index % 8;
      if (index == 0)
        return 8;
      if (index < 8)
        return (k == 1) ? 8 : k - 1;
      if (k == 7 || (width == 2 * (k + 1) && width < 16))
        return k;
      return index + 1;
    endfunction

    //--------------------------------------------------------------------------
    // Stimulus of every cycle and the expected outputs, all worked out
    // before the clock starts

    stimulus_t    stimulus [$];
    stimulus_t    last_entry = '0;
    logic [127:0] gather_expect [int];
    logic [127:0] gather_maybe [int];
    logic [127:0] gather_loaded [int];
    logic [99:0]  pair_expect [int];
    logic [99:0]  pair_maybe [int];
    logic [103:0] ring_expect [int];
    logic [103:0] ring_maybe [int];
    logic [99:0]  pair_drive [int];
    logic [103:0] ring_drive [int];
    string        progress [int];

    int maxc_at = -100;
    int shift_at = -100;
    int y_form_at = -100;
    int yacc_last = -100;
    int pacc_last = -100;
    int mac_write_at [16][16];

    // Idle cycles inside the streams, and what the bus carries in them
    int gap_percent = 0;
    bit gap_fill = 1'b0;
    bit idle_noise = 1'b0;

    function int now();
      return stimulus.size();
    endfunction

    function void note(string text);
      if (progress.exists(now()))
        progress[now()] = {progress[now()], "; ", text};
      else
        progress[now()] = text;
    endfunction

    function void clear_spacing();
      maxc_at = -100;
      shift_at = -100;
      y_form_at = -100;
      yacc_last = -100;
      pacc_last = -100;
      foreach (mac_write_at[col, row])
        mac_write_at[col][row] = -100;
    endfunction

    // GRAM and UADD on one entry must be MAC_REPEAT apart
    function void write_entry(int col, int row);
      if (now() < mac_write_at[col][row] + MAC_REPEAT)
        bench_error(now(), $sformatf("G[%0d] of column %0d summed again %0d cycles after the last sum", row, col,
                                     now() - mac_write_at[col][row]));
      mac_write_at[col][row] = now();
    endfunction

    function void read_entry(int col, int row);
      if (now() < mac_write_at[col][row] + MAC_WRITE)
        bench_error(now(), $sformatf("G[%0d] of column %0d read %0d cycles after its sum", row, col,
                                     now() - mac_write_at[col][row]));
    endfunction

    // Hold the tile's spacing rules, as the sequencer does
    function void check_spacing(bit [3:0] op, int idx, int sel, logic [127:0] data);
      int  at = now();
      bit  mac_op = op inside {OP_GRAM, OP_UADD, OP_APPLY, OP_YACC, OP_PACC};
      int  col = column_of(dut_index);
      if (at > maxc_at && at <= maxc_at + MAXC_QUIET)
        bench_error(at, "operation in the quiet cycles of MAXC");
      if (at > shift_at && at < shift_at + SHIFT_CYCLES)
        bench_error(at, "operation during the SHIFT walk");
      if (mac_op && at == y_form_at)
        bench_error(at, "MAC operation in the Y forming cycle");
      if (op == OP_RDY && (at < yacc_last + Y_READY || at < pacc_last + P_READY))
        bench_error(at, "RDY before the result is formed");

      // entries summed by GRAM and UADD, then read
      if (op == OP_GRAM) begin
        for (int c = 0; c < 16; c++) begin
          write_entry(c, 2 * sel);
          write_entry(c, 2 * sel + 1);
        end
      end
      if (op == OP_UADD) begin
        write_entry(sel, idx);
        write_entry(sel + 1, idx);
      end
      if (op == OP_READ) begin
        read_entry(col, data[4*dut_index +: 4]);
        read_entry(col, data[64 + 4*dut_index +: 4]);
      end
      if (op == OP_PACC)
        for (int c = 0; c < 16; c++)
          read_entry(c, idx);
      if (op inside {OP_MAXC, OP_SHIFT, OP_APPLY})
        for (int c = 0; c < 16; c++)
          for (int row = 0; row < 16; row++)
            read_entry(c, row);
    endfunction

    function void put(bit [3:0] op, int idx, int sel, logic [127:0] data);
      stimulus_t entry = last_entry;
      check_spacing(op, idx, sel, data);
      entry.reset_n = 1'b1;
      entry.index = 4'(dut_index);
      entry.valid = 1'b1;
      entry.op = op;
      entry.idx = 4'(idx);
      entry.sel = 4'(sel);
      entry.data = data;
      stimulus.push_back(entry);
      last_entry = entry;
    endfunction

    // Leave cycles without an operation. The operand fields keep their
    // values, or carry noise in runs that ask for it.
    function void idle(int count);
      stimulus_t entry = last_entry;
      entry.reset_n = 1'b1;
      entry.index = 4'(dut_index);
      entry.valid = 1'b0;
      repeat (count) begin
        if (idle_noise) begin
          entry.op = 4'(random32());
          entry.idx = 4'(random32());
          entry.sel = 4'(random32());
          entry.data = random128();
        end
        stimulus.push_back(entry);
      end
      last_entry = entry;
    endfunction

    // Set the idle cycles of a run
    function void set_gaps(int percent, bit fill, bit noise);
      gap_percent = percent;
      gap_fill = fill;
      idle_noise = noise;
      note($sformatf("gaps before %0d%% of stream operations, idle fields %s", percent, noise ? "random" : "kept"));
    endfunction

    // Leave a gap of 1 to 20 cycles before some operations of a stream.
    // Gaps in Y and P chains may hold an operation with a gather result.
    function void gap(bit chain = 1'b0);
      int length = 0;
      if (gap_percent == 0 || random_below(100) >= gap_percent)
        return;
      length = (random_below(2) == 0) ? 1 + random_below(4) : 1 + random_below(20);
      if (chain && gap_fill && length >= 3 && random_below(3) == 0) begin
        idle(1);
        case (random_below(3))
          0: op_read(random_below(16), random_below(16));
          1: op_rdv(random_below(16));
          default:
            if (now() >= yacc_last + Y_READY && now() >= pacc_last + P_READY)
              op_rdy();
            else
              op_rdv(random_below(16));
        endcase
        idle(length - 2);
      end else
        idle(length);
    endfunction

    function void idle_until(int at);
      if (at > now())
        idle(at - now());
    endfunction

    // Cut the plan short, to reset in the middle of what it holds
    function void truncate(int length);
      while (stimulus.size() > length)
        void'(stimulus.pop_back());
      last_entry = stimulus[stimulus.size()-1];
    endfunction

    function void expect_gather(int at, logic [127:0] data);
      if (gather_expect.exists(at))
        bench_error(at, "two gather results in one cycle");
      gather_expect[at] = data;
    endfunction

    function void expect_pair(int at, int row, logic [95:0] data);
      if (pair_expect.exists(at))
        bench_error(at, "two partner rows in one cycle");
      pair_expect[at] = {4'(row), data};
    endfunction

    function void expect_ring(int at, int row, int tag, logic [95:0] data);
      if (ring_expect.exists(at))
        bench_error(at, "two ring rows in one cycle");
      ring_expect[at] = {4'(row), 4'(tag), data};
    endfunction

    function void drive_pair(int at, int row, logic [95:0] data);
      pair_drive[at] = {4'(row), data};
    endfunction

    function void drive_ring(int at, int row, int tag, logic [95:0] data);
      ring_drive[at] = {4'(row), 4'(tag), data};
    endfunction

    // Reset at power-up. No output is judged before its third cycle.
    function void power_up(int index);
      stimulus_t entry = '0;
      dut_index = index;
      entry.reset_n = 1'b0;
      entry.index = 4'(index);
      repeat (POWER_UP_RESET)
        stimulus.push_back(entry);
      last_entry = entry;
      dut_active = 1'b0;
      dut_inverse_set = 1'b0;
      clear_spacing();
      note($sformatf("reset, tile %s", tile_name(index)));
    endfunction

    // Reset in mid-run. Results due in its first two cycles may still show,
    // later ones never do.
    function void plan_reset(int cycles, int index);
      int        start = now();
      int        keys [$];
      stimulus_t entry = last_entry;
      note($sformatf("reset for %0d cycles, then tile %s", cycles, tile_name(index)));

      foreach (gather_expect[at])
        if (at >= start)
          keys.push_back(at);
      foreach (keys[n]) begin
        if (keys[n] < start + 2)
          gather_maybe[keys[n]] = gather_expect[keys[n]];
        if (keys[n] == start + 2)
          gather_loaded[keys[n]] = gather_expect[keys[n]];
        gather_expect.delete(keys[n]);
      end
      keys.delete();
      foreach (pair_expect[at])
        if (at >= start)
          keys.push_back(at);
      foreach (keys[n]) begin
        if (keys[n] < start + 2)
          pair_maybe[keys[n]] = pair_expect[keys[n]];
        pair_expect.delete(keys[n]);
      end
      keys.delete();
      foreach (ring_expect[at])
        if (at >= start)
          keys.push_back(at);
      foreach (keys[n]) begin
        if (keys[n] < start + 2)
          ring_maybe[keys[n]] = ring_expect[keys[n]];
        ring_expect.delete(keys[n]);
      end
      keys.delete();
      foreach (pair_drive[at])
        if (at >= start + 2)
          keys.push_back(at);
      foreach (keys[n])
        pair_drive.delete(keys[n]);
      keys.delete();
      foreach (ring_drive[at])
        if (at >= start + 2)
          keys.push_back(at);
      foreach (keys[n])
        ring_drive.delete(keys[n]);

      dut_index = index;
      entry.reset_n = 1'b0;
      entry.valid = 1'b0;
      entry.index = 4'(index);
      repeat (cycles)
        stimulus.push_back(entry);
      last_entry = entry;
      dut_active = 1'b0;

      // A reset loads the data registers with whatever is at their inputs,
      // so D is undefined until the next DLOAD.
      dut_inverse_set = 1'b0;
      clear_spacing();
    endfunction

    //--------------------------------------------------------------------------
    // Operations. Each puts its cycle on the bus, updates the model and
    // plans the tile's results.

    function void op_config(int new_width, bit tail);
      put(OP_CONFIG, 0, 0, {122'd0, tail, 5'(new_width)});
      width = new_width;
      for (int k = 0; k < 8; k++) begin
        top_column[k] = k;
        bottom_column[k] = new_width / 2 + k;
      end
      for (int col = 0; col < 16; col++) begin
        for (int row = 0; row < 16; row++) begin
          gram[col][row] = zero();
          vect[col][row] = (tail && row == col && col < new_width) ? cx(V_ONE, 0) : zero();
        end
      end
      dut_active = is_active(dut_index);
      dut_held[0] = zero();
      dut_held[1] = zero();
      dut_held_p = 1'b0;
    endfunction

    function void op_read(int low, int high);
      logic [127:0] data = random128();
      int           col = column_of(dut_index);
      data[4*dut_index +: 4] = 4'(low);
      data[64 + 4*dut_index +: 4] = 4'(high);
      if (dut_active)
        expect_gather(now() + READ_LATENCY, {pack32(gram[col][high]), pack32(gram[col][low])});
      put(OP_READ, 0, 0, data);
    endfunction

    function void op_rdv(int row);
      int col = column_of(dut_index);
      if (dut_active)
        expect_gather(now() + READ_LATENCY, {96'd0, pack16(vect[col][row])});
      put(OP_RDV, row, 0, 128'd0);
    endfunction

    function void op_rdy();
      if (dut_active) begin
        if (dut_held_p)
          expect_gather(now() + READ_LATENCY, {32'd0, pack16(dut_held[1]), 32'd0, pack16(dut_held[0])});
        else
          expect_gather(now() + READ_LATENCY, {pack32(dut_held[1]), pack32(dut_held[0])});
      end
      put(OP_RDY, 0, 0, 128'd0);
    endfunction

    // One beat of the upstream sum, columns sel and sel + 1 adding to row idx
    function void op_uadd(int row, int sel, complex_t low, complex_t high);
      int dut_col = column_of(dut_index);
      for (int n = 0; n < 2; n++) begin
        int       col = sel + n;
        complex_t term = (n == 0) ? low : high;
        if (col < width) begin
          gram[col][row] = cx(sat(gram[col][row].re + term.re, 32), sat(gram[col][row].im + term.im, 32));
          if (dut_active && dut_col == col)
            expect_gather(now() + UADD_LATENCY, {64'd0, pack32(gram[col][row])});
        end
      end
      put(OP_UADD, row, sel, {pack32(high), pack32(low)});
    endfunction

    function void op_maxc();
      longint largest = 0;
      int     col = column_of(dut_index);
      for (int row = 0; row < width; row++) begin
        if (magnitude(gram[col][row].re) > largest)
          largest = magnitude(gram[col][row].re);
        if (magnitude(gram[col][row].im) > largest)
          largest = magnitude(gram[col][row].im);
      end
      if (largest > G_MAX)
        largest = G_MAX;
      if (dut_active)
        expect_gather(now() + MAXC_LATENCY, {97'd0, largest[30:0]});
      put(OP_MAXC, 0, 0, 128'd0);
      maxc_at = now() - 1;
    endfunction

    // SHIFT and the sequencer's wait for the walk
    function void op_shift(int amount);
      put(OP_SHIFT, 0, 0, {122'd0, 6'(amount)});
      shift_at = now() - 1;
      for (int col = 0; col < 16; col++) begin
        for (int row = 0; row < 16; row++) begin
          gram[col][row] = cx(scale(gram[col][row].re, amount), scale(gram[col][row].im, amount));
        end
      end
      idle(SHIFT_CYCLES - 1);
    endfunction

    // VLOAD of V[row][4 sel .. 4 sel + 3]
    function void op_vload(int row, int sel, complex_t lanes [4]);
      logic [127:0] data = 128'd0;
      for (int n = 0; n < 4; n++) begin
        data[32*n +: 32] = pack16(lanes[n]);
        if (4 * sel + n < width)
          vect[4*sel+n][row] = lanes[n];
        if (row < width)
          gram[row][4*sel+n] = lanes[n];
      end
      put(OP_VLOAD, row, sel, data);
    endfunction

    function void op_dload(int sel, longint values [4]);
      logic [127:0] data = 128'd0;
      int           col = column_of(dut_index);
      for (int n = 0; n < 4; n++) begin
        data[32*n +: 32] = values[n][31:0];
        if (dut_active && col == 4 * sel + n) begin
          dut_inverse = values[n];
          dut_inverse_set = 1'b1;
        end
      end
      put(OP_DLOAD, 0, sel, data);
    endfunction

    // Unit u takes antenna a + u in YACC. A chain starts at idx 0.
    function void op_yacc(int row, complex_t h0, complex_t h1, bit last);
      int col = column_of(dut_index);
      if (dut_active) begin
        dut_t[0] = mac((row == 0) ? zero() : dut_t[0], h0, vect[col][row], 7);
        dut_t[1] = mac((row == 0) ? zero() : dut_t[1], h1, vect[col][row], 7);
        if (last) begin
          if (!dut_inverse_set)
            bench_error(now(), "Y formed with a D that no DLOAD has set since the reset");
          for (int u = 0; u < 2; u++)
            dut_held[u] = mac(zero(), cx(dut_inverse, 0), round20(dut_t[u]), 10);
          dut_held_p = 1'b0;
        end
      end
      put(OP_YACC, row, {3'd0, last}, {64'd0, pack16(h1), pack16(h0)});
      if (last) begin
        yacc_last = now() - 1;
        y_form_at = yacc_last + Y_FORM;
      end
    endfunction

    function void op_pacc(int row, complex_t y0, complex_t y1, bit last);
      int col = column_of(dut_index);
      if (dut_active) begin
        dut_p[0] = mac((row == 0) ? zero() : dut_p[0], y0, conj(gram[col][row]), 15);
        dut_p[1] = mac((row == 0) ? zero() : dut_p[1], y1, conj(gram[col][row]), 15);
        if (last) begin
          dut_held[0] = narrow(dut_p[0]);
          dut_held[1] = narrow(dut_p[1]);
          dut_held_p = 1'b1;
        end
      end
      put(OP_PACC, row, {3'd0, last}, {pack32(y1), pack32(y0)});
      if (last)
        pacc_last = now() - 1;
    endfunction

    //--------------------------------------------------------------------------
    // Jacobi step of the whole array

    // Rotate the columns of every pair, then the rows of every row pair
    function void rotate_array();
      complex_t x [16][16];
      complex_t v [16][16];
      int       m = width / 2;
      x = gram;
      v = vect;
      for (int k = 0; k < m; k++) begin
        int       p = top_column[k];
        int       q = bottom_column[k];
        complex_t c = cx(step_c[k], 0);
        for (int row = 0; row < width; row++) begin
          x[p][row] = mac(mac(zero(), gram[p][row], c, 18), gram[q][row], neg(conj(step_s[k])), 18);
          x[q][row] = mac(mac(zero(), gram[q][row], c, 18), gram[p][row], step_s[k], 18);
          v[p][row] = narrow(mac(mac(zero(), widen(vect[p][row]), c, 18), widen(vect[q][row]), neg(conj(step_s[k])), 18));
          v[q][row] = narrow(mac(mac(zero(), widen(vect[q][row]), c, 18), widen(vect[p][row]), step_s[k], 18));
        end
      end
      gram = x;
      vect = v;
      for (int col = 0; col < width; col++) begin
        for (int k = 0; k < m; k++) begin
          int       p = top_column[k];
          int       q = bottom_column[k];
          complex_t c = cx(step_c[k], 0);
          gram[col][p] = mac(mac(zero(), x[col][p], c, 18), x[col][q], neg(step_s[k]), 18);
          gram[col][q] = mac(mac(zero(), x[col][q], c, 18), x[col][p], conj(step_s[k]), 18);
        end
      end
    endfunction

    // Partner rows and ring rows of one step, in the cycles of the APPLY
    // micro-schedule
    function void plan_step_rows(int first, int last, int stop);
      int m = width / 2;
      int send_at [$];
      int send_row [$];
      int ring_at [$];
      int ring_row [$];
      int own = column_of(dut_index);
      int partner = column_of(dut_index ^ 8);
      int source = ring_source(dut_index);
      int source_col = column_of(source);
      bit source_on = is_active(source);

      if (m == 1) begin
        send_at.push_back(first + PAIR_DELAY);
        send_row.push_back(top_column[0]);
        send_at.push_back(first + 1 + PAIR_DELAY);
        send_row.push_back(bottom_column[0]);
        ring_at.push_back(last + SINGLE_DRAIN);
        ring_row.push_back(top_column[0]);
        ring_at.push_back(last + SINGLE_DRAIN + 1);
        ring_row.push_back(bottom_column[0]);
      end else begin
        for (int w = 0; w < m; w++) begin
          int base = first + SUBSTEPS * w;
          if (w == 0) begin
            send_at.push_back(base + PAIR_DELAY);
            send_row.push_back(top_column[0]);
            send_at.push_back(base + 1 + PAIR_DELAY);
            send_row.push_back(bottom_column[0]);
          end
          if (w + 1 < m) begin
            send_at.push_back(base + 2 + PAIR_DELAY);
            send_row.push_back(top_column[w+1]);
            send_at.push_back(base + 3 + PAIR_DELAY);
            send_row.push_back(bottom_column[w+1]);
          end
          if (w > 0) begin
            ring_at.push_back(base + 2 + RING_DELAY);
            ring_row.push_back(top_column[w-1]);
            ring_at.push_back(base + 3 + RING_DELAY);
            ring_row.push_back(bottom_column[w-1]);
          end
          if (w == m - 1) begin
            ring_at.push_back(base + 4 + RING_DELAY);
            ring_row.push_back(top_column[w]);
            ring_at.push_back(base + 5 + RING_DELAY);
            ring_row.push_back(bottom_column[w]);
          end
        end
      end

      // rows whose APPLY never came are not sent
      for (int n = send_at.size() - 1; n >= 0; n--)
        if (send_at[n] - PAIR_DELAY >= stop) begin
          send_at.delete(n);
          send_row.delete(n);
        end
      for (int n = ring_at.size() - 1; n >= 0; n--)
        if (m > 1 && ring_at[n] - RING_DELAY >= stop) begin
          ring_at.delete(n);
          ring_row.delete(n);
        end

      if (dut_active) begin
        foreach (send_at[n]) begin
          expect_pair(send_at[n], send_row[n], pack_row(vect_before[own][send_row[n]], gram_before[own][send_row[n]]));
          drive_pair(send_at[n], send_row[n], pack_row(vect_before[partner][send_row[n]], gram_before[partner][send_row[n]]));
        end
        foreach (ring_at[n])
          expect_ring(ring_at[n], ring_row[n], own, pack_row(vect[own][ring_row[n]], gram[own][ring_row[n]]));
      end
      if (source_on) begin
        foreach (ring_at[n])
          drive_ring(ring_at[n], ring_row[n], source_col, pack_row(vect[source_col][ring_row[n]], gram[source_col][ring_row[n]]));
      end
    endfunction

    // Move the columns at TURN as the model's ring_shift does
    function void model_turn();
      int m = width / 2;
      int new_top [8];
      int new_bottom [8];
      int ring [$];
      int shifted [$];
      int old_col = column_of(dut_index);
      int new_col = 0;
      if (m < 2)
        return;

      for (int k = 0; k < 8; k++) begin
        new_top[k] = top_column[k];
        new_bottom[k] = bottom_column[k];
      end
      for (int k = 0; k < m; k++) begin
        if (!keeps_column(k))
          new_top[k] = column_of(ring_source(k));
        if (!keeps_column(8 + k))
          new_bottom[k] = column_of(ring_source(8 + k));
      end

      // cross-check the wiring against the ring order
      for (int k = 1; k < m; k++)
        ring.push_back(top_column[k]);
      for (int k = m - 1; k >= 0; k--)
        ring.push_back(bottom_column[k]);
      shifted.push_back(ring[ring.size()-1]);
      for (int n = 0; n + 1 < ring.size(); n++)
        shifted.push_back(ring[n]);
      for (int k = 1; k < m; k++)
        if (new_top[k] != shifted[k-1])
          bench_error(now(), $sformatf("ring wiring of t%0d", k));
      for (int k = 0; k < m; k++)
        if (new_bottom[k] != shifted[2*m-2-k])
          bench_error(now(), $sformatf("ring wiring of b%0d", k));

      for (int k = 0; k < 8; k++) begin
        top_column[k] = new_top[k];
        bottom_column[k] = new_bottom[k];
      end

      // rows at and above L' stay with the tile
      new_col = column_of(dut_index);
      if (dut_active && new_col != old_col) begin
        for (int row = width; row < 16; row++) begin
          gram[new_col][row] = gram[old_col][row];
          vect[new_col][row] = vect[old_col][row];
        end
      end
    endfunction

    // Run one step as the sequencer does, with the pivot READ, PAIRS, APPLY
    // and TURN at the drain, then READ the last row pair at once. A step cut short after some APPLY
    // operations stops there, as at an abort of the job.
    function void jacobi_step(bit full_scale, bit pivot_wait = 1'b0, int cut = -1);
      int m = width / 2;
      int first = 0;
      int last = 0;
      int drain = (m == 1) ? SINGLE_DRAIN : APPLY_DRAIN;
      int k = dut_index % 8;
      int last_p = top_column[m-1];
      int last_q = bottom_column[m-1];

      int read_at = now();
      op_read(top_column[k % m], (dut_index < 8) ? random_below(16) : bottom_column[k % m]);
      if (pivot_wait)
        idle_until(read_at + CORDIC_WAIT);
      else
        idle(random_below(4));

      for (int n = 0; n < m; n++) begin
        if (full_scale) begin
          step_c[n] = random_signed(20);
          step_s[n] = random_complex(20);
        end else begin
          step_c[n] = C_ONE - random_below(40000);
          step_s[n] = random_complex(17);
        end
      end
      if (full_scale) begin
        step_c[0] = -(longint'(1) <<< 19);
        step_s[m-1] = cx(-(longint'(1) <<< 19), (longint'(1) <<< 19) - 1);
      end
      for (int n = 0; n < m; n += 2) begin
        logic [127:0] data = 128'd0;
        data[59:0] = pack_coefficient(step_c[n], step_s[n]);
        if (n + 1 < m)
          data[123:64] = pack_coefficient(step_c[n+1], step_s[n+1]);
        if (pivot_wait)
          idle(1);
        put(OP_PAIRS, n, 0, data);
      end

      gram_before = gram;
      vect_before = vect;
      rotate_array();
      first = now();
      for (int w = 0; w < m; w++) begin
        logic [127:0] data = 128'd0;
        data[59:0] = pack_coefficient(step_c[w], step_s[w]);
        data[67:64] = 4'(top_column[w]);
        data[71:68] = 4'(bottom_column[w]);
        if (w + 1 < m) begin
          data[75:72] = 4'(top_column[w+1]);
          data[79:76] = 4'(bottom_column[w+1]);
          data[80] = 1'b1;
        end
        for (int sub = 0; sub < SUBSTEPS; sub++)
          if (cut < 0 || now() < first + cut)
            put(OP_APPLY, w, sub, data);
      end
      last = now() - 1;
      plan_step_rows(first, last, (cut < 0) ? last + 1 : first + cut);
      if (cut >= 0)
        return;

      idle(drain - 1);
      put(OP_TURN, 0, 0, {127'd0, m > 1});
      model_turn();
      op_read(last_p, last_q);
    endfunction

    function void sweep(int steps, bit full_scale);
      for (int n = 0; n < steps; n++) begin
        if (n == 0 || n == steps - 1)
          note($sformatf("APPLY at L' = %0d, step %0d, tile %s holds column %0d", width, n, tile_name(dut_index), column_of(dut_index)));
        jacobi_step(full_scale, n % 3 == 1);
        if (n == 0 || n == steps - 1)
          check_columns();
      end
    endfunction

    //--------------------------------------------------------------------------
    // Phases of a job

    // READ every row, RDV every entry and RDY
    function void check_columns();
      for (int n = 0; n < 8; n++)
        op_read(2 * n, 2 * n + 1);
      for (int n = 0; n < 4; n++)
        op_read(random_below(16), random_below(16));
      for (int row = 0; row < 16; row++)
        op_rdv(row);
      op_rdy();
      idle(READ_LATENCY);
    endfunction

    // Own Gram sum, the fill and 16 antennas
    function void gram_sum(bit fill_noise, bit corners);
      complex_t h [17][16];
      int       m = width / 2;
      note($sformatf("GRAM at L' = %0d, tile %s", width, tile_name(dut_index)));
      for (int a = 0; a < 17; a++)
        for (int i = 0; i < 16; i++)
          h[a][i] = (a < 16 && i < width) ? (corners ? corner16() : random_complex(16)) : zero();
      for (int slot = 0; slot < 17; slot++) begin
        for (int n = 0; n < m; n++) begin
          logic [127:0] data = 128'd0;
          if (slot > 0)
            data[63:0] = {pack16(h[slot-1][2*n+1]), pack16(h[slot-1][2*n])};
          else if (fill_noise)
            data[63:0] = {random32(), random32()};
          data[127:64] = {pack16(h[slot][2*n+1]), pack16(h[slot][2*n])};
          put(OP_GRAM, (slot == 0) ? 15 : 0, n, data);
        end

        // At L' = 2 the slots are one operation each. An idle cycle between
        // them keeps a GRAM two cycles from the next one on the same entry.
        if (width == 2 && slot < 16)
          idle(1);
        if (slot < 16)
          gap();
      end
      for (int col = 0; col < width; col++)
        for (int i = 0; i < width; i++)
          for (int a = 0; a < 16; a++)
            gram[col][i] = mac(gram[col][i], conj(h[a][i]), h[a][col], 7);
    endfunction

    // Upstream sum, one UADD a cycle in the order of the Gram message
    function void upstream_sum(int bits);
      int m = width / 2;
      note($sformatf("UADD at L' = %0d, %0d-bit sums", width, bits));
      for (int n = 0; n < width * width / 2; n++) begin
        if (n > 0)
          gap();
        op_uadd(n / m, 2 * (n % m), random_complex(bits), random_complex(bits));
      end
    endfunction

    function longint largest_magnitude();
      longint largest = 0;
      for (int col = 0; col < width; col++) begin
        for (int row = 0; row < width; row++) begin
          if (magnitude(gram[col][row].re) > largest)
            largest = magnitude(gram[col][row].re);
          if (magnitude(gram[col][row].im) > largest)
            largest = magnitude(gram[col][row].im);
        end
      end
      return (largest > G_MAX) ? G_MAX : largest;
    endfunction

    // MAXC over the array, then SHIFT by 23 - msb(M) as the sequencer does
    function void normalize();
      longint largest = largest_magnitude();
      int     amount = (largest == 0) ? 0 : 23 - msb(largest);
      note($sformatf("MAXC and SHIFT by %0d at L' = %0d", amount, width));
      op_maxc();
      idle(MAXC_LATENCY);
      op_shift(amount);
    endfunction

    // V rows by VLOAD, from the model or at random
    function void load_eigenvectors(bit from_model, int bits);
      note($sformatf("VLOAD at L' = %0d", width));
      for (int row = 0; row < width; row++) begin
        for (int sel = 0; sel < (width + 3) / 4; sel++) begin
          complex_t lanes [4];
          for (int n = 0; n < 4; n++) begin
            if (4 * sel + n >= width)
              lanes[n] = zero();
            else if (from_model)
              lanes[n] = vect[4*sel+n][row];
            else
              lanes[n] = (random_below(8) == 0) ? corner16() : random_complex(bits);
          end
          if (row > 0 || sel > 0)
            gap();
          op_vload(row, sel, lanes);
        end
      end
    endfunction

    function void load_inverses(int bits);
      note($sformatf("DLOAD at L' = %0d", width));
      for (int sel = 0; sel < (width + 3) / 4; sel++) begin
        longint values [4];
        for (int n = 0; n < 4; n++)
          values[n] = (4 * sel + n < width) ? (random_signed(bits + 1) & ((longint'(1) <<< bits) - 1)) : 0;
        if (sel > 0)
          gap();
        op_dload(sel, values);
      end
    endfunction

    // Y and P stages of several antenna pairs, spaced as the sequencer does
    function void precoder_stage(int pairs, int y_bits);
      int last_pacc = -1;
      note($sformatf("YACC, PACC and RDY at L' = %0d, %0d pairs", width, pairs));
      for (int pair = 0; pair < pairs; pair++) begin
        complex_t h [2][16];
        for (int u = 0; u < 2; u++)
          for (int i = 0; i < 16; i++)
            h[u][i] = (i < width) ? corner16() : zero();

        // Read the previous P values in a hole of the YACC stream
        if (last_pacc >= 0 && width <= 4) begin
          idle_until(last_pacc + P_READY);
          op_rdy();
        end
        for (int i = 0; i < width; i++) begin
          if (i > 0)
            gap(1'b1);
          if (last_pacc >= 0 && width > 4 && i == 4) begin
            if (gap_percent == 0 && now() != last_pacc + P_READY)
              bench_error(now(), "RDY hole");
            op_rdy();
          end
          op_yacc(i, h[0][i], h[1][i], i == width - 1);
        end
        idle_until(yacc_last + Y_READY);
        op_rdy();
        idle(1 + random_below(7));

        // P with Y values of every layer
        for (int k = 0; k < width; k++) begin
          complex_t y0 = random_complex(y_bits);
          complex_t y1 = random_complex(y_bits);
          if (y_bits == 32 && k == width - 1)
            y0 = cx(G_MIN, G_MIN);
          if (k > 0)
            gap(1'b1);
          op_pacc(k, y0, y1, k == width - 1);
        end
        last_pacc = now() - 1;
      end
      idle_until(last_pacc + P_READY);
      op_rdy();
      idle(READ_LATENCY);
    endfunction

    //--------------------------------------------------------------------------
    // Runs

    // Every operation at one width, a tail job at the first position, then a
    // forward job and a return job at the second
    function void plan_width(int new_width, int first_index, int second_index);
      power_up(first_index);
      op_config(new_width, 1'b1);
      note($sformatf("CONFIG as tail at L' = %0d, tile %s", new_width, tile_name(dut_index)));
      idle(1);
      check_columns();
      gram_sum(1'b1, 1'b1);
      idle(1);
      upstream_sum(26);
      idle(MAC_WRITE - 1);
      normalize();
      check_columns();
      sweep(new_width - 1, 1'b0);
      note("eigenvectors by RDV, VLOAD and DLOAD");
      for (int row = 0; row < new_width; row++)
        op_rdv(row);
      load_eigenvectors(1'b1, 16);
      load_inverses(24);
      check_columns();
      precoder_stage(3, 19);

      plan_reset(4 + random_below(4), second_index);
      op_config(new_width, 1'b0);
      note($sformatf("CONFIG as non-tail at L' = %0d, tile %s", new_width, tile_name(dut_index)));
      op_rdv(column_of(dut_index));
      idle(2);
      gram_sum(1'b0, 1'b0);
      idle(1);
      upstream_sum(30);
      idle(MAC_WRITE - 1);
      check_columns();

      op_config(new_width, 1'b0);
      note($sformatf("return job at L' = %0d, tile %s", new_width, tile_name(dut_index)));
      load_eigenvectors(1'b0, 16);
      load_inverses(31);
      check_columns();
      precoder_stage(2, 32);
      idle(4);
    endfunction

    // A tile beyond L' ignores every operation but CONFIG
    function void plan_inactive();
      longint values [4] = '{0, 0, 0, 0};
      power_up(11);
      op_config(16, 1'b1);
      note("b3 active at L' = 16, D loaded");
      idle(1);
      load_inverses(22);
      check_columns();

      // the whole flow at L' = 6 without b3
      op_config(6, 1'b1);
      note("b3 not active at L' = 6");
      idle(2);
      inactive_flow();

      // active again at L' = 8, with the D of before
      op_config(8, 1'b1);
      note("b3 active again at L' = 8");
      op_rdv(7);
      idle(1);
      check_columns();
      precoder_stage(1, 19);
      gram_sum(1'b0, 1'b0);
      idle(1);
      upstream_sum(24);
      idle(MAC_WRITE - 1);
      normalize();
      sweep(3, 1'b0);

      // t3 gets ring rows from t2 while it is not active
      plan_reset(4, 3);
      op_config(6, 1'b1);
      note("t3 not active at L' = 6, t2 sends it ring rows");
      idle(2);
      inactive_flow();
      op_config(8, 1'b0);
      note("t3 active at L' = 8");
      op_rdy();
      load_eigenvectors(1'b0, 16);
      values = '{1 << 20, 1 << 21, 1 << 22, 1 << 23};
      op_dload(0, values);
      check_columns();
      precoder_stage(2, 19);
      idle(4);
    endfunction

    // Every operation while the tile under test is not active
    function void inactive_flow();
      complex_t lanes [4];
      longint   values [4];
      gram_sum(1'b0, 1'b0);
      idle(1);
      upstream_sum(26);
      for (int sel = 0; sel < 16; sel += 2)
        op_uadd(random_below(16), sel, random_complex(30), random_complex(30));
      idle(MAC_WRITE);
      check_columns();
      normalize();
      sweep(2, 1'b0);
      for (int n = 0; n < 4; n++) begin
        lanes[n] = random_complex(16);
        values[n] = random_signed(30) & 32'h3FFFFFFF;
      end
      for (int row = 0; row < width; row++)
        op_vload(row, row % 4, lanes);
      for (int sel = 0; sel < 4; sel++)
        op_dload(sel, values);
      precoder_stage(1, 19);
      idle(4);
    endfunction

    // Columns kept at t0, and by every tile at L' = 2
    function void plan_kept();
      power_up(0);
      for (int n = 0; n < 3; n++) begin
        int kept_width = (n == 0) ? 16 : (n == 1) ? 8 : 2;
        op_config(kept_width, 1'b1);
        note($sformatf("t0 keeps its column at L' = %0d", kept_width));
        load_eigenvectors(1'b0, 16);
        upstream_sum(28);
        idle(MAC_WRITE);
        sweep((kept_width == 2) ? 3 : 4, 1'b0);
        tag_check();
      end

      plan_reset(5, 8);
      op_config(2, 1'b1);
      note("b0 keeps its column at L' = 2");
      load_eigenvectors(1'b0, 16);
      upstream_sum(28);
      idle(MAC_WRITE);
      sweep(3, 1'b1);
      tag_check();
    endfunction

    // The tag shows as the column that answers a UADD of zero
    function void tag_check();
      for (int sel = 0; sel < width; sel += 2)
        op_uadd(random_below(width), sel, zero(), zero());
      idle(UADD_LATENCY);
    endfunction

    // The limits of the number formats
    function void plan_limits();
      complex_t lanes [4];
      longint   values [4];
      longint   targets [4];
      int       col = 0;
      power_up(2);

      // UADD saturates, then the Gram sum on top of it
      op_config(16, 1'b1);
      note("UADD and GRAM saturation");
      upstream_sum(32);
      idle(MAC_WRITE);
      upstream_sum(32);
      idle(MAC_WRITE);
      check_columns();
      gram_sum(1'b1, 1'b1);
      idle(MAC_WRITE);
      check_columns();

      // MAXC of a component at -2^31
      op_config(16, 1'b1);
      note("MAXC of -2^31");
      col = column_of(dut_index);
      op_uadd(3, col & ~1, cx(G_MIN, 12), cx(G_MIN, 12));
      idle(MAC_WRITE - 1);
      op_maxc();
      idle(MAXC_LATENCY);
      op_config(16, 1'b1);
      op_uadd(9, col & ~1, cx(5, 1 - G_MAX), cx(5, 1 - G_MAX));
      idle(MAC_WRITE - 1);
      op_maxc();
      idle(MAXC_LATENCY);

      // MAXC skips rows at and above L'
      op_config(8, 1'b1);
      note("MAXC skips rows at and above L' = 8");
      col = column_of(dut_index);
      upstream_sum(20);
      op_uadd(12, col & ~1, cx(G_MAX, G_MIN), cx(G_MAX, G_MIN));
      op_uadd(15, col & ~1, cx(-G_MAX, 7), cx(-G_MAX, 7));
      idle(MAC_WRITE);
      op_maxc();
      idle(MAXC_LATENCY);
      check_columns();

      // APPLY with full-scale columns and coefficients
      op_config(16, 1'b1);
      note("APPLY saturation");
      load_eigenvectors(1'b0, 16);
      upstream_sum(32);
      idle(MAC_WRITE);
      sweep(3, 1'b1);

      // t just inside and outside the 20-bit range, and Y saturation
      op_config(16, 1'b0);
      note("t20 limits and Y saturation");
      col = column_of(dut_index);
      set_vector_row(0, zero());
      set_vector_row(1, cx(16384, 0));
      set_vector_row(2, cx(128, 0));
      values = '{1 << 20, 3 << 19, 1 << 21, 5 << 18};
      op_dload(col / 4, values);
      targets = '{T_LIMIT - (1 << 17), -T_LIMIT - 4096, T_LIMIT + 4096, -T_LIMIT + (1 << 17)};
      y_targets(targets);
      targets = '{T_LIMIT - 513, T_LIMIT - 512, -T_LIMIT - 512, -T_LIMIT - 513};
      y_targets(targets);
      targets = '{T_LIMIT - (1 << 18) - 600, T_LIMIT - (1 << 18) - 400, 511, -513};
      y_targets(targets);
      targets = '{4 * T_LIMIT / 5, -(4 * T_LIMIT / 5), 512, -512};
      y_targets(targets);
      values = '{G_MAX, G_MAX, G_MAX, G_MAX};
      op_dload(col / 4, values);
      targets = '{1 << 22, -(1 << 22), 3000, -3000};
      y_targets(targets);
      targets = '{T_LIMIT + 100000, -T_LIMIT - 100000, 1 << 12, 0};
      y_targets(targets);

      // one bit of t cleared just inside the upper limit, and one set just
      // outside the lower one, on every recoder
      values = '{1 << 20, 1 << 20, 1 << 20, 1 << 20};
      op_dload(col / 4, values);
      for (int k = 9; k < 29; k++) begin
        longint high = T_LIMIT - 1 - (longint'(1) <<< k);
        longint low = -T_LIMIT - 512 - (longint'(1) <<< k);
        targets = '{high, low, high, low};
        y_targets(targets);
        targets = '{low, high, low, high};
        y_targets(targets);
      end

      // P in the 16-bit format
      op_config(16, 1'b0);
      note("P saturation and rounding");
      load_eigenvectors(1'b0, 16);
      for (int n = 0; n < 4; n++)
        lanes[n] = cx(-32768, -32768);
      set_gram_row(0, lanes);
      for (int n = 0; n < 4; n++)
        lanes[n] = cx(32767, -32768);
      set_gram_row(3, lanes);
      values = '{1 << 20, 1 << 20, 1 << 20, 1 << 20};
      for (int sel = 0; sel < 4; sel++)
        op_dload(sel, values);
      precoder_stage(2, 32);
      precoder_stage(2, 24);
      lanes[0] = cx(4, 0);
      lanes[1] = cx(-4, 0);
      lanes[2] = cx(0, 4);
      lanes[3] = cx(3, -5);
      set_gram_row(0, lanes);
      p_rounding(cx(1044505, 0), cx(-1044505, 0));
      p_rounding(cx(1044480, 0), cx(0, 1044480));
      p_rounding(cx(-1044481, 0), cx(0, -1044481));
      idle(4);
    endfunction

    // Set V[row] of the tile under test by a VLOAD of its lane
    function void set_vector_row(int row, complex_t value);
      complex_t lanes [4];
      int       col = column_of(dut_index);
      for (int n = 0; n < 4; n++)
        lanes[n] = vect[4*(col/4)+n][row];
      lanes[col % 4] = value;
      op_vload(row, col / 4, lanes);
    endfunction

    // Set G[4 sel .. 4 sel + 3] of the tile under test by a VLOAD of its row
    function void set_gram_row(int sel, complex_t lanes [4]);
      op_vload(column_of(dut_index), sel, lanes);
    endfunction

    // Run a YACC chain whose t reaches the given components exactly, in the
    // order unit 0 re, unit 0 im, unit 1 re, unit 1 im. V must be 0, 2^14
    // and 2^7 in rows 0, 1 and 2, so that the terms are 0, 128 h and h.
    // Sixteen terms reach at most 2^28, so the chain repeats row 1 to pass
    // the 20-bit range of t20.
    function void y_targets(longint target [4]);
      longint coarse [4];
      longint fine [4];
      longint terms = 1;
      for (int n = 0; n < 4; n++) begin
        coarse[n] = target[n] / 128;
        fine[n] = target[n] - 128 * coarse[n];
        if ((magnitude(coarse[n]) + 32766) / 32767 > terms)
          terms = (magnitude(coarse[n]) + 32766) / 32767;
      end
      op_yacc(0, corner16(), corner16(), 1'b0);
      for (int k = 0; k < terms; k++) begin
        longint part [4];
        for (int n = 0; n < 4; n++) begin
          longint rest = coarse[n] - (coarse[n] / terms) * terms;
          part[n] = coarse[n] / terms;
          if (k < magnitude(rest))
            part[n] += (rest < 0) ? -1 : 1;
        end
        op_yacc(1, cx(part[0], part[1]), cx(part[2], part[3]), 1'b0);
      end
      op_yacc(2, cx(fine[0], fine[1]), cx(fine[2], fine[3]), 1'b1);
      if (dut_t[0].re != target[0] || dut_t[0].im != target[1] || dut_t[1].re != target[2] || dut_t[1].im != target[3])
        bench_error(now(), "YACC chain misses its target");
      idle_until(yacc_last + Y_READY);
      op_rdy();
      idle(READ_LATENCY);
    endfunction

    // A P chain with one term at a rounding point
    function void p_rounding(complex_t y0, complex_t y1);
      for (int k = 0; k < width; k++)
        op_pacc(k, (k == 0) ? y0 : zero(), (k == 0) ? y1 : zero(), k == width - 1);
      idle_until(pacc_last + P_READY);
      op_rdy();
      idle(READ_LATENCY);
    endfunction

    // Y and P chains with idle cycles between their terms, on both units,
    // at four widths and tiles
    function void plan_gaps();
      int tiles [4] = '{5, 10, 2, 8};
      int widths [4] = '{16, 8, 6, 2};
      power_up(tiles[0]);
      for (int n = 0; n < 4; n++) begin
        if (n > 0)
          plan_reset(4, tiles[n]);
        set_gaps(40, 1'b1, n % 2 == 1);
        op_config(widths[n], n == 0);
        note($sformatf("chains with gaps at L' = %0d, tile %s", widths[n], tile_name(dut_index)));
        op_rdy();
        idle(1);
        load_eigenvectors(1'b0, 16);
        load_inverses(24);
        check_columns();
        precoder_stage(8, 19);
        precoder_stage(2, 32);

        // every term apart, and long gaps
        set_gaps(100, 1'b0, n % 2 == 0);
        precoder_stage(2, 24);
      end
      idle(4);
    endfunction

    // Resets in mid-operation, each followed by CONFIG and a result at once
    function void plan_resets();
      longint values [4] = '{0, 0, 0, 0};
      int     start = 0;
      power_up(1);

      // during APPLY
      op_config(16, 1'b1);
      note("reset during APPLY");
      op_rdv(column_of(dut_index));
      load_eigenvectors(1'b0, 16);
      upstream_sum(28);
      idle(MAC_WRITE);
      values = '{1 << 23, 1 << 22, 3 << 21, 5 << 20};
      for (int sel = 0; sel < 4; sel++)
        op_dload(sel, values);
      start = now();
      jacobi_step(1'b0);
      truncate(start + 21);
      plan_reset(4, 13);

      // CONFIG in the first cycle after reset, then READ
      op_config(16, 1'b1);
      note("CONFIG in the first cycle after reset, b5");
      op_read(column_of(dut_index), 0);
      idle(2);
      load_eigenvectors(1'b0, 16);
      upstream_sum(28);
      idle(MAC_WRITE);
      start = now();
      sweep(1, 1'b0);

      // during UADD with results in flight
      note("reset during UADD");
      op_uadd(0, column_of(dut_index) & ~1, random_complex(30), random_complex(30));
      op_uadd(1, column_of(dut_index) & ~1, random_complex(30), random_complex(30));
      plan_reset(5, 10);

      // an operation before CONFIG is ignored
      op_rdv(0);
      op_config(8, 1'b1);
      note("RDV ignored before CONFIG, then CONFIG and RDY, b2");
      op_rdy();
      idle(2);
      upstream_sum(30);
      idle(MAC_WRITE - 1);

      // during the MAXC walk
      op_maxc();
      note("reset during the MAXC walk");
      idle(7);
      plan_reset(4, 3);
      op_config(8, 1'b1);
      op_read(column_of(dut_index), 1);
      idle(2);

      // around the MAXC result
      for (int offset = MAXC_LATENCY - 2; offset <= MAXC_LATENCY + 2; offset++) begin
        upstream_sum(31);
        idle(MAC_WRITE - 1);
        op_maxc();
        note($sformatf("reset %0d cycles after MAXC", offset));
        idle(offset - 1);
        plan_reset(4 + (offset % 3), (offset % 2 == 0) ? 10 : 3);
        op_config(8, 1'b1);
        op_rdv(column_of(dut_index));
        idle(2);
      end

      // during the SHIFT walk
      upstream_sum(31);
      idle(MAC_WRITE - 1);
      op_maxc();
      idle(MAXC_LATENCY);
      put(OP_SHIFT, 0, 0, {122'd0, 6'(-3)});
      note("reset during the SHIFT walk");
      idle(6);
      plan_reset(4, 11);
      op_config(8, 1'b1);
      op_rdv(column_of(dut_index));
      idle(1);
      check_columns();

      // during YACC. D is loaded again after every reset.
      load_eigenvectors(1'b0, 16);
      values = '{1 << 23, 1 << 22, 3 << 21, 5 << 20};
      for (int sel = 0; sel < 2; sel++)
        op_dload(sel, values);
      note("reset during YACC");
      for (int i = 0; i < 5; i++)
        op_yacc(i, corner16(), corner16(), 1'b0);
      plan_reset(6, 3);
      op_config(8, 1'b0);
      op_rdy();
      idle(1);
      load_eigenvectors(1'b0, 16);
      load_inverses(24);
      precoder_stage(1, 19);

      // after the YACC that forms Y, before Y is formed
      for (int i = 0; i < width; i++)
        op_yacc(i, corner16(), corner16(), i == width - 1);
      note("reset before Y is formed");
      idle(2);
      plan_reset(4, 10);
      op_config(8, 1'b0);
      op_rdy();
      idle(1);
      load_eigenvectors(1'b0, 16);
      load_inverses(24);
      precoder_stage(1, 24);

      // during PACC and while P is formed
      for (int i = 0; i < width; i++)
        op_yacc(i, corner16(), corner16(), i == width - 1);
      idle_until(yacc_last + Y_READY);
      op_rdy();
      idle(2);
      for (int k = 0; k < 5; k++)
        op_pacc(k, random_complex(24), random_complex(24), 1'b0);
      note("reset during PACC");
      plan_reset(4, 11);
      op_config(8, 1'b0);
      op_rdy();
      idle(1);
      load_eigenvectors(1'b0, 16);
      load_inverses(31);
      precoder_stage(1, 24);
      for (int i = 0; i < width; i++)
        op_yacc(i, corner16(), corner16(), i == width - 1);
      idle_until(yacc_last + Y_READY);
      op_rdy();
      idle(2);
      for (int k = 0; k < width; k++)
        op_pacc(k, random_complex(24), random_complex(24), k == width - 1);
      note("reset while P is formed");
      idle(1);
      plan_reset(4, 10);
      op_config(8, 1'b0);
      op_rdy();
      idle(2);

      // APPLY streams stopped by an abort, then CONFIG after the sequencer's
      // 16 cycles
      for (int n = 0; n < 2; n++) begin
        op_config(16, 1'b1);
        note($sformatf("APPLY stopped after %0d sub-steps", (n == 0) ? 15 : 47));
        op_rdy();
        idle(1);
        load_eigenvectors(1'b0, 16);
        upstream_sum(28);
        idle(MAC_WRITE);
        jacobi_step(1'b0, 1'b0, (n == 0) ? 15 : 47);
        idle(16);
      end
      op_config(6, 1'b1);
      op_rdv(column_of(dut_index));
      idle(1);
      check_columns();

      // during GRAM, then a whole Gram sum
      gram_sum(1'b0, 1'b0);
      truncate(now() - 29);
      plan_reset(4, 9);
      op_config(4, 1'b1);
      note("reset during GRAM, then GRAM again at L' = 4, b1");
      op_read(1, 3);
      gram_sum(1'b1, 1'b1);
      idle(1);
      upstream_sum(26);
      idle(MAC_WRITE);
      check_columns();
      idle(4);
    endfunction

  endclass

  tile_plan plan = new();
  bit       planned = 1'b0;

  //--------------------------------------------------------------------------
  // Workload, a recorded operation stream with its partner and ring inputs

  logic [31:0]  case_setup [0:8];
  logic [143:0] case_ops [0:CASE_LINES-1];
  logic [143:0] case_gather [0:CASE_ROWS-1];
  logic [127:0] case_pair_in [0:CASE_ROWS-1];
  logic [127:0] case_ring_in [0:CASE_ROWS-1];
  logic [127:0] case_pair_out [0:CASE_ROWS-1];
  logic [127:0] case_ring_out [0:CASE_ROWS-1];

  function automatic void plan_workload();
    string     folder = "tests/cases/tile_workload";
    int        base = 0;
    bit        seen_ops [16] = '{default: 1'b0};
    stimulus_t entry = '0;
    void'($value$plusargs("case=%s", folder));
    foreach (case_setup[n])
      case_setup[n] = 32'd0;
    $readmemh({folder, "/setup.hex"}, case_setup);
    if (case_setup[1] == 0 || case_setup[3] == 0 || case_setup[3] > CASE_LINES
        || case_setup[4] > CASE_ROWS || case_setup[5] > CASE_ROWS || case_setup[6] > CASE_ROWS
        || case_setup[7] > CASE_ROWS || case_setup[8] > CASE_ROWS) begin
      plan.bench_error(0, $sformatf("no usable case in %s", folder));
      plan.power_up(1);
      return;
    end
    $readmemh({folder, "/ops.hex"}, case_ops);
    $readmemh({folder, "/gather.hex"}, case_gather);
    $readmemh({folder, "/pair_in.hex"}, case_pair_in);
    $readmemh({folder, "/ring_in.hex"}, case_ring_in);
    $readmemh({folder, "/pair_out.hex"}, case_pair_out);
    $readmemh({folder, "/ring_out.hex"}, case_ring_out);

    plan.power_up(case_setup[0]);
    base = plan.now();
    plan.note($sformatf("workload of %s at L' = %0d%s: %0d cycles, %0d results", plan.tile_name(case_setup[0]),
                   case_setup[1], case_setup[2] ? " as tail" : "", case_setup[3], case_setup[4]));
    for (int c = 0; c < case_setup[3]; c++) begin
      entry.reset_n = 1'b1;
      entry.index = case_setup[0][3:0];
      entry.valid = case_ops[c][140];
      entry.op = case_ops[c][139:136];
      entry.idx = case_ops[c][135:132];
      entry.sel = case_ops[c][131:128];
      entry.data = case_ops[c][127:0];
      if (entry.valid && !seen_ops[entry.op]) begin
        plan.note($sformatf("first %s", OP_NAMES[entry.op]));
        seen_ops[entry.op] = 1'b1;
      end
      plan.stimulus.push_back(entry);
    end
    plan.last_entry = entry;
    for (int n = 0; n < case_setup[4]; n++)
      plan.expect_gather(base + case_gather[n][143:128], case_gather[n][127:0]);
    for (int n = 0; n < case_setup[5]; n++)
      plan.drive_pair(base + case_pair_in[n][127:112], case_pair_in[n][99:96], case_pair_in[n][95:0]);
    for (int n = 0; n < case_setup[6]; n++)
      plan.drive_ring(base + case_ring_in[n][127:112], case_ring_in[n][99:96], case_ring_in[n][107:104], case_ring_in[n][95:0]);
    for (int n = 0; n < case_setup[7]; n++)
      plan.expect_pair(base + case_pair_out[n][127:112], case_pair_out[n][99:96], case_pair_out[n][95:0]);
    for (int n = 0; n < case_setup[8]; n++)
      plan.expect_ring(base + case_ring_out[n][127:112], case_ring_out[n][99:96], case_ring_out[n][107:104], case_ring_out[n][95:0]);
  endfunction

  //--------------------------------------------------------------------------
  // Check the outputs of each cycle, then drive its inputs, both at the
  // falling edge

  bit           gather_seen = 1'b0;
  logic [127:0] gather_held = 128'd0;
  bit           pair_seen = 1'b0;
  logic [99:0]  pair_held = 100'd0;
  bit           ring_seen = 1'b0;
  logic [103:0] ring_held = 104'd0;

  function automatic void check_gather();
    logic [127:0] wanted = 128'd0;
    if (plan.gather_expect.exists(cycle)) begin
      wanted = plan.gather_expect[cycle];
      checked_gather++;
      if (gather_valid !== 1'b1)
        fail($sformatf("gather_valid %b, expected a result %h", gather_valid, wanted));
      else if (gather_data !== wanted)
        fail($sformatf("gather_data %h, expected %h", gather_data, wanted));
      gather_held = (gather_valid === 1'b1) ? gather_data : wanted;
      gather_seen = 1'b1;
    end else if (plan.gather_maybe.exists(cycle) && gather_valid === 1'b1) begin
      wanted = plan.gather_maybe[cycle];
      checked_gather++;
      if (gather_data !== wanted)
        fail($sformatf("gather_data %h in reset, expected %h", gather_data, wanted));
      gather_held = gather_data;
      gather_seen = 1'b1;
    end else if (gather_valid !== 1'b0) begin
      fail($sformatf("gather_valid %b with no result due, data %h", gather_valid, gather_data));
      gather_held = gather_data;
    end else if (plan.gather_loaded.exists(cycle) && gather_data === plan.gather_loaded[cycle]) begin
      // A result due in the third cycle of a reset loads the data with the valid low.
      gather_held = gather_data;
    end else if (gather_seen && gather_data !== gather_held) begin
      fail($sformatf("gather_data %h while valid is low, last result %h", gather_data, gather_held));
      gather_held = gather_data;
    end
  endfunction

  function automatic void check_pair();
    logic [99:0] seen = {pair_out_idx, pair_out_data};
    logic [99:0] wanted = 100'd0;
    if (plan.pair_expect.exists(cycle)) begin
      wanted = plan.pair_expect[cycle];
      checked_pair++;
      if (pair_out_valid !== 1'b1)
        fail($sformatf("pair_out_valid %b, expected row %0d", pair_out_valid, wanted[99:96]));
      else if (seen !== wanted)
        fail($sformatf("pair_out row %0d %h, expected row %0d %h", seen[99:96], seen[95:0], wanted[99:96], wanted[95:0]));
      pair_held = (pair_out_valid === 1'b1) ? seen : wanted;
      pair_seen = 1'b1;
    end else if (plan.pair_maybe.exists(cycle) && pair_out_valid === 1'b1) begin
      wanted = plan.pair_maybe[cycle];
      checked_pair++;
      if (seen !== wanted)
        fail($sformatf("pair_out row %0d %h in reset, expected row %0d %h", seen[99:96], seen[95:0], wanted[99:96], wanted[95:0]));
      pair_held = seen;
      pair_seen = 1'b1;
    end else if (pair_out_valid !== 1'b0) begin
      fail($sformatf("pair_out_valid %b with no row due, row %0d", pair_out_valid, pair_out_idx));
      pair_held = seen;
    end else if (pair_seen && seen !== pair_held) begin
      fail($sformatf("pair_out row %0d %h while valid is low, last row %0d %h", seen[99:96], seen[95:0], pair_held[99:96], pair_held[95:0]));
      pair_held = seen;
    end
  endfunction

  function automatic void check_ring();
    logic [103:0] seen = {ring_out_idx, ring_out_tag, ring_out_data};
    logic [103:0] wanted = 104'd0;
    if (plan.ring_expect.exists(cycle)) begin
      wanted = plan.ring_expect[cycle];
      checked_ring++;
      if (ring_out_valid !== 1'b1)
        fail($sformatf("ring_out_valid %b, expected row %0d", ring_out_valid, wanted[103:100]));
      else if (seen !== wanted)
        fail($sformatf("ring_out row %0d tag %0d %h, expected row %0d tag %0d %h", seen[103:100], seen[99:96], seen[95:0],
                       wanted[103:100], wanted[99:96], wanted[95:0]));
      ring_held = (ring_out_valid === 1'b1) ? seen : wanted;
      ring_seen = 1'b1;
    end else if (plan.ring_maybe.exists(cycle) && ring_out_valid === 1'b1) begin
      wanted = plan.ring_maybe[cycle];
      checked_ring++;
      if (seen !== wanted)
        fail($sformatf("ring_out row %0d tag %0d %h in reset, expected row %0d tag %0d %h", seen[103:100], seen[99:96], seen[95:0],
                       wanted[103:100], wanted[99:96], wanted[95:0]));
      ring_held = seen;
      ring_seen = 1'b1;
    end else if (ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid %b with no row due, row %0d tag %0d", ring_out_valid, ring_out_idx, ring_out_tag));
      ring_held = seen;
    end else if (ring_seen && seen !== ring_held) begin
      fail($sformatf("ring_out row %0d tag %0d %h while valid is low, last row %0d tag %0d %h", seen[103:100], seen[99:96], seen[95:0],
                     ring_held[103:100], ring_held[99:96], ring_held[95:0]));
      ring_held = seen;
    end
  endfunction

  function automatic void drive_inputs();
    stimulus_t entry = plan.last_entry;
    if (cycle < plan.stimulus.size())
      entry = plan.stimulus[cycle];
    else begin
      entry.reset_n = 1'b1;
      entry.valid = 1'b0;
    end
    rst_n = entry.reset_n;
    tile_index = entry.index;
    bcast_valid = entry.valid;
    bcast_op = entry.op;
    bcast_idx = entry.idx;
    bcast_sel = entry.sel;
    bcast_data = entry.data;
    pair_in_valid = plan.pair_drive.exists(cycle);
    if (pair_in_valid)
      {pair_in_idx, pair_in_data} = plan.pair_drive[cycle];
    ring_in_valid = plan.ring_drive.exists(cycle);
    if (ring_in_valid)
      {ring_in_idx, ring_in_tag, ring_in_data} = plan.ring_drive[cycle];
  endfunction

  always @(negedge clk) begin
    if (planned) begin
      if (plan.progress.exists(cycle))
        $display("[%0d] %s", cycle, plan.progress[cycle]);
      if (cycle >= JUDGE_FROM) begin
        check_gather();
        check_pair();
        check_ring();
      end
      drive_inputs();
      cycle++;
    end
  end

  //--------------------------------------------------------------------------
  // Run selection

  string test = "";

  function automatic int unsigned seed_of(string name);
    int unsigned seed = 32'h811C9DC5;
    for (int n = 0; n < name.len(); n++)
      seed = (seed ^ name[n]) * 32'h01000193;
    return (seed == 0) ? 32'h9E3779B9 : seed;
  endfunction

  initial begin : main
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    plan.random_state = seed_of(test);
    plan.clear_model();
    case (test)
      "workload": plan_workload();
      "width16": begin
        plan.set_gaps(25, 1'b0, 1'b1);
        plan.plan_width(16, 15, 5);
      end
      "width8": begin
        plan.set_gaps(25, 1'b0, 1'b0);
        plan.plan_width(8, 8, 3);
      end
      "width6": begin
        plan.set_gaps(25, 1'b0, 1'b1);
        plan.plan_width(6, 10, 2);
      end
      "width4": begin
        plan.set_gaps(25, 1'b0, 1'b0);
        plan.plan_width(4, 1, 9);
      end
      "width2": begin
        plan.set_gaps(25, 1'b0, 1'b1);
        plan.plan_width(2, 8, 0);
      end
      "gaps":     plan.plan_gaps();
      "inactive": plan.plan_inactive();
      "kept":     plan.plan_kept();
      "limits":   plan.plan_limits();
      "resets":   plan.plan_resets();
      default: begin
        plan.bench_error(0, $sformatf("unknown test '%s'", test));
        plan.power_up(1);
      end
    endcase
    $display("[0] test %s, %0d cycles at %0.5f ns, seed %h", test, plan.stimulus.size(), period_ns, seed_of(test));
    planned = 1'b1;

    wait (cycle >= plan.stimulus.size() + TAIL_CYCLES);
    $display("[%0d] checked %0d gather results, %0d partner rows and %0d ring rows", cycle, checked_gather, checked_pair, checked_ring);
    if (errors + plan.errors == 0 && checked_gather + checked_pair + checked_ring == 0)
      fail("no result was checked");
    if (errors + plan.errors == 0)
      $display("BENCH PASS");
    else if (plan.errors > 0)
      $display("BENCH FAIL: %0d errors, first at %s", errors + plan.errors, plan.first_error);
    else
      $display("BENCH FAIL: %0d errors, first at %s", errors, first_error);
    $finish;
  end

  initial begin : watchdog
    wait (planned);
    #((plan.stimulus.size() + TAIL_CYCLES + WATCHDOG_MARGIN) * period_ns);
    $display("BENCH FAIL: watchdog after %0d cycles, %0d errors", cycle, errors + plan.errors);
    $finish;
  end

endmodule
