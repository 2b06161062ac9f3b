// Subband sequencer

module epc_sequencer #(
  parameter MAC_UNITS = 2
) (
  input                clk,
  input                rst_n,
  input                scan_en,
  input                job_valid,
  output               job_ready,
  input  [1:0]         job_kind,
  input  [4:0]         job_subband,
  input  [4:0]         job_layers,
  input  [31:0]        job_sigma2,
  input                job_upstream,
  input                job_send,
  input                job_abort,
  output reg           job_done,
  output [5:0]         job_shift,
  output               row_req,
  output [3:0]         row_antenna,
  output [1:0]         row_beat,
  input                row_valid,
  input  [127:0]       row_data,
  input                gin_valid,
  input  [127:0]       gin_data,
  output               gin_pop,
  output               gout_valid,
  output [127:0]       gout_data,
  input                gout_ready,
  input                ein_valid,
  input  [127:0]       ein_data,
  output               ein_pop,
  output               eout_valid,
  output [127:0]       eout_data,
  input                eout_ready,
  output               pout_valid,
  output [127:0]       pout_data,
  input                pout_ready,
  output [4:0]         ring_width,
  output               busy,
  output               tile_bcast_valid,
  output [3:0]         tile_bcast_op,
  output [3:0]         tile_bcast_idx,
  output [3:0]         tile_bcast_sel,
  output [127:0]       tile_bcast_data,
  input  [16*128-1:0]  tile_gather_data
);

  // Tile timing, in cycles after the operation is in the tiles' input
  // registers: gather output of READ, RDV and RDY, of UADD through the MAC
  // pipeline and of the MAXC walk; MAC result written to the column; Y and
  // P in the holding register after the last YACC or PACC; last ring write
  // after the last APPLY; end of the SHIFT walk.
  localparam TILE_GATHER = 1;
  localparam UADD_GATHER = 5;
  localparam MAXC_GATHER = 18;
  localparam MAC_WRITE = 5;
  localparam Y_FORM = (MAC_UNITS == 1) ? 11 : 10;
  localparam P_FORM = (MAC_UNITS == 1) ? 6 : 5;
  localparam APPLY_DRAIN = 6;
  localparam SINGLE_DRAIN = 9;
  localparam SHIFT_CYCLES = 17;

  // An operation decided in cycle c is on the broadcast register in c+1
  // and in the tiles' input registers in c+3. A gather result reaches the
  // lane selection through two more registers in the strip.
  localparam GATHER_STAGE = 2;
  localparam ARRIVAL = 3 + TILE_GATHER + GATHER_STAGE;
  localparam UADD_ARRIVAL = 3 + UADD_GATHER + GATHER_STAGE;
  localparam MAXC_ARRIVAL = 3 + MAXC_GATHER + GATHER_STAGE;
  localparam MAXC_COUNT = MAC_WRITE - 1;

  localparam SPACING = (MAC_UNITS == 1) ? 2 : 1;
  localparam [3:0] APPLY_LAST = (12 + MAC_UNITS - 1) / MAC_UNITS - 1;
  localparam [2:0] LAST_SWEEP = 3'd5;
  localparam [7:0] ABORT_WAIT = 8'd13;

  localparam [3:0] OP_CONFIG = 4'd1;
  localparam [3:0] OP_GRAM = 4'd2;
  localparam [3:0] OP_UADD = 4'd3;
  localparam [3:0] OP_READ = 4'd4;
  localparam [3:0] OP_RDV = 4'd5;
  localparam [3:0] OP_MAXC = 4'd6;
  localparam [3:0] OP_SHIFT = 4'd7;
  localparam [3:0] OP_PAIRS = 4'd8;
  localparam [3:0] OP_APPLY = 4'd9;
  localparam [3:0] OP_TURN = 4'd10;
  localparam [3:0] OP_VLOAD = 4'd11;
  localparam [3:0] OP_DLOAD = 4'd12;
  localparam [3:0] OP_YACC = 4'd13;
  localparam [3:0] OP_PACC = 4'd14;
  localparam [3:0] OP_RDY = 4'd15;

  localparam [1:0] FORWARD = 2'd0;
  localparam [1:0] TAIL = 2'd1;
  localparam [1:0] RETURN = 2'd2;

  localparam [4:0] S_IDLE = 5'd0;
  localparam [4:0] S_CONFIG = 5'd1;
  localparam [4:0] S_GRAM = 5'd2;
  localparam [4:0] S_UADD = 5'd3;
  localparam [4:0] S_SEND = 5'd4;
  localparam [4:0] S_NORM = 5'd5;
  localparam [4:0] S_READ = 5'd6;
  localparam [4:0] S_ROTATE = 5'd7;
  localparam [4:0] S_APPLY = 5'd8;
  localparam [4:0] S_DRAIN = 5'd9;
  localparam [4:0] S_EIGEN = 5'd10;
  localparam [4:0] S_VOUT = 5'd11;
  localparam [4:0] S_DOUT = 5'd12;
  localparam [4:0] S_VIN = 5'd13;
  localparam [4:0] S_YACC = 5'd14;
  localparam [4:0] S_RDYY = 5'd15;
  localparam [4:0] S_PACC = 5'd16;
  localparam [4:0] S_FINISH = 5'd17;
  localparam [4:0] S_ABORT = 5'd18;

  localparam [3:0] C_NONE = 4'd0;
  localparam [3:0] C_UADD = 4'd1;
  localparam [3:0] C_MAXC = 4'd2;
  localparam [3:0] C_PIVOT = 4'd3;
  localparam [3:0] C_EIGEN = 4'd4;
  localparam [3:0] C_VROW = 4'd5;
  localparam [3:0] C_DBEAT = 4'd6;
  localparam [3:0] C_YCAP = 4'd7;
  localparam [3:0] C_PCAP = 4'd8;

  reg [4:0]  state;
  reg [7:0]  count;

  // Job fields
  reg [1:0]  kind;
  reg [4:0]  layers;
  reg [4:0]  width;
  reg [31:0] sigma2;
  reg        upstream;
  reg        send;
  reg [5:0]  shift;

  wire [3:0]  half = width[4:1];
  wire [2:0]  row_beats = half[3:1] + {2'd0, half[0]};
  wire [7:0]  active = 8'hff >> (4'd8 - half);
  wire [15:0] active_tiles = {active, active};
  wire        is_tail = (kind == TAIL);
  wire        gout_capture = (kind == FORWARD) && send;
  wire        eout_capture = is_tail && send;

  // Job constants, set at CONFIG
  reg  [3:0] bottom_offset;
  reg  [3:0] last_pair;
  reg  [3:0] last_column;
  reg  [1:0] last_beat;

  wire idle = (state == S_IDLE);
  wire accept = idle && job_valid;

  // Take an abort a cycle late, from a register, and hold every operation
  // and pop from the cycle it arrives
  reg  abort_q;
  wire stop = abort_q && !idle && (state != S_ABORT);
  wire halt = job_abort || abort_q;

  always @(posedge clk) begin
    if (!rst_n)
      abort_q <= 1'b0;
    else
      abort_q <= job_abort;
  end

  // Copy the job
  always @(posedge clk) begin
    if (!rst_n) begin
      kind <= FORWARD;
      layers <= 5'd16;
      width <= 5'd16;
      upstream <= 1'b0;
      send <= 1'b0;
    end else if (accept) begin
      kind <= job_kind;
      layers <= job_layers;
      width <= job_layers + {4'd0, job_layers[0]};
      upstream <= job_upstream;
      send <= job_send;
    end
  end

  always @(posedge clk) begin
    if (accept)
      sigma2 <= job_sigma2;
  end

  // Size the job
  always @(posedge clk) begin
    if (state == S_CONFIG) begin
      bottom_offset <= 4'd8 - half;
      last_pair <= half - 4'd1;
      last_column <= width[3:0] - 4'd1;
      last_beat <= row_beats[1:0] - 2'd1;
    end
  end

  // Loop counters
  reg [3:0] uadd_row;
  reg [3:0] uadd_column;
  reg [3:0] step;
  reg [2:0] sweep;
  reg [2:0] group;
  reg [3:0] substep;
  reg [2:0] pair;
  reg [4:0] load_row;
  reg [1:0] load_beat;

  // Gather capture state
  reg [3:0]  cap_mode;
  reg [3:0]  cap_index;
  reg [4:0]  cap_row;
  reg [3:0]  outstanding;
  reg [3:0]  available;
  reg [3:0]  tile_row;
  reg        tile_row_valid;
  reg        p_pending;
  reg        p_arrived;
  reg [4:0]  d_count;

  reg        g_new;
  reg [3:0]  g_kind;
  reg [3:0]  g_index;
  reg [3:0]  g_row;
  reg        g_gout;
  reg        g_eout;
  reg        g_pout;
  reg        p_full;

  wire [127:0] gathered;
  wire [61:0]  even_data;
  wire [61:0]  odd_data;
  wire [63:0]  tags;

  // Gather operations in flight, RDV and RDY, and UADD
  reg [ARRIVAL-1:0]   flight_valid;
  reg [4*ARRIVAL-1:0] flight_row;
  wire       arrive = flight_valid[ARRIVAL-1];
  wire [3:0] arrive_row = flight_row[4*ARRIVAL-1:4*ARRIVAL-4];
  wire       in_flight = |flight_valid;

  reg [UADD_ARRIVAL-1:0] uadd_flight;
  wire       uadd_arrive = uadd_flight[UADD_ARRIVAL-1];

  // Gram beats behind the gather register. A beat that gout does not take
  // at once moves on into a two-entry queue, so that the gather register
  // is free for the next UADD sum. Beats leave the queue first.
  wire [1:0]   spill_count;
  wire         spill_valid;
  wire [127:0] spill_data;
  wire gout_take = gout_ready && !abort_q && (spill_valid || g_gout);
  wire spill_pop = gout_take && spill_valid;
  wire gout_direct = gout_take && !spill_valid;
  wire spill_push = g_gout && !gout_direct && ((spill_count != 2'd2) || spill_pop);

  // Gather register consumers
  wire pout_take = !p_full || pout_ready;
  wire gather_free = !(g_gout && !gout_direct && !spill_push) && !(g_eout && !eout_ready) && !(g_pout && !pout_take);
  wire gather_busy = g_gout || g_eout || g_pout;

  // Row feeder
  wire         feed_valid;
  wire         feed_last;
  wire [3:0]   feed_idx;
  wire [3:0]   feed_sel;
  wire [127:0] feed_data;

  // CORDIC and divider
  wire        cordic_valid;
  wire [2:0]  cordic_pair;
  wire [19:0] cordic_c;
  wire [39:0] cordic_s;
  wire        divider_valid;
  wire [3:0]  divider_layer;
  wire [30:0] divider_d;

  // Count the Y and P stage from RDY of the Y values
  wire [7:0] y_offset = count - (ARRIVAL - 1);

  // A single row pair finishes in a second window of the tile's schedule
  wire [7:0] drain_count = (half == 4'd1) ? SINGLE_DRAIN - 1 : APPLY_DRAIN - 1;

  // The next pair's YACC operations start right after the last PACC, and
  // RDY of the P values goes into a hole that the feeder leaves after the
  // first beat. At small widths that hole would come after the last YACC,
  // so the YACC operations then start after RDY instead, and RDY never
  // follows the YACC that forms Y. The feeder starts a cycle before the
  // pattern slot of its first operation, since its operations leave six
  // cycles after the start.
  wire [7:0] pacc_end = ARRIVAL + SPACING * ({3'd0, width} - 8'd1);
  wire       narrow = (MAC_UNITS == 1) ? (half == 4'd1) : (half <= 4'd2);
  wire [7:0] feed_slot = narrow ? pacc_end + P_FORM - 5 : pacc_end + SPACING - 6;
  wire [7:0] next_feed_count = feed_slot - 8'd1;
  wire [7:0] pacc_exit = (feed_slot > pacc_end) ? feed_slot : pacc_end;

  // Capture gathered results at fixed times after the gather operation, or
  // as the gather register frees
  wire row_ready = tile_row_valid && (tile_row == cap_row[3:0]);
  reg  capture_timed;
  reg  capture_flow;

  always @(*) begin
    capture_timed = 1'b0;
    capture_flow = 1'b0;
    case (cap_mode)
      C_UADD: capture_flow = (available != 4'd0) || uadd_arrive;
      C_MAXC: capture_timed = (state == S_NORM) && (count == MAXC_COUNT + MAXC_ARRIVAL);
      C_PIVOT: capture_timed = (state == S_ROTATE) && (count >= ARRIVAL - 1) && ({1'b0, cap_index} < {1'b0, half});
      C_EIGEN: capture_timed = (state == S_EIGEN) && (count >= ARRIVAL) && (cap_index <= last_column);
      C_VROW: capture_flow = row_ready && !arrive && (cap_row < width);
      C_DBEAT: capture_flow = (d_count == width) && ({1'b0, cap_index} < {2'd0, row_beats});
      C_YCAP: capture_timed = (state == S_PACC) && (y_offset == SPACING * cap_index) && ({1'b0, cap_index} < width);
      C_PCAP: capture_flow = (p_arrived || arrive) && (cap_index < 4'd12);
      default: capture_timed = 1'b0;
    endcase
  end

  wire capture = capture_timed || (capture_flow && gather_free);

  // Step the capture index
  wire       index_wrap = (cap_mode == C_UADD) ? (cap_index == last_pair) :
                          (cap_mode == C_VROW) ? (cap_index == {2'd0, last_beat}) :
                          1'b0;
  wire [3:0] index_step = index_wrap ? 4'd0 : cap_index + 4'd1;
  wire [4:0] row_step = (cap_mode == C_VROW && index_wrap) ? cap_row + 5'd1 : cap_row;

  // Operation of this cycle
  reg        issue;
  reg [3:0]  issue_op;
  reg [3:0]  issue_idx;
  reg [3:0]  issue_sel;
  reg [4:0]  issue_source;
  reg [127:0] control_data;
  reg        flight_push;
  reg [3:0]  flight_push_row;

  // A tile pair takes its next UADD m beats later, and that sum overwrites
  // the previous one on the way to the lane selection. Issue a UADD only
  // while the sums that must be captured before it arrives fit in the
  // gather register and the queue, even if gout stops taking beats now:
  // sums not yet passed to gout, less those passed in this cycle, at most
  // m + 2. Without stalls this allows a UADD every cycle.
  wire uadd_taken = capture && (cap_mode == C_UADD);
  wire [4:0] uadd_pending = {1'b0, outstanding} + {4'd0, g_gout} + {3'd0, spill_count} - {4'd0, gout_take};
  wire uadd_room = (uadd_pending <= {1'b0, half} + 5'd2);
  wire last_uadd = (uadd_row == width[3:0] - 4'd1) && (uadd_column == width[3:0] - 4'd2);
  wire uadd_go = (state == S_UADD) && (count != 8'd0) && (!upstream || gin_valid) && (!gout_capture || uadd_room);
  wire last_step = (step == width[3:0] - 4'd2) && (sweep == LAST_SWEEP);
  wire last_group = ({1'b0, group} == last_pair) && (substep == APPLY_LAST);
  wire last_load = (load_row == width) && (load_beat == last_beat);
  wire vout_live = (state == S_VOUT) && (cap_row < width);
  wire rdv_replay = vout_live && !in_flight && !g_new && !row_ready;
  wire rdv_ahead = vout_live && !in_flight && !g_new && capture && (cap_row + 5'd1 < width);
  wire pairs_go = (state == S_ROTATE) && cordic_valid && (cordic_pair[0] || ({1'b0, cordic_pair} == last_pair));

  // RDY of the P values goes into the first free slot once P is formed,
  // which is inside the next pair's YACC operations
  reg  [2:0] rdyp_wait;
  reg        rdyp_wanted;
  wire       last_pacc = g_new && (g_kind == C_YCAP) && ({1'b0, g_index} == width - 5'd1);
  wire       rdyp_go = rdyp_wanted && (rdyp_wait == 3'd0) && !feed_valid;
  wire       rdyy_go = (state == S_RDYY) && (count >= Y_FORM - 1) && !rdyp_wanted && !p_pending && !gather_busy;

  // Find the shift that puts the largest component into [1, 2)
  reg [4:0] top_bit;
  integer b;

  always @(*) begin
    top_bit = 5'd0;
    for (b = 1; b < 31; b = b + 1) begin
      if (gathered[b])
        top_bit = b[4:0];
    end
  end

  wire [5:0] norm_shift = (gathered[30:0] == 31'd0) ? 6'd0 : 6'd23 - {1'b0, top_bit};

  // Build the rotation fields
  wire [59:0] cordic_word = {cordic_s, cordic_c};
  wire [59:0] apply_coef = group[0] ? odd_data[59:0] : even_data[59:0];
  wire [2:0]  next_group = group + 3'd1;
  wire        more_groups = ({1'b0, next_group} < half) && (group != 3'd7);
  wire [7:0]  apply_rows = {tags[4*(8+group) +: 4], tags[4*group +: 4]};
  wire [7:0]  next_rows = more_groups ? {tags[4*(8+next_group) +: 4], tags[4*next_group +: 4]} : 8'd0;

  // Choose the operation; a feeder operation or the load that follows a
  // capture takes the cycle first
  always @(*) begin
    issue = 1'b0;
    issue_op = 4'd0;
    issue_idx = 4'd0;
    issue_sel = 4'd0;
    issue_source = 5'd0;
    control_data = 128'd0;
    flight_push = 1'b0;
    flight_push_row = 4'd0;
    if (feed_valid) begin
      issue = 1'b1;
      issue_op = (state == S_GRAM) ? OP_GRAM : OP_YACC;
      issue_idx = feed_idx;
      issue_sel = feed_sel;
      issue_source = 5'b00010;
    end else if (g_new && g_kind == C_VROW) begin
      issue = 1'b1;
      issue_op = OP_VLOAD;
      issue_idx = g_row;
      issue_sel = g_index;
      issue_source = 5'b10000;
    end else if (g_new && g_kind == C_DBEAT) begin
      issue = 1'b1;
      issue_op = OP_DLOAD;
      issue_sel = g_index;
      issue_source = 5'b10000;
    end else if (g_new && g_kind == C_YCAP) begin
      issue = 1'b1;
      issue_op = OP_PACC;
      issue_idx = g_index;
      issue_sel = {3'd0, g_index == width[3:0] - 4'd1};
      issue_source = 5'b10000;
    end else begin
      case (state)
        S_CONFIG: begin
          issue = 1'b1;
          issue_op = OP_CONFIG;
          issue_source = 5'b00001;
          control_data[5:0] = {is_tail, width};
        end
        S_UADD: begin
          issue = uadd_go;
          issue_op = OP_UADD;
          issue_idx = uadd_row;
          issue_sel = uadd_column;
          issue_source = upstream ? 5'b00100 : 5'b00000;
        end
        S_NORM: begin
          if (count == MAXC_COUNT) begin
            issue = 1'b1;
            issue_op = OP_MAXC;
          end else if (count == MAXC_COUNT + MAXC_ARRIVAL + 1) begin
            issue = 1'b1;
            issue_op = OP_SHIFT;
            issue_source = 5'b00001;
            control_data[5:0] = norm_shift;
          end
        end
        S_READ: begin
          issue = 1'b1;
          issue_op = OP_READ;
          issue_source = 5'b00001;
          control_data = {tags[63:32], 32'd0, tags[31:0], tags[31:0]};
        end
        S_ROTATE: begin
          issue = pairs_go;
          issue_op = OP_PAIRS;
          issue_idx = {1'b0, cordic_pair[2:1], 1'b0};
          issue_source = 5'b00001;
          control_data[59:0] = cordic_pair[0] ? even_data[59:0] : cordic_word;
          control_data[123:64] = cordic_pair[0] ? cordic_word : 60'd0;
        end
        S_APPLY: begin
          issue = 1'b1;
          issue_op = OP_APPLY;
          issue_idx = {1'b0, group};
          issue_sel = substep;
          issue_source = 5'b00001;
          control_data[59:0] = apply_coef;
          control_data[80:64] = {more_groups, next_rows, apply_rows};
        end
        S_DRAIN: begin
          if (count == drain_count) begin
            issue = 1'b1;
            issue_op = OP_TURN;
            issue_source = 5'b00001;
            control_data[0] = (half != 4'd1);
          end
        end
        S_EIGEN: begin
          if (count == 8'd0) begin
            issue = 1'b1;
            issue_op = OP_READ;
            issue_source = 5'b00001;
            control_data = {tags[63:32], 32'd0, tags[31:0], tags[31:0]};
          end
        end
        S_VOUT: begin
          issue = rdv_replay || rdv_ahead;
          issue_op = OP_RDV;
          issue_idx = rdv_replay ? cap_row[3:0] : cap_row[3:0] + 4'd1;
          flight_push = rdv_replay || rdv_ahead;
          flight_push_row = issue_idx;
        end
        S_VIN: begin
          issue = ein_valid;
          issue_op = (load_row == width) ? OP_DLOAD : OP_VLOAD;
          issue_idx = (load_row == width) ? 4'd0 : load_row[3:0];
          issue_sel = {2'd0, load_beat};
          issue_source = 5'b01000;
        end
        S_PACC, S_YACC, S_RDYY, S_FINISH: begin
          if (rdyp_go) begin
            issue = 1'b1;
            issue_op = OP_RDY;
            flight_push = 1'b1;
          end else if (state == S_RDYY) begin
            issue = rdyy_go;
            issue_op = OP_RDY;
          end
        end
        default: begin
          issue = 1'b0;
        end
      endcase
    end
  end

  // Start a capture sequence with its gather operation, the rows of V when
  // the eigenvalues are in, and the D beats when every row is taken
  wire eigen_end = capture_timed && (cap_mode == C_EIGEN) && (cap_index == last_column);
  wire vout_end = (state == S_VOUT) && (cap_row == width);
  wire dout_end = capture && (cap_mode == C_DBEAT) && (cap_index == {2'd0, last_beat});
  wire uadd_arm = (state == S_GRAM) && feed_last;
  wire arm_maxc = (state == S_NORM) && (count == MAXC_COUNT);
  wire arm_pivot = (state == S_READ);
  wire arm_eigen = (state == S_EIGEN) && (count == 8'd0);
  wire arm_p = rdyp_go && (state == S_PACC || state == S_YACC || state == S_RDYY || state == S_FINISH);
  wire arm_any = arm_maxc || arm_pivot || arm_eigen || arm_p || rdyy_go || eigen_end || vout_end || uadd_arm;
  wire [3:0] arm_any_mode = ({4{arm_maxc}} & C_MAXC) | ({4{arm_pivot}} & C_PIVOT) | ({4{arm_eigen}} & C_EIGEN) |
                            ({4{arm_p}} & C_PCAP) | ({4{rdyy_go}} & C_YCAP) | ({4{eigen_end}} & C_VROW) |
                            ({4{vout_end}} & C_DBEAT) | ({4{uadd_arm}} & C_UADD);

  // Start the row feeder on a new job, for the first antenna pair, and for
  // the next pair as the current one ends
  wire feed_start = !halt && ((accept && job_kind != RETURN) ||
                               (state == S_DOUT && dout_end) ||
                               (state == S_VIN && ein_valid && last_load) ||
                               (state == S_PACC && count == next_feed_count && pair != 3'd7));

  // Step the phases of the job
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      count <= 8'd0;
    end else if (stop) begin
      state <= S_ABORT;
      count <= 8'd0;
    end else begin
      count <= count + 8'd1;
      case (state)
        S_IDLE: begin
          if (accept)
            state <= S_CONFIG;
        end
        S_CONFIG: begin
          state <= (kind == RETURN) ? S_VIN : S_GRAM;
        end
        S_GRAM: begin
          if (feed_last) begin
            count <= 8'd0;
            if (upstream || gout_capture)
              state <= S_UADD;
            else if (is_tail)
              state <= S_NORM;
            else
              state <= S_SEND;
          end
        end
        S_UADD: begin
          if (uadd_go && last_uadd) begin
            count <= 8'd0;
            state <= is_tail ? S_NORM : S_SEND;
          end
        end
        S_SEND: begin
          if (outstanding == 4'd0 && !g_gout && !spill_valid)
            state <= S_IDLE;
        end
        S_NORM: begin
          if (count == MAXC_COUNT + MAXC_ARRIVAL + SHIFT_CYCLES)
            state <= S_READ;
        end
        S_READ: begin
          count <= 8'd0;
          state <= S_ROTATE;
        end
        S_ROTATE: begin
          if (pairs_go && {1'b0, cordic_pair} == last_pair)
            state <= S_APPLY;
        end
        S_APPLY: begin
          if (last_group) begin
            count <= 8'd0;
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (count == drain_count) begin
            count <= 8'd0;
            state <= last_step ? S_EIGEN : S_READ;
          end
        end
        S_EIGEN: begin
          if (eigen_end)
            state <= S_VOUT;
        end
        S_VOUT: begin
          if (vout_end)
            state <= S_DOUT;
        end
        S_DOUT: begin
          if (dout_end)
            state <= S_YACC;
        end
        S_VIN: begin
          if (ein_valid && last_load)
            state <= S_YACC;
        end
        S_YACC: begin
          if (feed_last) begin
            count <= 8'd0;
            state <= S_RDYY;
          end
        end
        S_RDYY: begin
          if (rdyy_go) begin
            count <= 8'd0;
            state <= S_PACC;
          end
        end
        S_PACC: begin
          if (count == pacc_exit) begin
            count <= 8'd0;
            state <= (pair == 3'd7) ? S_FINISH : S_YACC;
          end
        end
        S_FINISH: begin
          if (!rdyp_wanted && !p_pending && !gather_busy && !p_full)
            state <= S_IDLE;
        end
        S_ABORT: begin
          if (count == ABORT_WAIT)
            state <= S_IDLE;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Signal the end of a job
  always @(posedge clk) begin
    if (!rst_n)
      job_done <= 1'b0;
    else
      job_done <= !halt && (((state == S_SEND) && outstanding == 4'd0 && !g_gout && !spill_valid) ||
                            ((state == S_FINISH) && !rdyp_wanted && !p_pending && !gather_busy && !p_full));
  end

  // Step the loop counters
  always @(posedge clk) begin
    if (state == S_CONFIG) begin
      uadd_row <= 4'd0;
      uadd_column <= 4'd0;
      step <= 4'd0;
      sweep <= 3'd0;
      load_row <= 5'd0;
      load_beat <= 2'd0;
      pair <= 3'd0;
    end

    if (state == S_UADD && uadd_go) begin
      if (uadd_column == width[3:0] - 4'd2) begin
        uadd_column <= 4'd0;
        uadd_row <= uadd_row + 4'd1;
      end else begin
        uadd_column <= uadd_column + 4'd2;
      end
    end

    if (state == S_READ) begin
      group <= 3'd0;
      substep <= 4'd0;
    end

    if (state == S_APPLY) begin
      if (substep == APPLY_LAST) begin
        substep <= 4'd0;
        group <= group + 3'd1;
      end else begin
        substep <= substep + 4'd1;
      end
    end

    if (state == S_DRAIN && count == drain_count) begin
      if (step == width[3:0] - 4'd2) begin
        step <= 4'd0;
        sweep <= sweep + 3'd1;
      end else begin
        step <= step + 4'd1;
      end
    end

    if (state == S_VIN && ein_valid) begin
      if (load_beat == last_beat) begin
        load_beat <= 2'd0;
        load_row <= load_row + 5'd1;
      end else begin
        load_beat <= load_beat + 2'd1;
      end
    end

    if (state == S_PACC && count == pacc_exit)
      pair <= pair + 3'd1;
  end

  // Keep the shift for the divider and the message header
  always @(posedge clk) begin
    if (!rst_n)
      shift <= 6'd0;
    else if (state == S_NORM && count == MAXC_COUNT + MAXC_ARRIVAL + 1)
      shift <= norm_shift;
  end

  // Track the capture sequence
  always @(posedge clk) begin
    if (!rst_n || stop) begin
      cap_mode <= C_NONE;
      cap_index <= 4'd0;
      cap_row <= 5'd0;
    end else if (arm_any) begin
      cap_mode <= arm_any_mode;
      cap_index <= 4'd0;
      cap_row <= 5'd0;
    end else if (capture) begin
      cap_index <= index_step;
      cap_row <= row_step;
    end
  end

  // Track the gather operations in flight
  always @(posedge clk) begin
    if (!rst_n || stop) begin
      flight_valid <= {ARRIVAL{1'b0}};
    end else begin
      flight_valid <= {flight_valid[ARRIVAL-2:0], flight_push};
    end
  end

  always @(posedge clk)
    flight_row <= {flight_row[4*ARRIVAL-5:0], flight_push_row};

  always @(posedge clk) begin
    if (!rst_n || stop)
      uadd_flight <= {UADD_ARRIVAL{1'b0}};
    else
      uadd_flight <= {uadd_flight[UADD_ARRIVAL-2:0], uadd_go && gout_capture && !halt};
  end

  // Count UADD sums in flight and waiting, and follow the tiles' outputs
  always @(posedge clk) begin
    if (!rst_n || stop) begin
      outstanding <= 4'd0;
      available <= 4'd0;
      tile_row_valid <= 1'b0;
      p_pending <= 1'b0;
      p_arrived <= 1'b0;
    end else begin
      if (uadd_go && gout_capture)
        outstanding <= outstanding + 4'd1 - {3'd0, uadd_taken};
      else if (uadd_taken)
        outstanding <= outstanding - 4'd1;

      if (uadd_arrive)
        available <= available + 4'd1 - {3'd0, uadd_taken};
      else if (uadd_taken)
        available <= available - 4'd1;

      if (eigen_end)
        tile_row_valid <= 1'b0;
      else if (arrive && cap_mode == C_VROW)
        tile_row_valid <= 1'b1;

      if (rdyp_go)
        p_pending <= 1'b1;
      else if (capture && cap_mode == C_PCAP && cap_index == 4'd11)
        p_pending <= 1'b0;

      if (rdyp_go)
        p_arrived <= 1'b0;
      else if (arrive && cap_mode == C_PCAP)
        p_arrived <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (arrive)
      tile_row <= arrive_row;
  end

  // Wait for P before its RDY
  always @(posedge clk) begin
    if (!rst_n || stop) begin
      rdyp_wanted <= 1'b0;
      rdyp_wait <= 3'd0;
    end else if (last_pacc) begin
      rdyp_wanted <= 1'b1;
      rdyp_wait <= P_FORM - 1;
    end else begin
      if (rdyp_go)
        rdyp_wanted <= 1'b0;
      if (rdyp_wait != 3'd0)
        rdyp_wait <= rdyp_wait - 3'd1;
    end
  end

  // Mark the consumers of the gathered word
  always @(posedge clk) begin
    if (!rst_n || stop) begin
      g_new <= 1'b0;
      g_gout <= 1'b0;
      g_eout <= 1'b0;
      g_pout <= 1'b0;
    end else if (capture) begin
      g_new <= 1'b1;
      g_gout <= (cap_mode == C_UADD);
      g_eout <= eout_capture && (cap_mode == C_VROW || cap_mode == C_DBEAT);
      g_pout <= (cap_mode == C_PCAP);
    end else begin
      g_new <= 1'b0;
      if (gout_direct || spill_push)
        g_gout <= 1'b0;
      if (eout_ready)
        g_eout <= 1'b0;
      if (pout_take)
        g_pout <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (capture) begin
      g_kind <= cap_mode;
      g_index <= cap_index;
      g_row <= cap_row[3:0];
    end
  end

  // Count the divider results for the D beats
  always @(posedge clk) begin
    if (!rst_n)
      d_count <= 5'd0;
    else if (state == S_EIGEN && count == 8'd0)
      d_count <= 5'd0;
    else if (divider_valid)
      d_count <= d_count + 5'd1;
  end

  // Lane selection of the next capture
  reg [3:0]  next_mode;
  reg [3:0]  next_index;
  reg [15:0] select_tile;
  reg [7:0]  select_field;
  reg [3:0]  select_enable;
  reg        select_all;
  reg        select_store;
  reg [15:0] column;
  integer n;

  // Home tile of a column: t_k holds column k and b_k column m + k
  function [3:0] home;
    input [3:0] col;
    input [3:0] m;
    input [3:0] offset;
    begin
      home = (col < m) ? col : col + offset;
    end
  endfunction

  // Select the tiles and fields of the next capture
  always @(*) begin
    next_mode = arm_any ? arm_any_mode : cap_mode;
    next_index = arm_any ? 4'd0 : index_step;
    select_tile = 16'd0;
    select_field = 8'd0;
    select_enable = 4'd0;
    select_all = 1'b0;
    select_store = 1'b0;
    column = 16'd0;

    case (next_mode)
      C_UADD: begin
        column = {next_index[2:0], 1'b1, next_index[2:0], 1'b1, next_index[2:0], 1'b0, next_index[2:0], 1'b0};
        for (n = 0; n < 4; n = n + 1)
          select_tile[4*n +: 4] = home(column[4*n +: 4], half, bottom_offset);
        select_field = 8'b01_00_01_00;
        select_enable = 4'b1111;
      end
      C_MAXC: begin
        select_all = 1'b1;
      end
      C_PIVOT: begin
        select_tile = {1'b0, next_index[2:0], 1'b1, next_index[2:0], 1'b1, next_index[2:0], 1'b1, next_index[2:0]};
        select_field = 8'b00_10_01_00;
        select_enable = 4'b1111;
      end
      C_EIGEN: begin
        select_tile[3:0] = home(next_index, half, bottom_offset);
        select_field[1:0] = (next_index < half) ? 2'd0 : 2'd2;
        select_enable = 4'b0001;
      end
      C_VROW, C_DBEAT: begin
        for (n = 0; n < 4; n = n + 1) begin
          column[4*n +: 4] = {next_index[1:0], 2'd0} + n[3:0];
          select_tile[4*n +: 4] = home(column[4*n +: 4], half, bottom_offset);
          select_enable[n] = ({1'b0, column[4*n +: 4]} < width) && (next_index < 4'd4);
        end
        select_store = (next_mode == C_DBEAT);
      end
      C_YCAP: begin
        for (n = 0; n < 4; n = n + 1)
          select_tile[4*n +: 4] = home(next_index, half, bottom_offset);
        select_field = 8'b11_10_01_00;
        select_enable = 4'b1111;
      end
      C_PCAP: begin
        if (next_index < 4'd4) begin
          for (n = 0; n < 4; n = n + 1) begin
            column[4*n +: 4] = {next_index[1:0], 2'd0} + n[3:0];
            select_tile[4*n +: 4] = home(column[4*n +: 4], half, bottom_offset);
            select_enable[n] = ({1'b0, column[4*n +: 4]} < layers);
          end
        end else begin
          column[3:0] = {next_index[2:0], 1'b0} - 4'd8;
          column[11:8] = {next_index[2:0], 1'b1} - 4'd8;
          select_tile[3:0] = home(column[3:0], half, bottom_offset);
          select_tile[11:8] = home(column[11:8], half, bottom_offset);
          select_field = 8'b00_10_00_10;
          select_enable[0] = ({1'b0, column[3:0]} < layers) && (next_index < 4'd12);
          select_enable[2] = ({1'b0, column[11:8]} < layers) && (next_index < 4'd12);
        end
      end
      default: begin
        select_all = 1'b0;
      end
    endcase
  end

  epc_seq_gather u_gather (
    .clk           (clk),
    .scan_en        (scan_en),
    .select_load   (arm_any || capture),
    .select_tile   (select_tile),
    .select_field  (select_field),
    .select_enable (select_enable),
    .select_all    (select_all),
    .select_store  (select_store),
    .active        (active_tiles),
    .capture       (capture),
    .store_data    ({1'b0, odd_data[61:31], 1'b0, odd_data[30:0], 1'b0, even_data[61:31], 1'b0, even_data[30:0]}),
    .tile_data     (tile_gather_data),
    .data          (gathered)
  );

  epc_strip_fifo #(
    .WIDTH (128),
    .DEPTH (2)
  ) u_spill (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (stop),
    .push      (spill_push),
    .push_data (gathered),
    .pop       (spill_pop),
    .out_valid (spill_valid),
    .out_data  (spill_data),
    .count     (spill_count)
  );

  // Fill the precoder register whole, or by halves for the second antenna
  wire p_move = g_pout && pout_take;
  wire p_whole = (g_index < 4'd4);
  wire p_low = p_move && (p_whole || !g_index[0]);
  wire p_high = p_move && (p_whole || g_index[0]);
  wire low_clk;
  wire high_clk;
  reg [63:0] p_low_data;
  reg [63:0] p_high_data;

  epc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (p_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  epc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (p_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always @(posedge low_clk)
    p_low_data <= p_whole ? gathered[63:0] : {gathered[95:64], gathered[31:0]};

  always @(posedge high_clk)
    p_high_data <= p_whole ? gathered[127:64] : {gathered[95:64], gathered[31:0]};

  always @(posedge clk) begin
    if (!rst_n || stop)
      p_full <= 1'b0;
    else if (p_move && (p_whole || g_index[0]))
      p_full <= 1'b1;
    else if (pout_ready)
      p_full <= 1'b0;
  end

  // Store the rotation coefficients during the sweeps, D after them
  wire       coef_write = (state == S_ROTATE) && cordic_valid;
  wire       d_write = divider_valid && (state == S_EIGEN || state == S_VOUT || state == S_DOUT);
  wire [7:0] coef_entry = 8'd1 << cordic_pair;
  wire [7:0] d_entry = 8'd1 << divider_layer[3:1];
  wire [1:0] coef_address = (state == S_ROTATE) ? cordic_pair[2:1] :
                            (state == S_APPLY) ? group[2:1] :
                            cap_index[1:0];

  epc_seq_coef u_coef (
    .clk          (clk),
    .scan_en       (scan_en),
    .write_low    ((coef_entry & {8{coef_write}}) | (d_entry & {8{d_write && !divider_layer[0]}})),
    .write_high   ((coef_entry & {8{coef_write}}) | (d_entry & {8{d_write && divider_layer[0]}})),
    .write_data   (coef_write ? {2'd0, cordic_word} : {divider_d, divider_d}),
    .read_address (coef_address),
    .even_data    (even_data),
    .odd_data     (odd_data)
  );

  epc_seq_tags u_tags (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (state == S_CONFIG),
    .turn    (state == S_DRAIN && count == drain_count && half != 4'd1),
    .half    (half),
    .tags    (tags)
  );

  epc_seq_rows #(
    .MAC_UNITS (MAC_UNITS)
  ) u_rows (
    .clk         (clk),
    .scan_en      (scan_en),
    .rst_n       (rst_n),
    .stop        (stop),
    .start       (feed_start),
    .precoder    (!idle),
    .pair        (pair + {2'd0, state == S_PACC}),
    .hole        (!narrow),
    .width       (width),
    .half        (half),
    .row_req     (row_req),
    .row_antenna (row_antenna),
    .row_beat    (row_beat),
    .row_data    (row_data),
    .op_valid    (feed_valid),
    .op_last     (feed_last),
    .op_idx      (feed_idx),
    .op_sel      (feed_sel),
    .op_data     (feed_data)
  );

  epc_cordic u_cordic (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (g_new && g_kind == C_PIVOT),
    .in_pair    (g_index[2:0]),
    .in_offdiag (gathered[63:0]),
    .in_diag_p  (gathered[127:96]),
    .in_diag_q  (gathered[95:64]),
    .out_valid  (cordic_valid),
    .out_pair   (cordic_pair),
    .out_c      (cordic_c),
    .out_s      (cordic_s)
  );

  epc_divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (g_new && g_kind == C_EIGEN),
    .in_layer   (g_index),
    .in_zero    ({1'b0, g_index} >= layers),
    .in_lambda  (gathered[31:0]),
    .in_shift   (shift),
    .in_sigma2  (sigma2),
    .out_valid  (divider_valid),
    .out_layer  (divider_layer),
    .out_d      (divider_d)
  );

  epc_seq_bcast u_bcast (
    .clk          (clk),
    .scan_en       (scan_en),
    .rst_n        (rst_n),
    .issue        (issue && !halt),
    .op           (issue_op),
    .idx          (issue_idx),
    .sel          (issue_sel),
    .source       (issue_source),
    .control_data (control_data),
    .feed_data    (feed_data),
    .gin_data     (gin_data),
    .ein_data     (ein_data),
    .gather_data  (gathered),
    .bcast_valid  (tile_bcast_valid),
    .bcast_op     (tile_bcast_op),
    .bcast_idx    (tile_bcast_idx),
    .bcast_sel    (tile_bcast_sel),
    .bcast_data   (tile_bcast_data)
  );

  // Ports
  assign job_ready = idle;
  assign job_shift = shift;
  assign gin_pop = (state == S_UADD) && uadd_go && upstream && !halt;
  assign ein_pop = (state == S_VIN) && ein_valid && !halt;
  assign gout_valid = (g_gout || spill_valid) && !abort_q;
  assign gout_data = spill_valid ? spill_data : gathered;
  assign eout_valid = g_eout && !abort_q;
  assign eout_data = gathered;
  assign pout_valid = p_full && !abort_q;
  assign pout_data = {p_high_data, p_low_data};
  assign ring_width = width;
  assign busy = !idle;

endmodule
