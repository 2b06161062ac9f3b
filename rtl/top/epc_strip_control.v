// Strip control

module epc_strip_control (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             cfg_enable,
  input      [1:0]  cfg_role,
  input      [4:0]  cfg_layers,
  input      [31:0] cfg_sigma2,
  output reg        job_valid,
  input             job_ready,
  output reg [1:0]  job_kind,
  output reg [4:0]  job_subband,
  output reg [4:0]  job_layers,
  output reg [31:0] job_sigma2,
  output reg        job_upstream,
  output reg        job_send,
  output reg        job_abort,
  input             job_done,
  input      [5:0]  job_shift,
  output reg [15:0] job_lanes,
  input      [17:0] slot_free,
  input      [17:0] slot_arriving,
  input      [17:0] slot_complete,
  input      [17:0] slot_sent,
  input      [17:0] slot_oldest,
  input             sent_two,
  input      [4:0]  freed_count,
  input      [4:0]  next_start,
  output            start_valid,
  output     [4:0]  start_slot,
  output            start_final,
  output            finish_valid,
  output     [4:0]  finish_slot,
  output            abort_valid,
  output     [4:0]  abort_subband,
  output            pass_valid,
  output reg [17:0] pass_mask,
  input      [17:0] gram_earlier,
  output reg        chain_abort,
  input             gram_head,
  input             gram_abort_head,
  input      [4:0]  gram_subband,
  input      [17:0] gram_hot,
  input      [4:0]  gram_layers,
  input             gram_unknown,
  output            gram_take_job,
  output            gram_take_stage,
  output            gram_take_drop,
  output            gram_take_done,
  input             eigen_head,
  input             eigen_abort_head,
  input      [4:0]  eigen_subband,
  input      [17:0] eigen_hot,
  input      [4:0]  eigen_layers,
  input      [5:0]  eigen_shift,
  input             eigen_unknown,
  output            eigen_take_job,
  output            eigen_take_stage,
  output            eigen_take_drop,
  output            eigen_take_done,
  output reg        forward,
  output            gram_allowed,
  input             gram_stage_can_alloc,
  input             gram_stage_ready,
  input      [4:0]  gram_stage_subband,
  input      [4:0]  gram_stage_layers,
  output            gram_stage_alloc,
  output            gram_stage_read_start,
  input             eigen_stage_can_alloc,
  input             eigen_stage_ready,
  input      [4:0]  eigen_stage_subband,
  input      [4:0]  eigen_stage_layers,
  input      [5:0]  eigen_stage_shift,
  output            eigen_stage_alloc,
  output            eigen_stage_read_start,
  input             dn_abort_busy,
  input             up_abort_busy,
  output reg        dn_job_open,
  output reg        up_job_open,
  output reg        prec_open,
  output            prec_close,
  output            stream_abort,
  output reg        dn_abort_request,
  output reg        up_abort_request,
  output reg [4:0]  message_layers,
  input             up_peer_down,
  input             dn_peer_down,
  output reg        up_drop,
  output reg        dn_drop,
  output reg [3:0]  error_set,
  output     [31:0] done_count,
  output     [31:0] abort_count,
  output reg [5:0]  last_shift
);

  localparam [1:0] FORWARD_JOB = 2'd0;
  localparam [1:0] TAIL_JOB    = 2'd1;
  localparam [1:0] RETURN_JOB  = 2'd2;

  localparam [1:0] MIDDLE = 2'd0;
  localparam [1:0] HEAD   = 2'd1;
  localparam [1:0] TAIL   = 2'd2;
  localparam [1:0] SINGLE = 2'd3;

  reg        job_active;
  reg        job_started;
  reg        start_q;
  reg        job_final;
  reg  [5:0] job_message_shift;
  reg  [4:0] head_next;
  reg [17:0] head_hot;
  reg        act_abort;
  reg  [4:0] act_subband;
  reg        act_mismatch;
  reg        act_gram_done;
  reg        act_eigen_done;
  reg        act_gram_drop;
  reg        act_eigen_drop;
  reg        act_gram_stage;
  reg        act_eigen_stage;
  reg        act_start;
  reg        act_gram_direct;
  reg        act_eigen_direct;
  reg        act_gram_stage_read;
  reg        act_eigen_stage_read;
  reg        act_own;
  reg  [1:0] act_role;
  reg        act_eigen_wrong;
  reg        phase;
  reg        blocked;

  // Number the marked slot of a one-hot mask
  function [4:0] encode;
    input [17:0] hot;
    integer      slot;
    begin
      encode = 5'd0;
      for (slot = 0; slot < 18; slot = slot + 1)
        if (hot[slot])
          encode = encode | slot[4:0];
    end
  endfunction

  // Mark the lanes of layers below L
  function [15:0] lanes;
    input [4:0] layers;
    integer     layer;
    begin
      for (layer = 0; layer < 16; layer = layer + 1)
        lanes[layer] = (layer < layers);
    end
  endfunction

  // Register a fall of either peer's ready before using it. The link logic
  // finds the fall at a die edge, and the decisions below need the whole
  // cycle at the centre, so the abort that it starts comes a cycle later.
  reg up_fault;
  reg dn_fault;

  always @(posedge clk) begin
    if (!rst_n) begin
      up_fault <= 1'b0;
      dn_fault <= 1'b0;
    end else begin
      up_fault <= up_peer_down;
      dn_fault <= dn_peer_down;
    end
  end

  // Decode the role of CTRL, which serves only subbands that start now
  wire is_head = (cfg_role == HEAD);
  wire is_tail = (cfg_role == TAIL);
  wire is_single = (cfg_role == SINGLE);
  wire has_upstream = (cfg_role == MIDDLE) || is_tail;
  wire has_downstream = (cfg_role == MIDDLE) || is_head;

  assign gram_allowed = has_upstream;

  // Keep the role of each subband from its start. Its later jobs, messages
  // and aborts take it from here, because a register write or an hresetn
  // between its jobs must not change it. SIGMA2 needs no copy, since only
  // the tail job, which starts the subband, uses it.
  wire        copy_valid = act_gram_direct || act_gram_stage || act_own;
  wire  [4:0] copy_slot = act_own ? head_next : gram_subband;
  wire [17:0] role_low;
  wire [17:0] role_high;

  reg  [1:0] slot_role [0:17];
  wire       copy_clk;

  epc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  genvar entry;
  generate
    for (entry = 0; entry < 18; entry = entry + 1) begin : g_copy
      always @(posedge copy_clk) begin
        if (copy_slot == entry)
          slot_role[entry] <= act_role;
      end

      assign role_low[entry] = slot_role[entry][0];
      assign role_high[entry] = slot_role[entry][1];
    end
  endgenerate

  // Mark the slot of a subband number
  function [17:0] decode;
    input [4:0] subband;
    integer     slot;
    begin
      for (slot = 0; slot < 18; slot = slot + 1)
        decode[slot] = (subband == slot[4:0]);
    end
  endfunction

  // Look up the role of a started slot, else take CTRL's
  function [1:0] role_of;
    input [17:0] hot;
    input [17:0] started;
    input [1:0]  current;
    input [17:0] low;
    input [17:0] high;
    begin
      if (|(hot & started))
        role_of = {|(hot & started & high), |(hot & started & low)};
      else
        role_of = current;
    end
  endfunction

  // Look up the slots of the held headers and of the head's next subband
  wire gram_free = |(slot_free & gram_hot);
  wire gram_arriving = |(slot_arriving & gram_hot);
  wire gram_complete = |(slot_complete & gram_hot);
  wire gram_moved_on = !(|(slot_free & gram_hot)) && !gram_arriving && !gram_complete;
  wire eigen_arriving = |(slot_arriving & eigen_hot);
  wire eigen_sent = |(slot_sent & eigen_hot);
  wire own_complete = |(slot_complete & head_hot);

  // Take the role of a subband in flight from its copy
  wire [17:0] slot_started = ~(slot_free | slot_arriving | slot_complete);
  wire  [1:0] gram_role = role_of(gram_hot, slot_started, cfg_role, role_low, role_high);
  wire  [1:0] eigen_role = role_of(eigen_hot, slot_started, cfg_role, role_low, role_high);
  wire  [1:0] gram_stage_role = role_of(decode(gram_stage_subband), 18'h3ffff, cfg_role, role_low, role_high);
  wire        gram_abort_down = (gram_role == MIDDLE) || (gram_role == HEAD);
  wire        eigen_abort_up = (eigen_role == MIDDLE) || (eigen_role == TAIL);

  // Decide in one cycle and act in the next. Every decision waits until
  // the previous one has taken effect, so that it sees the slots and
  // parsers as that one left them, and a job's slot changes a cycle after
  // its act. Aborts are decided in even cycles and jobs and staging in odd
  // ones, which keeps the abort logic off the job path.
  wire quiet = !blocked && !up_fault && !dn_fault;

  // Find one subband abort: a mismatch or an abort message from upstream,
  // else an abort message from downstream. Each waits while its slot still
  // receives rows and while the header it sends on is queued. A Gram
  // message mismatches when its L differs from LAYERS, or when its slot
  // holds no rows and is not the next subband to arrive either.
  wire gram_taken = gram_head && gram_complete;
  wire subband_mismatch = gram_head && gram_free && gram_subband != next_start;
  wire mismatch = (gram_taken && gram_layers != cfg_layers) || subband_mismatch;
  wire mismatch_go = mismatch && !(has_downstream && dn_abort_busy) && !(has_upstream && up_abort_busy);
  wire gram_abort_go = gram_abort_head && !gram_arriving && !(gram_abort_down && dn_abort_busy);
  wire eigen_abort_go = eigen_abort_head && !eigen_arriving && !(eigen_abort_up && up_abort_busy);
  wire decide_gram_abort = quiet && !phase && (mismatch_go || gram_abort_go);
  wire decide_eigen_abort = quiet && !phase && !decide_gram_abort && eigen_abort_go;
  wire decide_abort = decide_gram_abort || decide_eigen_abort;

  // Drop data messages whose subband has moved on. An eigenvector message
  // for a subband that has not started here is also an error of direction
  // when the role of CTRL has no downstream link.
  wire decide_gram_drop = quiet && gram_head && gram_moved_on;
  wire decide_eigen_drop = quiet && eigen_head && !eigen_sent;

  // Choose the next job, eigenvector work first
  wire idle = quiet && phase && cfg_enable && job_ready && !job_active && !job_abort;
  wire can_eigen_stage = eigen_stage_ready;
  wire can_eigen_direct = eigen_head && eigen_sent;
  wire can_gram_stage = gram_stage_ready;
  wire can_gram_direct = has_upstream && gram_taken && !mismatch;
  wire can_own = ((is_head && !sent_two) || is_single) && own_complete;
  wire pick_eigen_stage = idle && can_eigen_stage;
  wire pick_eigen_direct = idle && !can_eigen_stage && can_eigen_direct;
  wire pick_gram_stage = idle && !can_eigen_stage && !can_eigen_direct && can_gram_stage;
  wire pick_gram_direct = idle && !can_eigen_stage && !can_eigen_direct && !can_gram_stage && can_gram_direct;
  wire pick_own = idle && !can_eigen_stage && !can_eigen_direct && !can_gram_stage && !can_gram_direct && can_own;
  wire pick = pick_eigen_stage || pick_eigen_direct || pick_gram_stage || pick_gram_direct || pick_own;

  // Form the job's fields in the cycle after the choice, from the
  // registered choice, so that their clock gate has a registered enable
  wire       act_eigen = act_eigen_stage_read || act_eigen_direct;
  wire       act_gram = act_gram_stage_read || act_gram_direct;
  wire [1:0] act_kind = act_eigen ? RETURN_JOB : ((act_gram ? act_role == TAIL : act_role == SINGLE) ? TAIL_JOB : FORWARD_JOB);
  wire [4:0] act_job_subband = act_eigen_stage_read ? eigen_stage_subband : (act_eigen_direct ? eigen_subband : (act_gram_stage_read ? gram_stage_subband : (act_gram_direct ? gram_subband : head_next)));
  wire [4:0] act_job_layers = act_eigen_stage_read ? eigen_stage_layers : (act_eigen_direct ? eigen_layers : (act_gram_stage_read ? gram_stage_layers : (act_gram_direct ? gram_layers : cfg_layers)));

  // Stage a message that arrives while the tiles are busy with another job
  wire busy = job_active && !job_done;
  wire decide_gram_stage = quiet && phase && cfg_enable && busy && can_gram_direct && gram_stage_can_alloc;
  wire decide_eigen_stage = quiet && phase && busy && can_eigen_direct && eigen_stage_can_alloc;

  always @(posedge clk) begin
    if (!rst_n) begin
      act_abort <= 1'b0;
      act_gram_done <= 1'b0;
      act_eigen_done <= 1'b0;
      act_gram_drop <= 1'b0;
      act_eigen_drop <= 1'b0;
      act_gram_stage <= 1'b0;
      act_eigen_stage <= 1'b0;
      act_start <= 1'b0;
      act_gram_direct <= 1'b0;
      act_eigen_direct <= 1'b0;
      act_gram_stage_read <= 1'b0;
      act_eigen_stage_read <= 1'b0;
      act_own <= 1'b0;
      act_role <= MIDDLE;
      act_eigen_wrong <= 1'b0;
      forward <= 1'b0;
      phase <= 1'b0;
      blocked <= 1'b1;
      dn_abort_request <= 1'b0;
      up_abort_request <= 1'b0;
      chain_abort <= 1'b0;
      up_drop <= 1'b0;
      dn_drop <= 1'b0;
    end else begin
      phase <= !phase;
      blocked <= decide_abort || decide_gram_drop || decide_eigen_drop || decide_gram_stage || decide_eigen_stage || pick || act_start || up_fault || dn_fault;
      act_abort <= decide_abort;
      act_gram_done <= decide_gram_abort && !mismatch;
      act_eigen_done <= decide_eigen_abort;
      act_gram_drop <= (decide_gram_abort && mismatch) || decide_gram_drop;
      act_eigen_drop <= decide_eigen_drop;
      act_gram_stage <= decide_gram_stage;
      act_eigen_stage <= decide_eigen_stage;
      act_start <= pick;
      act_gram_direct <= pick_gram_direct;
      act_eigen_direct <= pick_eigen_direct;
      act_gram_stage_read <= pick_gram_stage;
      act_eigen_stage_read <= pick_eigen_stage;
      act_own <= pick_own;
      act_eigen_wrong <= decide_eigen_drop && !has_downstream;

      // Take the role of a staged Gram message from its copy, else CTRL's,
      // and tell the downstream parser whether its message goes upstream
      act_role <= pick_gram_stage ? gram_stage_role : cfg_role;
      forward <= (eigen_role == MIDDLE);

      // Send an abort both ways on a mismatch, and pass received ones on
      dn_abort_request <= decide_gram_abort && (mismatch ? has_downstream : gram_abort_down);
      up_abort_request <= (decide_gram_abort && mismatch && has_upstream) || (decide_eigen_abort && eigen_abort_up);

      // Abort everything when either peer falls, and drop the opposite ready
      chain_abort <= up_fault || dn_fault;
      up_drop <= dn_fault;
      dn_drop <= up_fault;
    end
  end

  // Keep the fields of an abort for the cycle that applies it
  wire abort_clk;

  epc_clock_gate u_abort_gate (
    .clk         (clk),
    .enable      (decide_abort),
    .test_enable (scan_en),
    .gated_clk   (abort_clk)
  );

  always @(posedge abort_clk) begin
    act_subband <= decide_gram_abort ? gram_subband : eigen_subband;
    act_mismatch <= decide_gram_abort && mismatch;
    message_layers <= mismatch ? cfg_layers : (decide_gram_abort ? gram_layers : eigen_layers);
  end

  // Free the complete slots whose rows came in before those of a taken
  // Gram message, since the Gram messages come in the order of the rows
  // and theirs will never come
  wire gram_take = pick_gram_direct || decide_gram_stage;
  wire pass_clk;

  epc_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (gram_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always @(posedge pass_clk) begin
    if (!rst_n)
      pass_mask <= 18'd0;
    else
      pass_mask <= gram_earlier;
  end

  // Apply the decisions
  assign pass_valid = act_gram_direct || act_gram_stage;
  assign abort_valid = act_abort;
  assign abort_subband = act_subband;
  assign gram_take_done = act_gram_done;
  assign eigen_take_done = act_eigen_done;
  assign gram_take_drop = act_gram_drop;
  assign eigen_take_drop = act_eigen_drop;
  assign gram_take_stage = act_gram_stage;
  assign gram_stage_alloc = act_gram_stage;
  assign eigen_take_stage = act_eigen_stage;
  assign eigen_stage_alloc = act_eigen_stage;
  assign gram_take_job = act_gram_direct;
  assign eigen_take_job = act_eigen_direct;
  assign gram_stage_read_start = act_gram_stage_read;
  assign eigen_stage_read_start = act_eigen_stage_read;
  assign start_valid = start_q;
  assign start_slot = job_subband;
  assign start_final = job_final;

  // Stop the job of an aborted subband at once; the sequencer hears it a
  // cycle later, when a job offered in this cycle has started. No abort
  // acts in the cycle that loads the job's fields, because aborts and jobs
  // are decided in different phases.
  wire job_hit = job_active && (chain_abort || (act_abort && job_subband == act_subband));
  wire job_end = job_started && job_done;

  assign stream_abort = job_hit;

  // Finish a tail or return job
  wire final_done = job_end && job_final && !job_hit;

  assign finish_valid = final_done;
  assign finish_slot = job_subband;
  assign prec_close = final_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_active <= 1'b0;
      job_started <= 1'b0;
      job_abort <= 1'b0;
      start_q <= 1'b0;
      dn_job_open <= 1'b0;
      up_job_open <= 1'b0;
      prec_open <= 1'b0;
    end else begin
      job_abort <= job_hit && (job_started || (job_valid && job_ready)) && !job_done;
      start_q <= act_start && !job_hit;

      // Offer the job once its fields are loaded, and open its streams
      dn_job_open <= act_start && !job_hit && act_kind == FORWARD_JOB;
      up_job_open <= act_start && !job_hit && act_kind == TAIL_JOB && act_role == TAIL;
      prec_open <= act_start && !job_hit && act_kind != FORWARD_JOB;

      // Track the job from its choice to its end
      if (pick) begin
        job_active <= 1'b1;
      end else if (job_hit) begin
        job_valid <= 1'b0;
        job_active <= 1'b0;
        job_started <= 1'b0;
      end else begin
        if (act_start)
          job_valid <= 1'b1;
        if (job_valid && job_ready) begin
          job_valid <= 1'b0;
          job_started <= 1'b1;
        end
        if (job_end) begin
          job_active <= 1'b0;
          job_started <= 1'b0;
        end
      end
    end
  end

  // Keep the job's shadows, taking SIGMA2 a cycle before the job starts
  wire job_clk;

  epc_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (act_start),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always @(posedge job_clk) begin
    job_kind <= act_kind;
    job_subband <= act_job_subband;
    job_layers <= act_job_layers;
    job_sigma2 <= cfg_sigma2;
    job_upstream <= act_gram;
    job_send <= (act_kind == FORWARD_JOB) || (act_kind == TAIL_JOB && act_role == TAIL);
    job_final <= (act_kind != FORWARD_JOB);
    job_lanes <= lanes(act_job_layers);
    job_message_shift <= act_eigen_stage_read ? eigen_stage_shift : eigen_shift;
  end

  // Take the head's next subband from the oldest waiting slot, so that its
  // subbands start in the order in which their rows came in. A slot that
  // stops waiting is never replaced by an older one, so a complete slot
  // that the mask still marks a cycle late is the oldest one.
  wire head_clk;

  epc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_hot != slot_oldest || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    if (!rst_n) begin
      head_next <= 5'd0;
      head_hot <= 18'd0;
    end else begin
      head_next <= encode(slot_oldest);
      head_hot <= slot_oldest;
    end
  end

  // Count subbands and keep the shift of the last one
  epc_strip_counter u_done_counter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .add     ({4'd0, final_done}),
    .count   (done_count)
  );

  epc_strip_counter u_abort_counter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .add     (freed_count),
    .count   (abort_count)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      error_set <= 4'd0;
    end else begin
      error_set[0] <= act_abort && act_mismatch;
      error_set[1] <= chain_abort;
      error_set[2] <= act_gram_done || act_eigen_done;
      error_set[3] <= gram_unknown || eigen_unknown || act_eigen_wrong;
    end
  end

  wire shift_clk;

  epc_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (final_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always @(posedge shift_clk) begin
    if (!rst_n)
      last_shift <= 6'd0;
    else
      last_shift <= (job_kind == RETURN_JOB) ? job_message_shift : job_shift;
  end

endmodule
